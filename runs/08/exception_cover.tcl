foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ragusa_rca
read_spef $::env(SPEF)
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$::env(MODE).sdc"}]
read_sdc $sdc

# EXCEPTIONS
# Each is named by its filter. A -hold false path can only be counted in a
# session whose constraints leave it out (SDC), where its min paths are timed.
set exceptions [list \
  [list "reset, set_max_delay" max [list -from [get_ports rst_core_n]]] \
  [list "reset, set_false_path -hold" min [list -from [get_ports rst_core_n]]] \
  [list "fabric to core, set_max_delay" max [list -from [get_clocks clk_fabric] -to [get_clocks clk_core]]] \
  [list "core to fabric, set_max_delay" max [list -from [get_clocks clk_core] -to [get_clocks clk_fabric]]] \
  [list "fabric to core, set_false_path -hold" min [list -from [get_clocks clk_fabric] -to [get_clocks clk_core]]] \
  [list "core to fabric, set_false_path -hold" min [list -from [get_clocks clk_core] -to [get_clocks clk_fabric]]]]

# A path's source is its start clock, or its start pin where it has none.
proc source_name {path_end} {
  set clock [get_property $path_end startpoint_clock]
  if {$clock in {"" NULL}} {
    return [get_full_name [get_property $path_end startpoint]]
  }
  if {[string match *_p_Clock $clock]} {
    return [get_name $clock]
  }
  return $clock
}

proc start_name {path_end} {
  get_full_name [get_property $path_end startpoint]
}

foreach exception $exceptions {
  lassign $exception name delay filter
  if {[catch {find_timing_paths -path_delay $delay {*}$filter -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint} ends]} {
    puts [format "%-40s %s no paths: %s" $name $delay $ends]
    continue
  }
  set reached [dict create]
  set starts [dict create]
  foreach path_end $ends {
    if {$delay eq "max" && ![$path_end is_path_delay]} continue
    dict set reached [get_full_name [get_property $path_end endpoint]] [source_name $path_end]
    dict set starts [start_name $path_end] 1
  }
  set worst 0
  dict for {end_name start} $reached {
    set end [get_pins -quiet $end_name]
    if {![llength $end]} {
      set end [get_ports $end_name]
    }
    set own [lindex [find_timing_paths -path_delay $delay -to $end -group_path_count 1 -sort_by_slack] 0]
    if {![llength $own] || [source_name $own] ne $start} continue
    if {$delay eq "max" && ![$own is_path_delay]} continue
    incr worst
  }
  puts [format "%-40s %s endpoints reached %6d, worst path %6d" $name $delay [dict size $reached] $worst]
  set shown [expr {[dict size $starts] <= 40 ? "end" : 2}]
  puts [format "    %d startpoints: %s" [dict size $starts] [lrange [lsort [dict keys $starts]] 0 $shown]]
  puts [format "    endpoints, e.g. %s" [lrange [lsort [dict keys $reached]] 0 2]]
}

# TIMED ENDPOINTS
# Case analysis is counted as the endpoints that a session without it times
# and one with it does not.
if {[info exists ::env(TIMED)] && $::env(TIMED)} {
  set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  puts "timed endpoints [llength $ends]"
}
