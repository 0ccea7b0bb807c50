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

    // MINIMUM TREE
    // One comparison a stage, because the count only feeds the frame trigger
    // and a few cycles of lag cost nothing there
    reg [127:0] pair_count;
    reg [63:0]  quad_count;
    reg [31:0]  half_count;
    reg [15:0]  all_count;
    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_count <= 128'd0;
            quad_count <= 64'd0;
            half_count <= 32'd0;
            all_count  <= 16'd0;
        end else begin
            for (index = 0; index < 8; index = index + 1) begin
                pair_count[16 * index +: 16] <= lower(written[32 * index +: 16], written[32 * index + 16 +: 16]);
            end
            for (index = 0; index < 4; index = index + 1) begin
                quad_count[16 * index +: 16] <= lower(pair_count[32 * index +: 16], pair_count[32 * index + 16 +: 16]);
            end
            half_count[15:0]  <= lower(quad_count[15:0], quad_count[31:16]);
            half_count[31:16] <= lower(quad_count[47:32], quad_count[63:48]);
            all_count         <= lower(half_count[15:0], half_count[31:16]);
        end
    end

    // PORT REGISTER
    // One more stage carries the count from the lanes' side to the south pins
    reg [15:0] south_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            south_count <= 16'd0;
            ready_count <= 16'd0;
        end else begin
            south_count <= all_count;
            ready_count <= south_count;
        end
    end

endmodule
