// Simulation model of the line table macro with plain writes.
module fakeram7_2048x39 (
    output reg  [38:0] rd_out,
    input  wire [10:0] addr_in,
    input  wire        we_in,
    input  wire [38:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [38:0] memory [0:2047];

    // A read in a write cycle returns the old word, as the macro does
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
