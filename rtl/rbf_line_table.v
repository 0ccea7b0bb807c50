// Line table with the state loader and the ring's table port.
module rbf_line_table (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        load_start,
    input  wire        load_record,
    output reg         load_done,

    input  wire        access_request,
    input  wire        access_write,
    input  wire [10:0] access_address,
    input  wire [38:0] access_write_data,
    output wire        access_grant,
    output wire [38:0] access_read_data,

    output reg  [3:0]  prm_valid,             // one strobe per partition
    output reg  [7:0]  prm_addr,
    output reg  [38:0] prm_data
);

    wire        memory_enable;
    wire        memory_write;
    wire [10:0] memory_address;
    wire [38:0] memory_read_data;
    wire        load_last;

    reg         load_active;
    reg         load_record_held;
    reg  [9:0]  load_index;
    reg         load_returning;
    reg  [9:0]  return_index;
    reg  [2:0]  finish_delay;

    // PORT ARBITRATION
    // The loader owns the macro while it runs, so a ring access waits.
    assign access_grant = access_request & ~load_active;
    assign memory_enable = load_active | access_grant;
    assign memory_write = access_grant & access_write;
    assign memory_address = load_active ? {load_record_held, load_index} : access_address;
    assign access_read_data = memory_read_data;

    rbf_sram_2048x39 u_memory (
        .clk          (clk),
        .enable       (memory_enable),
        .write_enable (memory_write),
        .address      (memory_address),
        .write_data   (access_write_data),
        .read_data    (memory_read_data)
    );

    // LOADER
    assign load_last = load_active & (load_index == 10'd1023);

    always @(posedge clk) begin
        if (!rst_n) begin
            load_active <= 1'b0;
            load_record_held <= 1'b0;
            load_index <= 10'd0;
        end else begin
            if (load_start) begin
                load_active <= 1'b1;
                load_record_held <= load_record;
                load_index <= 10'd0;
            end else if (load_active) begin
                load_index <= load_index + 10'd1;
                if (load_last) begin
                    load_active <= 1'b0;
                end
            end
        end
    end

    // STATE WORDS TO THE PARTITIONS
    always @(posedge clk) begin
        if (!rst_n) begin
            load_returning <= 1'b0;
            return_index <= 10'd0;
            prm_valid <= 4'd0;
            prm_addr <= 8'd0;
            prm_data <= 39'd0;
        end else begin
            load_returning <= load_active;
            return_index <= load_index;
            prm_valid <= 4'd0;
            if (load_returning) begin
                prm_valid[return_index[9:8]] <= 1'b1;
                prm_addr <= return_index[7:0];
                prm_data <= memory_read_data;
            end
        end
    end

    // Done comes two cycles after the last word leaves, which keeps the first
    // frame of the line clear of the partitions' state load.
    always @(posedge clk) begin
        if (!rst_n) begin
            finish_delay <= 3'd0;
            load_done <= 1'b0;
        end else begin
            finish_delay <= {finish_delay[1:0], load_last};
            load_done <= finish_delay[2];
        end
    end

endmodule
