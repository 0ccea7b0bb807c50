// Register ring node on ring_clk with the ring side of the core handshake.
module rbf_ring_interface (
    input  wire       ring_clk,
    input  wire       ring_rst_n,         // ring reset, synchronized
    input  wire       handshake_rst_n,    // ring or core reset, synchronized to ring_clk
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

    wire       acknowledge_sync;
    wire       acknowledge_event;
    wire       request_pending;
    wire       read_ready_now;
    wire [7:0] read_data_now;
    wire [1:0] parse_index;
    wire       packet_header;
    wire [4:0] hop_next;
    wire       request_here;
    wire       fetch_here;
    wire       request_accept;

    reg  [7:0] forward_byte;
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
    reg        read_lost;                 // no read request accepted since the last reset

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
    // The parser works on ring_in itself. While the ring reset is asserted it
    // stays at the header byte, so the byte sampled at the edge that releases
    // the reset is already taken as a header.
    assign parse_index = byte_index & {2{ring_rst_n}};
    assign packet_header = ring_in[7];
    assign hop_next = ring_in[4:0] - 5'd1;
    assign request_here = packet_local & ((packet_op == OP_WRITE) | (packet_op == OP_READ));
    assign fetch_here = packet_local & (packet_op == OP_FETCH);
    assign request_accept = (parse_index == 2'd3) & request_here & ~request_pending & handshake_rst_n;

    // FORWARDED BYTE
    always @(*) begin
        forward_byte = ring_in;
        case (parse_index)
            2'd0: begin
                if (packet_header) begin
                    forward_byte = {ring_in[7:5], hop_next};
                end
            end
            2'd2: begin
                if (fetch_here) begin
                    forward_byte = (handshake_rst_n & read_ready_now) ? read_data_now : 8'h00;
                end
            end
            2'd3: begin
                if (request_here) begin
                    forward_byte = {6'd0, request_accept ? STATUS_ACCEPTED : STATUS_BUSY};
                end else if (fetch_here) begin
                    forward_byte = {6'd0, fetch_status};
                end
            end
            default: ;
        endcase
    end

    // FORWARDING REGISTER
    // This is the only register between ring_in and ring_out. It has no
    // reset, because it must take the byte at the edge that releases the
    // ring reset. The output is forced to idle for as long as the ring reset
    // is asserted.
    always @(posedge ring_clk) begin
        out_byte <= forward_byte;
    end

    assign ring_out = out_byte & {8{ring_rst_n}};

    // PARSER
    always @(posedge ring_clk) begin
        case (parse_index)
            2'd0: begin
                byte_index <= {1'b0, packet_header};
                packet_local <= packet_header & (ring_in[4:0] == 5'd0);
                packet_op <= ring_in[6:5];
            end
            2'd1: begin
                byte_index <= 2'd2;
            end
            2'd2: begin
                byte_index <= 2'd3;
            end
            default: begin
                byte_index <= 2'd0;
            end
        endcase
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            packet_address <= 8'h00;
            packet_data <= 8'h00;
            fetch_status <= STATUS_NOT_READY;
        end else begin
            if (parse_index == 2'd1) begin
                packet_address <= ring_in;
            end
            if (parse_index == 2'd2) begin
                packet_data <= ring_in;
                if (!handshake_rst_n | read_lost) begin
                    fetch_status <= STATUS_BUSY;
                end else if (read_ready_now) begin
                    fetch_status <= STATUS_ACCEPTED;
                end else begin
                    fetch_status <= STATUS_NOT_READY;
                end
            end
        end
    end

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
            read_lost <= 1'b1;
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
                    read_lost <= 1'b0;
                end
            end
        end
    end

endmodule
