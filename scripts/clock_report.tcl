# Usage: MODE=func CORNER=typ SDC=... LIBS=... LEFS=... DEF=... SPEF=... [SLEW_LIMIT=60] openroad -exit -no_init clock_report.tcl
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# SHIFT-MODE ARRIVALS
# The timer passes no edge through a clock gate whose test pin is held at 1,
# and shift mode holds scan_en there on every gate. scan_en is released for
# this report, which leaves the tree's cells and wires as they are, so the
# gates pass the edge with the same delays. Slew limits still apply.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set mode $::env(MODE)
set corner $::env(CORNER)
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 60.0}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# LIMITS
# The typical corner is held to 60 ps. A set_max_transition in the mode's
# constraints binds at every corner.
set limit [expr {$corner eq "typ" ? $slew_limit : 1e9}]
foreach sdc $::env(SDC) {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)} $line -> value]} {
      set limit [expr {min($limit, $value)}]
    }
  }
  close $file
}

# CLOCK NETWORK
# Every input pin reached from a clock port through buffers, inverters and
# clock gates, with the kind of cell it belongs to.
proc network_pins {port} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        set kind buffer
      } elseif {[string match ICG* $name]} {
        set kind gate
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } else {
        set kind register
      }
      lappend found [list [$inst getName]/[[$iterm getMTerm] getName] $kind]
      if {$kind in {buffer gate}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Latest or earliest arrival of the clock's rising edge at a pin, in ps.
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc slew {pin} {
  expr {[get_property $pin slew_max] * 1.0}
}

# REPORT
foreach clock {clk_core clk_fabric} {
  set pins [network_pins $clock]
  if {![llength $pins]} {
    fail "$clock reaches no pin"
    continue
  }
  set register_latency {}
  set macro_latency {}
  set untimed {}
  set counts [dict create]
  set worst_slew 0.0
  set worst_pin ""
  foreach entry $pins {
    lassign $entry name kind
    set pin [get_pins $name]
    dict incr counts $kind
    set value [slew $pin]
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin $name
    }
    if {$value > $limit} {
      fail [format "%s slew %.1f ps at %s (%s), limit %.0f" $clock $value $name $kind $limit]
    }
    if {$kind eq "macro"} {
      set early [arrival $pin min]
      set late [arrival $pin max]
      if {$early ne "" && $late ne ""} {
        lappend macro_latency [expr {($early + $late) / 2.0}]
      }
    }
    if {$kind eq "register"} {
      set early [arrival $pin min]
      set late [arrival $pin max]
      if {$early eq "" || $late eq ""} {
        lappend untimed $name
        continue
      }
      lappend register_latency [expr {($early + $late) / 2.0}]
    }
  }
  # A clock gate whose enable is held at 1 by the mode passes no edge in the
  # timer, so its registers cannot be measured here.
  if {[llength $untimed]} {
    fail "$clock reaches [llength $untimed] registers without a timed edge, such as [lindex $untimed 0]"
  }
  if {![llength $register_latency]} {
    fail "$clock has no timed register"
    continue
  }
  set low [tcl::mathfunc::min {*}$register_latency]
  set high [tcl::mathfunc::max {*}$register_latency]
  set mean [expr {[tcl::mathop::+ {*}$register_latency] / [llength $register_latency]}]
  puts [format "%-6s %-5s %-10s insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps, worst slew %.1f ps at %s" \
    $mode $corner $clock $low $high $mean [expr {$high - $low}] $worst_slew $worst_pin]
  puts [format "%-6s %-5s %-10s pins: %s" $mode $corner $clock $counts]
  # The register files' clock pins, behind their gates
  if {[llength $macro_latency]} {
    puts [format "%-6s %-5s %-10s macro insertion %.1f to %.1f ps, mean %.1f" $mode $corner $clock \
      [tcl::mathfunc::min {*}$macro_latency] [tcl::mathfunc::max {*}$macro_latency] \
      [expr {[tcl::mathop::+ {*}$macro_latency] / [llength $macro_latency]}]]
  }
}

# SRAM CLOCK OFFSET
# Early arrival of the median flop feeding each register file against the
# late arrival at its clock pins, with the derates of the constraints.
if {$corner eq "fast"} {
  set least 1e9
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set launch {}
    foreach start [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat] {
      if {![get_property $start is_register_clock] || [regexp {/[rw]clk$} [get_full_name $start]]} continue
      set early [arrival $start min]
      if {$early ne ""} {
        lappend launch $early
      }
    }
    set capture [tcl::mathfunc::max [arrival [get_pins $name/rclk] max] [arrival [get_pins $name/wclk] max]]
    if {![llength $launch]} {
      fail "no register feeds $name"
      continue
    }
    set median [lindex [lsort -real $launch] [expr {[llength $launch] / 2}]]
    set offset [expr {$median - $capture}]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $name/*_in*]] 0] slack]
    puts [format "%-6s fast  SRAM %s offset %.1f ps (flops %.1f, macro %.1f), hold slack %.1f ps" \
      $mode $name $offset $median $capture $hold]
    set least [expr {min($least, $offset)}]
  }
  puts [format "%-6s fast  SRAM clock offset at least %.1f ps" $mode $least]
}

if {$failures} {
  puts "clock_report $mode $corner: $failures failures"
  exit 1
}
puts "clock_report $mode $corner: pass"
