// Output FIFO on the 256x128 macro with a flop prefetch for the valid/ready port.
module rbf_output_buffer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        word_valid,
    input  wire [95:0] word_data,

    output wire [95:0] out_data,
    output reg         out_valid,
    input  wire        out_ready,

    output reg         overflow,
    output wire        not_empty
);

    localparam [8:0] CAPACITY = 9'd256;

    // Memory side
    wire         owing;
    wire         room;
    wire         accept;
    wire         push;
    wire [95:0]  push_data;
    wire         bypass;
    wire         memory_write;
    wire         memory_read;
    wire         memory_enable;
    wire [7:0]   memory_address;
    // Bits 127:96 of each word are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] memory_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [7:0]   memory_write_pointer;
    reg  [7:0]   memory_read_pointer;
    reg  [8:0]   memory_count;
    reg          read_returning;
    reg  [8:0]   total_count;
    reg  [15:0]  owed;               // dropped words still to be replaced by zero words

    // Prefetch side
    reg  [383:0] prefetch_data;      // entry e at [96e+95:96e]
    reg  [1:0]   prefetch_read;
    reg  [1:0]   prefetch_write;
    reg  [2:0]   prefetch_count;
    wire         prefetch_fill;
    wire [95:0]  prefetch_word;
    wire [2:0]   count_if_hold;
    wire [2:0]   count_if_pop;

    // ADMISSION
    // While words are owed, an arriving word is dropped and owed as well, and
    // a zero word is written in each cycle with room. Every frame therefore
    // still gives one word, in frame order.
    assign owing = owed != 16'd0;
    assign room = total_count != CAPACITY;
    assign accept = word_valid & room & ~owing;
    assign push = room & (word_valid | owing);
    assign push_data = owing ? 96'd0 : word_data;

    // Words go straight into the prefetch when nothing older is in the
    // macro or on its way out of it.
    assign bypass = push & (memory_count == 9'd0) & ~read_returning & (prefetch_count != 3'd4);
    assign memory_write = push & ~bypass;

    // A read is started only when its word is sure of a prefetch entry
    // without counting this cycle's pop, so out_ready stays off this path.
    assign memory_read = ~memory_write & (memory_count != 9'd0) & ({1'b0, prefetch_count} + {3'd0, read_returning} < 4'd4);
    assign memory_enable = memory_write | memory_read;
    assign memory_address = memory_write ? memory_write_pointer : memory_read_pointer;

    rbf_sram_256x128 u_memory (
        .clk          (clk),
        .enable       (memory_enable),
        .write_enable (memory_write),
        .address      (memory_address),
        .write_data   ({32'd0, push_data}),
        .read_data    (memory_read_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            memory_write_pointer <= 8'd0;
            memory_read_pointer <= 8'd0;
            memory_count <= 9'd0;
            read_returning <= 1'b0;
            overflow <= 1'b0;
        end else begin
            read_returning <= memory_read;
            overflow <= word_valid & ~accept;
            if (memory_write) begin
                memory_write_pointer <= memory_write_pointer + 8'd1;
                memory_count <= memory_count + 9'd1;
            end
            if (memory_read) begin
                memory_read_pointer <= memory_read_pointer + 8'd1;
                memory_count <= memory_count - 9'd1;
            end
        end
    end

    // OWED WORDS
    wire owed_up = word_valid & ~accept;
    wire owed_down = owing & room;

    always @(posedge clk) begin
        if (!rst_n) begin
            owed <= 16'd0;
        end else if (owed_up & ~owed_down & ~(&owed)) begin
            owed <= owed + 16'd1;
        end else if (owed_down & ~owed_up) begin
            owed <= owed - 16'd1;
        end
    end

    // PREFETCH FILL
    assign prefetch_fill = read_returning | bypass;
    assign prefetch_word = read_returning ? memory_read_data[95:0] : push_data;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            always @(posedge clk) begin
                if (prefetch_fill && (prefetch_write == slot)) begin
                    prefetch_data[96*slot +: 96] <= prefetch_word;
                end
            end
        end
    endgenerate

    assign out_data = prefetch_data[96*prefetch_read +: 96];

    // POP
    // out_ready only selects between next states that are ready ahead of it.
    assign count_if_hold = prefetch_count + {2'd0, prefetch_fill};
    assign count_if_pop = count_if_hold - 3'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            prefetch_read <= 2'd0;
            prefetch_write <= 2'd0;
            prefetch_count <= 3'd0;
            out_valid <= 1'b0;
            total_count <= 9'd0;
        end else begin
            if (prefetch_fill) begin
                prefetch_write <= prefetch_write + 2'd1;
            end
            if (out_valid & out_ready) begin
                prefetch_read <= prefetch_read + 2'd1;
                prefetch_count <= count_if_pop;
                out_valid <= (count_if_pop != 3'd0);
                total_count <= total_count + {8'd0, push} - 9'd1;
            end else begin
                prefetch_count <= count_if_hold;
                out_valid <= (count_if_hold != 3'd0);
                total_count <= total_count + {8'd0, push};
            end
        end
    end

    assign not_empty = (total_count != 9'd0);

endmodule
