proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "FAIL hold_buffers: $name is not set"
    exit 1
  }
}

require DB
if {![file readable $::env(DB)]} {
  puts stderr "FAIL hold_buffers: no database at $::env(DB)"
  exit 1
}
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]

# BUFFERS OF AN EARLIER STAGE
# The layout tool holds one database a session, so the names of the hold
# buffers that an earlier stage inserted are listed in a run of their own
# (NAMES_OUT) and left out of the count here (EARLIER_NAMES).
if {[info exists ::env(NAMES_OUT)] && $::env(NAMES_OUT) ne ""} {
  read_db $::env(DB)
  set out [open $::env(NAMES_OUT) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      puts $out [$inst getName]
    }
  }
  close $out
  exit 0
}
require LIBS
require SDC
set earlier [dict create]
if {[info exists ::env(EARLIER_NAMES)] && $::env(EARLIER_NAMES) ne ""} {
  set in [open $::env(EARLIER_NAMES)]
  foreach name [split [read $in] "\n"] {
    if {$name ne ""} {
      dict set earlier $name 1
    }
  }
  close $in
}

# DESIGN
suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  # Clock wires are estimated on M5, as in the tree stage.
  source $::env(RC_SCRIPT)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# HOLD BUFFERS
set buffers {}
set skipped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $prefix* $name]} continue
  if {[dict exists $earlier $name]} {
    incr skipped
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getMTerm]
    }
  }
  lappend buffers [list $name [$master getName] $cell_area [$output getName]]
}
puts [format "%d buffers named %s*, %d of them left out as older than this stage" \
  [expr {[llength $buffers] + $skipped}] $prefix $skipped]
if {![llength $buffers]} {
  puts stderr "FAIL hold_buffers: no hold buffer in $::env(DB)"
  exit 1
}

# GROUP OF EACH BUFFER
# A buffer belongs to the group of the worst minimum-delay path through it.
proc pin_tail {pin} {
  lindex [split [get_full_name $pin] /] end
}

proc is_port {pin} {
  expr {[llength [get_ports -quiet [get_full_name $pin]]] && ![string match */* [get_full_name $pin]]}
}

proc pin_cell {pin} {
  get_property [get_property $pin instance] ref_name
}

proc path_group {start end} {
  if {[pin_tail $end] eq "SI"} {
    return scan_shift
  }
  if {[is_port $start]} {
    return input_port
  }
  set start_cell [pin_cell $start]
  if {[string match fakeregfile* $start_cell]} {
    return register_file
  }
  if {![is_port $end] && [regexp {^(DFF|SDF)} [pin_cell $end]] && [regexp {^(DFF|SDF)} $start_cell]} {
    return flop_to_flop
  }
  return other
}

set groups {register_file input_port scan_shift flop_to_flop other}
foreach group $groups {
  dict set count $group 0
  dict set area $group 0.0
  dict set ends $group [dict create]
}
set unconstrained 0
set other_ends [dict create]
foreach buffer $buffers {
  lassign $buffer name master cell_area output
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/$output] \
    -group_path_count 1 -sort_by_slack] 0]
  if {![llength $path]} {
    incr unconstrained
    set group other
    dict incr other_ends unconstrained
  } else {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set group [path_group $start $end]
    dict set ends $group [get_full_name $end] $end
    if {$group eq "other"} {
      set end_kind [expr {[is_port $end] ? "output port" : "[pin_cell $end]/[pin_tail $end]"}]
      dict incr other_ends "[expr {[is_port $start] ? "port" : [pin_cell $start]}] to $end_kind"
    }
  }
  dict incr count $group
  dict set area $group [expr {[dict get $area $group] + $cell_area}]
  dict incr masters $master
}

# HOLD SLACK AT THE ENDPOINTS
proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

puts ""
puts [format "%-14s %8s %10s %9s %12s %12s" group buffers "area um2" endpoints "worst hold" "median hold"]
set total_area 0.0
foreach group $groups {
  set slacks {}
  dict for {end_name end} [dict get $ends $group] {
    set path [lindex [find_timing_paths -path_delay min -to $end -group_path_count 1 -sort_by_slack] 0]
    if {[llength $path]} {
      lappend slacks [get_property $path slack]
    }
  }
  set worst [expr {[llength $slacks] ? [format "%.1f ps" [tcl::mathfunc::min {*}$slacks]] : "-"}]
  set middle [expr {[llength $slacks] ? [format "%.1f ps" [median $slacks]] : "-"}]
  puts [format "%-14s %8d %10.2f %9d %12s %12s" $group [dict get $count $group] [dict get $area $group] \
    [dict size [dict get $ends $group]] $worst $middle]
  set total_area [expr {$total_area + [dict get $area $group]}]
}
puts [format "%-14s %8d %10.2f" total [llength $buffers] $total_area]

puts ""
dict for {master number} $masters {
  puts [format "master %-24s %6d" $master $number]
}
dict for {kind number} $other_ends {
  puts [format "other: %-40s %6d" $kind $number]
}
if {$unconstrained} {
  puts "$unconstrained buffers lie on no constrained minimum-delay path"
}
