// Token queue of the match finder. An entry holds one match or up to three
// literals (the last position's literal and the two unhashed bytes), sent as
// separate tokens. An abort drops the queued entries of the unit whose token
// was accepted last, unless that token ended its unit.
module gcr_match_tokens (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        push,
    input  logic        push_half,
    input  logic        push_last,
    input  logic        push_match,
    input  logic [1:0]  push_count,
    input  logic [23:0] push_payload,
    output logic        room_one,
    output logic        room_two,

    input  logic        abort,
    output logic        kill,
    output logic        kill_half,
    input  logic        kill_hold,
    input  logic        kill_hold_half,

    output logic        token_valid,
    input  logic        token_ready,
    output logic        token_match,
    output logic [7:0]  token_literal,
    output logic [8:0]  token_length,
    output logic [11:0] token_distance,
    output logic        token_last,
    output logic        finished,
    output logic        finished_half
);

    // Eight entries carry the next unit's first positions over the encoder's
    // restart at a unit switch, so the finder does not stall there.
    localparam int DEPTH = 8;

    logic [DEPTH-1:0]       entry_half;
    logic [DEPTH-1:0]       entry_last;
    logic [DEPTH-1:0]       entry_match;
    logic [DEPTH-1:0][1:0]  entry_count;
    logic [DEPTH-1:0][23:0] entry_payload;
    logic [2:0]             read_pointer;
    logic [2:0]             write_pointer;
    logic [3:0]             count;
    logic [1:0]             literal_index;
    logic                   open;
    logic                   open_half;

    logic                   accept;
    logic                   entry_done;
    logic                   accept_push;
    logic [3:0]             flushed;
    logic [3:0]             popped;
    logic [3:0]             pushed;
    logic [23:0]            head_payload;

    assign room_one = (count < 4'(DEPTH));
    assign room_two = (count < 4'(DEPTH - 1));

    // output token
    assign head_payload = entry_payload[read_pointer];
    assign token_valid = (count != 4'd0);
    assign token_match = entry_match[read_pointer];
    assign token_literal = (literal_index == 2'd2) ? head_payload[23:16]
                         : (literal_index == 2'd1) ? head_payload[15:8] : head_payload[7:0];
    assign token_length = head_payload[8:0];
    assign token_distance = head_payload[20:9];
    assign entry_done = (literal_index == entry_count[read_pointer] - 2'd1);
    assign token_last = entry_last[read_pointer] & entry_done;
    assign accept = token_valid & token_ready;

    assign finished = accept & token_last;
    assign finished_half = entry_half[read_pointer];

    // abort target
    assign kill = abort & (accept ? !token_last : open);
    assign kill_half = accept ? entry_half[read_pointer] : open_half;

    // The aborted unit's entries are the oldest ones in the queue.
    always_comb begin
        flushed = 4'd0;
        for (int index = 0; index < DEPTH; index++) begin
            if (4'(index) < count && entry_half[3'(read_pointer + 3'(index))] == kill_half) begin
                flushed = flushed + 4'd1;
            end
        end
    end

    assign accept_push = push & !(kill & push_half == kill_half) & !(kill_hold & push_half == kill_hold_half);
    assign popped = kill ? flushed : 4'(accept & entry_done);
    assign pushed = 4'(accept_push);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            entry_half <= '0;
            entry_last <= '0;
            entry_match <= '0;
            entry_count <= '0;
            entry_payload <= '0;
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
            literal_index <= 2'd0;
            open <= 1'b0;
            open_half <= 1'b0;
        end else begin
            if (accept_push) begin
                entry_half[write_pointer] <= push_half;
                entry_last[write_pointer] <= push_last;
                entry_match[write_pointer] <= push_match;
                entry_count[write_pointer] <= push_count;
                entry_payload[write_pointer] <= push_payload;
                write_pointer <= write_pointer + 3'd1;
            end
            count <= count - popped + pushed;
            read_pointer <= read_pointer + popped[2:0];

            if (kill || (accept && entry_done)) begin
                literal_index <= 2'd0;
            end else if (accept) begin
                literal_index <= literal_index + 2'd1;
            end

            if (accept) begin
                open <= !token_last;
                open_half <= entry_half[read_pointer];
            end
            if (kill) begin
                open <= 1'b0;
            end
        end
    end

endmodule
