# CORE CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# LOADS
# No driving cell, because write_timing_model would count it into every arc of the views.
set_load 4 [all_outputs]   ;# about 20 um of top wire and one register input

# DERATES
# The 5% derate is left to the top, which applies it to the partition's arcs. The history and
# coefficient SRAMs have typical views only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]

# PORT BUDGETS
# Every port is registered next to its pin and keeps 200 ps of the period inside the partition.
# The minimum delays credit no outside delay, so hold at the port registers is closed here
# whatever wire the top adds.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_max [expr {909 - 200}]

# LANES
set lanes [get_ports {lane_valid* lane_data*}]
set_input_delay {*}$outside -max $port_max $lanes
set_input_delay {*}$outside -min 0 $lanes

# FRAME CONTROL AND STATE LOAD
set control [get_ports {rst_n frame_* prm_*}]
set_input_delay {*}$outside -max $port_max $control
set_input_delay {*}$outside -min 0 $control

# COEFFICIENT WRITE
set coefficients [get_ports coef_*]
set_input_delay {*}$outside -max $port_max $coefficients
set_input_delay {*}$outside -min 0 $coefficients

# PARTIAL SUMS AND STATUS
set results [get_ports {psum_* stat_*}]
set_output_delay {*}$outside -max $port_max $results
set_output_delay {*}$outside -min 0 $results

# SCAN CHAINS
# The scan enable is left free so that the views carry its arcs and those of the chains for
# both of the top's modes.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $port_max [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
