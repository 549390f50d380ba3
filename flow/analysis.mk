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
