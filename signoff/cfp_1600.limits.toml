kind = "block"
kit = "asap7"
cells = 85000                   # planned size; synthesis may reach 1.5 times it

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer = "M7"                # signal M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]
fakeram_256x128 = 2.0           # each SRAM macro

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.625               # 1.6 GHz speed grade
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0                # 50 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = ["iq_*"]                 # west edge, from the clutter filter
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[timing.port]]
name = ["hb_*"]                 # north edge, from the frame-memory controller
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["out_*"]                # east edge, to the scan converter
modes = ["func"]
output_ns = [0.0, 0.31]

[[timing.port]]
name = ["ring_*"]               # south edge, configuration ring
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_frame_cycles"   # sustained workload, cycles per ensemble frame
max = 256

[[goal]]
figure = "die_area_um2"         # outline frozen at RTL freeze: 303.912 x 217.080 um
max = 65974
