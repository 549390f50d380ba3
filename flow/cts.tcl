# SRAM CLOCK TREE
# The register files' clock gates get a tree of their own, rooted on the
# clock port's net beside the register tree's first buffer, and built by the
# tree builder after the register tree. The offset below is measured at the
# macro pins, behind the gates. Both trees reach far into the die (the clock pin
# is on the west edge), so the macros' tree alone ends near the flops'
# arrival. Delay buffers then go between the port and the register tree's
# first buffer, one at a time, until the macros' clock arrives
# SRAM_CLOCK_OFFSET_TARGET ahead of the median flop that feeds them (late
# macro clock against early flop arrival at the fast corner, median over the
# macros). That delay is common to every register path and is taken out
# again by reconvergence pessimism removal; port budgets count from the mean
# arrival and move with it. The macros' 50 ps input hold is then met by that
# skew rather than by delay cells on each input.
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

proc macro_clock_late {inst_name pins} {
  set late 0.0
  foreach pin $pins {
    set late [expr {max($late, [lindex [clock_arrival [get_pins $inst_name/$pin] clk_core fast] 1])}]
  }
  return $late
}


# ROOT
# The root buffer stands just inside the core beside the clock port and is
# fed by the port's net; the tree builder then builds the tree below it.
set block [ord::get_db_block]
set port_box [[$block findBTerm clk_core] getBBox]
set core [$block getCoreArea]
set port_net [$block findNet clk_core]
set register_root_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_root_pins [$iterm getInst]
  }
}
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_ROOT_BUFFER)] sram_clk_root]
set sram_net [odb::dbNet_create $block sram_clk_core]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm Y] connect $sram_net
$sram_root setLocation [expr {[$core xMin] + [ord::microns_to_dbu $::env(SRAM_CLOCK_BUFFER_GAP)]}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
$sram_root setPlacementStatus PLACED
foreach gate_name $::sram_clock_gates {
  [[$block findInst $gate_name] findITerm CLK] connect $sram_net
}
clock_tree_synthesis -clk_nets sram_clk_core {*}$::env(SRAM_CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# OFFSET
set ::sram_macro_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin
  dict lappend ::sram_macro_pins $inst_name $pin
}
proc sram_offsets {} {
  set ::sram_macro_launch [dict create]
  set offsets {}
  dict for {inst_name pins} $::sram_macro_pins {
    set launch [sram_launch $inst_name]
    dict set ::sram_macro_launch $inst_name $launch
    lappend offsets [expr {$launch - [macro_clock_late $inst_name $pins]}]
  }
  return $offsets
}
set delays 0
set register_root_pins [lmap inst $register_root_pins {get_pins [$inst getName]/A}]
while {[median [sram_offsets]] < $::env(SRAM_CLOCK_OFFSET_TARGET) - $::env(SRAM_CLOCK_OFFSET_TOLERANCE)} {
  if {$delays == $::env(SRAM_CLOCK_DELAY_STEPS)} {
    utl::warn FLW 928 "SRAM clock offset below the target after $delays delay buffers"
    break
  }
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -load_pins $register_root_pins \
    -buffer_name register_clock_delay -net_name register_clock_delay
  estimate_parasitics -placement
  incr delays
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
sram_offsets
set offsets {}
dict for {inst_name pins} $::sram_macro_pins {
  set late [macro_clock_late $inst_name $pins]
  set offset [expr {[dict get $::sram_macro_launch $inst_name] - $late}]
  lappend offsets $offset
  utl::info FLW 925 [format "%s: macro at %.1f ps, flops at %.1f ps, offset %.1f ps (fast)" \
    $inst_name $late [dict get $::sram_macro_launch $inst_name] $offset]
}
set offsets [lsort -real $offsets]
utl::info FLW 926 [format "SRAM clock offset at the fast corner %.1f to %.1f ps, median %.1f ps, %d delay buffers" \
  [lindex $offsets 0] [lindex $offsets end] [median $offsets] $delays]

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
