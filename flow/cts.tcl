# SRAM CLOCKS
# Each register file gets a buffer of its own, fed from a net of the ungated
# register tree that passes within SRAM_CLOCK_REACH of it and reaches the
# macro about SRAM_CLOCK_OFFSET_TARGET ahead of the median flop that feeds it
# (late macro clock against early flop arrival at the fast corner). The
# macros' 50 ps input hold is then met by that skew instead of by delay
# cells. Its two pins load 50 fF, which at the end of a long clock wire would
# cost hundreds of ps, and far taps would load the trunks that every register
# hangs on.
set block [ord::get_db_block]

proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 922 "no arrival of $clock at [get_full_name $pin]: $text"
  }
  list $early $late
}

# Register files read back into their own inputs, so their clock pins are
# among the startpoints and are left out.
proc sram_clock_pin {pin} {
  expr {[lindex [split [get_full_name $pin] /] end] in $::env(SRAM_CLOCK_PINS)}
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc sram_launch {inst_name} {
  set launch {}
  foreach start [get_fanin -to [get_pins $inst_name/*_in*] -startpoints_only] {
    if {![get_property $start is_register_clock] || [sram_clock_pin $start]} continue
    lappend launch [lindex [clock_arrival $start clk_core fast] 0]
  }
  if {![llength $launch]} {
    utl::error FLW 923 "no register feeds $inst_name"
  }
  median $launch
}

# Taps on the ungated tree nets of the core clock: each buffer's output and
# the inputs of the buffers it drives, with the late arrival at that pin. A
# long trunk is far later at its far end than at its driver.
set ::tree_taps {}
set pending [list [$block findNet clk_core]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    set tree_net [$out getNet]
    if {$tree_net eq "NULL"} continue
    foreach pin [$tree_net getITerms] {
      set pin_inst [$pin getInst]
      if {![string match BUF* [[$pin_inst getMaster] getName]]} continue
      lassign [$pin getAvgXY] -> x y
      set name [$pin_inst getName]/[[$pin getMTerm] getName]
      set late [lindex [clock_arrival [get_pins $name] clk_core fast] 1]
      lappend ::tree_taps [list $tree_net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $late]
    }
    lappend pending $tree_net
  }
}

set macro_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin
  dict lappend macro_pins $inst_name $pin
}
set macro_launch [dict create]
dict for {inst_name pins} $macro_pins {
  dict set macro_launch $inst_name [sram_launch $inst_name]
}

# A tap is the tree pin whose predicted offset comes nearest the target
# without passing the limit, among those within reach of the buffer's spot,
# or within twice the reach where none is. The buffer and its wires are
# predicted to add a fixed delay and a delay for each micron to the tap.
proc choose_tap {x y launch base_delay} {
  set target $::env(SRAM_CLOCK_OFFSET_TARGET)
  set limit $::env(SRAM_CLOCK_OFFSET_MAX)
  foreach reach [list $::env(SRAM_CLOCK_REACH) [expr {2 * $::env(SRAM_CLOCK_REACH)}]] {
    set best ""
    set best_error 1e9
    foreach tap $::tree_taps {
      lassign $tap net tap_x tap_y late
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance > $reach} continue
      set offset [expr {$launch - $late - $base_delay - $::env(SRAM_CLOCK_WIRE_DELAY) * $distance}]
      if {$offset > $limit} continue
      if {abs($offset - $target) < $best_error} {
        set best_error [expr {abs($offset - $target)}]
        set best [list $net $distance $late [list $tap_x $tap_y] $offset]
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc macro_clock_late {inst_name pins} {
  set late 0.0
  foreach pin $pins {
    set late [expr {max($late, [lindex [clock_arrival [get_pins $inst_name/$pin] clk_core fast] 1])}]
  }
  return $late
}

proc connect_tap {buffer choice x y} {
  set tree_net [lindex $choice 0]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tree_net
  # The buffer stands beside the macro's clock pins, so that the long wire
  # from the tap carries only its input and the 50 fF of the pins hang on a
  # short one.
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}

# BUFFER PER MACRO
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_index 0
set macro_buffer [dict create]
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] -> pin_x pin_y
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set x [expr {[ord::dbu_to_microns $pin_x] + $side * $::env(SRAM_CLOCK_BUFFER_GAP)}]
  set y [ord::dbu_to_microns $pin_y]
  set choice [choose_tap $x $y [dict get $macro_launch $inst_name] $::env(SRAM_CLOCK_BUFFER_DELAY)]
  if {$choice eq ""} {
    utl::error FLW 924 "no tap on the core clock tree within reach of $inst_name"
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$buffer_index]
  set macro_net [odb::dbNet_create $block sram_clknet_$buffer_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $macro_net
  }
  connect_tap $buffer $choice $x $y
  dict set macro_buffer $inst_name [list $buffer $choice $x $y]
  incr buffer_index
}
estimate_parasitics -placement

# RETAP BY MEASURED DELAY
# The buffer and its wires cost more than the fixed estimate where the tap
# is far, so each macro short of the target is chosen again once, with the
# delay that its own buffer and wires were measured to add.
set retapped 0
dict for {inst_name entry} $macro_buffer {
  lassign $entry buffer choice x y
  set launch [dict get $macro_launch $inst_name]
  set late [macro_clock_late $inst_name [dict get $macro_pins $inst_name]]
  set offset [expr {$launch - $late}]
  if {abs($offset - $::env(SRAM_CLOCK_OFFSET_TARGET)) <= $::env(SRAM_CLOCK_OFFSET_TOLERANCE)} continue
  set base_delay [expr {max(10.0, $late - [lindex $choice 2] - $::env(SRAM_CLOCK_WIRE_DELAY) * [lindex $choice 1])}]
  set better [choose_tap $x $y $launch $base_delay]
  if {$better eq "" || [lindex $better 0] eq [lindex $choice 0]} continue
  connect_tap $buffer $better $x $y
  dict set macro_buffer $inst_name [list $buffer $better $x $y]
  incr retapped
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The constraints count port delays from the mean clock arrival, which exists
# only once the tree is built, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# SRAM CLOCK OFFSET
set offsets {}
dict for {inst_name entry} $macro_buffer {
  set late [macro_clock_late $inst_name [dict get $macro_pins $inst_name]]
  set offset [expr {[dict get $macro_launch $inst_name] - $late}]
  lappend offsets $offset
  utl::info FLW 925 [format "%s from %s, %.0f um away, net at %.1f ps, macro at %.1f ps, flops at %.1f ps, offset %.1f ps (fast)" \
    $inst_name [[lindex $entry 1 0] getName] [lindex $entry 1 1] [lindex $entry 1 2] $late [dict get $macro_launch $inst_name] $offset]
}
set offsets [lsort -real $offsets]
utl::info FLW 926 [format "SRAM clock offset at the fast corner %.1f to %.1f ps, median %.1f ps, %d macros retapped" \
  [lindex $offsets 0] [lindex $offsets end] [median $offsets] $retapped]

# CORE INPUT REGISTERS
# Input budgets count from the mean clock arrival at the registers, so a
# capture register that the tree clocks early loses the gap, and the derate
# of its own latency besides. Registers fed from the core inputs that run more
# than PORT_REGISTER_LEAD ahead of the mean at the slow corner get delay
# buffers on their clock pins, about one buffer for every 18 ps.
set core_inputs [get_ports {fb_valid[*] fb_event[*] occ_level[*] gnt_ready}]
set mean [mean_clock_arrival clk_core slow]
set delayed 0
set seen [dict create]
foreach end [get_fanout -from $core_inputs -endpoints_only] {
  set inst_name [join [lrange [split [get_full_name $end] /] 0 end-1] /]
  if {[dict exists $seen $inst_name]} continue
  dict set seen $inst_name 1
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [get_pins $inst_name/CLK]
  lassign [clock_arrival $clock_pin clk_core slow] early late
  set lead [expr {$mean - ($early + $late) / 2.0}]
  for {set step 0} {$step < min(2, round($lead / 18.0)) && $lead > $::env(PORT_REGISTER_LEAD)} {incr step} {
    insert_buffer -buffer_cell $::env(PORT_REGISTER_DELAY_CELL) -load_pins $clock_pin \
      -buffer_name port_clock_delay -net_name port_clock_delay
    incr delayed
  }
}
utl::info FLW 927 [format "%d delay buffers on the clocks of core input registers, mean arrival %.1f ps (slow)" $delayed $mean]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
