# SPARE TARGETS
# A spare belongs beside the registers that its gate of stepping B serves:
# an interval select beside its interval register, the raised bit's gates
# beside the raised register, the lane's hold select amid the lane's interval
# registers, and the register block's spares amid the bridge registers that
# the enable's decode and read-back reach. A tie cell goes with its spare.
set ::spare_block_registers {
  u_bridge_core.read_data[8] u_ahb_slave.write u_ahb_slave.write_data[8]
  u_ahb_slave.address[0] u_ahb_slave.address[1] u_ahb_slave.address[2]
  u_ahb_slave.address[3] u_ahb_slave.address[6]
}

# Synthesis appends the register's kind after a dollar sign, which the
# lookup leaves out.
proc spare_register_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
      dict set table $register $inst
    }
  }
  return $table
}

proc spare_target_registers {name} {
  regsub {_tie$} $name {} name
  if {[regexp {^spare_lane([0-9]+)_interval_([0-9]+)$} $name -> lane bit]} {
    return [list "lane\[$lane\].u_lane.time_interval\[$bit\]"]
  }
  if {[regexp {^spare_lane([0-9]+)_(valid|raised_set)$} $name -> lane]} {
    return [list "lane\[$lane\].u_lane.time_raised"]
  }
  if {[regexp {^spare_lane([0-9]+)_} $name -> lane]} {
    set registers {}
    for {set bit 0} {$bit < 20} {incr bit} {
      lappend registers "lane\[$lane\].u_lane.time_interval\[$bit\]"
    }
    return $registers
  }
  if {[string match spare_regs_* $name]} {
    return $::spare_block_registers
  }
  utl::error FLW 984 "spare $name has no target registers"
}

# Mean of the registers' centres, in database units.
proc spare_target {table name} {
  set xs 0
  set ys 0
  set registers [spare_target_registers $name]
  foreach register $registers {
    if {![dict exists $table $register]} {
      utl::error FLW 985 "the layout has no register $register for $name"
    }
    set box [[dict get $table $register] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $registers]
  list [expr {$xs / $count}] [expr {$ys / $count}]
}
