# SRAM CLOCKS
# Each register file gets a buffer of its own, fed from the
# earliest net of the ungated register tree that passes within
# SRAM_CLOCK_REACH of it, but no earlier than SRAM_CLOCK_OFFSET_MAX ahead of
# the median flop feeding the macro (late net against early flop arrival at
# the fast corner). The macros' 50 ps input hold is then met by that skew
# instead of by delay cells. Its two pins load 50 fF, which at the end of a
# long clock wire would cost hundreds of ps, and far taps would load the
# trunks that every register hangs on.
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

# Ungated tree nets of the core clock, with the places of their pins and the
# late arrival at their drivers.
set tree_nets {}
set pending [list [$block findNet clk_core]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {[$out getNet] eq "NULL"} continue
    set places {}
    foreach pin [[$out getNet] getITerms] {
      lassign [$pin getAvgXY] -> x y
      lappend places [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    }
    set late [lindex [clock_arrival [get_pins [$inst getName]/Y] clk_core fast] 1]
    lappend tree_nets [list [$out getNet] $places $late]
    lappend pending [$out getNet]
  }
}

set offset_limit $::env(SRAM_CLOCK_OFFSET_MAX)
set reach $::env(SRAM_CLOCK_REACH)
set macro_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin
  dict lappend macro_pins $inst_name $pin
}
set macro_launch [dict create]
dict for {inst_name pins} $macro_pins {
  dict set macro_launch $inst_name [sram_launch $inst_name]
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_index 0
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] -> pin_x pin_y
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set x [expr {[ord::dbu_to_microns $pin_x] + $side * $::env(SRAM_CLOCK_BUFFER_GAP)}]
  set y [ord::dbu_to_microns $pin_y]
  set launch [dict get $macro_launch $inst_name]
  set earliest [expr {$launch - $offset_limit - $::env(SRAM_CLOCK_BUFFER_DELAY)}]
  set best ""
  set best_late 1e9
  set nearest ""
  set nearest_distance 1e9
  foreach candidate $tree_nets {
    lassign $candidate net places late
    set distance 1e9
    foreach {net_x net_y} $places {
      set gap [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$gap < $distance} {
        set distance $gap
        set tap [list $net_x $net_y]
      }
    }
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [list $net $distance $late $tap]
    }
    if {$distance > $reach || $late < $earliest} continue
    if {$late < $best_late} {
      set best_late $late
      set best [list $net $distance $late $tap]
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  if {$best eq ""} {
    utl::error FLW 924 "the core clock has no ungated tree net"
  }
  lassign $best tree_net distance late tap

  # The buffer stands halfway between the tap and the macro, so that neither
  # of its wires is long enough to slow the edge.

  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$buffer_index]
  set macro_net [odb::dbNet_create $block sram_clknet_$buffer_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $macro_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $macro_net
  }
  lassign $tap tap_x tap_y
  $buffer setLocation [ord::microns_to_dbu [expr {($x + $tap_x) / 2.0}]] [ord::microns_to_dbu [expr {($y + $tap_y) / 2.0}]]
  $buffer setPlacementStatus PLACED
  utl::info FLW 925 [format "%s on sram_clkbuf_%d from %s, %.0f um away, net at %.1f ps, flops at %.1f ps (fast)" \
    $inst_name $buffer_index [$tree_net getName] $distance $late $launch]
  incr buffer_index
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
dict for {inst_name pins} $macro_pins {
  set late 0.0
  foreach pin $pins {
    set late [expr {max($late, [lindex [clock_arrival [get_pins $inst_name/$pin] clk_core fast] 1])}]
  }
  lappend offsets [expr {[sram_launch $inst_name] - $late}]
}
set offsets [lsort -real $offsets]
utl::info FLW 926 [format "SRAM clock offset at the fast corner %.1f to %.1f ps, median %.1f ps" \
  [lindex $offsets 0] [lindex $offsets end] [median $offsets]]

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
