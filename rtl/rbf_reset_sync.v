// Reset synchronizer that asserts and releases its output on rising clk edges, with a scan bypass.
module rbf_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg       caught_n;                   // low from a raw reset until the first clk edge after it
    reg [1:0] stage;

    // CATCH
    // Only this flop takes the raw reset asynchronously, so a reset pulse that
    // falls between two clk edges is still seen.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            caught_n <= 1'b0;
        end else begin
            caught_n <= 1'b1;
        end
    end

    // SYNCHRONIZE
    // Plain flops carry both edges of the reset, so every register behind the
    // output takes assertion and release at the same clk edge. The first one
    // can sample the catch flop as it changes on either edge of the reset,
    // and the second gives it a cycle to settle.
    always @(posedge clk) begin
        stage <= {stage[0], caught_n};
    end

    // In scan mode the reset comes straight from the pin, so the test
    // controller sets it without a clock.
    assign rst_n_out = scan_mode ? rst_n_in : stage[1];

endmodule
