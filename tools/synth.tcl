# Usage: gatesyn synth.tcl NETLIST SDC RTL_FILES...
lassign $argv netlist sdc
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first, so flops and clock cells are LVT. RVT buffers are read only
# for the port driver of the constraints.
foreach vt {L SL} {
  foreach group {SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# CELL CHOICE
# Scan flops go in after the floorplan. DFFHQx4 has no scan twin. Register
# gates are ICGx1; the register files' gates, which the RTL instantiates, are
# ICGx8DC, whose drive meets the clock slew limit at the macro pin. Every gate
# takes scan_en on its test pin.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFFHQNx3*}
unset_dont_use {ICGx1_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS AND CLOCK GATES
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# DESIGN
read_rtl -top ragusa_rca -parameter NUM_LANES=$::env(NUM_LANES) {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
set_layout_estimate -figures {hand_over 0}

synthesize -effort medium
report_results
report_cell_usage -flat
report_checks -path_count 5 -format end
report_wns
report_tns
write_netlist -flat $netlist
