include = "signoff/ragusa_rca.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ragusa_rca.v"
def = "build/flow/results/asap7/ragusa_rca/base/6_final.def"
gds = "build/flow/results/asap7/ragusa_rca/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_bridge_core.ack", "u_core_reset_sync.*"]
reason = "handshake strobes and the core reset state of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address*", "u_ahb_slave.write*", "u_bridge_core.read_data*"]
reason = "held under the request and acknowledge handshake"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# PORT BUDGETS OUTSIDE THE LOCKED ONES
# The fabric reset is released synchronously to clk_fabric, so it has the AHB
# budget. Scan ports have a fifth of their clock's period on each side. In
# shift mode the functional budgets stand unchanged.
[[timing.port]]
name = "rst_fabric_n"
modes = ["func", "shift"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "occ_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "gnt_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
