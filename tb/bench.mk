
BENCH_DIR ?= build/tb
BUILD_JOBS ?= 3
PERIOD_NS ?= 0.8928
DIAGNOSIS_LANES ?= 0f
LANES5_FLAGS ?=

# The kit cells that the RTL instantiates get functional models of their own.
RTL_FILES = rtl/rca_pkg.sv $(filter-out rtl/rca_pkg.sv,$(sort $(wildcard rtl/*.sv))) macros/fakeregfile_128x64.v sim/kit_cells.sv
BENCH_FILES = model/rca_model.sv tb/tb_ragusa_rca.sv
TOP = tb_ragusa_rca
TESTS = workload hot one_lane backpressure wheel handles registers core_reset fabric_reset reset_sweep

# The simulator's options stand with the tools; stepping B's bench runs this
# file alone and reads them from there.
ifeq ($(origin sim_build),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk
endif


BINARY = $(call sim_binary,$(BENCH_DIR)/obj,$(TOP))
LANES5_BINARY = $(call sim_binary,$(BENCH_DIR)/lanes5/obj,$(TOP))
LANES3_BINARY = $(call sim_binary,$(BENCH_DIR)/lanes3/obj,$(TOP))

.PHONY: build compare unordered selfcheck lanes3 lanes5 four_state lint clean

build: $(BINARY)

$(BINARY): $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(call sim_build,$(SIM_VERILATE),$(BUILD_JOBS),$(TOP),rtl,$(BENCH_DIR)/obj) $(RTL_FILES) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1

# every run against the design
compare: $(BINARY)
	@for test in $(TESTS); do \
	  /usr/bin/time -f "$$test %e s" $(BINARY) +test=$$test +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  echo "$$test: `grep -E 'FIGURE grants|RUN ' $(BENCH_DIR)/$$test.log | tr '\n' ' '` `grep -E 'BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -n 1` `tail -n 1 $(BENCH_DIR)/$$test.log`"; \
	done

# every run with the slots of a beat compared as a set, to look past a slot-order fault
unordered: $(BINARY)
	@for test in $(TESTS); do \
	  $(BINARY) +test=$$test +unordered_beats +lanes=$(DIAGNOSIS_LANES) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$test.unordered.log 2>&1; \
	  echo "$$test: `grep -m 3 'BENCH FAIL' $(BENCH_DIR)/$$test.unordered.log | tr '\n' ' '` `grep -c 'BENCH PASS' $(BENCH_DIR)/$$test.unordered.log` pass"; \
	done

# the model alone, with its own property checks
selfcheck: $(BINARY)
	@for test in $(TESTS); do \
	  $(BINARY) +test=$$test +selfcheck +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$test.selfcheck.log 2>&1; \
	  echo "$$test: `grep -E 'FIGURE grants|RUN ' $(BENCH_DIR)/$$test.selfcheck.log | tr '\n' ' '` `grep -c 'BENCH PASS' $(BENCH_DIR)/$$test.selfcheck.log` pass"; \
	done

# The bench built at another lane count: lanes_tb(N) writes a copy of the
# bench whose design instance takes the bench's NUM_LANES, and lanes_build(N)
# builds it with NUM_LANES = N.
lanes_tb = sed 's/^  ragusa_rca dut (/  ragusa_rca \#(.NUM_LANES(NUM_LANES)) dut (/' tb/tb_ragusa_rca.sv > $(BENCH_DIR)/lanes$(1)/tb_ragusa_rca.sv
lanes_build = $(call sim_build,$(SIM_VERILATE),$(BUILD_JOBS),$(TOP),rtl,$(BENCH_DIR)/lanes$(1)/obj) $(call sim_param,NUM_LANES,$(1)) $(RTL_FILES) \
  model/rca_model.sv $(BENCH_DIR)/lanes$(1)/tb_ragusa_rca.sv > $(BENCH_DIR)/lanes$(1)/build.log 2>&1

# five lanes, to reach the bank select at a lane count that is not a power of two
$(LANES5_BINARY): $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/lanes5
	$(call lanes_tb,5)
	$(call lanes_build,5)

lanes5: $(LANES5_BINARY)
	@for test in handles hot registers; do \
	  $(LANES5_BINARY) +test=$$test $(LANES5_FLAGS) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/lanes5/$$test.log 2>&1; \
	  echo "lanes5 $$test: `grep -m 2 -E 'BENCH FAIL|RUN ' $(BENCH_DIR)/lanes5/$$test.log | tr '\n' ' '` `grep -c 'BENCH PASS' $(BENCH_DIR)/lanes5/$$test.log` pass"; \
	done

# three lanes, the least that the block is sized for, where the merge's rank
# is widest against its lane count. Every run must end in BENCH PASS.
LANES3_TESTS = workload hot one_lane backpressure handles registers

$(LANES3_BINARY): $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/lanes3
	$(call lanes_tb,3)
	$(call lanes_build,3)

lanes3: $(LANES3_BINARY)
	@status=0; for test in $(LANES3_TESTS); do \
	  $(LANES3_BINARY) +test=$$test +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/lanes3/$$test.log 2>&1; \
	  passes=`grep -c '^BENCH PASS' $(BENCH_DIR)/lanes3/$$test.log`; \
	  echo "lanes3 $$test: `grep -m 2 -E 'BENCH FAIL|RUN |FIGURE grants' $(BENCH_DIR)/lanes3/$$test.log | tr '\n' ' '` $$passes pass"; \
	  if [ "$$passes" -eq 0 ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/lanes3/$$test.log; then status=1; fi; \
	done; exit $$status

# the design from an unknown start, in four states; a netlist goes in FOUR_STATE_FILES
FOUR_STATE_FILES ?= $(RTL_FILES)

four_state:
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" SIM_FILES_FLAG="$(SIM_FILES_FLAG)" SIM_TOP_FLAG="$(SIM_TOP_FLAG)" tests/four_state.sh $(BENCH_DIR)/four_state $(FOUR_STATE_FILES)

lint:
	$(SIM_LINT) rca_model model/rca_model.sv

clean:
	rm -rf $(BENCH_DIR)
