PROJECT_ROOT := $(CURDIR)
export PROJECT_ROOT

.PHONY: all
all: finish

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/analysis.mk
-include tb/bench.mk
include eco/eco.mk

# LANDING CHECKS
.PHONY: ci
ci:
	bash scripts/ci.sh
