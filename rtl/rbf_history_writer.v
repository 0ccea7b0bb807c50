// Round-robin write arbiter for one history bank.
module rbf_history_writer #(
    parameter PARITY = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         allowed,          // bank not read in the next cycle
    input  wire [7:0]   complete_valid,
    input  wire [7:0]   partial_dirty,
    input  wire [47:0]  complete_index,   // lane l at [6l+5:6l]
    input  wire [47:0]  word_index,       // lane l at [6l+5:6l], word of its next sample
    input  wire [447:0] complete_data,    // lane l at [56l+55:56l]
    input  wire [447:0] partial_data,
    output wire [7:0]   grant_complete,
    output wire [7:0]   grant_partial,
    output wire         write_valid,
    output wire [7:0]   write_address,
    output wire [63:0]  write_data
);

    // REQUESTS
    // A lane asks with its complete word when one waits, else with its partly
    // gathered word. While its complete word waits for the other bank it asks
    // for nothing here, so its written count never passes an unwritten word.
    reg [7:0] request;
    reg [7:0] blocking;                 // complete word with the lane's next samples behind it
    integer lane;

    always @* begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            request[lane]  = complete_valid[lane] ? (complete_index[6 * lane] == PARITY[0]) : (partial_dirty[lane] & (word_index[6 * lane] == PARITY[0]));
            blocking[lane] = complete_valid[lane] & (complete_index[6 * lane] == PARITY[0]) & partial_dirty[lane];
        end
    end

    // ROUND ROBIN
    // Lanes not yet written since the bank was last idle or read come first,
    // so a free window writes every lane that waits when it opens before it
    // writes any lane twice. Among those, a blocking word goes first, so that
    // the other bank can still take the lane's next word in the same window.
    reg  [7:0] eligible;                // lanes at and above the pointer
    reg  [7:0] served;                  // lanes written since the bank was last idle or read

    function [7:0] first_from;
        input [7:0] requests;
        input [7:0] mask;
        reg   [15:0] ordered;
        reg   [15:0] earlier;
        reg   [15:0] first;
        integer bit_index;
        begin
            ordered = {requests, requests & mask};
            earlier[0] = 1'b0;
            for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin
                earlier[bit_index] = earlier[bit_index - 1] | ordered[bit_index - 1];
            end
            first = ordered & ~earlier;
            first_from = first[15:8] | first[7:0];
        end
    endfunction

    wire [7:0] fresh           = request & ~served;
    wire [7:0] fresh_blocking  = blocking & ~served;
    wire [7:0] blocking_winner = first_from(fresh_blocking, eligible);
    wire [7:0] fresh_winner    = first_from(fresh, eligible);
    wire [7:0] any_winner      = first_from(request, eligible);

    wire [7:0] winner = (|fresh_blocking) ? blocking_winner : ((|fresh) ? fresh_winner : any_winner);
    wire [2:0] winner_index;

    assign winner_index[0] = |(winner & 8'b1010_1010);
    assign winner_index[1] = |(winner & 8'b1100_1100);
    assign winner_index[2] = |(winner & 8'b1111_0000);

    assign write_valid    = allowed & (|request);
    assign grant_complete = allowed ? (winner & complete_valid) : 8'd0;
    assign grant_partial  = allowed ? (winner & ~complete_valid) : 8'd0;

    // The lanes above the winner go first next time. The pointer moves only
    // with a write, because the longest write wait relies on the lanes of a
    // half keeping their order from one window to the next.
    always @(posedge clk) begin
        if (!rst_n) begin
            eligible <= 8'hff;
            served   <= 8'd0;
        end else if (write_valid) begin
            eligible <= {|winner[6:0], |winner[5:0], |winner[4:0], |winner[3:0], |winner[2:0], |winner[1:0], winner[0], 1'b0};
            served   <= served | winner;
        end else begin
            served   <= 8'd0;
        end
    end

    // WORD SELECT
    // Each lane's word is chosen ahead of the winner, so a single AND-OR follows it
    reg [55:0] selected_word;
    reg [4:0]  selected_pair;

    always @* begin
        selected_word = 56'd0;
        selected_pair = 5'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            selected_word = selected_word | ({56{winner[lane]}} & (complete_valid[lane] ? complete_data[56 * lane +: 56] : partial_data[56 * lane +: 56]));
            selected_pair = selected_pair | ({5{winner[lane]}} & (complete_valid[lane] ? complete_index[6 * lane + 1 +: 5] : word_index[6 * lane + 1 +: 5]));
        end
    end

    assign write_address = {winner_index, selected_pair};
    assign write_data    = {8'd0, selected_word};

endmodule
