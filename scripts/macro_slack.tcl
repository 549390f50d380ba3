# Usage: CORNER=slow|fast SDC=... LIBS=... LEFS=... DEF=... SPEF=... openroad -exit -no_init macro_slack.tcl
# Worst slack of the paths that start or end at a register-file pin, on the
# routed layout with its extraction and propagated clocks, at one corner:
# setup and hold of the paths launched at a macro's clock pin, of those
# captured at a macro's input pin, and of those that do both, beside the
# worst of the whole block. The constraints carry the register file's derates
# (the constraints' on-chip variation section), and the report measures the
# scale that they put on the macro's read and checks, so a figure can't rest
# on the typical view unscaled. A missing macro, a scale short of the SS and
# FF scaling, a figure missing from the timer's report, a group with no path
# or a violated group fails the report.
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
set corner $::env(CORNER)
set failures 0

set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $macros] == 0} {
  puts "FAIL: no register-file macro found"
  exit 1
}
set clock_pins {}
set input_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } elseif {$direction eq "input"} {
      lappend input_pins $pin
    }
  }
}
puts "corner $corner: [llength $macros] register files, [llength $clock_pins] clock pins, [llength $input_pins] input pins"
if {[llength $clock_pins] != 2 * [llength $macros]} {
  puts "FAIL: [llength $clock_pins] clock pins on [llength $macros] macros, two each expected"
  incr failures
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set best ""
  set where ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < $best} {
      set best $slack
      set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  return [list $best $where]
}

set groups [list \
  [list "launched at a register file" [list -from $clock_pins]] \
  [list "captured at a register file" [list -to $input_pins]] \
  [list "register file to register file" [list -from $clock_pins -to $input_pins]] \
  [list "whole block" {}]]
foreach kind {max min} {
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  foreach group $groups {
    lassign $group name options
    set result [worst $kind {*}$options]
    if {$result eq ""} {
      puts "FAIL: $check, $name: no path"
      incr failures
      continue
    }
    lassign $result slack where
    set verdict [expr {$slack < 0 ? "VIOLATED" : "met"}]
    puts [format "%-5s %-5s %-31s %+8.1f ps  %s  (%s)" $corner $check $name $slack $verdict $where]
    if {$slack < 0} {
      incr failures
    }
  }
}
# THE MACRO'S DERATES
# The timer's own figures for one read and one input check of a macro, first
# as the constraints set them and then with the macro's derates set to 1, give
# the scale that the constraints put on the typical view. The kit scales its
# own cells' delays by about 1.47 from typical to SS and by about 0.73 to FF:
# the read must be timed at least 1.45 times slower late and at most 0.73
# times early, and the input checks at least 1.45 times longer.
proc macro_figures {read_from check_to} {
  set figures {}
  foreach {label kind from to} [list read_late max $read_from "" read_early min $read_from "" \
                                    setup max "" $check_to hold min "" $check_to] {
    set options {}
    if {$from ne ""} { set options [list -from $from] }
    if {$to ne ""} { set options [list -to $to] }
    sta::redirect_string_begin
    report_checks -path_delay $kind {*}$options -format full -digits 3
    set text [sta::redirect_string_end]
    set value ""
    if {$to ne ""} {
      regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $text -> value
    } else {
      regexp -line {^\s*([0-9.]+)\s+-?[0-9.]+ [\^v] \S+/rdata_out\[[0-9]+\] \(fakeregfile_128x64\)} $text -> value
    }
    if {$value eq "" || $value == 0} {
      puts "FAIL: no $label figure of the macro in the timer's report"
      exit 1
    }
    dict set figures $label [expr {abs($value)}]
  }
  return $figures
}
set read_from [lindex [get_pins -of_objects [lindex $macros 0] -filter "lib_pin_name == rclk"] 0]
set check_to [lindex $input_pins 0]
set figures [macro_figures $read_from $check_to]
foreach type {cell_delay cell_check} {
  set_timing_derate -$type -early 1.0 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -$type -late 1.0 [get_lib_cells */fakeregfile_128x64]
}
set plain [macro_figures $read_from $check_to]
set scale {}
foreach label {read_late read_early setup hold} {
  dict set scale $label [expr {[dict get $figures $label] / [dict get $plain $label]}]
}
puts [format "register-file scale on the typical view: read late %.3f early %.3f, setup check %.3f, hold check %.3f" \
  [dict get $scale read_late] [dict get $scale read_early] [dict get $scale setup] [dict get $scale hold]]
if {[dict get $scale read_late] < 1.449 || [dict get $scale read_early] > 0.731 ||
    [dict get $scale setup] < 1.449 || [dict get $scale hold] < 1.449} {
  puts "FAIL: the register file is not timed at the SS and FF scaling"
  incr failures
}

if {$failures} {
  puts "FAIL: $failures failures"
  exit 1
}
puts "PASS register-file paths at $corner"
