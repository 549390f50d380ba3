# CLOCKS
set core_period 10000.0
set fabric_period 10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# TEST CONTROLS
# Shift mode selects the scan inputs of every flop, opens the clock gates and
# drives the resets from their pins past the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# BRIDGE RESET COPY
# The bridge registers the core reset for its access strobe. In shift mode the
# scan bypass drives that register's data pin from rst_core_n alone, so it
# gets the bound and the hold cut of the other core reset ends (common
# constraints). They stand here, not with those ends: synthesis reads the
# functional constraints, where an exception on this pin makes the access an
# enable that it keeps off a clock gate.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins {u_bridge_core.running*/D}] $core_period
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins {u_bridge_core.running*/D}]
