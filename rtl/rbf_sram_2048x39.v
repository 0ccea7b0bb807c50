// Wrapper for the line table macro.
module rbf_sram_2048x39 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [10:0] address,
    input  wire [38:0] write_data,
    output wire [38:0] read_data
);

    fakeram7_2048x39 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
