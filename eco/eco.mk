# STEPPING B
# The engineering change is a patch on a copy of the frozen sources; rtl/,
# tb/ and model/ stay as frozen. eco_sources applies it, eco_bench runs every
# bench run and the stepping B run against the patched design, and eco_synth
# synthesizes the patched RTL with the flow's synthesis script.
ECO_BUILD ?= $(PROJECT_ROOT)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = $(PROJECT_ROOT)/eco/stepping_b.patch
ECO_TESTS = $(TESTS) raise_hold

.PHONY: eco_sources eco_bench eco_synth
eco_sources: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCH) $(RTL_FILES) $(BENCH_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model macros sim $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	for folder in tools flow scripts constraints eco; do ln -s $(PROJECT_ROOT)/$$folder $(ECO_SRC)/$$folder; done
	cp Makefile $(ECO_SRC)/Makefile
	touch $@

# The bench's compare prints one line a run and exits 0 whatever the runs
# found, so the lines are counted.
eco_bench: $(ECO_SRC)/.patched
	mkdir -p $(ECO_BUILD)/tb
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(PROJECT_ROOT)/tb/bench.mk \
	  BENCH_DIR=$(ECO_BUILD)/tb TESTS='$(ECO_TESTS)' compare > $(ECO_BUILD)/tb/compare.log
	cat $(ECO_BUILD)/tb/compare.log
	@runs=`grep -cE '^[a-z0-9_]+: ' $(ECO_BUILD)/tb/compare.log`; \
	  passing=`grep -E '^[a-z0-9_]+: ' $(ECO_BUILD)/tb/compare.log | grep -c ' BENCH PASS '`; \
	  echo "stepping B bench: $$passing of $$runs runs pass"; \
	  [ $$runs -eq $(words $(ECO_TESTS)) ] && [ $$passing -eq $$runs ]

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(SYNTH_FILES))
$(ECO_BUILD)/synth/ragusa_rca.v: $(ECO_SRC)/.patched constraints/func.sdc constraints/common.sdc $(SYNTH_SCRIPT)
	mkdir -p $(dir $@)
	$(SYNTH_CMD) $@ $(PROJECT_ROOT)/constraints/func.sdc $(ECO_RTL_FILES) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	tail -3 $(dir $@)synth.log

eco_synth: $(ECO_BUILD)/synth/ragusa_rca.v

# LAYOUT CHANGE
# flow/eco.tcl reconnects the pins of stepping A's spares on a copy of its
# routed database and routes the changed nets again, which gives variant b's
# routed database. The flow's finishing steps take it from there to the final
# results.
ECO_VARIANT = b
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/ragusa_rca/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_BUILD)/logs/asap7/ragusa_rca/$(ECO_VARIANT)
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) FLOW_SCRIPTS=$(PROJECT_ROOT)/flow \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_CORES) NUM_LANES=$(NUM_LANES) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R'

.PHONY: eco_layout
$(ECO_RESULTS)/5_route.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/eco.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(RESULTS)/common.sdc $(ECO_RESULTS)/common.sdc
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco > $(ECO_BUILD)/layout.log 2>&1
	grep -E 'FLW-09(6[4-9]|7[0-9])' $(ECO_BUILD)/layout.log
	test -s $@ || (grep -E 'Error|ERROR' $(ECO_BUILD)/layout.log | head; exit 1)

# The flow is told that the changed routing is up to date, so only its fill,
# final report and GDS steps run.
eco_layout: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW_MAKE) -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc finish

# SPARES TAKEN
# The change's size, which sign-off's figures no longer see: spares whose
# pins differ between the final netlists of both steppings, by cell, within
# the specification's 116 cells and one flop.
SPARE_MAX_CELLS = 116
SPARE_MAX_FLOPS = 1

.PHONY: check_spares check_spares_test
check_spares:
	mkdir -p $(ECO_BUILD)
	python3 scripts/check_spares.py $(RESULTS)/6_final.v $(ECO_RESULTS)/6_final.v $(SPARE_MAX_CELLS) $(SPARE_MAX_FLOPS) \
	  > $(ECO_BUILD)/spares.log; status=$$?; cat $(ECO_BUILD)/spares.log; exit $$status

check_spares_test:
	python3 tests/check_spares_test.py

# LOOP SLACK
# The interval loop of stepping B's routed layout, where the hold select
# takes the reserve that stepping A keeps, beside stepping A's, with the
# spares on the worst path.
ECO_LOOP_REPORT = $(ECO_BUILD)/loops/routed.log

.PHONY: eco_loop_slack
eco_loop_slack: $(ECO_LOOP_REPORT) $(FLOW_BUILD)/loops/routed.log
	@echo "stepping A:"; grep -A3 '^interval_loop' $(FLOW_BUILD)/loops/routed.log | grep -E '^(interval_loop|  on it)'
	@echo "stepping B:"; grep -A3 '^interval_loop' $(ECO_LOOP_REPORT) | grep -E '^(interval_loop|  on it)'

$(ECO_LOOP_REPORT): $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef $(PROJECT_ROOT)/scripts/loop_slack.tcl
	mkdir -p $(dir $@)
	SDC=$(PROJECT_ROOT)/constraints/func.sdc LIBS='$(call corner_libs,slow)' LEFS='$(PLATFORM_LEFS)' DEF=$< \
	  SPEF=$(ECO_RESULTS)/6_final.spef INTERVAL_RESERVE_PS=0 \
	  openroad -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/loop_slack.tcl > $@.tmp 2>&1 || (grep -E 'FAIL|Error' $@.tmp; exit 1)
	grep -E '^([a-z_]+ +[0-9]+ registers|  on it)' $@.tmp > $@

# SCAN SHIFT
# The spare flop is on its chain in stepping A already, so stepping B's
# chains have stepping A's lengths.
.PHONY: eco_scan_shift
eco_scan_shift: $(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_DIR=$(ECO_BUILD)/scan_shift

# EQUIVALENCE
# The final netlist of stepping B against the patched RTL, by the project's
# own equivalence job run from the patched copy. The spare flop keeps its
# name in the layout, so the checker's copy gives it the name that synthesis
# gives the CTRL.RAISE_HOLD register, which the checker pairs by name.
ECO_RENAME = spare_regs_raise_hold=u_regs.raise_hold$$$$_SDFFE_PP0P_

.PHONY: eco_equivalence
eco_equivalence: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) FLOW_BUILD=$(FLOW_BUILD) FLOW_VARIANT=$(ECO_VARIANT) \
	  EQ_RENAME='$(ECO_RENAME)' equivalence_final
