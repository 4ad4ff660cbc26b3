// Match finder of the lane. Each visited position reads its head word, lets
// the four walkers follow their sub-chains through their link banks, inserts
// itself and emits a literal, or hands its tested candidates to the compare
// engine and emits what that finds. A position takes one cycle for the head
// read plus one per link read of its longest sub-chain, two at least, and the
// next position is started speculatively as p + 1 and held back for a compare.
module gcr_match_finder #(
    parameter int WALKERS = 4
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             start_valid,
    output logic             start_ready,
    input  logic             start_half,
    input  logic             abort,
    output logic             token_valid,
    input  logic             token_ready,
    output logic             token_match,
    output logic [7:0]       token_literal,
    output logic [8:0]       token_length,
    output logic [11:0]      token_distance,
    output logic             token_last,
    output logic             hist_half,
    output logic [3:0]       hist_enable,
    output logic [3:0][6:0]  hist_address,
    input  logic [3:0][63:0] hist_read_data,
    output logic             sweep_done,
    output logic [1:0]       busy
);

    // The head word and link banks are organized for four walkers only.
    if (WALKERS != 4) begin : g_walkers_check
        $fatal(1, "gcr_match_finder is built for WALKERS = 4 only");
    end

    localparam logic [11:0] LAST_HASHED = 12'd4093;

    typedef enum logic [1:0] {
        STAGE_OPEN,
        STAGE_HEAD,
        STAGE_LINK1,
        STAGE_LINK2
    } stage_t;

    // position control
    stage_t           stage;
    logic             searching;
    logic             restart;
    logic             current_half;
    logic             current_first;
    logic [11:0]      current_position;
    logic [7:0]       current_bucket;
    logic [4:0]       current_tag;
    logic [23:0]      current_bytes;

    logic             resolve_valid;
    logic             resolve_tested;
    logic             resolve_half;
    logic [11:0]      resolve_position;
    logic [23:0]      resolve_bytes;

    logic [3:0][3:0]       slot_tested;
    logic [3:0][3:0][9:0]  slot_index;
    logic [3:0][3:0]       slot_tested_next;
    logic [3:0][3:0][9:0]  slot_index_next;

    logic             kill_hold;
    logic             kill_hold_half;
    logic [1:0]       in_use;
    logic [1:0]       unit_open;
    logic [1:0]       clearing;
    logic [1:0][7:0]  clear_address;
    logic             swept;
    logic             return_compare;
    logic             return_feeder;
    logic [1:0]       return_rotate;

    // head banks
    logic [1:0]       head_enable;
    logic [1:0]       head_write;
    logic [1:0][7:0]  head_address;
    logic [1:0][63:0] head_write_data;
    logic [1:0][63:0] head_read_data;
    logic [3:0][15:0] head_word;
    logic [3:0][15:0] head_inserted;

    // walkers
    logic [3:0]            walker_need;
    logic [3:0]            walker_arrival;
    logic [3:0][1:0]       walker_depth;
    logic [3:0]            walker_tested;
    logic [3:0][9:0]       walker_index;
    logic [3:0][1:0]       link_enable;
    logic [3:0][1:0]       link_write;
    logic [3:0][1:0][7:0]  link_address;
    logic [3:0][63:0]      link_write_data;
    logic [3:0][1:0][63:0] link_read_data;

    // feeder
    logic             feeder_request;
    logic [8:0]       feeder_word;
    logic             feeder_half;
    logic             feeder_active;
    logic             upcoming_valid;
    logic             upcoming_half;
    logic             upcoming_first;
    logic [11:0]      upcoming_position;
    logic [7:0]       upcoming_bucket;
    logic [4:0]       upcoming_tag;
    logic [23:0]      upcoming_bytes;

    // compare
    logic             compare_request;
    logic [8:0]       compare_word;
    logic             compare_half;
    logic             compare_push;
    logic             compare_last;
    logic             compare_match;
    logic [1:0]       compare_count;
    logic [23:0]      compare_payload;
    logic             compare_busy;
    logic             compare_done;
    logic             compare_done_match;
    logic [12:0]      compare_next;
    logic             compare_done_half;

    // tokens
    logic             push;
    logic             push_half;
    logic             push_last;
    logic             push_match;
    logic [1:0]       push_count;
    logic [23:0]      push_payload;
    logic             room_one;
    logic             room_two;
    logic             kill;
    logic             kill_half;
    logic             finished;
    logic             finished_half;

    logic             any_need;
    logic             link_stage;
    logic             ended;
    logic             free;
    logic             suppress;
    logic             head_step;
    logic             source_half;
    logic             source_first;
    logic [7:0]       source_bucket;
    logic             can_start;
    logic             start_now;
    logic             drop_current;
    logic             literal_resolve;
    logic             compare_result;
    logic             end_valid;
    logic             end_half;
    logic             start_accept;
    logic [8:0]       port_word;
    logic [3:0][63:0] aligned_words;
    logic [1:0]       stop_mask;

    // position stages
    assign any_need = |walker_need;
    assign link_stage = (stage == STAGE_LINK1) | (stage == STAGE_LINK2);
    assign ended = (link_stage & !any_need) | ((stage == STAGE_OPEN) & searching);
    assign free = (stage == STAGE_OPEN) | (link_stage & !any_need);
    assign suppress = (stage == STAGE_HEAD) & resolve_valid & resolve_tested;
    assign head_step = (stage == STAGE_HEAD) & !suppress;
    assign drop_current = kill_hold & (current_half == kill_hold_half);

    // next position, or the held one after a compare
    assign source_half = restart ? current_half : upcoming_half;
    assign source_first = restart ? current_first : upcoming_first;
    assign source_bucket = restart ? current_bucket : upcoming_bucket;
    assign can_start = (restart | upcoming_valid) & room_two & !compare_busy
                       & !(resolve_valid & resolve_tested) & !(kill_hold & source_half == kill_hold_half);
    assign start_now = free & can_start;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stage <= STAGE_OPEN;
            searching <= 1'b0;
            restart <= 1'b0;
            current_half <= 1'b0;
            current_first <= 1'b0;
            current_position <= 12'd0;
            current_bucket <= 8'd0;
            current_tag <= 5'd0;
            current_bytes <= 24'd0;
        end else begin
            case (stage)
                STAGE_HEAD: begin
                    stage <= suppress ? STAGE_OPEN : STAGE_LINK1;
                    searching <= 1'b0;
                    if (suppress) begin
                        restart <= 1'b1;
                    end
                end
                STAGE_LINK1: begin
                    stage <= any_need ? STAGE_LINK2 : (start_now ? STAGE_HEAD : STAGE_OPEN);
                end
                STAGE_LINK2: begin
                    stage <= start_now ? STAGE_HEAD : STAGE_OPEN;
                    searching <= any_need;
                end
                default: begin
                    stage <= start_now ? STAGE_HEAD : STAGE_OPEN;
                    searching <= 1'b0;
                end
            endcase

            if (start_now) begin
                restart <= 1'b0;
                if (!restart) begin
                    current_half <= upcoming_half;
                    current_first <= upcoming_first;
                    current_position <= upcoming_position;
                    current_bucket <= upcoming_bucket;
                    current_tag <= upcoming_tag;
                    current_bytes <= upcoming_bytes;
                end
            end

            if (compare_result && compare_done_match && current_half == compare_done_half) begin
                restart <= 1'b0;
            end
            // an abort of this unit may coincide with the start of the next one
            if (drop_current) begin
                searching <= 1'b0;
                if (!start_now) begin
                    stage <= STAGE_OPEN;
                    restart <= 1'b0;
                end
            end
        end
    end

    // head banks
    always_comb begin
        head_word = head_read_data[current_half];
        head_inserted = head_word;
        head_inserted[current_position[1:0]] = {1'b1, current_tag, current_position[11:2]};
    end

    for (genvar half = 0; half < 2; half++) begin : g_head_port
        assign head_enable[half] = clearing[half]
                                   | (can_start & (stage != STAGE_HEAD) & (source_half == 1'(half)))
                                   | (head_step & (current_half == 1'(half)));
        assign head_write[half] = clearing[half] | (head_step & (current_half == 1'(half)));
        assign head_address[half] = clearing[half] ? clear_address[half]
                                  : (head_step ? current_bucket : source_bucket);
        assign head_write_data[half] = clearing[half] ? 64'd0 : head_inserted;
    end

    gcr_sram_256x64 u_head0 (
        .clk        (clk),
        .enable     (head_enable[0]),
        .write      (head_write[0]),
        .address    (head_address[0]),
        .write_data (head_write_data[0]),
        .read_data  (head_read_data[0])
    );

    gcr_sram_256x64 u_head1 (
        .clk        (clk),
        .enable     (head_enable[1]),
        .write      (head_write[1]),
        .address    (head_address[1]),
        .write_data (head_write_data[1]),
        .read_data  (head_read_data[1])
    );

    // walkers
    for (genvar walker = 0; walker < 4; walker++) begin : g_walker
        gcr_walker #(
            .RESIDUE (2'(walker))
        ) u_walker (
            .clk              (clk),
            .reset_n          (reset_n),
            .head_step        (head_step),
            .drop             (drop_current),
            .current_half     (current_half),
            .current_position (current_position),
            .current_tag      (current_tag),
            .head_entry       (head_word[walker]),
            .link_read_data   (link_read_data[walker]),
            .insert           (head_step & (current_position[1:0] == 2'(walker))),
            .insert_index     (current_position[11:2]),
            .insert_half      (current_half),
            .forget           (start_now & source_first),
            .discard          (kill_hold),
            .discard_half     (kill_hold_half),
            .need             (walker_need[walker]),
            .arrival          (walker_arrival[walker]),
            .arrival_depth    (walker_depth[walker]),
            .arrival_tested   (walker_tested[walker]),
            .arrival_index    (walker_index[walker]),
            .link_enable      (link_enable[walker]),
            .link_write       (link_write[walker]),
            .link_address     (link_address[walker]),
            .link_write_data  (link_write_data[walker])
        );
    end

    // link banks
    gcr_sram_256x64 u_link_h0_w0 (
        .clk        (clk),
        .enable     (link_enable[0][0]),
        .write      (link_write[0][0]),
        .address    (link_address[0][0]),
        .write_data (link_write_data[0]),
        .read_data  (link_read_data[0][0])
    );

    gcr_sram_256x64 u_link_h0_w1 (
        .clk        (clk),
        .enable     (link_enable[1][0]),
        .write      (link_write[1][0]),
        .address    (link_address[1][0]),
        .write_data (link_write_data[1]),
        .read_data  (link_read_data[1][0])
    );

    gcr_sram_256x64 u_link_h0_w2 (
        .clk        (clk),
        .enable     (link_enable[2][0]),
        .write      (link_write[2][0]),
        .address    (link_address[2][0]),
        .write_data (link_write_data[2]),
        .read_data  (link_read_data[2][0])
    );

    gcr_sram_256x64 u_link_h0_w3 (
        .clk        (clk),
        .enable     (link_enable[3][0]),
        .write      (link_write[3][0]),
        .address    (link_address[3][0]),
        .write_data (link_write_data[3]),
        .read_data  (link_read_data[3][0])
    );

    gcr_sram_256x64 u_link_h1_w0 (
        .clk        (clk),
        .enable     (link_enable[0][1]),
        .write      (link_write[0][1]),
        .address    (link_address[0][1]),
        .write_data (link_write_data[0]),
        .read_data  (link_read_data[0][1])
    );

    gcr_sram_256x64 u_link_h1_w1 (
        .clk        (clk),
        .enable     (link_enable[1][1]),
        .write      (link_write[1][1]),
        .address    (link_address[1][1]),
        .write_data (link_write_data[1]),
        .read_data  (link_read_data[1][1])
    );

    gcr_sram_256x64 u_link_h1_w2 (
        .clk        (clk),
        .enable     (link_enable[2][1]),
        .write      (link_write[2][1]),
        .address    (link_address[2][1]),
        .write_data (link_write_data[2]),
        .read_data  (link_read_data[2][1])
    );

    gcr_sram_256x64 u_link_h1_w3 (
        .clk        (clk),
        .enable     (link_enable[3][1]),
        .write      (link_write[3][1]),
        .address    (link_address[3][1]),
        .write_data (link_write_data[3]),
        .read_data  (link_read_data[3][1])
    );

    // tested candidates of the position being walked
    always_comb begin
        slot_tested_next = slot_tested;
        slot_index_next = slot_index;
        for (int walker = 0; walker < 4; walker++) begin
            if (head_step) begin
                slot_tested_next[walker] = 4'd0;
            end
            if (walker_arrival[walker]) begin
                slot_tested_next[walker][walker_depth[walker]] = walker_tested[walker];
                slot_index_next[walker][walker_depth[walker]] = walker_index[walker];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_tested <= '0;
            slot_index <= '0;
        end else begin
            slot_tested <= slot_tested_next;
            slot_index <= slot_index_next;
        end
    end

    // resolution of a finished walk
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            resolve_valid <= 1'b0;
            resolve_tested <= 1'b0;
            resolve_half <= 1'b0;
            resolve_position <= 12'd0;
            resolve_bytes <= 24'd0;
        end else begin
            // Loaded every cycle, because they are only read in the cycle
            // after a walk ends and the compare copies what it needs.
            resolve_valid <= ended & !drop_current;
            resolve_tested <= |slot_tested_next;
            resolve_half <= current_half;
            resolve_position <= current_position;
            resolve_bytes <= current_bytes;
        end
    end

    assign literal_resolve = resolve_valid & !resolve_tested & !(kill_hold & resolve_half == kill_hold_half);
    assign compare_result = compare_done & !(kill_hold & compare_done_half == kill_hold_half);

    // unit end and head clearing
    always_comb begin
        end_valid = 1'b0;
        end_half = resolve_half;
        if (literal_resolve && resolve_position == LAST_HASHED) begin
            end_valid = 1'b1;
        end
        if (compare_result && compare_next > 13'(LAST_HASHED)) begin
            end_valid = 1'b1;
            end_half = compare_done_half;
        end
    end

    assign start_accept = start_valid & start_ready;
    assign start_ready = swept & !feeder_active & !in_use[start_half] & !unit_open[start_half]
                         & !clearing[start_half];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            kill_hold <= 1'b0;
            kill_hold_half <= 1'b0;
            in_use <= 2'b00;
            unit_open <= 2'b00;
            clearing <= 2'b11;
            clear_address <= '0;
            swept <= 1'b0;
        end else begin
            kill_hold <= kill;
            kill_hold_half <= kill_half;
            if (clearing == 2'b00) begin
                swept <= 1'b1;
            end
            for (int half = 0; half < 2; half++) begin
                if (clearing[half]) begin
                    clear_address[half] <= clear_address[half] + 8'd1;
                    if (clear_address[half] == 8'd255) begin
                        clearing[half] <= 1'b0;
                    end
                end
                if ((end_valid && end_half == 1'(half))
                    || (kill_hold && kill_hold_half == 1'(half) && unit_open[half])) begin
                    unit_open[half] <= 1'b0;
                    clearing[half] <= 1'b1;
                    clear_address[half] <= 8'd0;
                end
                if ((finished && finished_half == 1'(half)) || (kill_hold && kill_hold_half == 1'(half))) begin
                    in_use[half] <= 1'b0;
                end
                if (start_accept && start_half == 1'(half)) begin
                    in_use[half] <= 1'b1;
                    unit_open[half] <= 1'b1;
                end
            end
        end
    end

    for (genvar half = 0; half < 2; half++) begin : g_stop
        assign stop_mask[half] = (end_valid & (end_half == 1'(half))) | (kill_hold & (kill_hold_half == 1'(half)));
    end

    assign sweep_done = swept;
    assign busy = in_use;

    // next positions
    gcr_hash_feeder u_feeder (
        .clk               (clk),
        .reset_n           (reset_n),
        .unit_start        (start_accept),
        .unit_half         (start_half),
        .redirect          (compare_result & compare_done_match & (compare_next <= 13'(LAST_HASHED))),
        .redirect_position (compare_next[11:0]),
        .stop              (stop_mask),
        .pop               (start_now & !restart),
        .read_request      (feeder_request),
        .read_word         (feeder_word),
        .read_half         (feeder_half),
        .read_grant        (feeder_request & !compare_request),
        .read_return       (return_feeder),
        .read_words        (aligned_words),
        .active            (feeder_active),
        .upcoming_valid    (upcoming_valid),
        .upcoming_half     (upcoming_half),
        .upcoming_first    (upcoming_first),
        .upcoming_position (upcoming_position),
        .upcoming_bucket   (upcoming_bucket),
        .upcoming_tag      (upcoming_tag),
        .upcoming_bytes    (upcoming_bytes)
    );

    // compare of tested candidates
    gcr_match_compare u_compare (
        .clk            (clk),
        .reset_n        (reset_n),
        .start          (resolve_valid & resolve_tested & !(kill_hold & resolve_half == kill_hold_half)),
        .start_position (resolve_position),
        .start_half     (resolve_half),
        .start_bytes    (resolve_bytes),
        .slot_tested    (slot_tested),
        .slot_index     (slot_index),
        .kill           (kill_hold),
        .kill_half      (kill_hold_half),
        .read_request   (compare_request),
        .read_word      (compare_word),
        .read_half      (compare_half),
        .read_return    (return_compare),
        .read_words     (aligned_words),
        .push           (compare_push),
        .push_last      (compare_last),
        .push_match     (compare_match),
        .push_count     (compare_count),
        .push_payload   (compare_payload),
        .push_room      (room_one),
        .busy           (compare_busy),
        .done           (compare_done),
        .done_match     (compare_done_match),
        .done_next      (compare_next),
        .done_half      (compare_done_half)
    );

    // history port, compare first
    assign port_word = compare_request ? compare_word : feeder_word;
    assign hist_half = compare_request ? compare_half : feeder_half;
    assign hist_enable = {4{compare_request | feeder_request}};

    for (genvar bank = 0; bank < 4; bank++) begin : g_history
        logic [1:0] bank_step;

        assign bank_step = 2'(bank) - port_word[1:0];
        assign hist_address[bank] = 7'((port_word + {7'd0, bank_step}) >> 2);
        assign aligned_words[bank] = hist_read_data[2'(bank) + return_rotate];
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            return_compare <= 1'b0;
            return_feeder <= 1'b0;
            return_rotate <= 2'd0;
        end else begin
            return_compare <= compare_request;
            return_feeder <= feeder_request & !compare_request;
            return_rotate <= port_word[1:0];
        end
    end

    // tokens
    assign push = literal_resolve | compare_push;
    assign push_half = compare_push ? compare_half : resolve_half;
    assign push_last = compare_push ? compare_last : (resolve_position == LAST_HASHED);
    assign push_match = compare_push & compare_match;
    assign push_count = compare_push ? compare_count : ((resolve_position == LAST_HASHED) ? 2'd3 : 2'd1);
    assign push_payload = compare_push ? compare_payload : resolve_bytes;

    gcr_match_tokens u_tokens (
        .clk            (clk),
        .reset_n        (reset_n),
        .push           (push),
        .push_half      (push_half),
        .push_last      (push_last),
        .push_match     (push_match),
        .push_count     (push_count),
        .push_payload   (push_payload),
        .room_one       (room_one),
        .room_two       (room_two),
        .abort          (abort),
        .kill           (kill),
        .kill_half      (kill_half),
        .kill_hold      (kill_hold),
        .kill_hold_half (kill_hold_half),
        .token_valid    (token_valid),
        .token_ready    (token_ready),
        .token_match    (token_match),
        .token_literal  (token_literal),
        .token_length   (token_length),
        .token_distance (token_distance),
        .token_last     (token_last),
        .finished       (finished),
        .finished_half  (finished_half)
    );

endmodule
