# Usage: gatesyn synth_hints.tcl HINTS_DIR NETLIST SDC RTL_FILES...
set hints_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# The flow's own synthesis, run again with its inner stages and register hints
# written for the equivalence checker. Neither changes the netlist.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::hints_dir/stages
}

source [file join [file dirname [info script]] synth.tcl]
write_hints $hints_dir/hints
