// Beamformer partition for 16 lanes: history, delay recursion, two interpolators and beam sums.
module rbf_part #(
    parameter TAPS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  lane_valid,
    input  wire [159:0] lane_data,
    input  wire         frame_start,
    input  wire [7:0]   frame_offset,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  frame_samples,     // bits 1:0 are taken as zero
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         frame_arm,
    input  wire         prm_valid,
    input  wire [7:0]   prm_addr,
    input  wire [38:0]  prm_data,
    input  wire         coef_we,
    input  wire [4:0]   coef_addr,
    input  wire [45:0]  coef_data,
    output wire         psum_valid,
    output wire [83:0]  psum_data,
    output wire [15:0]  stat_ready_count,
    output reg  [2:0]   stat_error,
    output reg          stat_settled,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // INPUT PORT REGISTERS
    // These take no reset, so a lane word sampled at the edge where the registered
    // reset first reads high reaches a lane that has just left reset
    reg         reset_n;
    reg [15:0]  lane_valid_q;
    reg [159:0] lane_data_q;
    reg         frame_start_q;
    reg [7:0]   frame_offset_q;
    reg [13:0]  frame_words_q;
    reg [13:0]  lane_words;             // copy of N beside the lane front ends
    reg         frame_arm_q;
    reg         check_on;
    reg         arm_delayed;
    reg         lanes_armed;
    reg         prm_valid_q;
    reg [7:0]   prm_addr_q;
    reg [38:0]  prm_data_q;
    reg         coef_we_q;
    reg [4:0]   coef_addr_q;
    reg [45:0]  coef_data_q;

    always @(posedge clk) begin
        reset_n         <= rst_n;
        lane_valid_q    <= lane_valid;
        lane_data_q     <= lane_data;
        frame_start_q   <= frame_start;
        frame_offset_q  <= frame_offset;
        frame_words_q   <= frame_samples[15:2];
        lane_words      <= frame_words_q;
        frame_arm_q     <= frame_arm;
        check_on        <= frame_words_q[13:4] != 10'd0;
        prm_valid_q     <= prm_valid;
        prm_addr_q      <= prm_addr;
        prm_data_q      <= prm_data;
        coef_we_q       <= coef_we;
    end

    // The coefficient word is held until its write finds a free cycle. Its
    // registers take a gated clock so that the strobe has a single load at the pin.
    wire coef_clock;

    rbf_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (coef_we),
        .test_enable (scan_en),
        .gated_clk   (coef_clock)
    );

    always @(posedge coef_clock) begin
        coef_addr_q <= coef_addr;
        coef_data_q <= coef_data;
    end

    // LANE ARM
    // The arm takes one stage more than N on its way to the lanes, so that a
    // waiting lane's distance to its expected start already uses a new N when
    // the arm arrives. Both stages are reset, because after a core reset of a
    // single edge an old arm would still be on its way to lanes that have
    // just left reset.
    always @(posedge clk) begin
        if (!reset_n) begin
            arm_delayed <= 1'b0;
            lanes_armed <= 1'b0;
        end else begin
            arm_delayed <= frame_arm_q;
            lanes_armed <= arm_delayed;
        end
    end

    // LANE FRONT ENDS
    // N is static while lanes run, so its path to the north band takes a
    // register stage of its own.
    wire [15:0]  line_samples = {lane_words, 2'b00};
    wire [15:0]  settled;
    wire [15:0]  complete_valid;
    wire [15:0]  partial_dirty;
    wire [895:0] complete_data;
    wire [95:0]  complete_index;
    wire [895:0] partial_data;
    wire [95:0]  word_index;
    wire [255:0] written;
    wire [15:0]  bad_event;
    wire [15:0]  marker_event;
    wire [15:0]  grant_complete;
    wire [15:0]  grant_partial;
    genvar lane;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            rbf_lane_frontend u_frontend (
                .clk            (clk),
                .rst_n          (reset_n),
                .word_valid     (lane_valid_q[lane]),
                .word           (lane_data_q[10 * lane +: 10]),
                .line_samples   (line_samples),
                .check_on       (check_on),
                .armed          (lanes_armed),
                .grant_complete (grant_complete[lane]),
                .grant_partial  (grant_partial[lane]),
                .settled        (settled[lane]),
                .complete_valid (complete_valid[lane]),
                .complete_data  (complete_data[56 * lane +: 56]),
                .complete_index (complete_index[6 * lane +: 6]),
                .partial_dirty  (partial_dirty[lane]),
                .partial_data   (partial_data[56 * lane +: 56]),
                .word_index     (word_index[6 * lane +: 6]),
                .written        (written[16 * lane +: 16]),
                .bad_event      (bad_event[lane]),
                .marker_event   (marker_event[lane])
            );
        end
    endgenerate

    // FRAME CONTROL
    wire [7:0]  offset_even;
    wire [7:0]  offset_odd;
    wire        slot_valid;
    wire [2:0]  subaperture;
    wire        read_valid;
    wire        window_valid;
    wire        tap_valid;
    wire        sum_valid;
    wire [4:0]  sum_slot;

    rbf_frame_control #(
        .TAPS (TAPS)
    ) u_frame (
        .clk          (clk),
        .rst_n        (reset_n),
        .frame_start  (frame_start_q),
        .frame_offset (frame_offset_q),
        .offset_even  (offset_even),
        .offset_odd   (offset_odd),
        .slot_valid   (slot_valid),
        .subaperture  (subaperture),
        .read_valid   (read_valid),
        .window_valid (window_valid),
        .tap_valid    (tap_valid),
        .sum_valid    (sum_valid),
        .sum_slot     (sum_slot)
    );

    // DELAY RECURSION
    wire [95:0] state0;
    wire [95:0] state1;
    wire [95:0] next_state0;
    wire [95:0] next_state1;
    wire [4:0]  pair_even0;
    wire [4:0]  pair_odd0;
    wire [4:0]  pair_even1;
    wire [4:0]  pair_odd1;
    wire [4:0]  phase0;
    wire [4:0]  phase1;
    wire [2:0]  window_select0;
    wire [2:0]  window_select1;
    wire        range_event0;
    wire        range_event1;

    rbf_delay_states u_states (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .rotate       (slot_valid),
        .load_valid   (prm_valid_q),
        .load_address (prm_addr_q),
        .load_data    (prm_data_q),
        .next_state0  (next_state0),
        .next_state1  (next_state1),
        .state0       (state0),
        .state1       (state1)
    );

    rbf_delay_update u_update0 (
        .clk            (clk),
        .rst_n          (reset_n),
        .valid          (slot_valid),
        .offset_even    (offset_even),
        .offset_odd     (offset_odd),
        .state          (state0),
        .next_state     (next_state0),
        .read_pair_even (pair_even0),
        .read_pair_odd  (pair_odd0),
        .phase          (phase0),
        .window_select  (window_select0),
        .range_event    (range_event0)
    );

    rbf_delay_update u_update1 (
        .clk            (clk),
        .rst_n          (reset_n),
        .valid          (slot_valid),
        .offset_even    (offset_even),
        .offset_odd     (offset_odd),
        .state          (state1),
        .next_state     (next_state1),
        .read_pair_even (pair_even1),
        .read_pair_odd  (pair_odd1),
        .phase          (phase1),
        .window_select  (window_select1),
        .range_event    (range_event1)
    );

    // HISTORY WRITE ARBITERS
    // Bank order is even0, odd0, even1, odd1; lanes 0 to 7 write bank pair 0
    wire [3:0]   write_valid;
    wire [31:0]  write_address;
    wire [255:0] write_data;
    wire [31:0]  bank_grant_complete;
    wire [31:0]  bank_grant_partial;
    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_writer
            localparam integer HALF = bank / 2;

            rbf_history_writer #(
                .PARITY (bank % 2)
            ) u_writer (
                .clk            (clk),
                .rst_n          (reset_n),
                .allowed        (~slot_valid),
                .complete_valid (complete_valid[8 * HALF +: 8]),
                .partial_dirty  (partial_dirty[8 * HALF +: 8]),
                .complete_index (complete_index[48 * HALF +: 48]),
                .word_index     (word_index[48 * HALF +: 48]),
                .complete_data  (complete_data[448 * HALF +: 448]),
                .partial_data   (partial_data[448 * HALF +: 448]),
                .grant_complete (bank_grant_complete[8 * bank +: 8]),
                .grant_partial  (bank_grant_partial[8 * bank +: 8]),
                .write_valid    (write_valid[bank]),
                .write_address  (write_address[8 * bank +: 8]),
                .write_data     (write_data[64 * bank +: 64])
            );
        end
    endgenerate

    assign grant_complete = {bank_grant_complete[31:24] | bank_grant_complete[23:16], bank_grant_complete[15:8] | bank_grant_complete[7:0]};
    assign grant_partial  = {bank_grant_partial[31:24] | bank_grant_partial[23:16], bank_grant_partial[15:8] | bank_grant_partial[7:0]};

    // HISTORY BANKS
    wire [63:0] even_data0;
    wire [63:0] odd_data0;
    wire [63:0] even_data1;
    wire [63:0] odd_data1;

    rbf_history_bank u_even0 (
        .clk              (clk),
        .rst_n            (reset_n),
        .read_valid       (slot_valid),
        .read_subaperture (subaperture),
        .read_pair        (pair_even0),
        .write_valid      (write_valid[0]),
        .write_address    (write_address[7:0]),
        .write_data       (write_data[63:0]),
        .read_data        (even_data0)
    );

    rbf_history_bank u_odd0 (
        .clk              (clk),
        .rst_n            (reset_n),
        .read_valid       (slot_valid),
        .read_subaperture (subaperture),
        .read_pair        (pair_odd0),
        .write_valid      (write_valid[1]),
        .write_address    (write_address[15:8]),
        .write_data       (write_data[127:64]),
        .read_data        (odd_data0)
    );

    rbf_history_bank u_even1 (
        .clk              (clk),
        .rst_n            (reset_n),
        .read_valid       (slot_valid),
        .read_subaperture (subaperture),
        .read_pair        (pair_even1),
        .write_valid      (write_valid[2]),
        .write_address    (write_address[23:16]),
        .write_data       (write_data[191:128]),
        .read_data        (even_data1)
    );

    rbf_history_bank u_odd1 (
        .clk              (clk),
        .rst_n            (reset_n),
        .read_valid       (slot_valid),
        .read_subaperture (subaperture),
        .read_pair        (pair_odd1),
        .write_valid      (write_valid[3]),
        .write_address    (write_address[31:24]),
        .write_data       (write_data[255:192]),
        .read_data        (odd_data1)
    );

    // WINDOW CROSSBARS
    wire [14*TAPS-1:0] taps0;
    wire [14*TAPS-1:0] taps1;

    rbf_window_crossbar #(
        .TAPS (TAPS)
    ) u_crossbar0 (
        .clk           (clk),
        .window_select (window_select0),
        .load_window   (window_valid),
        .load_taps     (tap_valid),
        .even_data     (even_data0[55:0]),
        .odd_data      (odd_data0[55:0]),
        .taps          (taps0)
    );

    rbf_window_crossbar #(
        .TAPS (TAPS)
    ) u_crossbar1 (
        .clk           (clk),
        .window_select (window_select1),
        .load_window   (window_valid),
        .load_taps     (tap_valid),
        .even_data     (even_data1[55:0]),
        .odd_data      (odd_data1[55:0]),
        .taps          (taps1)
    );

    // COEFFICIENTS
    wire [45:0] coefficients0;
    wire [45:0] coefficients1;

    rbf_coef_memory u_coef (
        .clk               (clk),
        .rst_n             (reset_n),
        .read_valid        (read_valid),
        .phase0            (phase0),
        .phase1            (phase1),
        .load_coefficients (tap_valid),
        .write_request     (coef_we_q),
        .write_address     (coef_addr_q),
        .write_data        (coef_data_q),
        .coefficients0     (coefficients0),
        .coefficients1     (coefficients1)
    );

    // INTERPOLATORS
    wire [16:0] sample0;
    wire [16:0] sample1;

    rbf_interpolator #(
        .TAPS (TAPS)
    ) u_interpolator0 (
        .clk          (clk),
        .taps         (taps0),
        .coefficients (coefficients0),
        .sample       (sample0)
    );

    rbf_interpolator #(
        .TAPS (TAPS)
    ) u_interpolator1 (
        .clk          (clk),
        .taps         (taps1),
        .coefficients (coefficients1),
        .sample       (sample1)
    );

    // BEAM SUMS
    rbf_beam_accumulator u_accumulator (
        .clk        (clk),
        .rst_n      (reset_n),
        .valid      (sum_valid),
        .slot       (sum_slot),
        .sample0    (sample0),
        .sample1    (sample1),
        .psum_valid (psum_valid),
        .psum_data  (psum_data)
    );

    // STATUS
    rbf_ready_count u_ready (
        .clk         (clk),
        .rst_n       (reset_n),
        .written     (written),
        .ready_count (stat_ready_count)
    );

    // The error pulses take one stage on their way to the south pins
    reg [2:0] error_event;

    always @(posedge clk) begin
        if (!reset_n) begin
            error_event <= 3'd0;
            stat_error  <= 3'd0;
        end else begin
            error_event[0] <= |bad_event;
            error_event[1] <= |marker_event;
            error_event[2] <= range_event0 | range_event1;
            stat_error     <= error_event;
        end
    end

    // The settled flags are ANDed next to the lanes and registered again at the south pin
    reg lanes_settled;

    always @(posedge clk) begin
        if (!reset_n) begin
            lanes_settled <= 1'b0;
            stat_settled  <= 1'b0;
        end else begin
            lanes_settled <= &settled;
            stat_settled  <= lanes_settled;
        end
    end

    // Chains are stitched by the flow
    assign scan_out = 4'd0;

endmodule
