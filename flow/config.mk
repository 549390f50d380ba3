# DESIGN
export DESIGN_NAME = ragusa_rca
export DESIGN_NICKNAME = ragusa_rca
export PLATFORM = asap7
export NUM_LANES ?= 4
export ASAP7_USE_VT = LVT SLVT

export SDC_FILE = $(PROJECT_ROOT)/constraints/layout.sdc
export LAYOUT_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# CORNERS
# The RVT buffers are read only for the port driver of the constraints.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(ADDITIONAL_LIBS)
export CORNER = WC

# FLOORPLAN
# Outline at 62% starting utilization, 2:1, of the cells that placement starts
# from at their own area (scan flops, clock gates and tie cells included) and
# the macros: 21,891 um2 in a 265.68 x 132.84 um core. Lane strips share the
# core east of the west column, under the north band. The west column holds
# only the west pins' buffers: a wider one left free rows that placement
# filled with lane 0's wheel mask and lane 1's flags, away from their strips
# (specification, Floorplan).
export DIE_AREA ?= 0 0 267.84 135.0
export CORE_AREA ?= 1.08 1.08 266.76 133.92
export WEST_COLUMN_WIDTH ?= 4.32
export NORTH_BAND_HEIGHT ?= 21.6
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export WEST_PIN_LAYER = M4
export NORTH_PIN_LAYER = M5

# MACROS
export LANE_MACRO_MASTER = fakeregfile_128x64
export LANE_REGEX ?= lane[^0-9]*([0-9]+)
export WHEEL_REGEX ?= wheel[^0-9]*([0-9]+)
export BANK_REGEX ?= bank[^0-9]*([0-9]+)
export MACROS_PER_LANE = 8
export MACRO_COLUMN_SIZE = 3
export MACRO_BACK_GAP = 0.864
# Horizontal wires cross a lane's macro columns in the channels between the
# stacked macros (M2 and M4), not only on M6 above them.
export MACRO_STACK_GAP ?= 4.86
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# POWER
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# SCAN AND SPARES
# Scan flops replace the plain ones, and stepping B's spare cells join the
# netlist, after the floorplan's dead-logic removal. Detailed placement is
# followed by the spares' move beside their registers (specification, Spare
# cells) and the register files' clock gates' move beside their macro pins
# (specification, Register-file clock gates).
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/fixed_place.tcl
export SPARE_MAX_DISTANCE = 5.0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CORE_CHAINS = 15
export SCAN_SYNC_FIRST_REGEX ?= sync.*stage1

# PLACEMENT
export PLACE_DENSITY ?= 0.70
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT = 100
export REPAIR_EFFORT = high
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/effort.tcl

# CLOCK TREE
# Both clocks get a tree of BUFx12f from the west-edge pins, estimated and
# routed on M5 and above. The skew bound keeps the port registers near the
# mean arrival that their budgets count from.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_slew 50
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_TRUNK_SLEW = 45
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
# The register files' clock pins get a tree of their own from the port, and
# the register tree is delayed at its root until the macros' clock leads the
# flops that feed them by 40 ps at FF with OCV (median over the macros).
export SRAM_CLOCK_PINS = rclk wclk
export SRAM_CLOCK_OFFSET_TARGET = 40
export SRAM_CLOCK_OFFSET_TOLERANCE = 5
export SRAM_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export SRAM_CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 20 -max_slew 50
export SRAM_CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_L
export SRAM_CLOCK_DELAY_STEPS = 16
export SRAM_CLOCK_BUFFER_GAP = 2.5
export PORT_REGISTER_LEAD = 12
export PORT_REGISTER_DELAY_CELL = BUFx2_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# Setup repair keeps 10 ps in hand for what detailed routing adds.
export SETUP_SLACK_MARGIN = 10
export CTS_SNAPSHOTS = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/effort.tcl
export SKIP_REPORT_METRICS ?= 0

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_pre.tcl
