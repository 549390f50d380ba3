source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

# The router follows every change of pins and places from here on.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_taken {}
set ::eco_changed_nets [dict create]
set ::eco_index 0
source [file join [file dirname [info script]] signatures.tcl]

proc mark {net} {
  dict set ::eco_changed_nets [$net getName] $net
}

# A pin that stepping A already wired to the net stays as it is.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  if {$old ne "NULL"} {
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}


# SPARES
# Each gate of the change is the spare that stepping A keeps for it beside
# its registers. Taking it moves its input pins from their tie cells to the
# signals and gives its output a new net.
proc new_net {} {
  set net [odb::dbNet_create [ord::get_db_block] eco_b_net_[incr ::eco_index]]
  mark $net
  return $net
}

proc spare_gate {name master pins} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "the layout has no spare $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 975 "spare $name is [[$inst getMaster] getName], not $master"
  }
  if {[lsearch -exact $::eco_taken $inst] >= 0} {
    utl::error FLW 976 "spare $name is taken twice"
  }
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  lappend ::eco_taken $inst
  return $inst
}


# CORE RESET
set scan_mode [value [[$block findBTerm scan_mode] getNet]]
set reset_pin [value [[$block findBTerm rst_core_n] getNet]]
set core_reset [invert [expr {($scan_mode & $reset_pin) | (~$scan_mode & [registered u_core_reset_sync.stage2] & $::mask)}]]

# CTRL.RAISE_HOLD REGISTER
# The bridge performs an access only while its registered copy of the core
# reset shows the core running. Synthesis may merge the store with parts of
# the address decode and keep no net of the store alone. The write enable
# below ANDs the store with the whole CTRL decode, and the new register takes
# the core reset first, so any net that equals the store wherever the CTRL
# decode holds and the core is out of reset serves. The lightest such net in
# the write flag's fanout is taken; eco_equivalence proves the result.
set access [expr {[registered u_bridge_core.u_req_sync.q] & ~[registered u_bridge_core.ack] & \
  [registered u_bridge_core.running] & $::mask}]
set store_word [expr {$access & [registered u_ahb_slave.write]}]
set ctrl_decode [expr {~[registered {u_ahb_slave.address[6]}] & ~[registered {u_ahb_slave.address[3]}] & \
  ~[registered {u_ahb_slave.address[2]}] & [registered {u_ahb_slave.address[1]}] & \
  ~[registered {u_ahb_slave.address[0]}] & ~$core_reset & $::mask}]

proc find_where {label nets expected care} {
  set found {}
  foreach net $nets {
    if {([value $net] & $care) == ($expected & $care)} {
      lappend found [list [weak $net] $net]
    }
  }
  if {![llength $found]} {
    utl::error FLW 963 "no net carries $label"
  }
  set net [lindex [lsort -integer -index 0 $found] 0 1]
  utl::info FLW 962 "$label is net [$net getName]"
  return $net
}

set read_register [register {u_bridge_core.read_data[8]}]
set store [find_where "store at the CTRL decode" [fanout [list [reg_net u_ahb_slave.write QN]] 3] $store_word $ctrl_decode]
set reset [find_signal "core reset" [cone [list [pin_net [register {u_regs.now[0]}] D]] 6] $core_reset]
# Bus bits are taken from the buffers after their registers where there are
# any, so that the new loads do not slow the register outputs, which start
# the existing decode paths.
proc bus_bit {name inverted} {
  set output [reg_net $name QN]
  set word [registered $name]
  if {$inverted} {
    set word [invert $word]
  }
  find_signal $name [concat [lrange [fanout [list $output] 2] 1 end] [list $output]] $word
}

set address_one [bus_bit {u_ahb_slave.address[1]} 0]
set address_zero_n [bus_bit {u_ahb_slave.address[0]} 1]

# The register is the spare flop, which stepping A already clocks from an
# ungated leaf of the core clock and shifts in its scan chain. Only its data
# input changes.
set hold_register [spare_gate spare_regs_raise_hold SDFHx1_ASAP7_75t_L {}]
set hold_n [pin_net $hold_register QN]
utl::info FLW 964 "CTRL.RAISE_HOLD is spare_regs_raise_hold, clocked by [[pin_net $hold_register CLK] getName]"

# WRITE DECODE AND READ-BACK
# CTRL is offset 2 of the control space (address bit 6 clear), and the
# enable is bit 8 of the written word. The bridge's read register loads
# through a clock gate on the access strobe, so the read-back term needs no
# strobe of its own.
set upper_zero [new_net]
spare_gate spare_regs_address_decode AND3x1_ASAP7_75t_L [list A [bus_bit {u_ahb_slave.address[6]} 1] B [bus_bit {u_ahb_slave.address[3]} 1] C [bus_bit {u_ahb_slave.address[2]} 1] Y $upper_zero]
set write_enable [new_net]
spare_gate spare_regs_write_enable AND4x1_ASAP7_75t_L [list A $store B $upper_zero C $address_one D $address_zero_n Y $write_enable]
set write_enable_n [new_net]
spare_gate spare_regs_write_enable_n INVx1_ASAP7_75t_L [list A $write_enable Y $write_enable_n]
set hold_d [new_net]
spare_gate spare_regs_hold_next AOI221x1_ASAP7_75t_L [list A1 $write_enable A2 [bus_bit {u_ahb_slave.write_data[8]} 1] B1 $write_enable_n B2 $hold_n C $reset Y $hold_d]
connect $hold_register D $hold_d
set raise_hold [new_net]
spare_gate spare_regs_hold_out INVx4_ASAP7_75t_L [list A $hold_n Y $raise_hold]

set read_select [new_net]
spare_gate spare_regs_read_select AND4x1_ASAP7_75t_L [list A $upper_zero B $address_one C $address_zero_n D $raise_hold Y $read_select]
set read_d [new_net]
spare_gate spare_regs_read_merge OR2x2_ASAP7_75t_L [list A [pin_net $read_register D] B $read_select Y $read_d]
connect $read_register D $read_d

# LANES
# The interval register takes the base where a raise is ignored, and the
# raised bit is set by an applied raise. Both act only where the time stage
# loads (advance, out of reset), which the enable net of its valid register
# carries.
for {set lane 0} {[dict exists $::registers "lane\[$lane\].u_lane.time_valid"]} {incr lane} {
  set prefix "lane\[$lane\].u_lane."
  set spare spare_lane${lane}_
  set from_time [registered ${prefix}update_from_time]
  set base_from_time [registered ${prefix}update_base_from_time]
  set valid_word [registered ${prefix}update_valid]
  set time_valid_word [registered ${prefix}time_valid]
  set event_word [expr {~([registered "${prefix}update_op\[0\]"] | [registered "${prefix}update_op\[1\]"]) & $::mask}]
  set raised_word [mux $from_time [registered ${prefix}time_raised] [registered ${prefix}update_raised]]

  # Raise decision
  set average {}
  foreach time_bit [words ${prefix}time_average 12] update_bit [words ${prefix}update_average 12] {
    lappend average [mux $from_time $time_bit $update_bit]
  }
  set quarter {}
  for {set i 0} {$i < 14} {incr i} {
    lappend quarter [expr {$i < 10 ? [invert [lindex $average [expr {$i + 2}]]] : $::mask}]
  }
  set sum [add_words [add_words [concat $average 0 0] $quarter] [words ${prefix}update_raise_margin 14]]
  set raise_word [expr {[registered ${prefix}update_drop] | [invert [lindex $sum 13]]}]

  # Load enable of the time stage
  set valid_register [register ${prefix}time_valid]
  set valid_d [value [pin_net $valid_register D]]
  set load NULL
  foreach net [cone [list [pin_net $valid_register D]] 3] {
    set word [value $net]
    if {($word & ~$core_reset) != $word} continue
    if {[mux $word $valid_word [expr {$time_valid_word & ~$core_reset & $::mask}]] == $valid_d} {
      set load $net
      break
    }
  }
  if {$load eq "NULL"} {
    utl::error FLW 965 "no load enable of lane $lane's time stage"
  }
  utl::info FLW 962 "lane $lane load enable is net [$load getName]"

  set interval_registers {}
  set interval_d {}
  for {set i 0} {$i < 20} {incr i} {
    set inst [register "${prefix}time_interval\[$i\]"]
    lappend interval_registers $inst
    lappend interval_d [pin_net $inst D]
  }
  set interval_cone [cone $interval_d 8]
  set raise [find_signal "lane $lane raise" $interval_cone $raise_word]
  set event [find_signal "lane $lane update_event" $interval_cone $event_word]
  # update_valid comes from its register through an inverter of its own.
  # The layout's true copy is a minimum inverter, which a load across the
  # lane drove past the slew limit.
  set valid [new_net]
  spare_gate ${spare}valid INVx1_ASAP7_75t_L [list A [reg_net ${prefix}update_valid QN] Y $valid]
  # Stepping A wires the hold selects and the raised bit's spare to
  # state_raised, so that its repair sizes the net's drivers for them, and
  # may have put the hold selects behind a buffer of their own. Each spare
  # input keeps the net that stepping A gave it.
  lassign [lane_state_raised $lane] wired_word raised_cone
  if {$wired_word != $raised_word} {
    utl::error FLW 968 "lane $lane's state_raised words differ"
  }
  set found ""
  foreach {name pin} {hold_select C hold_select_n C raised_set B} {
    set wired [pin_net [$block findInst ${spare}$name] $pin]
    if {[value $wired] == $raised_word} {
      set raised_at($name) $wired
      utl::info FLW 962 "lane $lane state_raised at ${spare}$name is net [$wired getName], wired in stepping A"
    } else {
      if {$found eq ""} {
        set found [find_signal "lane $lane state_raised" $raised_cone $raised_word]
      }
      set raised_at($name) $found
    }
  }
  set raised $raised_at(hold_select)

  # Hold select
  # The load enable comes late from the reservation loop, so it meets the
  # early terms in the last gate before the selects, and the true and the
  # inverted select are made side by side.
  set enabled_raise [new_net]
  spare_gate ${spare}raise_enable AND3x1_ASAP7_75t_L [list A $raise_hold B $raise C $event Y $enabled_raise]
  set select [new_net]
  spare_gate ${spare}hold_select AND3x4_ASAP7_75t_L [list A $load B $enabled_raise C $raised Y $select]
  set select_n [new_net]
  spare_gate ${spare}hold_select_n NAND3x2_ASAP7_75t_L [list A $load B $enabled_raise C $raised_at(hold_select_n) Y $select_n]
  for {set i 0} {$i < 20} {incr i} {
    set inst [lindex $interval_registers $i]
    set base_word [mux $base_from_time [registered "${prefix}time_interval\[$i\]"] [registered "${prefix}update_base\[$i\]"]]
    set base [find_signal "lane $lane state_base\[$i\]" [cone [list [lindex $interval_d $i]] 6] $base_word]
    set d [new_net]
    spare_gate ${spare}interval_$i AO22x1_ASAP7_75t_L [list A1 $select A2 $base B1 $select_n B2 [lindex $interval_d $i] Y $d]
    connect $inst D $d
  }

  # Raised bit set
  set raised_or [new_net]
  set raised $raised_at(raised_set)
  spare_gate ${spare}raised_set AO21x1_ASAP7_75t_L [list A1 $enabled_raise A2 $valid B $raised Y $raised_or]
  set moved 0
  set raised_nets [lmap net $raised_cone {$net getName}]
  foreach iterm [$raised getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $::eco_taken $inst] >= 0} continue
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    if {$output eq "NULL" || [lsearch -exact $raised_nets [$output getName]] < 0} continue
    connect $inst [[$iterm getMTerm] getName] $raised_or
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 966 "lane $lane's raised register reads state_raised through no gate"
  }
}
set kinds [dict create]
foreach inst $::eco_taken {
  dict incr kinds [[$inst getMaster] getName]
}
utl::info FLW 967 "[llength $::eco_taken] spares taken: [lsort -stride 2 [dict get $kinds]]"

# TAKEN SPARES' TIMING
estimate_parasitics -placement
set outputs [get_pins -of_objects [get_cells [lmap inst $::eco_taken {$inst getName}]] -filter "direction == output"]
report_checks -through $outputs -format end -group_path_count 20
report_checks -through $outputs -path_delay min -format end -group_path_count 10

# ROUTING
# Only the nets whose pins changed lose their wires; the router routes them
# again and moves others only where it must. No cell is added, removed,
# moved or resized, fill included.
set rerouted 0
dict for {name net} $::eco_changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 973 "[dict size $::eco_changed_nets] changed nets, $rerouted of them lose their wires"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# INTERVAL RESERVE
# The layout held paths into the interval registers 60 ps inside the period
# for this change's hold select, which now takes that room.
unset_path_exceptions -to [get_cells {lane*.u_lane.time_interval*}]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
