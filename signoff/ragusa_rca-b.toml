# Stepping B: the engineering change CTRL.RAISE_HOLD on the routed stepping A
# layout (eco/eco.mk). The same limits and shared settings as stepping A; the
# design is the patched copy of the sources, and the layout is variant b.
name = "ragusa_rca-b"
include = ["signoff/ragusa_rca.limits.toml", "signoff/ragusa_rca.common.toml"]
design = "eco/design-b.json"
patience = 3

[files]
synth = "build/eco/synth/ragusa_rca.v"
def = "build/flow/results/asap7/ragusa_rca/b/6_final.def"
gds = "build/flow/results/asap7/ragusa_rca/b/6_final.gds"

# The change is a gate-level script on the routed database (flow/eco.tcl). Ports,
# pins, outline, clock trees and the place of every cell of stepping A are
# kept. The added register is the only new sink of the core clock's tree.
[frozen]
start = "build/flow/results/asap7/ragusa_rca/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs.raise_hold$_SDFFE_PP0P_"]
reason = "the CTRL.RAISE_HOLD register is added by the change and joins the clock leaf of its neighbour in the register block"

# STEPPING B TARGETS
# The stepping B bench run must ignore raises, so that the hold gate is seen
# to act.
[[goal]]
figure = "bench_ignored_raises"
min = 1

# Size of the change (specification, Stepping B): 107 gates and the register,
# and up to eight inverters or buffers that a rebuilt layout may need.
[[goal]]
figure = "cells_added"
max = 116

# Cells added or moved stay under 1% of stepping A's 103,359 instances
# (fill and decap cells aside), which is 1,033.
[[goal]]
figure = "eco_touched_percent"
value = "100.0 * (cells_added + cells_moved) / 103359"
max = 1.0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
