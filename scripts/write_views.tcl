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
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
