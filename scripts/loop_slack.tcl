# Usage: SDC=... LIBS=... LEFS=... DEF=... [SPEF=...] openroad -exit -no_init loop_slack.tcl
# Worst setup slack at the slow corner of the lane's one-cycle loops and of
# the pipeline stages that the design review names, on a placed design
# (placement parasitics, ideal clocks) or a routed one (SPEF, propagated
# clocks). A group whose pattern matches no register fails the report, and
# so does an interval loop with less than INTERVAL_RESERVE_PS (default 60) of
# slack, which the specification keeps for the stepping B gate.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set state "routed, extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set state "placed, estimated"
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
}

set groups {
  {interval_loop  {lane*.u_lane.time_interval*}}
  {credit_time_loop {lane*.u_lane.time_credit*}}
  {reservation_loop {lane*.u_lane.u_wheel.mask* lane*.u_lane.u_wheel.insert_*}}
  {update_stage {lane*.u_lane.update_*}}
  {time_stage {lane*.u_lane.time_*}}
  {reserve_stage {lane*.u_lane.reserve_*}}
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match */D $name]} {
    lappend data_pins [list $name $pin]
  }
}
set failures 0
foreach group $groups {
  lassign $group name patterns
  set pins {}
  foreach entry $data_pins {
    lassign $entry pin_name pin
    foreach pattern $patterns {
      if {[string match $pattern $pin_name]} {
        lappend pins $pin
        break
      }
    }
  }
  if {![llength $pins]} {
    puts "FAIL: $name: no register matches $patterns"
    incr failures
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL: $name: no timed path"
    incr failures
    continue
  }
  set slack [get_property $path slack]
  set reserve [expr {[info exists ::env(INTERVAL_RESERVE_PS)] ? $::env(INTERVAL_RESERVE_PS) : 60.0}]
  if {$name eq "interval_loop" && $slack < $reserve} {
    puts [format "FAIL: interval loop slack %.1f ps, under the %.1f ps kept for stepping B" $slack $reserve]
    incr failures
  }
  puts [format "%-17s %5d registers, worst setup slack %7.1f ps (%s), to %s" $name [llength $pins] \
    $slack $state [get_full_name [get_property $path endpoint]]]

  # Spare cells on the worst path, with their distance from the register at
  # its end
  if {$name eq "interval_loop"} {
    set end_box [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getBBox]
    set seen {}
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq "" || ![string match spare_* [get_full_name $inst]] || [get_full_name $inst] in $seen} continue
      lappend seen [get_full_name $inst]
      set box [[sta::sta_to_db_inst $inst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) - ([$end_box xMin] + [$end_box xMax])) / 2.0 \
        + abs(([$box yMin] + [$box yMax]) - ([$end_box yMin] + [$end_box yMax])) / 2.0}]
      puts [format "  on it: %s (%s) at %.2f um from the register" [get_full_name $inst] \
        [get_property $inst ref_name] [ord::dbu_to_microns [expr {round($distance)}]]]
    }
  }
}
exit [expr {$failures > 0}]
