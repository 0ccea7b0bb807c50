// Core side of the ring handshake that turns ring requests into register accesses.
module rbf_ring_handshake (
    input  wire       clk,
    input  wire       rst_n,              // core reset
    input  wire       ring_rst_n,         // ring reset, synchronized to clk
    input  wire       ring_side_rst_n,    // ring side handshake reset, ring_clk domain
    input  wire       request_toggle,     // ring_clk domain
    input  wire       request_write,      // ring_clk domain, held
    input  wire [7:0] request_address,    // ring_clk domain, held
    input  wire [7:0] request_data,       // ring_clk domain, held
    output reg        acknowledge_toggle,
    output reg  [7:0] response_data,
    output reg        access_valid,
    output reg        access_write,
    output reg  [7:0] access_address,
    output reg  [7:0] access_data,
    input  wire       access_done,
    input  wire [7:0] access_read_data
);

    wire ring_side_released;
    wire handshake_rst_n;
    wire request_sync;
    wire request_event;

    reg  ring_side_reset_seen;            // ring side seen in reset since the last core or ring reset
    reg  request_seen;
    reg  request_active;
    reg  access_busy;

    // RESET
    // The ring side's handshake reset asserts on ring_clk, a few ring_clk
    // cycles after a reset begins, so a short core reset can end before it.
    // The core side therefore leaves reset only after it has seen the ring
    // side enter and leave its handshake reset, or the old request toggle
    // would be taken for a new request. The synchronizer takes no reset,
    // because the core reset would hide the ring side's state from it.
    rbf_sync_bit #(
        .STAGES (2)
    ) u_ring_side_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (ring_side_rst_n),
        .data_out (ring_side_released)
    );

    always @(posedge clk) begin
        if (!ring_side_released) begin
            ring_side_reset_seen <= 1'b1;
        end else if (!rst_n | !ring_rst_n) begin
            ring_side_reset_seen <= 1'b0;
        end
    end

    assign handshake_rst_n = rst_n & ring_rst_n & ring_side_released & ring_side_reset_seen;

    // REQUEST FROM THE RING
    rbf_sync_bit #(
        .STAGES (2)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (handshake_rst_n),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    // No access starts at the edge at which the handshake reset arrives
    assign request_event = (request_sync ^ request_seen) & ~access_busy & handshake_rst_n;

    // HANDSHAKE STATE
    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            request_seen <= 1'b0;
            request_active <= 1'b0;
            acknowledge_toggle <= 1'b0;
            response_data <= 8'h00;
        end else begin
            if (request_event) begin
                request_seen <= request_sync;
                request_active <= 1'b1;
            end
            if (access_done & request_active) begin
                acknowledge_toggle <= ~acknowledge_toggle;
                response_data <= access_read_data;
                request_active <= 1'b0;
            end
        end
    end

    // REGISTER ACCESS
    // An access that has begun always completes, even if a ring reset drops
    // its acknowledge, so the register file is idle when the next one comes.
    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_busy <= 1'b0;
            access_write <= 1'b0;
            access_address <= 8'h00;
            access_data <= 8'h00;
        end else begin
            access_valid <= request_event;
            if (request_event) begin
                access_busy <= 1'b1;
                access_write <= request_write;
                access_address <= request_address;
                access_data <= request_data;
            end else if (access_done) begin
                access_busy <= 1'b0;
            end
        end
    end

endmodule
