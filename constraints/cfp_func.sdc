# CLOCKS
# CORE_PERIOD gives the speed grade's clk_core period in ps: 625 for the
# 1.6 GHz grade that the layout is built for, 680 for the 1.47 GHz grade.
set core_period $::env(CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays get twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode: scan shift and the test clock-gate bypass are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode stays low outside production test.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival ring_clk]

# IQ input, west edge
set iq_inputs [get_ports {iq_valid iq_first iq_data[*]}]
set_input_delay {*}$core -max 270 $iq_inputs
set_input_delay {*}$core -min 0 $iq_inputs
set_output_delay {*}$core -max 270 [get_ports iq_ready]
set_output_delay {*}$core -min 0 [get_ports iq_ready]

# History and B-mode input, north edge
set hb_inputs [get_ports {hb_valid hb_data[*]}]
set_input_delay {*}$core -max 340 $hb_inputs
set_input_delay {*}$core -min 0 $hb_inputs
set_output_delay {*}$core -max 340 [get_ports hb_ready]
set_output_delay {*}$core -min 0 [get_ports hb_ready]

# Display output, east edge
set out_ports [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 310 $out_ports
set_output_delay {*}$core -min 0 $out_ports

# Configuration ring, south edge
set ring_inputs [get_ports {ring_in ring_load}]
set_input_delay {*}$ring -max 8000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 8000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# Scan ports
# The chains shift in shift mode only, where cfp_shift.sdc budgets these ports.
# Here scan_in reaches no register, and scan_out follows the last flop of its
# chain, so a 10 ps maximum (above zero, as sign-off asks) and a zero minimum
# leave that flop the whole period and keep its hold checked.
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[16]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[16]}]]
set_input_delay {*}$core -max 10 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 10 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 10 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 10 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# CLOCK CROSSINGS
# Every path between the domains ends in a two-flop synchronizer (req, ack) or
# in a register that loads only after its qualifier has passed one (shadow into
# the core, status into the ring), and a held bus is stable for at least one
# ring_clk cycle before its qualifier moves. Bounding every such path to one
# clk_core period keeps the spread between a bus and its qualifier under the
# latency of the synchronizer, so the bus has settled before it is sampled.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# The crossing has no phase relation, so hold between the domains is not defined.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
# Same bound and reason as above, from the ring into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# The crossing has no phase relation, so hold between the domains is not defined.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# ASYNCHRONOUS RESETS
# The reset is asserted asynchronously and released through a two-stage
# synchronizer, so it has no input delay. One clk_core period keeps its wire to
# both stages short enough that an assertion reaches them within the same cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Release is retimed by the synchronizer, so the port has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# Same bound and reason as core_rst_n. The ring period would allow far more,
# but the same short wire is kept so that a stray route shows.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Release is retimed by the synchronizer, so the port has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]
