# CLOCKS
# The tester drives both clocks at the shift rate.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays get twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds test_mode high for the whole scan load and unload.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival ring_clk]

# Scan chain 16 and the ring ports belong to ring_clk, every other port to clk_core.
set ring_inputs [get_ports {scan_in[16] ring_in ring_load}]
set ring_outputs [get_ports {scan_out[16] ring_out}]
set core_inputs [get_ports {scan_in[*] scan_en test_mode iq_valid iq_first iq_data[*] hb_valid hb_data[*]}]
set core_inputs [delete_from_list $core_inputs [get_ports {scan_in[16]}]]
set core_outputs [get_ports {scan_out[*] iq_ready hb_ready out_valid out_data[*]}]
set core_outputs [delete_from_list $core_outputs [get_ports {scan_out[16]}]]

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CLOCK CROSSINGS
# No scan chain crosses between the domains, and the functional crossings keep
# the bound of the functional mode (one clk_core period of the grade), so the same
# wires meet it in both modes.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# The two tester clocks come from separate trees with no balanced phase, so hold between them is not defined.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
# Same bound and reason as above, from the ring into the core.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# The two tester clocks come from separate trees with no balanced phase, so hold between them is not defined.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# ASYNCHRONOUS RESETS
# Same bound as in functional mode: the resets stay asynchronous in shift and
# are released through their synchronizers, which are off the chains.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_ports core_rst_n]
# Release is retimed by the synchronizer, so the port has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# Same bound and reason as core_rst_n.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_ports ring_rst_n]
# Release is retimed by the synchronizer, so the port has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]
