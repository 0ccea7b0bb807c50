// Slot sequence of a frame and the valid flags of its pipeline stages.
module rbf_frame_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_start,
    input  wire [7:0]  frame_offset,
    output reg  [31:0] select,          // one-hot slot in S0
    output reg  [7:0]  offset,
    output wire        slot_valid,      // S0
    output wire [2:0]  subaperture,     // S0
    output wire        read_valid,      // S1
    output wire        window_valid,    // S2
    output wire        tap_valid,       // S3
    output wire        sum_valid,       // S7
    output wire [4:0]  sum_slot         // S7
);

    // SLOT COUNT AND STAGE FLAGS
    reg [7:0]  stage_valid;             // S0 to S7
    reg [39:0] stage_slot;              // S0 to S7, five bits each

    always @(posedge clk) begin
        if (!rst_n) begin
            select      <= 32'd0;
            stage_valid <= 8'd0;
            stage_slot  <= 40'd0;
        end else begin
            if (frame_start) begin
                select <= 32'd1;
            end else begin
                select <= {select[30:0], 1'b0};
            end

            if (frame_start) begin
                stage_valid[0] <= 1'b1;
                stage_slot[4:0] <= 5'd0;
            end else if (stage_valid[0]) begin
                stage_valid[0] <= stage_slot[4:0] != 5'd31;
                stage_slot[4:0] <= stage_slot[4:0] + 5'd1;
            end

            stage_valid[7:1] <= stage_valid[6:0];
            stage_slot[39:5] <= stage_slot[34:0];
        end
    end

    always @(posedge clk) begin
        if (frame_start) begin
            offset <= frame_offset;
        end
    end

    assign slot_valid   = stage_valid[0];
    assign subaperture  = stage_slot[2:0];
    assign read_valid   = stage_valid[1];
    assign window_valid = stage_valid[2];
    assign tap_valid    = stage_valid[3];
    assign sum_valid    = stage_valid[7];
    assign sum_slot     = stage_slot[39:35];

endmodule
