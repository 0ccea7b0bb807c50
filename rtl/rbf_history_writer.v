// Write arbiter for one history bank, complete words ahead of partial words.
module rbf_history_writer #(
    parameter PARITY = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         allowed,          // bank not read in the next cycle
    input  wire [7:0]   complete_valid,
    input  wire [7:0]   partial_dirty,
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
    // A complete word is the one before the word that is gathering, so its bank is the other one
    reg [7:0] complete_request;
    reg [7:0] partial_request;
    integer lane;

    always @* begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            complete_request[lane] = complete_valid[lane] & (word_index[6 * lane] != PARITY[0]);
            partial_request[lane]  = partial_dirty[lane] & ~complete_valid[lane] & (word_index[6 * lane] == PARITY[0]);
        end
    end

    wire       complete_first = |complete_request;
    wire [7:0] request        = complete_first ? complete_request : partial_request;

    // ROUND ROBIN
    reg  [2:0] pointer;
    wire [7:0] upper       = request & (8'hff << pointer);
    wire [7:0] candidates  = (|upper) ? upper : request;
    wire [7:0] winner      = candidates & (~candidates + 8'd1);
    wire [2:0] winner_index;

    assign winner_index[0] = |(winner & 8'b1010_1010);
    assign winner_index[1] = |(winner & 8'b1100_1100);
    assign winner_index[2] = |(winner & 8'b1111_0000);

    assign write_valid    = allowed & (|request);
    assign grant_complete = (allowed & complete_first) ? winner : 8'd0;
    assign grant_partial  = (allowed & ~complete_first) ? winner : 8'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 3'd0;
        end else if (write_valid) begin
            pointer <= winner_index + 3'd1;
        end
    end

    // WORD SELECT
    // An odd complete word lies one word pair below the even word that is gathering
    reg [55:0] selected_complete;
    reg [55:0] selected_partial;
    reg [4:0]  selected_pair;

    always @* begin
        selected_complete = 56'd0;
        selected_partial  = 56'd0;
        selected_pair     = 5'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            selected_complete = selected_complete | ({56{winner[lane]}} & complete_data[56 * lane +: 56]);
            selected_partial  = selected_partial | ({56{winner[lane]}} & partial_data[56 * lane +: 56]);
            selected_pair     = selected_pair | ({5{winner[lane]}} & word_index[6 * lane + 1 +: 5]);
        end
    end

    wire [4:0] written_pair = (complete_first & (PARITY == 1)) ? selected_pair - 5'd1 : selected_pair;

    assign write_address = {winner_index, written_pair};
    assign write_data    = {8'd0, complete_first ? selected_complete : selected_partial};

endmodule
