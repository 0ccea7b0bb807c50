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
    localparam integer SUM_ROWS  = 2 * TAPS + 1;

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

    // Rows left after some levels of 3:2 compression
    function integer rows_after;
        input integer rows;
        input integer levels;
        integer level;
        begin
            rows_after = rows;
            for (level = 0; level < levels; level = level + 1) begin
                rows_after = (rows_after / 3) * 2 + rows_after % 3;
            end
        end
    endfunction

    function integer tree_levels;
        input integer rows;
        begin
            tree_levels = 0;
            while (rows_after(rows, tree_levels) > 2) begin
                tree_levels = tree_levels + 1;
            end
        end
    endfunction

    // The constants of every tap's product rows and the rounding term, as one row
    function [SUM_WIDTH-1:0] sum_offset;
        input integer tap_count;
        integer tap;
        integer width;
        reg [63:0] total;
        begin
            total = 64'd1 << (SHIFT - 1);
            for (tap = 0; tap < tap_count; tap = tap + 1) begin
                width = coefficient_width(tap_count, tap);
                total = total + (64'd1 << 13) + (64'd1 << (width - 1)) - (64'd1 << (13 + width));
            end
            sum_offset = total[SUM_WIDTH-1:0];
        end
    endfunction

    // S4 PRODUCT ROWS
    // Each product is a Baugh-Wooley array of rows, reduced by a 3:2 tree to a
    // sum and a carry. The rows add up to the product less a constant, which
    // lies between 0 and 2^(14 + width), so neither vector overflows that width.
    wire [SUM_WIDTH*2*TAPS-1:0] product_rows;
    genvar j;
    genvar row;
    genvar level;
    genvar group;

    generate
        for (j = 0; j < TAPS; j = j + 1) begin : g_tap
            localparam integer WIDTH  = coefficient_width(TAPS, j);
            localparam integer LSB    = coefficient_lsb(TAPS, j);
            localparam integer PW     = 14 + WIDTH;
            localparam integer LEVELS = tree_levels(WIDTH);

            wire [13:0]                     x = taps[14 * j +: 14];
            wire [WIDTH-1:0]                c = coefficients[LSB +: WIDTH];
            wire [PW*WIDTH*(LEVELS+1)-1:0]  tree;
            reg  [PW-1:0]                   product_sum;
            reg  [PW-1:0]                   product_carry;

            for (row = 0; row < WIDTH; row = row + 1) begin : g_row
                wire [13:0] bits = x & {14{c[row]}};
                wire [13:0] term = (row == WIDTH - 1) ? {bits[13], ~bits[12:0]} : {~bits[13], bits[12:0]};
                wire [PW-1:0] placed = {{WIDTH{1'b0}}, term} << row;

                assign tree[PW * row +: PW] = placed;
            end

            for (level = 0; level < LEVELS; level = level + 1) begin : g_level
                localparam integer COUNT  = rows_after(WIDTH, level);
                localparam integer GROUPS = COUNT / 3;
                localparam integer LEFT   = COUNT - 3 * GROUPS;
                localparam integer BASE   = PW * WIDTH * level;
                localparam integer NEXT   = PW * WIDTH * (level + 1);

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [PW-1:0] a     = tree[BASE + PW * (3 * group) +: PW];
                    wire [PW-1:0] b     = tree[BASE + PW * (3 * group + 1) +: PW];
                    wire [PW-1:0] d     = tree[BASE + PW * (3 * group + 2) +: PW];
                    wire [PW-1:0] major = (a & b) | (a & d) | (b & d);

                    assign tree[NEXT + PW * (2 * group) +: PW]     = a ^ b ^ d;
                    assign tree[NEXT + PW * (2 * group + 1) +: PW] = {major[PW-2:0], 1'b0};
                end

                for (row = 0; row < LEFT; row = row + 1) begin : g_pass
                    assign tree[NEXT + PW * (2 * GROUPS + row) +: PW] = tree[BASE + PW * (3 * GROUPS + row) +: PW];
                end

                for (row = 2 * GROUPS + LEFT; row < WIDTH; row = row + 1) begin : g_empty
                    assign tree[NEXT + PW * row +: PW] = {PW{1'b0}};
                end
            end

            always @(posedge clk) begin
                product_sum   <= tree[PW * WIDTH * LEVELS +: PW];
                product_carry <= tree[PW * WIDTH * LEVELS + PW +: PW];
            end

            assign product_rows[SUM_WIDTH * (2 * j) +: SUM_WIDTH]     = {{(SUM_WIDTH - PW){1'b0}}, product_sum};
            assign product_rows[SUM_WIDTH * (2 * j + 1) +: SUM_WIDTH] = {{(SUM_WIDTH - PW){1'b0}}, product_carry};
        end
    endgenerate

    // S5 SUM WITH ROUNDING
    localparam integer SUM_LEVELS = tree_levels(SUM_ROWS);

    wire [SUM_WIDTH*SUM_ROWS*(SUM_LEVELS+1)-1:0] sum_tree;
    reg  [SUM_WIDTH-1:0]                          sum;

    assign sum_tree[SUM_WIDTH*2*TAPS-1:0]                = product_rows;
    assign sum_tree[SUM_WIDTH*2*TAPS +: SUM_WIDTH]       = sum_offset(TAPS);

    generate
        for (level = 0; level < SUM_LEVELS; level = level + 1) begin : g_sum_level
            localparam integer COUNT  = rows_after(SUM_ROWS, level);
            localparam integer GROUPS = COUNT / 3;
            localparam integer LEFT   = COUNT - 3 * GROUPS;
            localparam integer BASE   = SUM_WIDTH * SUM_ROWS * level;
            localparam integer NEXT   = SUM_WIDTH * SUM_ROWS * (level + 1);

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [SUM_WIDTH-1:0] a     = sum_tree[BASE + SUM_WIDTH * (3 * group) +: SUM_WIDTH];
                wire [SUM_WIDTH-1:0] b     = sum_tree[BASE + SUM_WIDTH * (3 * group + 1) +: SUM_WIDTH];
                wire [SUM_WIDTH-1:0] d     = sum_tree[BASE + SUM_WIDTH * (3 * group + 2) +: SUM_WIDTH];
                wire [SUM_WIDTH-1:0] major = (a & b) | (a & d) | (b & d);

                assign sum_tree[NEXT + SUM_WIDTH * (2 * group) +: SUM_WIDTH]     = a ^ b ^ d;
                assign sum_tree[NEXT + SUM_WIDTH * (2 * group + 1) +: SUM_WIDTH] = {major[SUM_WIDTH-2:0], 1'b0};
            end

            for (row = 0; row < LEFT; row = row + 1) begin : g_pass
                assign sum_tree[NEXT + SUM_WIDTH * (2 * GROUPS + row) +: SUM_WIDTH] = sum_tree[BASE + SUM_WIDTH * (3 * GROUPS + row) +: SUM_WIDTH];
            end

            for (row = 2 * GROUPS + LEFT; row < SUM_ROWS; row = row + 1) begin : g_empty
                assign sum_tree[NEXT + SUM_WIDTH * row +: SUM_WIDTH] = {SUM_WIDTH{1'b0}};
            end
        end
    endgenerate

    // The last two rows are added by a Kogge-Stone carry network, five levels for every width
    wire [SUM_WIDTH-1:0] sum_a = sum_tree[SUM_WIDTH * SUM_ROWS * SUM_LEVELS +: SUM_WIDTH];
    wire [SUM_WIDTH-1:0] sum_b = sum_tree[SUM_WIDTH * SUM_ROWS * SUM_LEVELS + SUM_WIDTH +: SUM_WIDTH];
    wire [SUM_WIDTH-1:0] carry_generate  [0:5];
    wire [SUM_WIDTH-1:0] carry_propagate [0:5];
    genvar bit_index;

    assign carry_generate[0]  = sum_a & sum_b;
    assign carry_propagate[0] = sum_a ^ sum_b;

    generate
        for (level = 1; level < 6; level = level + 1) begin : g_carry_level
            localparam integer SPAN = 1 << (level - 1);

            for (bit_index = 0; bit_index < SUM_WIDTH; bit_index = bit_index + 1) begin : g_bit
                if (bit_index >= SPAN) begin : g_node
                    assign carry_generate[level][bit_index]  = carry_generate[level - 1][bit_index] | (carry_propagate[level - 1][bit_index] & carry_generate[level - 1][bit_index - SPAN]);
                    assign carry_propagate[level][bit_index] = carry_propagate[level - 1][bit_index] & carry_propagate[level - 1][bit_index - SPAN];
                end else begin : g_pass
                    assign carry_generate[level][bit_index]  = carry_generate[level - 1][bit_index];
                    assign carry_propagate[level][bit_index] = carry_propagate[level - 1][bit_index];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        sum <= carry_propagate[0] ^ {carry_generate[5][SUM_WIDTH-2:0], 1'b0};
    end

    // S6 SATURATION
    wire [OUT_WIDTH-1:0] shifted  = sum[SUM_WIDTH-1:SHIFT];
    wire                 in_range = (&shifted[OUT_WIDTH-1:16]) | ~(|shifted[OUT_WIDTH-1:16]);
    wire [16:0]          limit    = shifted[OUT_WIDTH-1] ? 17'h10000 : 17'h0ffff;

    always @(posedge clk) begin
        sample <= in_range ? shifted[16:0] : limit;
    end

endmodule
