# Stepping B: the engineering change CTRL.RAISE_HOLD on the routed stepping A
# layout (eco/eco.mk), made in the metal and via layers with stepping A's
# spare cells. The same limits and shared settings as stepping A; the
# design is the patched copy of the sources, and the layout is variant b.
name = "ragusa_rca-b"
include = ["signoff/ragusa_rca.limits.toml", "signoff/ragusa_rca.common.toml"]
design = "eco/design-b.json"
patience = 3

[files]
synth = "build/eco/synth/ragusa_rca.v"
def = "build/flow/results/asap7/ragusa_rca/b/6_final.def"
gds = "build/flow/results/asap7/ragusa_rca/b/6_final.gds"

# The change reconnects pins of stepping A's spare cells on the routed
# database (flow/eco.tcl) and routes the changed nets again. Every cell of
# stepping A stays in its place, fill included, so that stepping B differs
# in the metal and via layers only.
[frozen]
start = "build/flow/results/asap7/ragusa_rca/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# STEPPING B TARGETS
# The stepping B bench run must ignore raises, so that the hold gate is seen
# to act. No cell may be added; the spares taken are counted by the
# project's own check against the specification's 116 cells and one flop.
[[goal]]
figure = "bench_ignored_raises"
min = 1

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
