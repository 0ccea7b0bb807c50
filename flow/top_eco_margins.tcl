# TOP PORT HOLD MARGINS
# Flat timing counts the port budgets from the mean clock arrival of every
# register in the block, the partitions' included, and this level sees only
# its own. On the top of run top-21 the flat reference came 8.7 ps (func) and
# 10.7 ps (shift) earlier at FF. With the views of run views-2 the lanes read
# up to 7.5 ps and the partitions' scan inputs up to 5.7 ps better here than
# in flat timing, so they take 8 and 6 ps of margin. The core reset and the
# ring reset reach top registers only and keep the 10 and 14 ps that runs
# top-12 and clean-4 showed they need. out_ready has its own fix below.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set partition_scan [get_ports {scan_in[*]} -filter "name != scan_in[16] && name != scan_in[17] && name != scan_in[18]"]
set_input_delay {*}$core -min -8 [get_ports {lane_valid[*] lane_data[*]}]
set_input_delay {*}$core -min -6 $partition_scan
set_input_delay {*}$core -min -10 [get_ports rst_n]
set_input_delay {*}$core -min -14 [get_ports ring_rst_n]

# The fast view's clock-to-output arcs are the partition's early arrivals,
# read at a lumped load, and at the partitions' outputs this level read hold
# up to 5.4 ps better than flat timing (views-2 on top-21). Over the
# shortest arcs of about 240 ps that is 2.3%, so the hold repair takes them
# with an early derate of 0.925 in place of 0.95.
set_timing_derate -early 0.925 -cell_delay [get_cells u_part*]

# HOLD REPAIR MARGINS
# The hold repair keeps 12 ps of setup slack. Without it, buffers at a fanout
# point of out_ready cost the rebuilt top 9.4 ps of setup.
set top_hold_margin 3
set top_hold_setup_margin 12
