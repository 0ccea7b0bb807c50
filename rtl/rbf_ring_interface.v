// Register ring node on ring_clk with the ring side of the core handshake.
module rbf_ring_interface (
    input  wire       ring_clk,
    input  wire       ring_rst_n,         // ring reset, synchronized
    input  wire       core_rst_n,         // core reset, synchronized to ring_clk
    input  wire [7:0] ring_in,
    output wire [7:0] ring_out,
    output reg        request_toggle,
    output reg        request_write,
    output reg  [7:0] request_address,
    output reg  [7:0] request_data,
    input  wire       acknowledge_toggle, // clk domain
    input  wire [7:0] response_data       // clk domain, held
);

    localparam [1:0] OP_WRITE = 2'd0;
    localparam [1:0] OP_READ  = 2'd1;
    localparam [1:0] OP_FETCH = 2'd2;

    localparam [1:0] STATUS_ACCEPTED  = 2'd1;
    localparam [1:0] STATUS_BUSY      = 2'd2;
    localparam [1:0] STATUS_NOT_READY = 2'd3;

    wire       handshake_rst_n;
    wire       acknowledge_sync;
    wire       acknowledge_event;
    wire       request_pending;
    wire       read_ready_now;
    wire [7:0] read_data_now;
    wire       packet_header;
    wire [4:0] hop_next;
    wire       request_here;
    wire       fetch_here;
    wire       request_accept;

    reg  [7:0] in_byte;
    reg  [7:0] out_byte;
    reg  [1:0] byte_index;                // 0 header, 1 address, 2 data, 3 status
    reg        packet_local;
    reg  [1:0] packet_op;
    reg  [7:0] packet_address;
    reg  [7:0] packet_data;
    reg  [1:0] fetch_status;
    reg        acknowledge_seen;
    reg        read_outstanding;
    reg        read_ready;
    reg  [7:0] read_data;

    // The handshake state stays in reset while either domain is in reset
    assign handshake_rst_n = ring_rst_n & core_rst_n;

    // INPUT REGISTER
    // This register has no reset. The byte it samples at the last edge of
    // the ring reset is the first one that the parser handles.
    always @(posedge ring_clk) begin
        in_byte <= ring_in;
    end

    // ACKNOWLEDGE FROM THE CORE
    rbf_sync_bit #(
        .STAGES (2)
    ) u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (handshake_rst_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    assign acknowledge_event = acknowledge_sync ^ acknowledge_seen;
    assign request_pending = request_toggle ^ acknowledge_sync;

    // Read data are taken from the core's held register in the cycle in
    // which its toggle arrives, so a fetch right behind the request hits.
    assign read_ready_now = read_ready | (acknowledge_event & read_outstanding);
    assign read_data_now = read_ready ? read_data : response_data;

    // PACKET DECODE
    assign packet_header = in_byte[7];
    assign hop_next = in_byte[4:0] - 5'd1;
    assign request_here = packet_local & ((packet_op == OP_WRITE) | (packet_op == OP_READ));
    assign fetch_here = packet_local & (packet_op == OP_FETCH);
    assign request_accept = (byte_index == 2'd3) & request_here & ~request_pending & core_rst_n;

    // PARSER AND FORWARDING
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_byte <= 8'h00;
            byte_index <= 2'd0;
            packet_local <= 1'b0;
            packet_op <= 2'd0;
            packet_address <= 8'h00;
            packet_data <= 8'h00;
            fetch_status <= STATUS_NOT_READY;
        end else begin
            out_byte <= in_byte;
            case (byte_index)
                2'd0: begin
                    if (packet_header) begin
                        out_byte <= {in_byte[7:5], hop_next};
                        byte_index <= 2'd1;
                        packet_local <= (in_byte[4:0] == 5'd0);
                        packet_op <= in_byte[6:5];
                    end
                end
                2'd1: begin
                    packet_address <= in_byte;
                    byte_index <= 2'd2;
                end
                2'd2: begin
                    packet_data <= in_byte;
                    byte_index <= 2'd3;
                    if (!core_rst_n) begin
                        fetch_status <= STATUS_BUSY;
                    end else if (read_ready_now) begin
                        fetch_status <= STATUS_ACCEPTED;
                    end else begin
                        fetch_status <= STATUS_NOT_READY;
                    end
                    if (fetch_here) begin
                        if (core_rst_n & read_ready_now) begin
                            out_byte <= read_data_now;
                        end else begin
                            out_byte <= 8'h00;
                        end
                    end
                end
                default: begin
                    byte_index <= 2'd0;
                    if (request_here) begin
                        if (request_accept) begin
                            out_byte <= {6'd0, STATUS_ACCEPTED};
                        end else begin
                            out_byte <= {6'd0, STATUS_BUSY};
                        end
                    end else if (fetch_here) begin
                        out_byte <= {6'd0, fetch_status};
                    end
                end
            endcase
        end
    end

    // The output is forced to idle for as long as the ring reset is
    // asserted, before the first ring_clk edge reaches the register.
    assign ring_out = out_byte & {8{ring_rst_n}};

    // RING SIDE OF THE HANDSHAKE
    always @(posedge ring_clk) begin
        if (!handshake_rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= 8'h00;
            request_data <= 8'h00;
            acknowledge_seen <= 1'b0;
            read_outstanding <= 1'b0;
            read_ready <= 1'b0;
            read_data <= 8'h00;
        end else begin
            acknowledge_seen <= acknowledge_sync;
            if (acknowledge_event & read_outstanding) begin
                read_ready <= 1'b1;
                read_data <= response_data;
                read_outstanding <= 1'b0;
            end
            if (request_accept) begin
                request_toggle <= ~request_toggle;
                request_write <= (packet_op == OP_WRITE);
                request_address <= packet_address;
                request_data <= packet_data;
                if (packet_op == OP_READ) begin
                    read_ready <= 1'b0;
                    read_outstanding <= 1'b1;
                end
            end
        end
    end

endmodule
