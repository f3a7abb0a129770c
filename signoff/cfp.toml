include = ["signoff/cfp.limits.toml", "flow/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/cfp"

[files]
synth = "$build/synth/cfp.v"
def = "$build/final/cfp.def"
gds = "$build/final/cfp.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfp_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously into its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode routes each reset pin straight to its domain, and the tester drives it in step with the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.req*", "u_cfg_ring.ack*"]
reason = "level request and acknowledge of the configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.shadow*"]
reason = "the shadow and its valid flag are frozen while the request or acknowledge is high and are captured only under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.status*"]
reason = "the status is held while the request is high and is captured in the ring domain only under the synchronized request"

# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in the shift mode only. In the
# functional mode scan_en is low, so scan_in reaches no register and scan_out
# only mirrors the last flop of its chain. The SDC gives these ports a 10 ps
# maximum (sign-off wants one above zero) and a zero minimum against the mean
# clock arrival, so the chain ends keep nearly the whole period and their hold,
# and these entries state exactly that. They set no target of their own.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]
