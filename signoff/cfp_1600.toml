include = ["signoff/cfp_1600.limits.toml", "flow/power_sources.toml"]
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
vars = { CORE_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/cfp_shift.sdc"]
vars = { CORE_PERIOD = "625" }

# RESET ORDER, HISTORY FIFO AND HANDSHAKE
# The handshake runs cover every core reset length of make handshake, the
# stale acknowledge and the ring reset during the first fetch. The fetchreset
# vectors are committed with their generator (benches/fetch_reset_cases.py).
[[extra_bench]]
top = "cfp_reset_order_tb"
files = ["benches/cfp_reset_order_tb.sv"]
plusargs = ["+test=resetorder", "+test=resetorder +seed=2"]

[[extra_bench]]
top = "cfp_history_fifo_tb"
files = ["benches/cfp_history_fifo_tb.sv"]
plusargs = ["+test=histfull"]

[[extra_bench]]
top = "cfp_handshake_tb"
files = ["benches/cfp_handshake_tb.sv"]
plusargs = ["+test=handshake +core_reset=8", "+test=handshake +core_reset=20", "+test=handshake +core_reset=40",
            "+test=handshake +core_reset=58", "+test=handshake +core_reset=80", "+test=handshake +core_reset=118",
            "+test=staleack +core_reset=8", "+test=fetchreset +cases=benches/cases/"]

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

# SPARE CELLS
# The spare groups of flow/spare_cells.tcl have every input on a TIELO and
# every output open, so the structure check finds no constant output on them,
# and an [[allow]] entry that names them fails as matching nothing (seen on
# the first layout with spares). Their tie nets are the only nets they touch.
