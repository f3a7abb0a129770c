include = ["signoff/cfp_eco2.limits.toml", "flow/power_sources.toml"]
design = "eco2/design.json"
patience = 3

[vars]
build = "build/eco2"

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

# RESET ORDER AND HANDSHAKE
[[extra_bench]]
top = "cfp_reset_order_tb"
files = ["eco/tb/cfp_reset_order_tb.sv"]
plusargs = ["+test=resetorder", "+test=resetorder +seed=2"]

[[extra_bench]]
top = "cfp_handshake_tb"
files = ["eco/tb/cfp_handshake_tb.sv"]
plusargs = ["+test=handshake +core_reset=8", "+test=handshake +core_reset=20", "+test=staleack +core_reset=8"]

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
reason = "the shadow and its valid flag are frozen while the ring sees the request high and change at the earliest one ring_clk cycle after a rising acknowledge; the core captures them under the synchronized acknowledge within five clk_core cycles of that rise"

[[crossing]]
scheme = "qualified"
from = ["u_ring_reset_sync.u_stage2"]
reason = "the ring reset synchronizer's output masks the shadow-valid flag on its way to the core, which samples it only under the synchronized acknowledge into the single register shadow_take; a ring reset that falls within that sample's window is a ring reset during a transfer, for which either value is a specified outcome; test_mode holds the mask open"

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
start = "build/eco1/final/cfp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_core._1034_", "u_cfg_core._1040_", "u_cfg_core.eco1_cell_1051", "u_cfg_core.eco1_cell_1052",
          "u_cfg_ring._0439_", "u_cfg_ring._0731_", "u_cfg_ring._0732_", "u_cfg_ring._0733_"]
reason = "the gates that gave state[0], req, shadow_take, staged, shadow_valid and the shadow clock gate's enable their next state in release 1.3 lose every load to the new cones and are swept"

# ECO TARGETS
# From the cone patch of the synthesized difference, before the layout run:
# five registers (u_cfg_core.state[0], req and shadow_take, u_cfg_ring.staged
# and shadow_valid) and the enable of u_cfg_ring.u_shadow_gate differ. Their
# new cones, cut where the layout already carries the same signal, are eight
# gates, and eight old gates go. 41 nets gain or lose a pin: the eight new
# ones, the nets of the eight swept gates and the signals that the new gates
# tap.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 41
