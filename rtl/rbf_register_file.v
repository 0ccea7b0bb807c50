// Control and status registers behind the register ring.
module rbf_register_file (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         access_valid,
    input  wire         access_write,
    input  wire [7:0]   access_address,
    input  wire [7:0]   access_data,
    output reg          access_done,
    output reg  [7:0]   access_read_data,

    input  wire [11:0]  stat_error,          // partition p at [3p+2:3p]
    input  wire         line_late,
    input  wire         buffer_overflow,
    input  wire         line_running,
    input  wire         line_loading,
    input  wire         line_queued,
    input  wire         line_record,
    input  wire         buffer_not_empty,
    input  wire [7:0]   line_count,
    input  wire         gain_record,

    output wire [15:0]  line_samples,
    output reg          line_go,
    output reg          line_go_record,
    output reg  [23:0]  record_start_depth,  // record r at [12r+11:12r]
    output reg  [23:0]  record_count,        // record r at [12r+11:12r]
    output reg  [17:0]  record_lag,          // record r at [9r+8:9r]

    output reg          table_request,
    output reg          table_write,
    output reg  [10:0]  table_address,
    output reg  [38:0]  table_stage,
    input  wire         table_grant,
    input  wire [38:0]  table_read_data,

    output reg          coef_we,
    output reg  [4:0]   coef_addr,
    output reg  [45:0]  coef_data,

    output wire [95:0]  gain_start,          // segment k at [12k+11:12k]
    output wire [127:0] gain_value,          // segment k at [16k+15:16k]
    output wire [127:0] gain_slope           // segment k at [16k+15:16k]
);

    // ADDRESS MAP
    localparam [7:0] ADDRESS_ID             = 8'h00;
    localparam [7:0] ADDRESS_STATUS         = 8'h01;
    localparam [7:0] ADDRESS_STATE          = 8'h02;
    localparam [7:0] ADDRESS_LINE_COUNT     = 8'h03;
    localparam [7:0] ADDRESS_ERR_BAD_WORD   = 8'h04;
    localparam [7:0] ADDRESS_ERR_MARKER     = 8'h05;
    localparam [7:0] ADDRESS_ERR_RANGE      = 8'h06;
    localparam [7:0] ADDRESS_ERR_LINE_LATE  = 8'h07;
    localparam [7:0] ADDRESS_ERR_OVERFLOW   = 8'h08;
    localparam [7:0] ADDRESS_SAMPLES_LOW    = 8'h10;
    localparam [7:0] ADDRESS_SAMPLES_HIGH   = 8'h11;
    localparam [7:0] ADDRESS_LINE_GO        = 8'h12;
    localparam [7:0] ADDRESS_RECORD0        = 8'h14;
    localparam [7:0] ADDRESS_RECORD1        = 8'h1A;
    localparam [7:0] ADDRESS_TABLE_LOW      = 8'h20;
    localparam [7:0] ADDRESS_TABLE_HIGH     = 8'h21;
    localparam [7:0] ADDRESS_TABLE_DATA0    = 8'h22;
    localparam [7:0] ADDRESS_TABLE_DATA1    = 8'h23;
    localparam [7:0] ADDRESS_TABLE_DATA2    = 8'h24;
    localparam [7:0] ADDRESS_TABLE_DATA3    = 8'h25;
    localparam [7:0] ADDRESS_TABLE_DATA4    = 8'h26;
    localparam [7:0] ADDRESS_COEF_ADDR      = 8'h28;
    localparam [7:0] ADDRESS_COEF_DATA0     = 8'h29;
    localparam [7:0] ADDRESS_COEF_DATA1     = 8'h2A;
    localparam [7:0] ADDRESS_COEF_DATA2     = 8'h2B;
    localparam [7:0] ADDRESS_COEF_DATA3     = 8'h2C;
    localparam [7:0] ADDRESS_COEF_DATA4     = 8'h2D;
    localparam [7:0] ADDRESS_COEF_DATA5     = 8'h2E;

    localparam [7:0] BLOCK_ID = 8'h4B;

    localparam [1:0] ACCESS_IDLE       = 2'd0;
    localparam [1:0] ACCESS_TABLE_WAIT = 2'd1;
    localparam [1:0] ACCESS_TABLE_READ = 2'd2;

    // Saturating event count
    function [7:0] count_events;
        input [7:0] count;
        input [2:0] events;
        reg   [8:0] sum;
        begin
            sum = {1'b0, count} + {6'd0, events};
            count_events = sum[8] ? 8'hFF : sum[7:0];
        end
    endfunction

    // Partitions reporting one kind of error
    function [2:0] count_partitions;
        input [3:0] flags;
        begin
            count_partitions = {2'd0, flags[0]} + {2'd0, flags[1]} + {2'd0, flags[2]} + {2'd0, flags[3]};
        end
    endfunction

    wire         write_strobe;
    wire         read_strobe;
    wire [2:0]   bad_word_events;
    wire [2:0]   marker_events;
    wire [2:0]   range_events;
    wire [4:0]   status_events;
    wire [127:0] segment_read;         // record r segment k at [64r+8k+7:64r+8k]

    reg  [1:0]   access_state;
    reg  [11:0]  error_flags;
    reg  [4:0]   status;
    reg  [7:0]   error_bad_word;
    reg  [7:0]   error_marker;
    reg  [7:0]   error_range;
    reg  [7:0]   error_line_late;
    reg  [7:0]   error_overflow;
    reg  [13:0]  line_words;           // LINE_SAMPLES in 4-sample words
    reg  [4:0]   coef_address;
    reg  [45:0]  coef_stage;
    reg  [191:0] curve_start;          // record r segment k at [96r+12k+11:96r+12k]
    reg  [255:0] curve_value;          // record r segment k at [128r+16k+15:128r+16k]
    reg  [255:0] curve_slope;
    reg  [7:0]   read_value;
    reg  [7:0]   segment_byte;
    integer      segment_index;

    assign write_strobe = access_valid & access_write;
    assign read_strobe = access_valid & ~access_write;

    // ACCESS SEQUENCE
    always @(posedge clk) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            access_done <= 1'b0;
            access_read_data <= 8'h00;
            table_request <= 1'b0;
            table_write <= 1'b0;
        end else begin
            access_done <= 1'b0;
            case (access_state)
                ACCESS_IDLE: begin
                    if (write_strobe & (access_address == ADDRESS_TABLE_DATA4)) begin
                        table_request <= 1'b1;
                        table_write <= 1'b1;
                        access_state <= ACCESS_TABLE_WAIT;
                    end else if (read_strobe & (access_address == ADDRESS_TABLE_DATA0)) begin
                        table_request <= 1'b1;
                        table_write <= 1'b0;
                        access_state <= ACCESS_TABLE_WAIT;
                    end else if (access_valid) begin
                        access_done <= 1'b1;
                        access_read_data <= access_write ? 8'h00 : read_value;
                    end
                end
                ACCESS_TABLE_WAIT: begin
                    if (table_grant) begin
                        table_request <= 1'b0;
                        if (table_write) begin
                            access_done <= 1'b1;
                            access_read_data <= 8'h00;
                            access_state <= ACCESS_IDLE;
                        end else begin
                            access_state <= ACCESS_TABLE_READ;
                        end
                    end
                end
                default: begin
                    access_done <= 1'b1;
                    access_read_data <= table_read_data[7:0];
                    access_state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // ERRORS AND STATUS
    always @(posedge clk) begin
        if (!rst_n) begin
            error_flags <= 12'd0;
        end else begin
            error_flags <= stat_error;
        end
    end

    assign bad_word_events = count_partitions({error_flags[9], error_flags[6], error_flags[3], error_flags[0]});
    assign marker_events = count_partitions({error_flags[10], error_flags[7], error_flags[4], error_flags[1]});
    assign range_events = count_partitions({error_flags[11], error_flags[8], error_flags[5], error_flags[2]});
    assign status_events = {buffer_overflow, line_late, range_events != 3'd0, marker_events != 3'd0, bad_word_events != 3'd0};

    // An event in the cycle of a clear is kept, so no event is ever lost
    always @(posedge clk) begin
        if (!rst_n) begin
            status <= 5'd0;
            error_bad_word <= 8'h00;
            error_marker <= 8'h00;
            error_range <= 8'h00;
            error_line_late <= 8'h00;
            error_overflow <= 8'h00;
        end else begin
            if (write_strobe & (access_address == ADDRESS_STATUS)) begin
                status <= (status & ~access_data[4:0]) | status_events;
            end else begin
                status <= status | status_events;
            end
            if (write_strobe & (access_address == ADDRESS_ERR_BAD_WORD)) begin
                error_bad_word <= count_events(8'h00, bad_word_events);
            end else begin
                error_bad_word <= count_events(error_bad_word, bad_word_events);
            end
            if (write_strobe & (access_address == ADDRESS_ERR_MARKER)) begin
                error_marker <= count_events(8'h00, marker_events);
            end else begin
                error_marker <= count_events(error_marker, marker_events);
            end
            if (write_strobe & (access_address == ADDRESS_ERR_RANGE)) begin
                error_range <= count_events(8'h00, range_events);
            end else begin
                error_range <= count_events(error_range, range_events);
            end
            if (write_strobe & (access_address == ADDRESS_ERR_LINE_LATE)) begin
                error_line_late <= count_events(8'h00, {2'd0, line_late});
            end else begin
                error_line_late <= count_events(error_line_late, {2'd0, line_late});
            end
            if (write_strobe & (access_address == ADDRESS_ERR_OVERFLOW)) begin
                error_overflow <= count_events(8'h00, {2'd0, buffer_overflow});
            end else begin
                error_overflow <= count_events(error_overflow, {2'd0, buffer_overflow});
            end
        end
    end

    // LINE SETUP
    always @(posedge clk) begin
        if (!rst_n) begin
            line_words <= 14'd0;
            line_go <= 1'b0;
            line_go_record <= 1'b0;
            record_start_depth <= 24'd0;
            record_count <= 24'd0;
            record_lag <= 18'd0;
        end else begin
            line_go <= write_strobe & (access_address == ADDRESS_LINE_GO);
            if (write_strobe) begin
                case (access_address)
                    ADDRESS_SAMPLES_LOW: line_words[5:0] <= access_data[7:2];
                    ADDRESS_SAMPLES_HIGH: line_words[13:6] <= access_data;
                    ADDRESS_LINE_GO: line_go_record <= access_data[0];
                    ADDRESS_RECORD0: record_start_depth[7:0] <= access_data;
                    ADDRESS_RECORD0 + 8'd1: record_start_depth[11:8] <= access_data[3:0];
                    ADDRESS_RECORD0 + 8'd2: record_count[7:0] <= access_data;
                    ADDRESS_RECORD0 + 8'd3: record_count[11:8] <= access_data[3:0];
                    ADDRESS_RECORD0 + 8'd4: record_lag[7:0] <= access_data;
                    ADDRESS_RECORD0 + 8'd5: record_lag[8] <= access_data[0];
                    ADDRESS_RECORD1: record_start_depth[19:12] <= access_data;
                    ADDRESS_RECORD1 + 8'd1: record_start_depth[23:20] <= access_data[3:0];
                    ADDRESS_RECORD1 + 8'd2: record_count[19:12] <= access_data;
                    ADDRESS_RECORD1 + 8'd3: record_count[23:20] <= access_data[3:0];
                    ADDRESS_RECORD1 + 8'd4: record_lag[16:9] <= access_data;
                    ADDRESS_RECORD1 + 8'd5: record_lag[17] <= access_data[0];
                    default: ;
                endcase
            end
        end
    end

    assign line_samples = {line_words, 2'b00};

    // TABLE ACCESS
    always @(posedge clk) begin
        if (!rst_n) begin
            table_address <= 11'd0;
            table_stage <= 39'd0;
        end else begin
            if (write_strobe) begin
                case (access_address)
                    ADDRESS_TABLE_LOW: table_address[7:0] <= access_data;
                    ADDRESS_TABLE_HIGH: table_address[10:8] <= access_data[2:0];
                    ADDRESS_TABLE_DATA0: table_stage[7:0] <= access_data;
                    ADDRESS_TABLE_DATA1: table_stage[15:8] <= access_data;
                    ADDRESS_TABLE_DATA2: table_stage[23:16] <= access_data;
                    ADDRESS_TABLE_DATA3: table_stage[31:24] <= access_data;
                    ADDRESS_TABLE_DATA4: table_stage[38:32] <= access_data[6:0];
                    default: ;
                endcase
            end
            if (read_strobe & (access_address == ADDRESS_TABLE_DATA4)) begin
                table_address <= table_address + 11'd1;
            end
            if ((access_state == ACCESS_TABLE_WAIT) & table_grant & table_write) begin
                table_address <= table_address + 11'd1;
            end
            if (access_state == ACCESS_TABLE_READ) begin
                table_stage <= table_read_data;
            end
        end
    end

    // COEFFICIENT ACCESS
    always @(posedge clk) begin
        if (!rst_n) begin
            coef_address <= 5'd0;
            coef_stage <= 46'd0;
            coef_we <= 1'b0;
            coef_addr <= 5'd0;
            coef_data <= 46'd0;
        end else begin
            coef_we <= 1'b0;
            if (write_strobe) begin
                case (access_address)
                    ADDRESS_COEF_ADDR: coef_address <= access_data[4:0];
                    ADDRESS_COEF_DATA0: coef_stage[7:0] <= access_data;
                    ADDRESS_COEF_DATA1: coef_stage[15:8] <= access_data;
                    ADDRESS_COEF_DATA2: coef_stage[23:16] <= access_data;
                    ADDRESS_COEF_DATA3: coef_stage[31:24] <= access_data;
                    ADDRESS_COEF_DATA4: coef_stage[39:32] <= access_data;
                    ADDRESS_COEF_DATA5: begin
                        coef_stage[45:40] <= access_data[5:0];
                        coef_we <= 1'b1;
                        coef_addr <= coef_address;
                        coef_data <= {access_data[5:0], coef_stage[39:0]};
                        coef_address <= coef_address + 5'd1;
                    end
                    default: ;
                endcase
            end
        end
    end

    // GAIN SEGMENTS
    genvar record;
    genvar segment;
    generate
        for (record = 0; record < 2; record = record + 1) begin : g_record
            for (segment = 0; segment < 8; segment = segment + 1) begin : g_segment
                localparam [7:0] BASE = (record == 0 ? 8'h40 : 8'h70) + 8'd6 * segment[7:0];
                localparam integer START = 96 * record + 12 * segment;
                localparam integer FIELD = 128 * record + 16 * segment;

                reg [7:0] read_byte;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        curve_start[START +: 12] <= 12'd0;
                        curve_value[FIELD +: 16] <= 16'd0;
                        curve_slope[FIELD +: 16] <= 16'd0;
                    end else if (write_strobe) begin
                        case (access_address)
                            BASE: curve_start[START +: 8] <= access_data;
                            BASE + 8'd1: curve_start[START+8 +: 4] <= access_data[3:0];
                            BASE + 8'd2: curve_value[FIELD +: 8] <= access_data;
                            BASE + 8'd3: curve_value[FIELD+8 +: 8] <= access_data;
                            BASE + 8'd4: curve_slope[FIELD +: 8] <= access_data;
                            BASE + 8'd5: curve_slope[FIELD+8 +: 8] <= access_data;
                            default: ;
                        endcase
                    end
                end

                always @(*) begin
                    case (access_address)
                        BASE: read_byte = curve_start[START +: 8];
                        BASE + 8'd1: read_byte = {4'd0, curve_start[START+8 +: 4]};
                        BASE + 8'd2: read_byte = curve_value[FIELD +: 8];
                        BASE + 8'd3: read_byte = curve_value[FIELD+8 +: 8];
                        BASE + 8'd4: read_byte = curve_slope[FIELD +: 8];
                        BASE + 8'd5: read_byte = curve_slope[FIELD+8 +: 8];
                        default: read_byte = 8'h00;
                    endcase
                end

                assign segment_read[64*record + 8*segment +: 8] = read_byte;
            end
        end
    endgenerate

    // The depth gain takes the curve of the record whose load ended last
    assign gain_start = gain_record ? curve_start[191:96] : curve_start[95:0];
    assign gain_value = gain_record ? curve_value[255:128] : curve_value[127:0];
    assign gain_slope = gain_record ? curve_slope[255:128] : curve_slope[127:0];

    // READ DATA
    always @(*) begin
        segment_byte = 8'h00;
        for (segment_index = 0; segment_index < 16; segment_index = segment_index + 1) begin
            segment_byte = segment_byte | segment_read[8*segment_index +: 8];
        end
    end

    always @(*) begin
        case (access_address)
            ADDRESS_ID: read_value = BLOCK_ID;
            ADDRESS_STATUS: read_value = {3'd0, status};
            ADDRESS_STATE: read_value = {3'd0, buffer_not_empty, line_record, line_queued, line_loading, line_running};
            ADDRESS_LINE_COUNT: read_value = line_count;
            ADDRESS_ERR_BAD_WORD: read_value = error_bad_word;
            ADDRESS_ERR_MARKER: read_value = error_marker;
            ADDRESS_ERR_RANGE: read_value = error_range;
            ADDRESS_ERR_LINE_LATE: read_value = error_line_late;
            ADDRESS_ERR_OVERFLOW: read_value = error_overflow;
            ADDRESS_SAMPLES_LOW: read_value = {line_words[5:0], 2'b00};
            ADDRESS_SAMPLES_HIGH: read_value = line_words[13:6];
            ADDRESS_RECORD0: read_value = record_start_depth[7:0];
            ADDRESS_RECORD0 + 8'd1: read_value = {4'd0, record_start_depth[11:8]};
            ADDRESS_RECORD0 + 8'd2: read_value = record_count[7:0];
            ADDRESS_RECORD0 + 8'd3: read_value = {4'd0, record_count[11:8]};
            ADDRESS_RECORD0 + 8'd4: read_value = record_lag[7:0];
            ADDRESS_RECORD0 + 8'd5: read_value = {7'd0, record_lag[8]};
            ADDRESS_RECORD1: read_value = record_start_depth[19:12];
            ADDRESS_RECORD1 + 8'd1: read_value = {4'd0, record_start_depth[23:20]};
            ADDRESS_RECORD1 + 8'd2: read_value = record_count[19:12];
            ADDRESS_RECORD1 + 8'd3: read_value = {4'd0, record_count[23:20]};
            ADDRESS_RECORD1 + 8'd4: read_value = record_lag[16:9];
            ADDRESS_RECORD1 + 8'd5: read_value = {7'd0, record_lag[17]};
            ADDRESS_TABLE_LOW: read_value = table_address[7:0];
            ADDRESS_TABLE_HIGH: read_value = {5'd0, table_address[10:8]};
            ADDRESS_TABLE_DATA1: read_value = table_stage[15:8];
            ADDRESS_TABLE_DATA2: read_value = table_stage[23:16];
            ADDRESS_TABLE_DATA3: read_value = table_stage[31:24];
            ADDRESS_TABLE_DATA4: read_value = {1'b0, table_stage[38:32]};
            ADDRESS_COEF_ADDR: read_value = {3'd0, coef_address};
            ADDRESS_COEF_DATA0: read_value = coef_stage[7:0];
            ADDRESS_COEF_DATA1: read_value = coef_stage[15:8];
            ADDRESS_COEF_DATA2: read_value = coef_stage[23:16];
            ADDRESS_COEF_DATA3: read_value = coef_stage[31:24];
            ADDRESS_COEF_DATA4: read_value = coef_stage[39:32];
            ADDRESS_COEF_DATA5: read_value = {2'd0, coef_stage[45:40]};
            default: read_value = segment_byte;
        endcase
    end

endmodule
