// Reset synchronizer with asynchronous assertion and a scan bypass.
module rbf_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg [1:0] stage;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // In scan mode the reset comes straight from the pin, so the test
    // controller sets it without a clock.
    assign rst_n_out = scan_mode ? rst_n_in : stage[1];

endmodule
