# CLOCKS
set core_period 892.8
set fabric_period 2500.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# TEST CONTROLS
# Layout leaves scan_en and scan_mode free, so that the shift paths get hold
# repair and scan_en gets a buffer tree. Sign-off fixes them per mode.

source [file join [file dirname [info script]] common.sdc]

# INTERVAL LOOP
# Paths into each lane's interval register are held 60 ps inside the core
# period. The margin is reserved for the stepping B gate on the raise select,
# which is added to this loop later without a new floorplan.
set_max_delay [expr {$core_period - 60.0}] -to [get_cells {lane*.u_lane.time_interval*}]

# PORT HOLD RESERVE
# At the fast corner the input port paths lose up to 7 ps of hold between the
# layout's own timing and sign-off's extraction (run 05: +2.8 ps from
# fb_event, against +10 ps when hold was repaired). Layout times every input
# with 10 ps less minimum delay than sign-off, so that repair leaves the port
# paths the margin that internal paths keep.
set_input_delay {*}$core_outside -min -10 [concat $feedback_inputs [get_ports {occ_level[*]}] $core_scan_in]
set_input_delay {*}$fabric_outside -min -10 [concat $ahb_inputs [get_ports {rst_fabric_n scan_in[15]}]]
