# STEPPING B
# The engineering change is a patch on a copy of the frozen sources; rtl/,
# tb/ and model/ stay as frozen. eco_sources applies it, eco_bench runs every
# bench run and the stepping B run against the patched design, and eco_synth
# synthesizes the patched RTL with the flow's synthesis script.
ECO_BUILD = $(PROJECT_ROOT)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = $(PROJECT_ROOT)/eco/stepping_b.patch
ECO_TESTS = $(TESTS) raise_hold

.PHONY: eco_sources eco_bench eco_synth
eco_sources: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCH) $(RTL_FILES) $(BENCH_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model macros $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	for folder in tools flow scripts constraints eco; do ln -s $(PROJECT_ROOT)/$$folder $(ECO_SRC)/$$folder; done
	cp Makefile $(ECO_SRC)/Makefile
	touch $@

eco_bench: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(PROJECT_ROOT)/tb/bench.mk \
	  SIM_VERILATE='$(SIM_VERILATE)' BENCH_DIR=$(ECO_BUILD)/tb TESTS='$(ECO_TESTS)' compare

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
$(ECO_BUILD)/synth/ragusa_rca.v: $(ECO_SRC)/.patched constraints/func.sdc constraints/common.sdc $(SYNTH_SCRIPT)
	mkdir -p $(dir $@)
	$(SYNTH_CMD) $@ $(PROJECT_ROOT)/constraints/func.sdc $(ECO_RTL_FILES) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	tail -3 $(dir $@)synth.log

eco_synth: $(ECO_BUILD)/synth/ragusa_rca.v

# LAYOUT CHANGE
# scripts/eco_patch.py finds what the patched synthesis changes against the
# routed stepping A netlist; flow/eco.tcl applies it to a copy of the routed
# database as the flow's variant b, whose last steps then write the final
# database, DEF, netlist, parasitics and GDS of stepping B.
ECO_VARIANT = b
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/ragusa_rca/$(ECO_VARIANT)
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) FLOW_SCRIPTS=$(PROJECT_ROOT)/flow \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_CORES) NUM_LANES=$(NUM_LANES) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R'
ECO_LIBS = $(call corner_libs,slow)

.PHONY: eco_patch eco_layout
eco_patch: $(ECO_BUILD)/patch.tcl

$(ECO_BUILD)/patch.tcl: $(RESULTS)/6_final.v $(ECO_BUILD)/synth/ragusa_rca.v scripts/eco_patch.py
	python3 scripts/eco_patch.py $(RESULTS)/6_final.v $(ECO_BUILD)/synth/ragusa_rca.v $(ECO_BUILD)/patch.json \
	  $(ECO_LIBS) > $(ECO_BUILD)/patch.log 2>&1 || (tail -5 $(ECO_BUILD)/patch.log; exit 1)
	head -4 $(ECO_BUILD)/patch.log

$(ECO_RESULTS)/4_cts.odb: $(ECO_BUILD)/patch.tcl $(RESULTS)/6_final.odb flow/eco.tcl
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(ECO_RESULTS)/route.guide
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(RESULTS)/common.sdc $(ECO_RESULTS)/common.sdc
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=4_2_eco \
	  ECO_PATCH_TCL=$(ECO_BUILD)/patch.tcl > $(ECO_BUILD)/layout.log 2>&1 || \
	  (grep -E 'Error|ERROR' $(ECO_BUILD)/layout.log | head; exit 1)
	grep -E 'FLW-094' $(ECO_BUILD)/layout.log

# The flow is told that the changed placement is up to date; the stages after
# it were removed with the change, so they all run again.
eco_layout: $(ECO_RESULTS)/4_cts.odb
	$(ECO_FLOW_MAKE) -o $(ECO_RESULTS)/4_cts.odb -o $(ECO_RESULTS)/4_cts.sdc finish

# EQUIVALENCE
# The final netlist of stepping B against the patched RTL, by the project's
# own equivalence job run from the patched copy.
.PHONY: eco_equivalence
eco_equivalence: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) FLOW_BUILD=$(FLOW_BUILD) FLOW_VARIANT=$(ECO_VARIANT) equivalence_final
