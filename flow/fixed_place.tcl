source [file join [file dirname [info script]] spare_targets.tcl]

# SPARE PLACES
# Detailed placement has set the registers' places, so each spare now moves
# to the nearest free sites beside its target, its tie cells next to it,
# and is fixed there. An interval select farther than SPARE_MAX_DISTANCE from its
# register would spend the interval loop's reserve on wire, which stops the
# flow.
set block [ord::get_db_block]
set table [spare_register_table]
set max_distance [ord::microns_to_dbu $::env(SPARE_MAX_DISTANCE)]

# STATE_RAISED LOADS
# Stepping B hangs each lane's hold select, its complement and the raised
# bit's spare on the lane's state_raised net. Stepping A wires those three
# inputs to it now, so that the repairs after this stage size the net's
# driver for them; stepping B may resize no cell. The hold selects' other
# inputs stay tied low and the spares' outputs stay unloaded, so the logic is
# unchanged. The tie cell that each of these inputs had goes.
source [file join [file dirname [info script]] signatures.tcl]
set removed_ties 0
for {set lane 0} {[dict exists $::registers "lane\[$lane\].u_lane.time_valid"]} {incr lane} {
  lassign [lane_state_raised $lane] word nets
  set raised [find_signal "lane $lane state_raised" $nets $word]
  foreach {name pin} [list spare_lane${lane}_hold_select C spare_lane${lane}_hold_select_n C spare_lane${lane}_raised_set B] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 994 "the layout has no spare $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $raised
    if {$old eq "NULL"} continue
    set loads 0
    set tie NULL
    foreach other [$old getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      } elseif {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::env(SPARE_TIE_CELL)} {
        set tie [$other getInst]
      }
    }
    if {$loads == 0 && $tie ne "NULL"} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
      incr removed_ties
    }
  }
  set source [driver $raised]
  utl::info FLW 995 "lane $lane state_raised ([$raised getName], driven by [[[$source getInst] getMaster] getName]) takes its three spare inputs"
}
utl::info FLW 996 "$removed_ties tie cells of spare inputs wired to state_raised removed"

# The resizer gives each spare input a tie cell of its own, named after the
# spare, so ties are told apart by their master.
set spares {}
set ties {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] eq $::env(SPARE_TIE_CELL)} {
    lappend ties $inst
  } else {
    lappend spares $inst
  }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]

# The register files' clock gates, each with the macro clock pin it drives
set gates {}
set gate_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_MACRO_MASTER)} continue
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        lappend gates [list [$other getInst] $iterm]
        dict set gate_names [[$other getInst] getName] 1
      }
    }
  }
}
if {[llength $gates] != [dict size $gate_names]} {
  utl::error FLW 992 "[dict size $gate_names] clock gates drive [llength $gates] register-file clock pins"
}

proc spare_ties {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::env(SPARE_TIE_CELL)} {
        lappend found [$other getInst]
      }
    }
  }
  return [lsort -unique $found]
}

# Free runs of sites in each row, with the spares left out
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set pitch [$row getSpacing]
  lappend rows [list $y $x [expr {$x + [$row getSiteCount] * $pitch}] $pitch [$row getOrient] [[$row getSite] getHeight]]
}
set row_height [lindex $rows 0 5]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [dict exists $gate_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set ::spare_free [dict create]
foreach row $rows {
  lassign $row y x1 x2 pitch orient
  set start $x1
  set intervals {}
  if {[dict exists $taken $y]} {
    set intervals [lsort -integer -index 0 [dict get $taken $y]]
  }
  foreach interval $intervals {
    lassign $interval from to
    if {$to <= $start || $from >= $x2} continue
    if {$from > $start} {
      dict lappend ::spare_free $y [list $start [expr {min($from, $x2)}] $x1 $pitch $orient]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $x2} {
    dict lappend ::spare_free $y [list $start $x2 $x1 $pitch $orient]
  }
}

# Nearest free run to a wanted lower left corner, searched row by row
# outwards; the run taken is then split.
proc take_sites {inst want_x want_y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 0
  set by_distance [lmap y [dict keys $::spare_free] {list [expr {abs($y - $want_y)}] $y}]
  foreach entry [lsort -integer -index 0 $by_distance] {
    lassign $entry dy y
    if {$best ne "" && $dy >= $best_cost} break
    set index 0
    foreach run [dict get $::spare_free $y] {
      lassign $run x1 x2 origin pitch orient
      set low [expr {$origin + (($x1 - $origin + $pitch - 1) / $pitch) * $pitch}]
      set high [expr {$origin + (($x2 - $width - $origin) / $pitch) * $pitch}]
      if {$low <= $high} {
        set x [expr {$origin + round(double($want_x - $origin) / $pitch) * $pitch}]
        set x [expr {max($low, min($x, $high))}]
        set cost [expr {abs($x - $want_x) + $dy}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $y $index $x $orient]
          set best_cost $cost
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    utl::error FLW 986 "no free sites for [$inst getName]"
  }
  lassign $best y index x orient
  set runs [dict get $::spare_free $y]
  lassign [lindex $runs $index] x1 x2 origin pitch
  set pieces {}
  if {$x > $x1} {
    lappend pieces [list $x1 $x $origin $pitch $orient]
  }
  if {$x2 > $x + $width} {
    lappend pieces [list [expr {$x + $width}] $x2 $origin $pitch $orient]
  }
  dict set ::spare_free $y [lreplace $runs $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

# Interval selects first, each as near its register as the free sites allow,
# then the other spares, each followed by its tie cells.
set interval_selects [lmap inst $spares {expr {[string match *_interval_* [$inst getName]] ? $inst : [continue]}}]
set others [lmap inst $spares {expr {[string match *_interval_* [$inst getName]] ? [continue] : $inst}}]
set worst 0
set placed_ties 0
foreach inst [concat $interval_selects $others] {
  set name [$inst getName]
  lassign [spare_target $table $name] target_x target_y
  set master [$inst getMaster]
  lassign [take_sites $inst [expr {$target_x - [$master getWidth] / 2}] [expr {$target_y - [$master getHeight] / 2}]] x y
  set distance [expr {abs($x + [$master getWidth] / 2 - $target_x) + abs($y + [$master getHeight] / 2 - $target_y)}]
  utl::info FLW 987 "$name ([$master getName]) at [format %.2f [ord::dbu_to_microns $distance]] um from its target"
  if {[string match *_interval_* $name]} {
    set worst [expr {max($worst, $distance)}]
    if {$distance > $max_distance} {
      utl::error FLW 988 "$name stands [ord::dbu_to_microns $distance] um from its register, more than $::env(SPARE_MAX_DISTANCE) um"
    }
  }
  foreach tie [spare_ties $inst] {
    if {[$tie getPlacementStatus] eq "FIRM"} continue
    take_sites $tie [expr {$x + [$master getWidth]}] $y
    incr placed_ties
  }
}
if {$placed_ties != [llength $ties]} {
  utl::error FLW 991 "[llength $ties] tie cells carry spare names, but the spares' inputs reach $placed_ties"
}
utl::info FLW 989 "[llength $spares] spares and $placed_ties tie cells fixed beside their targets, interval selects at most [format %.2f [ord::dbu_to_microns $worst]] um from their registers."

# REGISTER-FILE CLOCK GATE PLACES
# Placement pulls each gate towards the logic of its enable, up to 80 um from
# the macro, and the wire to the 25 fF clock pin then breaks the clock slew
# limit and skews the macro's clock. Each gate moves to the free sites nearest
# its macro clock pin and is fixed there; repair then works on its enable
# with the gate in its final place.
set worst 0
foreach entry $gates {
  lassign $entry inst iterm
  set master [$inst getMaster]
  set pin_box [$iterm getBBox]
  set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set target_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [take_sites $inst [expr {$target_x - [$master getWidth] / 2}] [expr {$target_y - [$master getHeight] / 2}]] x y
  set distance [expr {abs($x + [$master getWidth] / 2 - $target_x) + abs($y + [$master getHeight] / 2 - $target_y)}]
  set worst [expr {max($worst, $distance)}]
}
utl::info FLW 993 "[llength $gates] register-file clock gates fixed beside their macro pins, at most [format %.2f [ord::dbu_to_microns $worst]] um away."

# The placer's own check stops the flow on an overlap or an off-site cell.
check_placement -verbose
