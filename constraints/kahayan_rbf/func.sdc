# CORE CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# TEST CONTROLS
# Functional timing holds scan off, because shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
# Scan mode low keeps both reset synchronizers in circuit.
set_case_analysis 0 [get_ports scan_mode]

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

# RESET INPUTS
# Each raw reset is asynchronous and clears only the catch flops of the synchronizers that bring
# it into the two clock domains, each followed by two plain flops. Its delay is bounded to one core
# period instead of being cut, and its hold is not checked.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 909 -from $resets
set_false_path -hold -from $resets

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
