foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ragusa_rca

set sdc $::env(SDC)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Output of a script, with its error as the last line
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "Error: [regsub {^Error: } $result {}]\n"
  }
  return $text
}

# Lines of a check_setup report that name an object
proc listed {report} {
  lmap line [split $report \n] { if {![string match "  *" $line]} continue; string trim $line }
}

# NOTHING SOURCED
set handle [open $sdc]
set text [read $handle]
close $handle
foreach line [regexp -all -inline -line {^[ \t]*source\M.*$} $text] {
  fail "the constraints source another file: $line"
}

# READ ALONE
set messages [capture {read_sdc $sdc}]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "read_sdc: $line"
  }
}

# CLOCKS
foreach name {clk_core clk_fabric} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "no clock $name"
    continue
  }
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  if {$sources ne [list $name]} {
    fail "clock $name is defined on {$sources}, not on its port"
  }
}
report_clock_properties

set report [capture {check_setup -verbose -no_clock}]
foreach pin [listed $report] {
  fail "register clock pin without a clock: $pin"
}
# In shift mode scan_en selects every flop's scan input, so a data pin is no
# endpoint, except where the core reset's maximum delay ends on one: the
# front end's core-state synchronizer and the bridge's registered copy of the
# core reset. Such a pin is bounded by the delay alone, and is listed instead
# of judged.
set report [capture {check_setup -verbose -unconstrained_endpoints}]
set listed 0
foreach pin [listed $report] {
  if {$::env(MODE) eq "shift" && ([string match {u_ahb_slave.u_core_ready_sync.stage1*/D} $pin] ||
                                  [string match {u_bridge_core.running*/D} $pin])} {
    puts "shift mode: $pin is bounded by the core reset's maximum delay alone"
    incr listed
  } else {
    fail "unconstrained endpoint: $pin"
  }
}
puts "$::env(MODE) mode: [expr {[llength [listed $report]] - $listed}] unconstrained endpoints, $listed listed"
set report [capture {check_setup -verbose -multiple_clock -loops -generated_clocks}]
foreach item [listed $report] {
  fail "clock structure: $item"
}

# PORTS
# rst_core_n is bounded by a maximum delay alone, because it is asynchronous.
set report [capture {check_setup -verbose -no_input_delay}]
foreach port [listed $report] {
  if {$port ne "rst_core_n"} {
    fail "input without a delay: $port"
  }
}
set report [capture {check_setup -verbose -no_output_delay}]
foreach port [listed $report] {
  fail "output without a delay: $port"
}

if {$failures > 0} {
  puts "FAIL $sdc: $failures findings"
  exit 1
}
puts "$sdc reads alone: clocks clk_core and clk_fabric on their ports, every register clocked, every port constrained"
