# Usage: DB=... LIBS=... SPEF=... SDC=... [LIBERTY=... LIBRARY_NAME=...] [SDC_OUT=...] [LEF=...] write_views.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# VIEWS
if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name [[ord::get_db_block] getName] $::env(LIBERTY)
}
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -digits 4 $::env(SDC_OUT)
}

# SHIFT MODE SCAN ENABLE
# A standalone OpenSTA passes no rising clock edge through a clock gate whose
# test pin is held at 1 by case analysis, and then times nothing behind the
# gates. The written shift constraints therefore hold scan_en at 1 on the
# scan flops' SE pins, and the gates' test pins are timed from the port with
# the scan inputs' budget. The layout tools and sign-off time the project's
# own constraints, with the port held at 1, the same way.
if {[info exists ::env(SDC_OUT)] && [info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  set handle [open $::env(SDC_OUT)]
  set text [read $handle]
  close $handle
  set case_line {set_case_analysis 1 [get_ports {scan_en}]}
  if {[string first $case_line $text] < 0} {
    error "the written shift constraints hold no case analysis on scan_en"
  }
  set delays {}
  foreach line [split $text \n] {
    if {[regexp {^set_input_delay .* \[get_ports \{scan_in\[0\]\}\]$} $line]} {
      lappend delays [string map {{scan_in[0]} scan_en} $line]
    }
  }
  if {[llength $delays] != 2} {
    error "the written shift constraints give scan_in\[0\] [llength $delays] input delays, not a minimum and a maximum"
  }
  set scan_enable "set_case_analysis 1 \[get_pins -of_objects \[get_cells -filter \"ref_name =~ SDFH*\" *\] -filter \"lib_pin_name == SE\"\]\n[join $delays \n]"
  set handle [open $::env(SDC_OUT) w]
  puts -nonewline $handle [string map [list $case_line $scan_enable] $text]
  close $handle
}
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
