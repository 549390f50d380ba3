# Usage: MODE=func SDC=... LIBS=... LEFS=... DEF=... SPEF=... openroad -exit -no_init gate_enable_slack.tcl
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set failures 0

# SHIFT MODE
# The timer passes no edge through a gate whose test pin is held at 1, so
# scan_en is released here, as in the clock report, and the macros' own
# enables are timed against their clock.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ENDPOINT GROUPS
# The register files' gate enables beside the macros' own enables, by kind of
# macro and port.
set groups [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set kind [expr {[string match *u_wheel.u_* $name] ? "wheel" : "bank"}]
  if {[string match ICG* $master] && [regexp {u_(read|write)_gate\.u_cell$} $name -> port]} {
    set wanted [list ENA "$kind $port gate ENA"]
  } elseif {$master eq "fakeregfile_128x64"} {
    set wanted [list ren_in "$kind read macro ren_in" wen_in "$kind write macro wen_in"]
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    if {[dict exists $wanted $pin_name]} {
      dict lappend groups [dict get $wanted $pin_name] $pin
    }
  }
}
if {[dict size $groups] != 8} {
  puts "FAIL: [dict size $groups] endpoint groups found, 8 expected"
  exit 1
}

# WORST SETUP SLACK
foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    puts [format "%-5s %-22s %3d pins, no timed path" $::env(MODE) $group [llength $pins]]
    incr failures
    continue
  }
  set slack [get_property $path slack]
  puts [format "%-5s %-22s %3d pins, worst setup slack %7.1f ps, from %s to %s" $::env(MODE) $group \
    [llength $pins] $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failures
  }
}
exit [expr {$failures > 0}]
