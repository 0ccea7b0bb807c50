// Two identical coefficient memories, one per interpolator, written in cycles without a read.
module rbf_coef_memory (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read_valid,          // S1
    input  wire [4:0]  phase0,              // S1
    input  wire [4:0]  phase1,              // S1
    input  wire        load_coefficients,   // S3 valid
    input  wire        write_request,
    input  wire [4:0]  write_address,       // held until the next request
    input  wire [45:0] write_data,          // held until the next request
    output reg  [45:0] coefficients0,       // S4
    output reg  [45:0] coefficients1        // S4
);

    // WRITE HOLD
    // A write that meets a read slot waits for the first free cycle, at most 32 cycles
    reg  pending;
    wire write_wanted = pending | write_request;
    wire write_now    = write_wanted & ~read_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= write_wanted & read_valid;
        end
    end

    // PORT REGISTERS
    reg        enable;
    reg        write_enable;
    reg [4:0]  address0;
    reg [4:0]  address1;
    reg [45:0] data;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable       <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            enable       <= read_valid | write_wanted;
            write_enable <= write_now;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            address0 <= phase0;
            address1 <= phase1;
        end else if (write_wanted) begin
            address0 <= write_address;
            address1 <= write_address;
        end
    end

    always @(posedge clk) begin
        if (write_now) begin
            data <= write_data;
        end
    end

    // MACROS
    wire [45:0] read_data0;
    wire [45:0] read_data1;

    rbf_sram_32x46 u_coef0 (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address0),
        .write_data   (data),
        .read_data    (read_data0)
    );

    rbf_sram_32x46 u_coef1 (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address1),
        .write_data   (data),
        .read_data    (read_data1)
    );

    // COEFFICIENT REGISTERS
    always @(posedge clk) begin
        if (load_coefficients) begin
            coefficients0 <= read_data0;
            coefficients1 <= read_data1;
        end
    end

endmodule
