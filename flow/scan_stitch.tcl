# FIRST PLACEMENT
# Flop locations for the stitch come from a quick global placement. The
# stage's own timing-driven placement follows with the chains in place.
global_placement -skip_io -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]

# CLOCK DOMAIN OF EACH FLOP
# Walk back from the clock pin through clock gates to a clock port.
proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The spare flop takes its chain place at the spot that it will be moved
# to after detailed placement.
source [file join [file dirname [info script]] spare_targets.tcl]
set registers [spare_register_table]

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  if {[string match spare_* [$inst getName]]} {
    lassign [spare_target $registers [$inst getName]] x y
  }
  switch -- $root {
    clk_core { lappend core_flops [list $x $y $inst [[$inst findITerm CLK] getNet]] }
    clk_fabric { lappend fabric_flops [list $x $y $inst [[$inst findITerm CLK] getNet]] }
    default { utl::error FLW 911 "[$inst getName] has no clock port behind its clock pin" }
  }
}

# CHAIN ORDER
# Core flops are cut into vertical bands of equal count by x, and each band
# is walked in rows that alternate in direction.
proc row_order {flops row_pitch} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $row_pitch}] $flop
  }
  set ordered {}
  set flip 0
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    if {$flip} {
      lappend ordered {*}[lsort -integer -decreasing -index 0 [dict get $rows $row]]
    } else {
      lappend ordered {*}[lsort -integer -index 0 [dict get $rows $row]]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Flops under one clock gate stay together in the chain, so that a shift
# path crosses from one gate's branch to another only once for each gate.
proc band_order {flops row_pitch} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set xs 0
    set ys 0
    foreach flop $members {
      incr xs [lindex $flop 0]
      incr ys [lindex $flop 1]
    }
    set n [llength $members]
    lappend centres [list [expr {$xs / $n}] [expr {$ys / $n}] $net]
  }
  set ordered {}
  foreach centre [row_order $centres $row_pitch] {
    lappend ordered {*}[row_order [dict get $groups [lindex $centre 2]] $row_pitch]
  }
  return [lmap flop $ordered { lindex $flop 2 }]
}

set row_pitch [expr {[ord::microns_to_dbu 10.0]}]
set core_chains $::env(SCAN_CORE_CHAINS)
set by_x [lsort -integer -index 0 $core_flops]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [band_order [lrange $by_x $first $last] $row_pitch]
}
lappend chains [band_order $fabric_flops $row_pitch]

# STITCH
# A chain must not end on a synchronizer's first stage, because its scan
# output would then leave the block straight from a crossing.
set chain 0
foreach flops $chains {
  set tail [lindex $flops end]
  for {set back 2} {[regexp $::env(SCAN_SYNC_FIRST_REGEX) [string map {\\ {}} [$tail getName]]] && $back <= [llength $flops]} {incr back} {
    set swap_index [expr {[llength $flops] - $back}]
    set flops [lreplace $flops end end [lindex $flops $swap_index]]
    set flops [lreplace $flops $swap_index $swap_index $tail]
    set tail [lindex $flops end]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 912 "Scan chain $chain: [llength $flops] flops."
  incr chain
}
