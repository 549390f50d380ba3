include $(PROJECT_ROOT)/tools/checks.mk

HANDOFF = $(PROJECT_ROOT)/build/handoff
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/ragusa_rca/$(FLOW_VARIANT)
FINAL_NETLIST = $(RESULTS)/6_final.v
comma := ,
space := $(subst ,, )

# EQUIVALENCE
# Both netlists of the layout are proved against the RTL: the synthesized one
# that the layout starts from, then the scan-stitched final one. The checker
# refuses paths through links and inputs in its working folder, so it runs in
# the real folder with its inputs one level below.
EQ_DIR = $(HANDOFF)/equivalence
EQ_LIBS = $(call corner_libs,slow)
EQ_LIB_LIST = $(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))

.PHONY: equivalence equivalence_synth equivalence_final
equivalence: equivalence_synth equivalence_final

$(EQ_DIR)/hints/hints.lec: $(SYNTH_FILES) constraints/func.sdc constraints/common.sdc $(SYNTH_SCRIPT) tools/synth_hints.tcl
	rm -rf $(EQ_DIR)/hints $(EQ_DIR)/stages
	mkdir -p $(EQ_DIR)
	$(EQ_SYNTH_CMD) $(EQ_DIR) $(EQ_DIR)/synth.v $(PROJECT_ROOT)/constraints/func.sdc $(addprefix $(PROJECT_ROOT)/,$(SYNTH_FILES)) \
	  > $(EQ_DIR)/synthesis.log 2>&1 || (tail -20 $(EQ_DIR)/synthesis.log; exit 1)

$(EQ_DIR)/ref/ref.v: $(SYNTH_FILES)
	mkdir -p $(dir $@)
	$(call eq_ref,$(EQ_DIR)/ref/findings.txt,$@) \
	  $(addprefix $(PROJECT_ROOT)/,$(filter-out macros/%,$(SYNTH_FILES))) > $(EQ_DIR)/ref/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref/ref.log; exit 1)

# The hints describe the netlist of this RTL. A layout from older RTL still
# runs, and the proof is expected to fail. EQ_RENAME gives cells of the
# checker's copy of a netlist the names of the registers they implement.
define prove
	mkdir -p $(EQ_DIR)/net
	cmp -s $(EQ_DIR)/synth.v $(RESULTS)/1_2_yosys.v || echo "note: the layout did not start from the netlist of this RTL"
	python3 scripts/drop_ports.py $(2) $(EQ_DIR)/net/$(1).v scan_out
	$(if $(EQ_RENAME),python3 scripts/rename_cells.py $(EQ_DIR)/net/$(1).v $(foreach pair,$(EQ_RENAME),'$(pair)'))
	sed -e 's|@NETLIST@|$(1).v|' -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" -e 's|@THREADS@|$(EQ_THREADS)|' \
	  -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@NAME@|$(1)|' $(EQ_JOB_TEMPLATE) > $(EQ_DIR)/$(1).yaml
	@cd -P $(EQ_DIR) && start=`date +%s` && status=0 && \
	  { $(EQ_RUN) $(1).yaml > $(1).out 2>&1 || status=$$?; } && \
	  $(call eq_verdict,$(1).out) | cut -c1-240; \
	  echo "equivalence $(1): exit $$status after $$((`date +%s` - start)) s"; \
	  [ $$status -eq 0 ]
endef

equivalence_synth: $(EQ_DIR)/hints/hints.lec $(EQ_DIR)/ref/ref.v
	$(call prove,synth,$(RESULTS)/1_2_yosys.v)

equivalence_final: $(EQ_DIR)/hints/hints.lec $(EQ_DIR)/ref/ref.v
	$(call prove,final,$(FINAL_NETLIST))

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells of the netlist
# get renamed copies, and the SLVT copies leave out the primitives that the
# LVT copies already declare.
MODEL_DIR = $(HANDOFF)/models
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

$(MODEL_DIR)/cells.f: $(CELL_MODELS)
	rm -rf $(MODEL_DIR)
	mkdir -p $(MODEL_DIR)
	for model in $(CELL_MODELS); do \
	  name=`basename $$model .v`; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(MODEL_DIR)/$${name}_L.v; \
	  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(MODEL_DIR)/$${name}_SL.v; \
	  echo $(MODEL_DIR)/$${name}_L.v $(MODEL_DIR)/$${name}_SL.v >> $@.tmp; \
	done
	echo $(PROJECT_ROOT)/macros/fakeregfile_128x64.v >> $@.tmp
	tr ' ' '\n' < $@.tmp > $@
	rm $@.tmp

# SCAN SHIFT
# Chain lengths are those that the stitch reported, and the netlist is traced
# to confirm them before every chain is shifted through in simulation.
SCAN_DIR = $(HANDOFF)/scan_shift
SCAN_NETLIST ?= $(FINAL_NETLIST)
STITCH_LOG ?= $(FLOW_LOGS)/3_1_place_gp_skip_io.log

.PHONY: scan_shift
scan_shift: $(MODEL_DIR)/cells.f
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.f
	cp $(MODEL_DIR)/cells.f $(SCAN_DIR)/files.f
	printf '%s\n' $(SCAN_NETLIST) $(PROJECT_ROOT)/tests/scan_shift_tb.sv >> $(SCAN_DIR)/files.f
	@status=0; \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(STITCH_LOG) $(SCAN_DIR)/chains.f > $(SCAN_DIR)/chains.log 2>&1 || status=1; \
	grep -v '^ok' $(SCAN_DIR)/chains.log; \
	touch $(SCAN_DIR)/chains.f; \
	$(call sim_run,$(SIM_GATES),$(SCAN_DIR)/files.f,scan_shift_tb) `cat $(SCAN_DIR)/chains.f` > $(SCAN_DIR)/run.log 2>&1 || status=1; \
	grep -E '^chain|SCAN' $(SCAN_DIR)/run.log; \
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/run.log || status=1; \
	exit $$status

# FOUR-STATE START OF THE FINAL NETLIST
.PHONY: four_state_final
four_state_final: $(MODEL_DIR)/cells.f
	$(MAKE) --no-print-directory four_state BENCH_DIR=$(HANDOFF)/bench SIM_FOUR_STATE='$(SIM_GATES_FOUR_STATE)' \
	  FOUR_STATE_FILES="`tr '\n' ' ' < $(MODEL_DIR)/cells.f` $(FINAL_NETLIST)"

# HAND-OFF VIEWS
# Each timing view is written in a session of its own corner, so that the fast
# view gets the fast clock to output. The constraints lose their port driving
# cell, which the timer would count into every arc of the model. Stepping A's
# views come from the flow's own results, stepping B's from its variant b.
VIEWS_DIR ?= $(PROJECT_ROOT)/build/views
VIEWS_WORK ?= $(HANDOFF)/views
VIEW_CORNER_ss = slow
VIEW_CORNER_tt = typ
VIEW_CORNER_ff = fast
VIEW_FILES = ragusa_rca.gds ragusa_rca.lef ragusa_rca.v ragusa_rca_ss.lib ragusa_rca_tt.lib ragusa_rca_ff.lib \
  ragusa_rca_ss.spef ragusa_rca_ff.spef ragusa_rca_func.sdc ragusa_rca_shift.sdc
VIEW_RESULTS_a = $(RESULTS)
VIEW_RESULTS_b = $(FLOW_BUILD)/results/asap7/ragusa_rca/b

.PHONY: views views_a views_b
views: views_a views_b

$(VIEWS_WORK)/sdc/common.sdc: constraints/common.sdc constraints/func.sdc constraints/shift.sdc
	mkdir -p $(dir $@)
	cp constraints/func.sdc constraints/shift.sdc $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# A written SDC must read alone, so it is checked in a fresh timer session
# with the netlist and the slow Liberty and nothing else.
define stepping_views
views_$(1): $(addprefix $(VIEWS_DIR)/$(1)/,$(VIEW_FILES))
	ls -l $$^

$(VIEWS_DIR)/$(1)/ragusa_rca_%.lib: $(VIEW_RESULTS_$(1))/6_final.odb $(VIEW_RESULTS_$(1))/6_final.spef $(VIEWS_WORK)/sdc/common.sdc scripts/write_views.tcl
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	DB=$(VIEW_RESULTS_$(1))/6_final.odb SPEF=$(VIEW_RESULTS_$(1))/6_final.spef SDC=$(VIEWS_WORK)/sdc/func.sdc \
	  LIBS='$$(call corner_libs,$$(VIEW_CORNER_$$*))' LIBERTY=$$@ LIBRARY_NAME=ragusa_rca_$$* \
	  $$(if $$(filter ss,$$*),LEF=$(VIEWS_DIR)/$(1)/ragusa_rca.lef) \
	  $(VIEWS_BATCH) scripts/write_views.tcl > $(VIEWS_WORK)/$(1)/$$*.log 2>&1 || (grep -E 'Error|ERROR' $(VIEWS_WORK)/$(1)/$$*.log | head; exit 1)
	test -s $$@

$(VIEWS_DIR)/$(1)/ragusa_rca.lef: $(VIEWS_DIR)/$(1)/ragusa_rca_ss.lib
	test -s $$@

$(VIEWS_DIR)/$(1)/ragusa_rca_%.sdc: $(VIEW_RESULTS_$(1))/6_final.odb $(VIEW_RESULTS_$(1))/6_final.spef $(VIEW_RESULTS_$(1))/6_final.v \
  $(VIEWS_WORK)/sdc/common.sdc scripts/write_views.tcl scripts/check_view_sdc.tcl
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	rm -f $$@
	DB=$(VIEW_RESULTS_$(1))/6_final.odb SPEF=$(VIEW_RESULTS_$(1))/6_final.spef SDC=$(VIEWS_WORK)/sdc/$$*.sdc \
	  LIBS='$$(call corner_libs,slow)' SDC_OUT=$$@.tmp MODE=$$* \
	  $(VIEWS_BATCH) scripts/write_views.tcl > $(VIEWS_WORK)/$(1)/$$*_sdc.log 2>&1 || (grep -E 'Error|ERROR' $(VIEWS_WORK)/$(1)/$$*_sdc.log | head; exit 1)
	LIBS='$$(call corner_libs,slow)' NETLIST=$(VIEW_RESULTS_$(1))/6_final.v SDC=$$@.tmp MODE=$$* \
	  sta -exit -no_init -threads 1 scripts/check_view_sdc.tcl > $(VIEWS_WORK)/$(1)/$$*_sdc_check.log 2>&1; \
	  status=$$$$?; grep -E '^(FAIL|shift mode|func mode|/)' $(VIEWS_WORK)/$(1)/$$*_sdc_check.log | tail -n 12; [ $$$$status -eq 0 ]
	mv $$@.tmp $$@

$(VIEWS_DIR)/$(1)/ragusa_rca.gds: $(VIEW_RESULTS_$(1))/6_final.gds
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/ragusa_rca.v: $(VIEW_RESULTS_$(1))/6_final.v
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $$< $$@

# The kit has one set of extraction rules, so the slow and fast views carry
# the same extraction.
$(VIEWS_DIR)/$(1)/ragusa_rca_ss.spef $(VIEWS_DIR)/$(1)/ragusa_rca_ff.spef: $(VIEW_RESULTS_$(1))/6_final.spef
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $$< $$@
endef

$(foreach stepping,a b,$(eval $(call stepping_views,$(stepping))))

# OWN CHECKS
# What the requirements ask for and the sign-off run does not measure.
SLVT_SHARE_MAX = 35
START_UTILIZATION = 62
START_UTILIZATION_TOLERANCE = 1

.PHONY: check_spare_bit check_routed check_slvt check_utilization check_insert_latency check_placed check_final
check_spare_bit:
	python3 scripts/check_spare_bit.py $(NETLIST)

check_routed:
	python3 scripts/check_routed.py $(FLOW_LOGS) $(RESULTS)/6_final.def tb/pending $(PLATFORM_LEFS)

check_slvt:
	python3 scripts/check_slvt.py $(FINAL_NETLIST) $(SLVT_SHARE_MAX)

check_utilization:
	mkdir -p $(HANDOFF)
	DB=$(RESULTS)/2_1_floorplan.odb TARGET=$(START_UTILIZATION) TOLERANCE=$(START_UTILIZATION_TOLERANCE) \
	  $(LAYOUT_BATCH) scripts/check_utilization.tcl > $(HANDOFF)/utilization.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|utilization|cells|macros|core)' $(HANDOFF)/utilization.log; exit $$status

# BRIDGE HOLD
# The bench with a probe bound into both sides of the register bridge: every
# bench test runs, and a held bus that changes while the other side may
# sample it fails the check. Its test runs it on three faulty copies of the
# RTL, the request side, the read data and the core side's access during a
# core reset, and passes only when the check fails on each with held bus
# changes counted.
BRIDGE_HOLD_DIR = $(HANDOFF)/bridge_hold
bridge_hold = SIM_BENCH='$(call sim_build,$(SIM_VERILATE),3,tb_ragusa_rca,$(PROJECT_ROOT)/rtl,$(1)/obj)' \
  SIM_BENCH_BINARY='$(call sim_binary,$(1)/obj,tb_ragusa_rca)' scripts/check_bridge_hold.sh $(1)

.PHONY: check_bridge_hold check_bridge_hold_test
check_bridge_hold:
	$(call bridge_hold,$(BRIDGE_HOLD_DIR)) $(RTL_FILES)

check_bridge_hold_test:
	tests/bridge_hold_mutants.sh $(BRIDGE_HOLD_DIR)/test $(RTL_FILES)
	@status=0; for side in request read reset; do \
	  $(call bridge_hold,$(BRIDGE_HOLD_DIR)/test/$$side/run) $(addprefix $(BRIDGE_HOLD_DIR)/test/$$side/rtl/,$(notdir $(RTL_FILES))) \
	    > $(BRIDGE_HOLD_DIR)/test/$$side.txt 2>&1 && { echo "FAIL the check passed the faulty $$side side"; status=1; continue; }; \
	  if grep -qE '^bridge hold: .* [1-9][0-9]* held bus changes' $(BRIDGE_HOLD_DIR)/test/$$side.txt; then \
	    echo "ok   the check fails the faulty $$side side: `tail -n 1 $(BRIDGE_HOLD_DIR)/test/$$side.txt`"; \
	  else echo "FAIL the check failed the faulty $$side side without a held bus change"; tail -n 3 $(BRIDGE_HOLD_DIR)/test/$$side.txt; status=1; fi; \
	done; exit $$status

# BRIDGE READ ACROSS A CORE RESET
# A directed bench sweeps the fall of rst_core_n across a register read, and
# every read must end ERROR or OKAY with the value written. Its test runs it
# on the copy of the RTL whose core side performs accesses during a core
# reset, and passes only when the check fails there with wrong reads counted.
BRIDGE_RESET_READ_DIR = $(HANDOFF)/bridge_reset_read
bridge_reset_read = SIM_BENCH='$(call sim_build,$(SIM_VERILATE),3,bridge_reset_read_tb,$(PROJECT_ROOT)/rtl,$(1)/obj)' \
  SIM_BENCH_BINARY='$(call sim_binary,$(1)/obj,bridge_reset_read_tb)' scripts/check_bridge_reset_read.sh $(1)

.PHONY: check_bridge_reset_read check_bridge_reset_read_test
check_bridge_reset_read:
	$(call bridge_reset_read,$(BRIDGE_RESET_READ_DIR)) $(RTL_FILES)

check_bridge_reset_read_test:
	tests/bridge_hold_mutants.sh $(BRIDGE_RESET_READ_DIR)/test $(RTL_FILES)
	@$(call bridge_reset_read,$(BRIDGE_RESET_READ_DIR)/test/reset/run) $(addprefix $(BRIDGE_RESET_READ_DIR)/test/reset/rtl/,$(notdir $(RTL_FILES))) \
	  > $(BRIDGE_RESET_READ_DIR)/test/reset.txt 2>&1 && { echo "FAIL the check passed the faulty core side"; exit 1; }; \
	if grep -qE '^reset read sweep: .* [1-9][0-9]* wrong$$' $(BRIDGE_RESET_READ_DIR)/test/reset.txt; then \
	  echo "ok   the check fails the faulty core side: `grep '^reset read sweep' $(BRIDGE_RESET_READ_DIR)/test/reset.txt`"; \
	else echo "FAIL the check failed the faulty core side without a wrong read"; tail -n 3 $(BRIDGE_RESET_READ_DIR)/test/reset.txt; exit 1; fi

INSERT_LATENCY_DIR = $(HANDOFF)/insert_latency
check_insert_latency:
	SIM_ASSERT_BENCH='$(call sim_build,$(SIM_ASSERT_BUILD),3,tb_ragusa_rca,$(PROJECT_ROOT)/rtl,$(INSERT_LATENCY_DIR)/obj)' \
	  SIM_ASSERT_BINARY='$(call sim_binary,$(INSERT_LATENCY_DIR)/obj,tb_ragusa_rca)' SIM_ASSERT_MESSAGE='$(SIM_ASSERT_MESSAGE)' \
	  scripts/check_insert_latency.sh $(INSERT_LATENCY_DIR) $(RTL_FILES)

check_placed:
	$(MAKE) --no-print-directory def_3_place
	$(MAKE) --no-print-directory check_3_place

check_final:
	$(MAKE) --no-print-directory check_6_final

# SIGN-OFF
# signoff-own runs the project's checks on the results as they stand. signoff
# rebuilds everything to GDS first, then runs stepping A's sign-off beside the
# own checks and stepping B's change, and stepping B's sign-off last. Both
# sign-off runs compare their figures with runs/signoff.csv, which
# signoff_record renews after a change that moves them.
SIGNOFF_OUT = $(PROJECT_ROOT)/build/signoff_full
SIGNOFF_CORES ?= 8
# make release sets this to --release: the same whole build and checks, with
# sign-off's release bars on both configurations.
SIGNOFF_FLAGS ?=
OWN_STEPS = spare_bit=check_spare_bit four_state=four_state_final scan_shift=scan_shift clocks=check_clocks \
  floorplan_placed=check_placed floorplan_final=check_final routed=check_routed equivalence=equivalence \
  slvt_share=check_slvt utilization=check_utilization insert_latency=check_insert_latency bridge_hold=check_bridge_hold \
  bridge_reset_read=check_bridge_reset_read lanes3=lanes3 \
  loops=loop_slack sram_gates=check_sram_gates gate_enables=gate_enable_slack macro_paths=macro_slack

.PHONY: signoff signoff-own signoff_run signoff_run_b signoff_record release
signoff-own:
	scripts/run_steps.sh $(HANDOFF)/steps $(OWN_STEPS)

signoff_run:
	signoff run signoff/ragusa_rca.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) > $(HANDOFF)/signoff_run.log 2>&1; \
	  status=$$?; tail -n 1 $(HANDOFF)/signoff_run.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(HANDOFF)/signoff_run.log | grep -q '^SIGNOFF PASS'

signoff_record:
	mkdir -p $(HANDOFF)
	signoff run signoff/ragusa_rca.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT) > $(HANDOFF)/signoff_record.log 2>&1; \
	  tail -n 1 $(HANDOFF)/signoff_record.log
	signoff run signoff/ragusa_rca-b.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_B_OUT) > $(HANDOFF)/signoff_record_b.log 2>&1; \
	  tail -n 1 $(HANDOFF)/signoff_record_b.log

# Stepping B follows from the routed stepping A: the patched bench, the
# synthesis of the patched RTL that its sign-off reads, the change on the
# layout, its equivalence with the patched RTL, the scan shift of its
# netlist, the count of spares that it takes, its interval loop slack, its
# hand-off views, and its own sign-off run.
SIGNOFF_B_OUT = $(PROJECT_ROOT)/build/signoff_b
ECO_STEPS = eco_bench=eco_bench eco_synth=eco_synth eco_layout=eco_layout eco_equivalence=eco_equivalence \
  eco_scan_shift=eco_scan_shift spares=check_spares eco_loops=eco_loop_slack views=views signoff_run_b=signoff_run_b

signoff_run_b:
	signoff run signoff/ragusa_rca-b.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_B_OUT) > $(HANDOFF)/signoff_run_b.log 2>&1; \
	  status=$$?; tail -n 1 $(HANDOFF)/signoff_run_b.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(HANDOFF)/signoff_run_b.log | grep -q '^SIGNOFF PASS'

# The own checks and stepping B's change run beside stepping A's sign-off,
# which leaves them 7 of the 15 cores.
signoff:
	rm -rf $(FLOW_BUILD) $(ECO_BUILD)
	mkdir -p $(HANDOFF)/steps
	scripts/run_steps.sh $(HANDOFF)/steps flow=finish
	scripts/run_steps.sh $(HANDOFF)/steps signoff_run=signoff_run > $(HANDOFF)/steps/signoff_a.txt 2>&1 & \
	  scripts/run_steps.sh $(HANDOFF)/steps $(OWN_STEPS) $(filter-out signoff_run_b=%,$(ECO_STEPS)) \
	    > $(HANDOFF)/steps/own.txt 2>&1; own=$$?; \
	  wait $$!; a=$$?; \
	  cat $(HANDOFF)/steps/signoff_a.txt $(HANDOFF)/steps/own.txt; \
	  scripts/run_steps.sh $(HANDOFF)/steps signoff_run_b=signoff_run_b; b=$$?; \
	  [ $$a -eq 0 ] && [ $$own -eq 0 ] && [ $$b -eq 0 ]

# A release is the whole make signoff of a fresh clone with an empty build
# folder, both sign-off runs under the release bars, where nothing may be open.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
