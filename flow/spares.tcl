# SPARE CELLS
# Stepping B's gates stand in stepping A as spares, so that the change can be
# made in the metal and via layers alone. They enter after the flow's
# dead-logic removal, each input tied low through a tie cell of its own and
# each output unloaded, so that the floorplan counts them. The spare flop
# sits on the core clock's port net, which gives it an ungated leaf, and the
# stitch puts it on a chain. flow/fixed_place.tcl moves every spare beside
# the registers it serves after detailed placement.
set block [ord::get_db_block]
set db [ord::get_db]
set ::spare_tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
foreach mterm [$::spare_tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set ::spare_tie_pin [$mterm getName]
  }
}

proc spare_cell {name master} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "spare $name of $master could not be made"
  }
  set tie [odb::dbInst_create $block $::spare_tie_master ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm $::spare_tie_pin] connect $low
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      [$inst findITerm [$mterm getName]] connect $low
    }
  }
  return $inst
}

# LANE SPARES
# The hold select, the 20 interval selects and the raised bit's gates of
# each lane (specification, Spare cells).
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^lane\\?\[([0-9]+)\\?\]\.u_lane\.time_valid} [$inst getName] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
if {$lanes == 0} {
  utl::error FLW 981 "no lane's time stage found for the spares"
}
set spares 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix spare_lane${lane}_
  spare_cell ${prefix}valid INVx1_ASAP7_75t_L
  spare_cell ${prefix}raise_enable AND3x1_ASAP7_75t_L
  spare_cell ${prefix}hold_select AND3x4_ASAP7_75t_L
  spare_cell ${prefix}hold_select_n NAND3x2_ASAP7_75t_L
  for {set bit 0} {$bit < 20} {incr bit} {
    spare_cell ${prefix}interval_$bit AO22x1_ASAP7_75t_L
  }
  spare_cell ${prefix}raised_set AO21x1_ASAP7_75t_L
  incr spares 25
}

# REGISTER BLOCK SPARES
spare_cell spare_regs_address_decode AND3x1_ASAP7_75t_L
spare_cell spare_regs_write_enable AND4x1_ASAP7_75t_L
spare_cell spare_regs_write_enable_n INVx1_ASAP7_75t_L
spare_cell spare_regs_hold_next AOI221x1_ASAP7_75t_L
spare_cell spare_regs_hold_out INVx4_ASAP7_75t_L
spare_cell spare_regs_read_select AND4x1_ASAP7_75t_L
spare_cell spare_regs_read_merge OR2x2_ASAP7_75t_L
incr spares 7

# Until the chains are stitched, the flop shifts from its own output.
set flop [spare_cell spare_regs_raise_hold SDFHx1_ASAP7_75t_L]
set flop_q [odb::dbNet_create $block spare_regs_raise_hold_q]
[$flop findITerm QN] connect $flop_q
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $flop_q
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect [$block findNet scan_en]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm clk_core] getNet]
incr spares

utl::info FLW 982 "Spares: $spares cells for $lanes lanes and the register block, each with a tie cell."
