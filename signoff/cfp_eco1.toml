include = ["signoff/cfp_eco1.limits.toml", "flow/power_sources.toml"]
design = "eco/design.json"
patience = 3

[vars]
build = "build/eco1"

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

# RESET ORDER
[[extra_bench]]
top = "cfp_reset_order_tb"
files = ["eco/tb/cfp_reset_order_tb.sv"]
plusargs = ["+test=resetorder", "+test=resetorder +seed=2"]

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
from = ["u_ring_reset_sync.u_stage2"]
reason = "the ring reset synchronizer's output masks the shadow-valid flag on its way to the core, which samples it only under the synchronized acknowledge into the single register shadow_take; a ring reset that falls within that sample's window is a ring reset during a transfer, for which either value is a specified outcome"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.status*"]
reason = "the status is held while the request is high and is captured in the ring domain only under the synchronized request"

# SCAN PORTS IN FUNCTIONAL MODE
# As in the base configuration: a 10 ps maximum and a zero minimum against the
# mean clock arrival, which sets no target of its own.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

# FROZEN LAYOUT
[frozen]
start = "build/cfp/final/cfp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_core._1038_"]
reason = "the AO32 that gave shadow_take its next state in release 1.2 loses its only load to the new cone and is swept"

# ECO TARGETS
# From the synthesized difference, before the layout run: one register
# (u_cfg_core.shadow_take) differs. Its new cone, cut where the layout already
# carries the same signal, is an AND4 and an AO21; the old AO32 goes. Ten nets
# gain or lose a pin: the two new ones, the AO32's output and its five inputs,
# the ring reset synchronizer's output and one leaf of the core reset tree.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
