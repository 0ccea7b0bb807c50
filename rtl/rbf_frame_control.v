// Slot sequence of a frame and the valid flags of its pipeline stages.
module rbf_frame_control #(
    parameter TAPS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         frame_start,
    input  wire [7:0]   frame_offset,
    output reg  [7:0]   offset_even,    // first tap slot plus one word
    output reg  [7:0]   offset_odd,     // first tap slot
    output wire         slot_valid,     // S0
    output wire [2:0]   subaperture,    // S0
    output wire         read_valid,     // S1
    output wire         window_valid,   // S2
    output wire         tap_valid,      // S3
    output wire         sum_valid,      // S6
    output wire [4:0]   sum_slot        // S6
);

    localparam [7:0] TAP_OFFSET = (TAPS == 5) ? 8'd254 : 8'd255;

    // SLOT COUNT AND STAGE FLAGS
    reg [6:0]  stage_valid;             // S0 to S6
    reg [34:0] stage_slot;              // S0 to S6, five bits each

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 7'd0;
            stage_slot  <= 35'd0;
        end else begin
            if (frame_start) begin
                stage_valid[0] <= 1'b1;
                stage_slot[4:0] <= 5'd0;
            end else if (stage_valid[0]) begin
                stage_valid[0] <= stage_slot[4:0] != 5'd31;
                stage_slot[4:0] <= stage_slot[4:0] + 5'd1;
            end

            stage_valid[6:1] <= stage_valid[5:0];
            stage_slot[34:5] <= stage_slot[29:0];
        end
    end

    always @(posedge clk) begin
        if (frame_start) begin
            offset_odd  <= frame_offset + TAP_OFFSET;
            offset_even <= frame_offset + TAP_OFFSET + 8'd4;
        end
    end

    assign slot_valid   = stage_valid[0];
    assign subaperture  = stage_slot[2:0];
    assign read_valid   = stage_valid[1];
    assign window_valid = stage_valid[2];
    assign tap_valid    = stage_valid[3];
    assign sum_valid    = stage_valid[6];
    assign sum_slot     = stage_slot[34:30];

endmodule
