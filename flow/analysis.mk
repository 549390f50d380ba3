# HOLD BUFFERS
# Hold buffers of one layout database by path group, with their area and the
# hold slack of their endpoints at FF. Buffers that are already in
# HOLD_EARLIER_DB are left out; by default that counts the tree stage's own.
# For a routed database pass HOLD_SPEF, else wires are estimated from the
# placement.
HOLD_DB ?= $(RESULTS)/4_cts.odb
HOLD_EARLIER_DB ?= $(RESULTS)/3_place.odb
HOLD_SPEF ?=
HOLD_SDC ?= $(PROJECT_ROOT)/constraints/layout.sdc
HOLD_DIR ?= $(FLOW_BUILD)/hold_buffers
HOLD_NAME = $(basename $(notdir $(HOLD_DB)))

.PHONY: hold_buffers
hold_buffers:
	@test -f $(HOLD_DB) || (echo "FAIL hold_buffers: $(HOLD_DB) is missing"; exit 1)
	mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/earlier_names.txt
	$(if $(HOLD_EARLIER_DB),DB=$(HOLD_EARLIER_DB) NAMES_OUT=$(HOLD_DIR)/earlier_names.txt \
	  $(LAYOUT_BATCH) -threads 1 $(PROJECT_ROOT)/scripts/hold_buffers.tcl > $(HOLD_DIR)/earlier.log 2>&1 || \
	  (grep -E 'FAIL|Error' $(HOLD_DIR)/earlier.log; exit 1))
	DB=$(HOLD_DB) EARLIER_NAMES=$(if $(HOLD_EARLIER_DB),$(HOLD_DIR)/earlier_names.txt) \
	  LIBS='$(call corner_libs,fast)' SDC=$(HOLD_SDC) SPEF=$(HOLD_SPEF) \
	  RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  $(LAYOUT_BATCH) -threads 1 $(PROJECT_ROOT)/scripts/hold_buffers.tcl > $(HOLD_DIR)/$(HOLD_NAME).log 2>&1 || \
	  (grep -E 'FAIL|Error' $(HOLD_DIR)/$(HOLD_NAME).log; exit 1)
	sed -n '/buffers named/,$$p' $(HOLD_DIR)/$(HOLD_NAME).log

# POWER BREAKDOWN
# Sign-off's power of a layout by group and by unit, and the register files'
# clock edges and accesses a cycle, from a sign-off run's instance table,
# layout and activity.
POWER_RUN ?= $(PROJECT_ROOT)/build/signoff_full

.PHONY: power_breakdown
power_breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/layout/final.def \
	  $(POWER_RUN)/activity/activity.tcl

# UNIT SPREAD
# Cells, boxes and wire length of each unit of a placed or routed layout.
SPREAD_DEF ?= $(RESULTS)/3_place.def

.PHONY: unit_spread
unit_spread:
	python3 scripts/unit_spread.py $(SPREAD_DEF) $(PLATFORM_LEFS)
