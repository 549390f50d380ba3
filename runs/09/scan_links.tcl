foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# CLOCK GATE ABOVE A FLOP
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set cell [driver $net]
    if {$cell eq ""} {
      return port
    }
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
      return none
    }
  }
  return none
}

# SHIFT LINKS BY CLOCK BRANCH
# Each scan flop's SI is one link from the flop before it in the chain.
set links [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set previous [driver [[$inst findITerm SI] getNet]]
  if {$previous eq "" || ![string match SDFH* [[$previous getMaster] getName]]} {
    set kind from_port_or_buffer
  } elseif {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
    set kind same_leaf
  } elseif {[clock_gate $inst] eq [clock_gate $previous]} {
    set kind same_gate_other_leaf
  } else {
    set kind other_gate
  }
  set path [find_timing_paths -path_delay min -to [get_pins [$inst getName]/SI] -group_path_count 1]
  if {[llength $path]} {
    dict lappend links $kind [get_property $path slack]
  }
}

dict for {kind slacks} $links {
  set sorted [lsort -real $slacks]
  set under [llength [lmap slack $sorted { if {$slack < 10.0} { set slack } else continue }]]
  puts [format "%-22s links %5d  under 10 ps %5d  worst %.1f ps  median %.1f ps" $kind [llength $sorted] \
    $under [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}
