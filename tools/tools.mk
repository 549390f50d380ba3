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
