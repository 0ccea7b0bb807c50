# CORE CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]   ;# about 50 um of wire and one buffer input outside the block

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line table and the output buffer have typical views only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# LANES
set lanes [get_ports {lane_valid* lane_data*}]
set_input_delay {*}$core -max 320 $lanes
set_input_delay {*}$core -min 0 $lanes

# OUTPUT STREAM
set_input_delay {*}$core -max 450 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set stream [get_ports {out_data* out_valid}]
set_output_delay {*}$core -max 500 $stream
set_output_delay {*}$core -min 0 $stream

# RING
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# SCAN CHAINS
# Chains 0 to 17 shift on clk and chain 18 on ring_clk. The outside gets 40% of the period at
# each end, which leaves a partition's chain ports 345 ps of top wire in this mode.
set_input_delay {*}$core -max 364 [get_ports {scan_in[*]} -filter "name != scan_in[18]"]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]} -filter "name != scan_in[18]"]
set_output_delay {*}$core -max 364 [get_ports {scan_out[*]} -filter "name != scan_out[18]"]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]} -filter "name != scan_out[18]"]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[18]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[18]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[18]}]

# TEST CONTROLS
# Scan enable and scan mode are left free, so that the flow repairs the shift paths and the scan
# bypass of the reset synchronizers along with the functional paths. Both are static in operation,
# change only between shift and capture at the 100 MHz shift rate, and reach both clock domains, so
# their paths to the registers are bounded to one shift period instead of being timed against
# either clock, and their hold is not checked. Bounded to the core period, the bypass of the core
# reset synchronizer took repairs for paths that no sign-off mode has.
set test_controls [get_ports {scan_en scan_mode}]
set_max_delay -ignore_clock_latency 10000 -from $test_controls -to [all_registers -data_pins]
set_false_path -hold -from $test_controls

# RESET INPUTS
# Each raw reset is asynchronous in operation and clears the catch flops of the synchronizers of
# both clock domains, so its delay is bounded to one core period. Hold is checked against clk, as
# in shift, where the bypass takes both resets straight into the registers of both clocks.
# The bound covers the paths into registers. Through the bypass the ring reset also clears ring_out
# by a gate after its register, a path with no clock at either end that the flow leaves untimed.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 909 -from $resets -to [all_registers]
set_input_delay {*}$core -min 0 [get_ports {rst_n ring_rst_n}]

# RING TO CORE
# The ring side holds the request address, data and direction until the core toggles back, and
# the request toggle reaches the core through a two-flop synchronizer. Every path from them is
# bounded to one core period, so the held words settle before the synchronized toggle is acted on.
# Hold between the unrelated clocks is not checked.
set ring_launch [get_cells {u_ring_interface.request_*}]
set_max_delay -ignore_clock_latency 909 -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]

# RING HANDSHAKE RESET TO CORE
# The core's handshake leaves reset only after it has seen the ring side's handshake reset, from
# the last flop of its synchronizer, assert and release through a two-flop synchronizer on clk.
# Bounded as above.
set handshake_launch [get_cells {u_handshake_reset_sync.stage*}]
set_max_delay -ignore_clock_latency 909 -from $handshake_launch -to [get_clocks clk]
set_false_path -hold -from $handshake_launch -to [get_clocks clk]

# CORE TO RING
# The core holds the read data until the ring side has seen the acknowledge toggle, which
# crosses through a two-flop synchronizer. Bounded as above.
set core_launch [get_cells {u_ring_handshake.acknowledge_toggle* u_ring_handshake.response_data*}]
set_max_delay -ignore_clock_latency 909 -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
