// Flop chain that brings one bit into the clk domain.
module rbf_sync_bit #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage <= {STAGES{1'b0}};
        end else begin
            stage <= {stage[STAGES-2:0], data_in};
        end
    end

    assign data_out = stage[STAGES-1];

endmodule
