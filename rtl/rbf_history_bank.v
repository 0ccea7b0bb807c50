// Port registers and macro of one history bank, reads ahead of writes.
module rbf_history_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read_valid,
    input  wire [2:0]  read_subaperture,
    input  wire [4:0]  read_pair,          // word pair that holds this bank's part of the window
    input  wire        write_valid,
    input  wire [7:0]  write_address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // PORT REGISTERS
    reg        enable;
    reg        write_enable;
    reg [7:0]  address;
    reg [63:0] data;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable       <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            enable       <= read_valid | write_valid;
            write_enable <= ~read_valid & write_valid;
        end
    end

    // Address and data follow the writer in every cycle without a read, because
    // the macro ignores them unless enabled, and the late grant stays off their paths
    always @(posedge clk) begin
        if (read_valid) begin
            address <= {read_subaperture, read_pair};
        end else begin
            address <= write_address;
        end
    end

    always @(posedge clk) begin
        if (~read_valid) begin
            data <= write_data;
        end
    end

    rbf_sram_256x64 u_sram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (data),
        .read_data    (read_data)
    );

endmodule
