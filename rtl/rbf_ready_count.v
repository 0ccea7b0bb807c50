// Lowest written sample count over the 16 lanes, compared by signed 16-bit difference.
module rbf_ready_count (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [255:0] written,        // lane l at [16l+15:16l]
    output reg  [15:0]  ready_count
);

    function [15:0] lower;
        input [15:0] first;
        input [15:0] second;
        reg   [15:0] difference;
        begin
            difference = first - second;
            lower = difference[15] ? first : second;
        end
    endfunction

    // GROUPS OF FOUR LANES
    reg [63:0] group_count;
    integer group;

    always @(posedge clk) begin
        if (!rst_n) begin
            group_count <= 64'd0;
        end else begin
            for (group = 0; group < 4; group = group + 1) begin
                group_count[16 * group +: 16] <= lower(lower(written[64 * group +: 16], written[64 * group + 16 +: 16]),
                                                       lower(written[64 * group + 32 +: 16], written[64 * group + 48 +: 16]));
            end
        end
    end

    // PORT REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_count <= 16'd0;
        end else begin
            ready_count <= lower(lower(group_count[15:0], group_count[31:16]), lower(group_count[47:32], group_count[63:48]));
        end
    end

endmodule
