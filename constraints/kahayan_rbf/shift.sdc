# CORE CLOCK AT SHIFT RATE
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK AT SHIFT RATE
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# TEST CONTROLS
# The tester holds the scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Scan mode bypasses both reset synchronizers, so the reset pins drive their domains directly.
set_case_analysis 1 [get_ports scan_mode]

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
# In shift the outside of every port gets 40% of the period. Behind the bypass the tester drives
# each reset like any other input. The ring reset reaches registers of both clocks there, and it
# is timed against clk, the later of the two trees, so that no delay on it is needed for hold at
# the core registers and the ring registers keep most of the 10 ns period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CORE PORTS
set core_inputs [get_ports {rst_n ring_rst_n lane_* out_ready scan_in[*]} -filter "name != scan_in[18]"]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {out_data* out_valid scan_out[*]} -filter "name != scan_out[18]"]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in* scan_in[18]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out* scan_out[18]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RING TO CORE
# The ring side holds the request address, data and direction until the core toggles back, and
# the request toggle reaches the core through a two-flop synchronizer. Every path from them is
# bounded to one functional core period, so the held words settle before the synchronized toggle is acted on.
# Hold between the unrelated clocks is not checked.
set ring_launch [get_cells {u_ring_interface.request_*}]
set_max_delay -ignore_clock_latency 909 -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]

# CORE TO RING
# The core holds the read data until the ring side has seen the acknowledge toggle, which
# crosses through a two-flop synchronizer. Bounded as above.
set core_launch [get_cells {u_ring_handshake.acknowledge_toggle* u_ring_handshake.response_data*}]
set_max_delay -ignore_clock_latency 909 -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
