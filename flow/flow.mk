# BUILD FOLDERS
NUM_LANES ?= 4
FLOW_VARIANT ?= base
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
SYNTH_DIR = $(FLOW_BUILD)/synth
NETLIST ?= $(SYNTH_DIR)/ragusa_rca.v
RESULTS = $(FLOW_BUILD)/results/asap7/ragusa_rca/$(FLOW_VARIANT)
FLOW_CORES ?= 8

# Synthesis reads the kit cells from Liberty, and the benches from models.
RTL_FILES = rtl/rca_pkg.sv $(filter-out rtl/rca_pkg.sv,$(sort $(wildcard rtl/*.sv))) macros/fakeregfile_128x64.v sim/kit_cells.sv
SYNTH_FILES = $(filter-out sim/%,$(RTL_FILES))
PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# SYNTHESIS
.PHONY: synth
synth: $(NETLIST)

$(SYNTH_DIR)/ragusa_rca.v: $(SYNTH_FILES) constraints/func.sdc constraints/common.sdc $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) $@ $(PROJECT_ROOT)/constraints/func.sdc $(addprefix $(PROJECT_ROOT)/,$(SYNTH_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	tail -8 $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
# The stock flow runs each stage from the database of the one before. The
# netlist and constraints are handed in as its synthesis results.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) FLOW_SCRIPTS=$(PROJECT_ROOT)/flow \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_CORES) NUM_LANES=$(NUM_LANES) \
  SYNTH_NETLIST_FILES=$(NETLIST) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R' \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A new netlist or new layout constraints drop the stock flow's first
# database, which it would keep otherwise, since 1_2_yosys.v is passed as old.
$(RESULTS)/1_2_yosys.v: $(NETLIST) constraints/layout.sdc constraints/common.sdc
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	cp $< $@
	cp $(PROJECT_ROOT)/constraints/layout.sdc $(RESULTS)/1_2_yosys.sdc
	cp $(PROJECT_ROOT)/constraints/common.sdc $(RESULTS)/common.sdc

.PHONY: floorplan place place_repair cts grt route finish
floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place

place_repair: $(RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place_repair_timing

# The stock tree stage reads 3_place.odb, so the repaired placement takes its
# place. The copy keeps its time stamp, and a rerun finds nothing new.
cts: place_repair
	cmp -s $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb || \
	  cp -p $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(FLOW_MAKE) cts

grt: cts
	$(FLOW_MAKE) grt

route: grt
	$(FLOW_MAKE) route

finish: route
	$(FLOW_MAKE) finish

# DEF for the open tools and sign-off's early checks.
def_%: $(RESULTS)/1_2_yosys.v
	echo 'read_db $(RESULTS)/$*.odb; write_def $(RESULTS)/$*.def' > $(RESULTS)/write_def_$*.tcl
	$(LAYOUT_BATCH) $(RESULTS)/write_def_$*.tcl

image_%:
	cd $(RESULTS) && QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/$*.def IMAGE=$(FLOW_BUILD)/$*.png \
	  LEFS='$(PLATFORM_LEFS)' openroad -no_init -exit $(PROJECT_ROOT)/flow/image.tcl

# PICTURES
# The README's picture (doc/layout.png) and doc/placement.png show the final
# placement with cells coloured by unit and the spares marked; doc/routed.png
# shows the final routing with the supply mesh hidden.
.PHONY: pictures
pictures: $(RESULTS)/6_final.def
	python3 scripts/placement_picture.py $< $(PROJECT_ROOT)/doc/layout.png 600 $(PLATFORM_LEFS)
	python3 scripts/placement_picture.py $< $(PROJECT_ROOT)/doc/placement.png 2400 $(PLATFORM_LEFS)
	cd $(RESULTS) && QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(PROJECT_ROOT)/doc/routed.png \
	  IMAGE_WIDTH=2000 LEFS='$(PLATFORM_LEFS)' openroad -no_init -exit $(PROJECT_ROOT)/flow/image.tcl

check_%:
	DEF=$(RESULTS)/$*.def LEFS='$(PLATFORM_LEFS)' FLOW_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  openroad -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# CLOCK TREE REPORT
# Skew, insertion delay and clock-pin slew of the final layout in each mode
# and corner, and the SRAM clock offset at the fast corner.
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CORNER_TAG_slow = SS
CORNER_TAG_typ = TT
CORNER_TAG_fast = FF
corner_libs = $(wildcard $(NLDM)/asap7sc7p5t_*_LVT_$(CORNER_TAG_$(1))_nldm_2*.lib*) \
  $(wildcard $(NLDM)/asap7sc7p5t_*_SLVT_$(CORNER_TAG_$(1))_nldm_2*.lib*) \
  $(NLDM)/asap7sc7p5t_INVBUF_RVT_$(CORNER_TAG_$(1))_nldm_220122.lib.gz $(NLDM)/fakeregfile_128x64.lib
CLOCK_REPORTS = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(FLOW_BUILD)/clocks/$(mode)_$(corner).log))

.PHONY: check_clocks
check_clocks: $(CLOCK_REPORTS)
	cat $^ | grep -v '^FAIL' | grep -E 'insertion|offset at least|clock_report'

$(FLOW_BUILD)/clocks/%.log: $(RESULTS)/6_final.def $(PROJECT_ROOT)/scripts/clock_report.tcl
	mkdir -p $(dir $@)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC=$(PROJECT_ROOT)/constraints/$(word 1,$(subst _, ,$*)).sdc \
	  LIBS='$(call corner_libs,$(word 2,$(subst _, ,$*)))' LEFS='$(PLATFORM_LEFS)' \
	  DEF=$(RESULTS)/6_final.def SPEF=$(RESULTS)/6_final.spef \
	  openroad -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/clock_report.tcl > $@.tmp 2>&1 || \
	  (grep -E 'FAIL|Error' $@.tmp | head -20; exit 1)
	mv $@.tmp $@

$(RESULTS)/6_final.def $(RESULTS)/6_final.spef:
	@echo "$@ is missing, make finish writes it"
	@exit 1

# LOOP SLACK
# Worst setup slack at SS of the lane's loops and pipeline stages, placed
# (estimated wires, ideal clocks) and routed (extracted, propagated clocks).
LOOP_REPORTS = $(FLOW_BUILD)/loops/placed.log $(FLOW_BUILD)/loops/routed.log

.PHONY: loop_slack
loop_slack: $(LOOP_REPORTS)
	cat $^

$(FLOW_BUILD)/loops/placed.log: $(RESULTS)/3_place.def $(PROJECT_ROOT)/scripts/loop_slack.tcl
	mkdir -p $(dir $@)
	SDC=$(PROJECT_ROOT)/constraints/func.sdc LIBS='$(call corner_libs,slow)' LEFS='$(PLATFORM_LEFS)' DEF=$< \
	  openroad -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/loop_slack.tcl > $@.tmp 2>&1 || (grep -E 'FAIL|Error' $@.tmp; exit 1)
	grep -E '^([a-z_]+ +[0-9]+ registers|  on it)' $@.tmp > $@

$(FLOW_BUILD)/loops/routed.log: $(RESULTS)/6_final.def $(RESULTS)/6_final.spef $(PROJECT_ROOT)/scripts/loop_slack.tcl
	mkdir -p $(dir $@)
	SDC=$(PROJECT_ROOT)/constraints/func.sdc LIBS='$(call corner_libs,slow)' LEFS='$(PLATFORM_LEFS)' DEF=$< \
	  SPEF=$(RESULTS)/6_final.spef \
	  openroad -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/loop_slack.tcl > $@.tmp 2>&1 || (grep -E 'FAIL|Error' $@.tmp; exit 1)
	grep -E '^([a-z_]+ +[0-9]+ registers|  on it)' $@.tmp > $@

# GATE ENABLES
# Worst setup slack at SS of the register files' gate enables beside the
# macros' own enables, in each mode, on the routed layout.
GATE_REPORTS = $(FLOW_BUILD)/gates/func.log $(FLOW_BUILD)/gates/shift.log

.PHONY: gate_enable_slack
gate_enable_slack: $(GATE_REPORTS)
	cat $^

$(FLOW_BUILD)/gates/%.log: $(RESULTS)/6_final.def $(RESULTS)/6_final.spef $(PROJECT_ROOT)/scripts/gate_enable_slack.tcl
	mkdir -p $(dir $@)
	MODE=$* SDC=$(PROJECT_ROOT)/constraints/$*.sdc LIBS='$(call corner_libs,slow)' LEFS='$(PLATFORM_LEFS)' DEF=$< \
	  SPEF=$(RESULTS)/6_final.spef \
	  openroad -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/gate_enable_slack.tcl > $@.tmp 2>&1 || (grep -E 'FAIL|Error' $@.tmp; exit 1)
	grep -E '^(func|shift) ' $@.tmp > $@

# REGISTER-FILE PATHS
# Worst setup and hold slack at SS and FF of the paths launched or captured
# at a register-file pin, beside the whole block's, on the routed layout, and
# the scale that the constraints put on the macro's typical view.
MACRO_REPORTS = $(FLOW_BUILD)/macros/slow.log $(FLOW_BUILD)/macros/fast.log

.PHONY: macro_slack
macro_slack: $(MACRO_REPORTS)
	cat $^

$(FLOW_BUILD)/macros/%.log: $(RESULTS)/6_final.def $(RESULTS)/6_final.spef $(PROJECT_ROOT)/scripts/macro_slack.tcl \
  $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/common.sdc
	mkdir -p $(dir $@)
	CORNER=$* SDC=$(PROJECT_ROOT)/constraints/func.sdc LIBS='$(call corner_libs,$*)' LEFS='$(PLATFORM_LEFS)' DEF=$< \
	  SPEF=$(RESULTS)/6_final.spef \
	  openroad -exit -no_init -threads 2 $(PROJECT_ROOT)/scripts/macro_slack.tcl > $@.tmp 2>&1; \
	  status=$$?; grep -E '^(corner|slow|fast|register-file|FAIL|PASS)' $@.tmp > $@.part; \
	  if [ $$status -eq 0 ] && grep -q '^PASS' $@.part; then mv $@.part $@; else cat $@.part; exit 1; fi

# REGISTER-FILE CLOCK GATES
# Every register-file clock pin of the final layout hangs alone on its own
# clock gate, which hangs on the tree.
.PHONY: check_sram_gates
check_sram_gates: $(RESULTS)/6_final.def
	DEF=$< LEFS='$(PLATFORM_LEFS)' MACRO_MASTER=fakeregfile_128x64 \
	  openroad -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/check_sram_gates.tcl > $(FLOW_BUILD)/sram_gates.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|register-file)' $(FLOW_BUILD)/sram_gates.log | head -20; exit $$status
