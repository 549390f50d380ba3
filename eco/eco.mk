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
