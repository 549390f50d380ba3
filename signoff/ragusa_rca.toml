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
