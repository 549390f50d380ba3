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

# The change keeps the block's ports, pins and outline and its clock trees.
# Placement is not held: the change removes the cells of the replaced logic
# and the flow's repair after global routing may move and resize others, and
# every signal net is routed again. The added register is a new sink of the
# core clock's tree.
[frozen]
start = "build/flow/results/asap7/ragusa_rca/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.raise_hold$_SDFFE_PP0P_"]
reason = "the CTRL.RAISE_HOLD register is added by the change and clocked from its neighbours' leaf"

# STEPPING B TARGETS
# The stepping B bench run must ignore raises, so that the hold gate is seen
# to act.
[[goal]]
figure = "bench_ignored_raises"
min = 1
