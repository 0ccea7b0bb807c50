// Bank swap into the window register and tap selection for one interpolator.
module rbf_window_crossbar #(
    parameter TAPS = 4
) (
    input  wire               clk,
    input  wire [2:0]         window_select,   // S1: first tap slot, low three bits
    input  wire               load_window,     // S2 valid
    input  wire               load_taps,       // S3 valid
    input  wire [55:0]        even_data,       // S2
    input  wire [55:0]        odd_data,        // S2
    output reg  [14*TAPS-1:0] taps             // S4, tap j at [14j+13:14j]
);

    // BANK SWAP
    // An odd first word puts the odd bank in the low half of the window
    reg         swap;
    reg  [1:0]  rotate_window;
    reg  [1:0]  rotate_taps;
    reg  [111:0] window;

    always @(posedge clk) begin
        swap          <= window_select[2];
        rotate_window <= window_select[1:0];
    end

    always @(posedge clk) begin
        if (load_window) begin
            window      <= swap ? {even_data, odd_data} : {odd_data, even_data};
            rotate_taps <= rotate_window;
        end
    end

    // TAP ROTATION
    reg [14*TAPS-1:0] rotated;
    integer tap;

    always @* begin
        for (tap = 0; tap < TAPS; tap = tap + 1) begin
            rotated[14 * tap +: 14] = window[14 * ({30'd0, rotate_taps} + tap) +: 14];
        end
    end

    always @(posedge clk) begin
        if (load_taps) begin
            taps <= rotated;
        end
    end

endmodule
