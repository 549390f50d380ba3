# LIBRARY UNITS ARE PS AND FF

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view (0.7 V, 25 C), which every
# corner loads. The kit's own cells take about 1.47 times their typical delay
# at SS and 0.73 times at FF, so the macro's read is timed 1.45 times slower
# late and 0.73 times faster early at every corner, and its input setup and
# hold checks 1.45 times longer, so that neither corner's requirement is
# understated. The same figures hold in layout and sign-off, which read this
# file at each corner alike.
set_timing_derate -early 0.73 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.45 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.45 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.45 -cell_check [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# FEEDBACK AND OCCUPANCY INPUTS
set feedback_inputs [get_ports {fb_valid[*] fb_event[*] gnt_ready}]
set_input_delay {*}$core_outside -max 360 $feedback_inputs
set_input_delay {*}$core_outside -min 0 $feedback_inputs
set_input_delay {*}$core_outside -max 450 [get_ports {occ_level[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {occ_level[*]}]

# GRANT AND READY OUTPUTS
set grant_outputs [get_ports {fb_ready gnt_valid[*] gnt_grant[*]}]
set_output_delay {*}$core_outside -max 360 $grant_outputs
set_output_delay {*}$core_outside -min 0 $grant_outputs

# AHB SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# RESETS
# The fabric reset is released synchronously to clk_fabric, as AHB requires.
set_input_delay {*}$fabric_outside -max 1100 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports rst_fabric_n]
# The core reset is asynchronous and enters through two-flop synchronizers.
# In shift mode the scan bypass passes the pin on to every core register, so
# the bound names its ends: the synchronizers and the gates at fb_ready and
# gnt_valid.
set core_reset_ends [concat [get_pins {u_core_reset_sync.stage*/RESETN}] \
  [get_pins {u_ahb_slave.u_core_ready_sync.stage1*/D}] [get_ports {fb_ready gnt_valid[*]}]]
# Only the wire to the synchronizers and the port gates is bounded.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_ends $core_period
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_ends

# SCAN PORTS
# Chains 0 to 14 shift on clk_core and chain 15 on clk_fabric. Their pins get
# a fifth of the period on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max [expr {0.2 * $fabric_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max [expr {0.2 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# The bridge's request, acknowledge and core reset state pass through two-flop
# synchronizers, and its address, data and read data are held stable under the
# handshake. Each crossing wire is bounded to one core period so that the held
# buses settle before the synchronized strobe samples them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric] $core_period
# The clocks are asynchronous, so there is no hold relation between them.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
