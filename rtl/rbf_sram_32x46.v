// Wrapper for a coefficient memory macro.
module rbf_sram_32x46 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [4:0]  address,
    input  wire [45:0] write_data,
    output wire [45:0] read_data
);

    fakeram_32x46 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
