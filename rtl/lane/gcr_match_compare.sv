// Match compare: measures the match length of every tested candidate of one
// position against history, 24 bytes per two reads (the position's bytes,
// then the candidate's), keeps the longest and nearest, and emits the token.
// Chunk reads run ahead of the comparison and are dropped once a candidate is
// decided. A match that ends on byte 4094 or 4095 reads the last word again
// for the trailing literals.
module gcr_match_compare (
    input  logic             clk,
    input  logic             reset_n,

    input  logic             start,
    input  logic [11:0]      start_position,
    input  logic             start_half,
    input  logic [23:0]      start_bytes,
    input  logic [15:0]      slot_tested,
    input  logic [15:0][9:0] slot_index,
    input  logic             kill,
    input  logic             kill_half,

    output logic             read_request,
    output logic [8:0]       read_word,
    output logic             read_half,
    input  logic             read_return,
    input  logic [3:0][63:0] read_words,

    output logic             push,
    output logic             push_last,
    output logic             push_match,
    output logic [1:0]       push_count,
    output logic [23:0]      push_payload,
    input  logic             push_room,

    output logic             busy,
    output logic             done,
    output logic             done_match,
    output logic [12:0]      done_next,
    output logic             done_half
);

    localparam logic [11:0] LAST_HASHED = 12'd4093;
    localparam logic [8:0] MAX_MATCH = 9'd258;
    localparam logic [8:0] CHUNK = 9'd24;
    localparam logic [11:0] LAST_FULL_MATCH = 12'd3838;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_SEARCH,
        STATE_EMIT,
        STATE_TAIL_READ,
        STATE_TAIL_WAIT,
        STATE_TAIL_EMIT
    } state_t;

    state_t          state;
    logic [11:0]     position;
    logic            half;
    logic [23:0]     bytes;
    logic [8:0]      limit;
    logic [15:0]     remaining;

    // candidate and issue state
    logic            candidate_active;
    logic [11:0]     candidate_position;
    logic [8:0]      accumulated;
    logic            issuing;
    logic            issue_candidate;
    logic [8:0]      issue_offset;

    // read, chunk and result stages
    logic            return_live;
    logic            return_candidate;
    logic [2:0]      return_shift;
    logic [8:0]      return_left;
    logic [23:0][7:0] position_chunk;
    logic [23:0][7:0] candidate_chunk;
    logic            chunk_valid;
    logic [8:0]      chunk_left;
    logic [4:0]      result_count;
    logic            result_valid;
    logic            result_all;
    logic [8:0]      result_left;

    // selection
    logic            select_valid;
    logic [8:0]      select_length;
    logic [11:0]     select_position;
    logic [8:0]      best_length;
    logic [11:0]     best_position;
    logic [12:0]     next_position;
    logic [15:0]     tail_bytes;

    logic            killed;
    logic            pick_valid;
    logic [3:0]      pick_slot;
    logic [11:0]     pick_position;
    logic            finish;
    logic            begin_candidate;
    logic            issue_now;
    logic [8:0]      issue_left;
    logic            issue_last;
    logic [8:0]      candidate_length;
    logic [31:0][7:0] window;
    logic [11:0]     read_address;
    logic [23:0][7:0] shifted;
    logic [23:0]     equal;
    logic [4:0]      equal_count;
    logic            matched;
    logic            tail_needed;

    assign killed = kill & (kill_half == half);
    assign busy = (state != STATE_IDLE);

    // next candidate, lowest slot first
    always_comb begin
        pick_slot = 4'd0;
        for (int slot = 15; slot >= 0; slot--) begin
            if (remaining[slot]) begin
                pick_slot = 4'(slot);
            end
        end
    end

    assign pick_valid = |remaining;
    assign pick_position = {slot_index[pick_slot], pick_slot[3:2]};

    // candidate decided by the oldest chunk result
    assign finish = result_valid & (!result_all | (result_left <= CHUNK));
    assign candidate_length = accumulated + ((result_left < 9'(result_count)) ? result_left : 9'(result_count));
    assign begin_candidate = (state == STATE_SEARCH) & pick_valid & (!candidate_active | finish);

    // chunk reads alternate between the position and the candidate
    assign issue_now = begin_candidate | (issuing & !finish);
    assign issue_left = limit - issue_offset;
    assign issue_last = (issue_left <= CHUNK);

    always_comb begin
        read_request = 1'b0;
        read_address = position;
        if (issue_now) begin
            read_request = 1'b1;
            if (begin_candidate) begin
                read_address = position;
            end else if (issue_candidate) begin
                read_address = candidate_position + 12'(issue_offset);
            end else begin
                read_address = position + 12'(issue_offset);
            end
        end else if (state == STATE_TAIL_READ) begin
            read_request = 1'b1;
            read_address = next_position[11:0];
        end
    end

    assign read_half = half;
    assign read_word = read_address[11:3];

    // byte alignment of returned words
    assign window = read_words;

    always_comb begin
        for (int index = 0; index < 24; index++) begin
            shifted[index] = window[5'(index) + 5'(return_shift)];
        end
    end

    // chunk comparison
    always_comb begin
        for (int index = 0; index < 24; index++) begin
            equal[index] = (position_chunk[index] == candidate_chunk[index]);
        end
        equal_count = 5'd24;
        for (int index = 23; index >= 0; index--) begin
            if (!equal[index]) begin
                equal_count = 5'(index);
            end
        end
    end

    // result of the position
    assign matched = (best_length >= 9'd3);
    assign tail_needed = matched & (next_position[12:1] == 12'd2047);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            position <= 12'd0;
            half <= 1'b0;
            bytes <= 24'd0;
            limit <= 9'd0;
            remaining <= 16'd0;
            candidate_active <= 1'b0;
            candidate_position <= 12'd0;
            accumulated <= 9'd0;
            issuing <= 1'b0;
            issue_candidate <= 1'b0;
            issue_offset <= 9'd0;
            return_live <= 1'b0;
            return_candidate <= 1'b0;
            return_shift <= 3'd0;
            return_left <= 9'd0;
            position_chunk <= '0;
            candidate_chunk <= '0;
            chunk_valid <= 1'b0;
            chunk_left <= 9'd0;
            result_valid <= 1'b0;
            result_count <= 5'd0;
            result_all <= 1'b0;
            result_left <= 9'd0;
            select_valid <= 1'b0;
            select_length <= 9'd0;
            select_position <= 12'd0;
            best_length <= 9'd0;
            best_position <= 12'd0;
            next_position <= 13'd0;
            tail_bytes <= 16'd0;
        end else begin
            // read tags
            return_live <= issue_now;
            return_candidate <= !begin_candidate & issue_candidate;
            return_shift <= read_address[2:0];
            return_left <= begin_candidate ? limit : issue_left;

            // issue sequence
            if (begin_candidate) begin
                remaining[pick_slot] <= 1'b0;
                candidate_active <= 1'b1;
                candidate_position <= pick_position;
                accumulated <= 9'd0;
                issuing <= 1'b1;
                issue_candidate <= 1'b1;
                issue_offset <= 9'd0;
            end else if (issue_now) begin
                issue_candidate <= !issue_candidate;
                if (issue_candidate) begin
                    issue_offset <= issue_offset + CHUNK;
                    if (issue_last) begin
                        issuing <= 1'b0;
                    end
                end
            end else if (finish) begin
                issuing <= 1'b0;
                candidate_active <= 1'b0;
            end

            // aligned chunks
            chunk_valid <= 1'b0;
            if (read_return && return_live && !finish) begin
                if (return_candidate) begin
                    candidate_chunk <= shifted;
                    chunk_valid <= 1'b1;
                    chunk_left <= return_left;
                end else begin
                    position_chunk <= shifted;
                end
            end

            // compared chunks
            result_valid <= chunk_valid & !finish;
            result_count <= equal_count;
            result_all <= &equal;
            result_left <= chunk_left;

            // accumulated length and decided candidates
            select_valid <= finish;
            select_length <= candidate_length;
            select_position <= candidate_position;
            if (result_valid && !finish) begin
                accumulated <= accumulated + CHUNK;
            end
            if (select_valid && (select_length > best_length
                                 || (select_length == best_length && select_position > best_position))) begin
                best_length <= select_length;
                best_position <= select_position;
            end

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_SEARCH;
                        position <= start_position;
                        half <= start_half;
                        bytes <= start_bytes;
                        limit <= (start_position > LAST_FULL_MATCH)
                                 ? 9'(13'd4096 - {1'b0, start_position}) : MAX_MATCH;
                        remaining <= slot_tested;
                        candidate_active <= 1'b0;
                        issuing <= 1'b0;
                        best_length <= 9'd0;
                        best_position <= 12'd0;
                    end
                end
                STATE_SEARCH: begin
                    if (!pick_valid && !candidate_active && !select_valid && !finish) begin
                        state <= STATE_EMIT;
                        next_position <= matched ? ({1'b0, position} + 13'(best_length))
                                                 : ({1'b0, position} + 13'd1);
                    end
                end
                STATE_EMIT: begin
                    if (push_room) begin
                        state <= tail_needed ? STATE_TAIL_READ : STATE_IDLE;
                    end
                end
                STATE_TAIL_READ: begin
                    state <= STATE_TAIL_WAIT;
                end
                STATE_TAIL_WAIT: begin
                    if (read_return) begin
                        state <= STATE_TAIL_EMIT;
                        tail_bytes <= {shifted[1], shifted[0]};
                    end
                end
                STATE_TAIL_EMIT: begin
                    if (push_room) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase

            if (killed) begin
                state <= STATE_IDLE;
                remaining <= 16'd0;
                candidate_active <= 1'b0;
                issuing <= 1'b0;
                return_live <= 1'b0;
                chunk_valid <= 1'b0;
                result_valid <= 1'b0;
                select_valid <= 1'b0;
            end
        end
    end

    // tokens
    always_comb begin
        push = 1'b0;
        push_last = 1'b0;
        push_match = 1'b0;
        push_count = 2'd1;
        push_payload = bytes;
        if (state == STATE_EMIT && push_room && !killed) begin
            push = 1'b1;
            if (matched) begin
                push_match = 1'b1;
                push_last = (next_position == 13'd4096);
                push_payload = {3'd0, 12'(position - best_position), best_length};
            end else if (position == LAST_HASHED) begin
                push_last = 1'b1;
                push_count = 2'd3;
            end
        end else if (state == STATE_TAIL_EMIT && push_room && !killed) begin
            push = 1'b1;
            push_last = 1'b1;
            push_count = (next_position == 13'd4094) ? 2'd2 : 2'd1;
            push_payload = {8'd0, tail_bytes};
        end
    end

    assign done = ((state == STATE_EMIT && !tail_needed)
                   || state == STATE_TAIL_EMIT) & push_room & !killed;
    assign done_match = matched;
    assign done_next = next_position;
    assign done_half = half;

endmodule
