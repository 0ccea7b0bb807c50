# CORE CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# LOADS
# No driving cell, because write_timing_model would count it into every arc of the views.
set_load 4 [all_outputs]   ;# about 20 um of top wire and one register input

# DERATES
# The top derates the views' delay arcs by 5% as its own cells, and the view session adds 5% to
# the setup and hold arcs of the inputs, which no derate at the top reaches. The history and
# coefficient SRAMs have typical views only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]

# PORT BUDGETS
# Every port is registered next to its pin. Inputs keep 300 ps of the period inside the
# partition and outputs 200 ps.
# The top drives the frame, state-load, coefficient and reset inputs from its own registers, so
# their minimum delay credits 50 ps of clock-to-output and wire, and their hold is the top's to
# close. The lanes come from the top's port buffers and get no credit.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max [expr {909 - 300}]
set output_max [expr {909 - 200}]
set top_register_min 50

# LANES
set lanes [get_ports {lane_valid* lane_data*}]
set_input_delay {*}$outside -max $input_max $lanes
set_input_delay {*}$outside -min 0 $lanes

# FRAME CONTROL AND STATE LOAD
set control [get_ports {rst_n frame_* prm_*}]
set_input_delay {*}$outside -max $input_max $control
set_input_delay {*}$outside -min $top_register_min $control

# COEFFICIENT WRITE
set coefficients [get_ports coef_*]
set_input_delay {*}$outside -max $input_max $coefficients
set_input_delay {*}$outside -min $top_register_min $coefficients

# PARTIAL SUMS AND STATUS
set results [get_ports {psum_* stat_*}]
set_output_delay {*}$outside -max $output_max $results
set_output_delay {*}$outside -min 0 $results

# SCAN CHAINS
# The scan enable is left free so that the views carry its arcs and those of the chains for
# both of the top's modes.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $input_max [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
