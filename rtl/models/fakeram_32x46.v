// Simulation model of the coefficient memory macro with plain writes.
module fakeram_32x46 (
    output reg  [45:0] rd_out,
    input  wire [4:0]  addr_in,
    input  wire        we_in,
    input  wire [45:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [45:0] memory [0:31];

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
