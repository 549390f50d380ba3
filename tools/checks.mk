# EQUIVALENCE
# Synthesis runs again with its inner stages and hints, which leave the
# netlist unchanged, and the reference drops the scan outputs that the RTL
# ties low.
EQ_THREADS ?= 4
EQ_WALL_S ?= 3600
EQ_SYNTH_CMD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_THREADS=$(EQ_THREADS) NUM_LANES=$(NUM_LANES) \
  $(GATESYN) $(PROJECT_ROOT)/tools/synth_hints.tcl
EQ_REF_CMD = $(GATESYN) ref --top ragusa_rca -G NUM_LANES=$(NUM_LANES) --remove-port scan_out
EQ_LIB_FLAG = --lib
EQ_JOB_TEMPLATE = $(PROJECT_ROOT)/tools/equivalence.yaml.in
EQ_RUN = $(EQCHECK) --config
# eq_ref(FINDINGS,OUTPUT) writes the reference netlist of the RTL files that
# follow it; eq_verdict(LOG) prints the checker's last verdict in a log.
eq_ref = $(EQ_REF_CMD) $(addprefix $(EQ_LIB_FLAG) ,$(EQ_LIBS)) --findings $(1) -o $(2)
eq_verdict = grep -h 'Verdict' $(1) | tail -n 1 | sed 's/^.*Verdict: //'

# GATE-LEVEL SIMULATION
# The netlist runs without the cell models' path delays and timing checks.
SIM_GATES = $(POPPY) sim -nospecify --threads 1 --build-threads 3 --seed 1
SIM_GATES_FOUR_STATE = $(SIM_FOUR_STATE) -nospecify

# ASSERTIONS IN THE BENCH
SIM_ASSERT_BUILD = $(SIM_VERILATE) --assert

# VIEWS
VIEWS_BATCH = $(LAYPNR) -exit -no_init -threads 1
