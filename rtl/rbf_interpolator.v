// Fractional-delay filter of one interpolator with rounding and saturation to 17 bits.
module rbf_interpolator #(
    parameter TAPS = 4
) (
    input  wire               clk,
    input  wire [14*TAPS-1:0] taps,            // S4
    input  wire [45:0]        coefficients,    // S4
    output reg  [16:0]        sample           // S7
);

    // COEFFICIENT FORMAT
    localparam integer SHIFT     = (TAPS == 3) ? 12 : ((TAPS == 5) ? 5 : 8);
    localparam integer SUM_WIDTH = (TAPS == 3) ? 32 : ((TAPS == 5) ? 26 : 28);
    localparam integer OUT_WIDTH = SUM_WIDTH - SHIFT;
    localparam [SUM_WIDTH-1:0] ROUND = 1 << (SHIFT - 1);

    function integer coefficient_width;
        input integer tap_count;
        input integer tap;
        begin
            if (tap_count == 3) begin
                coefficient_width = (tap == 1) ? 16 : 15;
            end else if (tap_count == 5) begin
                coefficient_width = 9;
            end else begin
                coefficient_width = ((tap == 0) || (tap == 3)) ? 11 : 12;
            end
        end
    endfunction

    function integer coefficient_lsb;
        input integer tap_count;
        input integer tap;
        integer index;
        begin
            coefficient_lsb = 0;
            for (index = 0; index < tap; index = index + 1) begin
                coefficient_lsb = coefficient_lsb + coefficient_width(tap_count, index);
            end
        end
    endfunction

    // S4 SPLIT PRODUCTS
    // Each product is formed as a low part with the unsigned low coefficient bits
    // and a high part with the signed upper bits, summed in S5
    wire [SUM_WIDTH*TAPS-1:0] low_terms;
    wire [SUM_WIDTH*TAPS-1:0] high_terms;
    genvar j;

    generate
        for (j = 0; j < TAPS; j = j + 1) begin : g_tap
            localparam integer WIDTH = coefficient_width(TAPS, j);
            localparam integer LSB   = coefficient_lsb(TAPS, j);
            localparam integer LOW   = WIDTH / 2;
            localparam integer HIGH  = WIDTH - LOW;

            wire signed [13:0]     x           = taps[14 * j +: 14];
            wire signed [LOW:0]    factor_low  = {1'b0, coefficients[LSB +: LOW]};
            wire signed [HIGH-1:0] factor_high = coefficients[LSB + LOW +: HIGH];
            reg  signed [14+LOW:0]  product_low;
            reg  signed [13+HIGH:0] product_high;

            always @(posedge clk) begin
                product_low  <= x * factor_low;
                product_high <= x * factor_high;
            end

            assign low_terms[SUM_WIDTH * j +: SUM_WIDTH]  = {{(SUM_WIDTH - 15 - LOW){product_low[14+LOW]}}, product_low};
            assign high_terms[SUM_WIDTH * j +: SUM_WIDTH] = {{(SUM_WIDTH - 14 - WIDTH){product_high[13+HIGH]}}, product_high, {LOW{1'b0}}};
        end
    endgenerate

    // S5 SUM WITH ROUNDING
    reg [SUM_WIDTH-1:0] sum_next;
    reg [SUM_WIDTH-1:0] sum;
    integer tap;

    always @* begin
        sum_next = ROUND;
        for (tap = 0; tap < TAPS; tap = tap + 1) begin
            sum_next = sum_next + low_terms[SUM_WIDTH * tap +: SUM_WIDTH] + high_terms[SUM_WIDTH * tap +: SUM_WIDTH];
        end
    end

    always @(posedge clk) begin
        sum <= sum_next;
    end

    // S6 SATURATION
    wire [OUT_WIDTH-1:0] shifted  = sum[SUM_WIDTH-1:SHIFT];
    wire                 in_range = (&shifted[OUT_WIDTH-1:16]) | ~(|shifted[OUT_WIDTH-1:16]);
    wire [16:0]          limit    = shifted[OUT_WIDTH-1] ? 17'h10000 : 17'h0ffff;

    always @(posedge clk) begin
        sample <= in_range ? shifted[16:0] : limit;
    end

endmodule
