# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_SCRIPT = $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_CMD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_THREADS=$(SYNTH_THREADS) NUM_LANES=$(NUM_LANES) $(GATESYN) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_EXE = $(LAYPNR)
LAYOUT_BATCH = $(LAYPNR) -exit -no_init

# SIMULATION AND EQUIVALENCE
POPPY ?= poppy
SIM_VERILATE = $(POPPY) verilate
SIM_FOUR_STATE = $(POPPY) sim --threads 1 --build-threads 3 --seed 1 --timescale 1ns/1ps
EQCHECK ?= eqcheck

# The simulator's options as the bench rules (tb/bench.mk) and the project's
# scripts put them together:
# - sim_build(COMMAND,JOBS,TOP,INCLUDE_DIR,OBJ_DIR) builds a bench binary from
#   the files that follow it, and sim_binary(OBJ_DIR,TOP) names that binary;
# - sim_param(NAME,VALUE) sets a parameter of the top module;
# - SIM_LINT lints the top module that follows it;
# - SIM_FILES_FLAG and SIM_TOP_FLAG give an event-driven run its file list and
#   top module, and sim_run(COMMAND,FILE_LIST,TOP) is that run;
# - SIM_ASSERT_MESSAGE begins the line that a failed assertion prints.
sim_build = $(1) --binary --timing -j $(2) -Wno-fatal -Wno-lint -Wno-style --top-module $(3) -I$(4) --Mdir $(5)
sim_binary = $(1)/V$(2)
sim_param = -G$(1)=$(2)
SIM_LINT = $(SIM_VERILATE) --lint-only -Wall -Wno-DECLFILENAME -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET \
  --timing --top-module
SIM_FILES_FLAG = -f
SIM_TOP_FLAG = --top
sim_run = $(1) $(SIM_FILES_FLAG) $(2) $(SIM_TOP_FLAG) $(3)
SIM_ASSERT_MESSAGE = Assertion failed
