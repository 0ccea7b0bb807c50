// Kahayan-RBF subaperture receive beamformer, four partitions under the top units.
module kahayan_rbf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire [63:0]  lane_valid,
    input  wire [639:0] lane_data,

    output wire [95:0]  out_data,
    output wire         out_valid,
    input  wire         out_ready,

    input  wire [7:0]   ring_in,
    output wire [7:0]   ring_out,

    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [18:0]  scan_in,     // top chains 16 to 18 are stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [18:0]  scan_out
);

    // RESETS
    wire core_rst_n;
    wire ring_side_rst_n;
    wire ring_rst_n_core;
    wire handshake_rst_n_ring;

    // RING AND REGISTER ACCESS
    wire        request_toggle;
    wire        request_write;
    wire [7:0]  request_address;
    wire [7:0]  request_data;
    wire        acknowledge_toggle;
    wire [7:0]  response_data;
    wire        access_valid;
    wire        access_write;
    wire [7:0]  access_address;
    wire [7:0]  access_data;
    wire        access_done;
    wire [7:0]  access_read_data;

    // SETUP AND STATUS
    wire [15:0]  line_samples;
    wire         line_go;
    wire         line_go_record;
    wire [23:0]  record_start_depth;
    wire [23:0]  record_count;
    wire [17:0]  record_lag;
    wire [95:0]  gain_start;
    wire [127:0] gain_value;
    wire [127:0] gain_slope;
    wire         line_late;
    wire         line_running;
    wire         line_loading;
    wire         line_queued;
    wire         line_record;
    wire [7:0]   line_count;
    wire         gain_record;
    wire         buffer_overflow;
    wire         buffer_not_empty;

    // LINE TABLE
    wire         table_request;
    wire         table_write;
    wire [10:0]  table_address;
    wire [38:0]  table_stage;
    wire         table_grant;
    wire [38:0]  table_read_data;
    wire         load_start;
    wire         load_record;
    wire         load_done;

    // PARTITION BUSES
    wire         frame_arm;
    wire         frame_start;
    wire [7:0]   frame_offset;
    wire [11:0]  frame_index;
    wire [3:0]   prm_valid;
    wire [7:0]   prm_addr;
    wire [38:0]  prm_data;
    wire         coef_we;
    wire [4:0]   coef_addr;
    wire [45:0]  coef_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   psum_valid;         // only partition 0's strobe is used
    /* verilator lint_on UNUSEDSIGNAL */
    wire [335:0] psum_data;
    wire [63:0]  stat_ready_count;
    wire [11:0]  stat_error;
    wire [3:0]   stat_settled;

    // OUTPUT PATH
    wire         sum_ahead;
    wire         sum_valid;
    wire [91:0]  sum_data;
    wire         word_valid;
    wire [95:0]  word_data;

    // RESET SYNCHRONIZERS
    // Each handshake side also takes the other domain's reset, synchronized
    // to its own clock, so a reset of one side never replays a request. Both
    // raw resets reach the catch flop of the ring side's handshake reset, so
    // a core reset of a few clk cycles between two ring_clk edges is caught.
    rbf_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    rbf_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_side_rst_n)
    );

    rbf_reset_sync u_ring_reset_core_sync (
        .clk       (clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_rst_n_core)
    );

    rbf_reset_sync u_handshake_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (rst_n & ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (handshake_rst_n_ring)
    );

    // RING
    rbf_ring_interface u_ring_interface (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_side_rst_n),
        .handshake_rst_n    (handshake_rst_n_ring),
        .ring_in            (ring_in),
        .ring_out           (ring_out),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data)
    );

    rbf_ring_handshake u_ring_handshake (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .ring_rst_n         (ring_rst_n_core),
        .ring_side_rst_n    (handshake_rst_n_ring),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_data        (access_data),
        .access_done        (access_done),
        .access_read_data   (access_read_data)
    );

    // REGISTERS
    rbf_register_file u_register_file (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_data        (access_data),
        .access_done        (access_done),
        .access_read_data   (access_read_data),
        .stat_error         (stat_error),
        .line_late          (line_late),
        .buffer_overflow    (buffer_overflow),
        .line_running       (line_running),
        .line_loading       (line_loading),
        .line_queued        (line_queued),
        .line_record        (line_record),
        .buffer_not_empty   (buffer_not_empty),
        .line_count         (line_count),
        .gain_record        (gain_record),
        .line_samples       (line_samples),
        .line_go            (line_go),
        .line_go_record     (line_go_record),
        .record_start_depth (record_start_depth),
        .record_count       (record_count),
        .record_lag         (record_lag),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_address      (table_address),
        .table_stage        (table_stage),
        .table_grant        (table_grant),
        .table_read_data    (table_read_data),
        .coef_we            (coef_we),
        .coef_addr          (coef_addr),
        .coef_data          (coef_data),
        .gain_start         (gain_start),
        .gain_value         (gain_value),
        .gain_slope         (gain_slope)
    );

    // LINE TABLE AND LOADER
    rbf_line_table u_line_table (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .load_start        (load_start),
        .load_record       (load_record),
        .load_done         (load_done),
        .access_request    (table_request),
        .access_write      (table_write),
        .access_address    (table_address),
        .access_write_data (table_stage),
        .access_grant      (table_grant),
        .access_read_data  (table_read_data),
        .prm_valid         (prm_valid),
        .prm_addr          (prm_addr),
        .prm_data          (prm_data)
    );

    // LINE AND FRAME CONTROL
    rbf_line_control u_line_control (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .line_go            (line_go),
        .line_go_record     (line_go_record),
        .line_samples       (line_samples),
        .record_start_depth (record_start_depth),
        .record_count       (record_count),
        .record_lag         (record_lag),
        .stat_ready_count   (stat_ready_count),
        .stat_settled       (stat_settled),
        .frame_arm          (frame_arm),
        .load_start         (load_start),
        .load_record        (load_record),
        .load_done          (load_done),
        .gain_record        (gain_record),
        .frame_start        (frame_start),
        .frame_offset       (frame_offset),
        .frame_index        (frame_index),
        .line_late          (line_late),
        .line_running       (line_running),
        .line_loading       (line_loading),
        .line_queued        (line_queued),
        .line_record        (line_record),
        .line_count         (line_count)
    );

    // PARTITIONS
    rbf_part u_part0 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .lane_valid       (lane_valid[15:0]),
        .lane_data        (lane_data[159:0]),
        .frame_start      (frame_start),
        .frame_offset     (frame_offset),
        .frame_samples    (line_samples),
        .frame_arm        (frame_arm),
        .prm_valid        (prm_valid[0]),
        .prm_addr         (prm_addr),
        .prm_data         (prm_data),
        .coef_we          (coef_we),
        .coef_addr        (coef_addr),
        .coef_data        (coef_data),
        .psum_valid       (psum_valid[0]),
        .psum_data        (psum_data[83:0]),
        .stat_ready_count (stat_ready_count[15:0]),
        .stat_error       (stat_error[2:0]),
        .stat_settled     (stat_settled[0]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0])
    );

    rbf_part u_part1 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .lane_valid       (lane_valid[31:16]),
        .lane_data        (lane_data[319:160]),
        .frame_start      (frame_start),
        .frame_offset     (frame_offset),
        .frame_samples    (line_samples),
        .frame_arm        (frame_arm),
        .prm_valid        (prm_valid[1]),
        .prm_addr         (prm_addr),
        .prm_data         (prm_data),
        .coef_we          (coef_we),
        .coef_addr        (coef_addr),
        .coef_data        (coef_data),
        .psum_valid       (psum_valid[1]),
        .psum_data        (psum_data[167:84]),
        .stat_ready_count (stat_ready_count[31:16]),
        .stat_error       (stat_error[5:3]),
        .stat_settled     (stat_settled[1]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4])
    );

    rbf_part u_part2 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .lane_valid       (lane_valid[47:32]),
        .lane_data        (lane_data[479:320]),
        .frame_start      (frame_start),
        .frame_offset     (frame_offset),
        .frame_samples    (line_samples),
        .frame_arm        (frame_arm),
        .prm_valid        (prm_valid[2]),
        .prm_addr         (prm_addr),
        .prm_data         (prm_data),
        .coef_we          (coef_we),
        .coef_addr        (coef_addr),
        .coef_data        (coef_data),
        .psum_valid       (psum_valid[2]),
        .psum_data        (psum_data[251:168]),
        .stat_ready_count (stat_ready_count[47:32]),
        .stat_error       (stat_error[8:6]),
        .stat_settled     (stat_settled[2]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8])
    );

    rbf_part u_part3 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .lane_valid       (lane_valid[63:48]),
        .lane_data        (lane_data[639:480]),
        .frame_start      (frame_start),
        .frame_offset     (frame_offset),
        .frame_samples    (line_samples),
        .frame_arm        (frame_arm),
        .prm_valid        (prm_valid[3]),
        .prm_addr         (prm_addr),
        .prm_data         (prm_data),
        .coef_we          (coef_we),
        .coef_addr        (coef_addr),
        .coef_data        (coef_data),
        .psum_valid       (psum_valid[3]),
        .psum_data        (psum_data[335:252]),
        .stat_ready_count (stat_ready_count[63:48]),
        .stat_error       (stat_error[11:9]),
        .stat_settled     (stat_settled[3]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12])
    );

    // Top chains are stitched by the flow
    assign scan_out[18:16] = 3'b000;

    // BEAM SUM, GAIN AND OUTPUT
    // The partitions run in lockstep, so the strobe of partition 0 marks the
    // partial sums of all four.
    rbf_beam_summer u_beam_summer (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .psum_valid (psum_valid[0]),
        .psum_data  (psum_data),
        .sum_ahead  (sum_ahead),
        .sum_valid  (sum_valid),
        .sum_data   (sum_data)
    );

    rbf_depth_gain u_depth_gain (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .frame_start (frame_start),
        .frame_index (frame_index),
        .gain_start  (gain_start),
        .gain_value  (gain_value),
        .gain_slope  (gain_slope),
        .sum_ahead   (sum_ahead),
        .sum_valid   (sum_valid),
        .sum_data    (sum_data),
        .word_valid  (word_valid),
        .word_data   (word_data)
    );

    rbf_output_buffer u_output_buffer (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .word_valid (word_valid),
        .word_data  (word_data),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .overflow   (buffer_overflow),
        .not_empty  (buffer_not_empty)
    );

endmodule
