// Page packer. It takes the units in the order the sequencer queued them, waits
// for each lane unit's result, and either queues a failure record or places a
// 16-byte header and the body in the page being filled. Pages are built in
// 16-byte slots, so a body that follows a header in the low half of a row is
// shifted by half a row; the low half of an unfinished row waits in
// pending_low. A page is closed before a unit when 128 units have been taken
// since its first unit or the unit does not fit, and at every command end.
module gcr_page_packer (
    input  logic               clk,
    input  logic               reset_n,

    // unit order and command queues
    input  logic               order_valid,
    output logic               order_ready,
    input  logic [39:0]        order_entry,
    input  logic               command_valid,
    output logic               command_ready,
    input  logic [41:0]        command_info,

    // staging results and bodies
    input  logic [3:0]         result_valid,
    input  logic [3:0][49:0]   result_desc,
    input  logic [3:0][1:0]    result_fault,
    output logic [3:0]         result_done,
    output logic [3:0]         drain_request,
    output logic [6:0]         drain_row,
    input  logic [3:0]         drain_grant,
    input  logic [3:0]         drain_valid,
    input  logic [3:0][255:0]  drain_data,

    // page buffers
    input  logic [1:0]         buffer_free,
    output logic               fill_write,
    output logic               fill_buffer,
    output logic [8:0]         fill_row,
    output logic [255:0]       fill_data,
    output logic               close_valid,
    output logic               close_buffer,
    output logic [9:0]         close_rows,
    output logic [25:0]        close_page,

    // mapping FIFO
    output logic               entry_valid,
    input  logic               entry_ready,
    output logic [63:0]        entry_data
);

    localparam logic [1:0] KIND_LANE = 2'd0;
    localparam logic [1:0] KIND_END = 2'd2;
    localparam logic [10:0] PAGE_SLOTS = 11'd1024;
    localparam logic [7:0] PAGE_UNITS = 8'd128;

    typedef enum logic [3:0] {
        NEXT,
        DECIDE,
        FAIL,
        OPEN,
        HEADER,
        READ,
        WAIT,
        COMPOSE,
        CLOSE
    } state_t;

    state_t state;

    // order head
    logic [1:0]  kind;
    logic [1:0]  lane;
    logic [2:0]  rejected_reason;
    logic        list_error;
    logic [31:0] unit_number;
    logic [15:0] tag;
    logic [25:0] page_base;

    // head unit result
    logic [49:0]  head_result;
    logic [1:0]   head_fault;
    logic         head_ready;
    logic         head_failed;
    logic [5:0]   head_reason;
    logic [12:0]  head_length;
    logic [9:0]   head_slots;

    // page state
    logic         page_open;
    logic         page_buffer;
    logic [10:0]  slot;
    logic [7:0]   span;
    logic [11:0]  page_index;
    logic         have_low;
    logic [127:0] pending_low;
    logic         span_full;
    logic         no_fit;

    // unit being placed
    logic [1:0]   unit_lane;
    logic [4:0]   unit_tail;
    logic [7:0]   unit_rows;
    logic [7:0]   row_index;
    logic [5:0]   fail_reason;
    logic [255:0] raw_row;
    logic         last_row;
    logic [5:0]   last_row_bytes;
    logic [255:0] row_mask;
    logic [255:0] body_row;
    logic         two_slots;
    logic [127:0] header_slot;

    // Head copies
    // The queue heads and the staging's result stay put until the unit is
    // done, so copies taken in NEXT are right from DECIDE on. They keep the
    // queue and lane muxes out of the slot arithmetic, since the stagings sit
    // across the die. Only head_ready looks at the live heads.
    logic [39:0] order_head;
    logic [41:0] command_head;
    logic        result_settling;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            order_head <= '0;
            command_head <= '0;
            head_result <= '0;
            head_fault <= '0;
            result_settling <= 1'b0;
        end else begin
            result_settling <= |result_done;
            order_head <= order_entry;
            command_head <= command_info;
            head_result <= result_desc[order_entry[37:36]];
            head_fault <= result_fault[order_entry[37:36]];
        end
    end

    assign kind = order_head[39:38];
    assign lane = order_head[37:36];
    assign rejected_reason = order_head[35:33];
    assign list_error = order_head[32];
    assign unit_number = order_head[31:0];
    assign tag = command_head[15:0];
    assign page_base = command_head[41:16];

    // head unit checks
    // The stagings register result_done, so a staging's result_valid is stale
    // for one cycle after it and the head waits that cycle out.
    assign head_ready = order_valid && command_valid && !result_settling
                     && ((order_entry[39:38] != KIND_LANE) || result_valid[order_entry[37:36]]);
    assign head_failed = (kind != KIND_LANE) || (head_fault != 2'd0) || (head_result[49:48] != 2'd0);
    assign head_length = head_result[44:32];
    assign head_slots = 10'd1 + 10'((head_length + 13'd15) >> 4);
    assign span_full = page_open && (span == PAGE_UNITS);
    assign no_fit = page_open && ((slot + {1'b0, head_slots}) > PAGE_SLOTS);

    always_comb begin
        if (kind != KIND_LANE) begin
            head_reason = {3'b0, rejected_reason};
        end else if (head_fault == 2'd1) begin
            head_reason = 6'd5;
        end else if (head_fault != 2'd0) begin
            head_reason = 6'd6;
        end else if (head_result[49:48] == 2'd1) begin
            head_reason = 6'd1;
        end else begin
            head_reason = 6'd2;
        end
    end

    // body row masking
    assign last_row = row_index == unit_rows - 8'd1;
    assign last_row_bytes = (unit_tail == 5'd0) ? 6'd32 : {1'b0, unit_tail};
    assign two_slots = !last_row || (last_row_bytes > 6'd16);

    always_comb begin
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
            row_mask[8*byte_index +: 8] = (!last_row || (6'(byte_index) < last_row_bytes)) ? 8'hff : 8'h00;
        end
    end

    assign body_row = raw_row & row_mask;

    // unit header: bytes 12 and 13 carry the command's tag, little endian
    assign header_slot = {16'd0, tag, head_result[31:0], 8'd0, head_result[47], 5'd0, head_result[46:45],
                          3'd0, head_length, unit_number};

    // records for the mapping FIFO
    always_comb begin
        entry_valid = 1'b0;
        entry_data = '0;
        case (state)
            FAIL: begin
                entry_valid = 1'b1;
                entry_data = {2'b11, tag[7:0], fail_reason, 16'd0, unit_number};
            end
            HEADER: begin
                entry_valid = 1'b1;
                entry_data = {2'b01, tag[7:0], page_index, slot[9:0], unit_number};
            end
            CLOSE: begin
                entry_valid = 1'b1;
                entry_data = '0;
            end
            DECIDE: begin
                if ((kind == KIND_END) && !page_open) begin
                    entry_valid = 1'b1;
                    entry_data = {2'b10, 1'b0, list_error, 44'd0, tag};
                end
            end
            default: begin
            end
        endcase
    end

    // queue pops and staging handshakes
    logic command_finish;
    logic fail_done;
    logic unit_done;

    assign command_finish = (state == DECIDE) && (kind == KIND_END) && !page_open && entry_ready;
    assign fail_done = (state == FAIL) && entry_ready;
    assign unit_done = (state == COMPOSE) && last_row;
    assign order_ready = command_finish || fail_done || unit_done;
    assign command_ready = command_finish;

    always_comb begin
        result_done = '0;
        if ((fail_done && (kind == KIND_LANE)) || unit_done) begin
            result_done[lane] = 1'b1;
        end
    end

    always_comb begin
        drain_request = '0;
        if (state == READ) begin
            drain_request[unit_lane] = 1'b1;
        end
    end

    assign drain_row = row_index[6:0];
    assign close_valid = (state == CLOSE) && entry_ready;
    assign close_buffer = page_buffer;
    assign close_rows = slot[10:1] + {9'd0, slot[0]};
    assign close_page = page_base + {14'd0, page_index};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= NEXT;
            page_open <= 1'b0;
            page_buffer <= 1'b0;
            slot <= '0;
            span <= '0;
            page_index <= '0;
            have_low <= 1'b0;
            pending_low <= '0;
            unit_lane <= '0;
            unit_tail <= '0;
            unit_rows <= '0;
            row_index <= '0;
            fail_reason <= '0;
            raw_row <= '0;
            fill_write <= 1'b0;
            fill_buffer <= 1'b0;
            fill_row <= '0;
            fill_data <= '0;
        end else begin
            fill_write <= 1'b0;
            case (state)
                NEXT: begin
                    if (head_ready) begin
                        state <= DECIDE;
                    end
                end
                DECIDE: begin
                    if (kind == KIND_END) begin
                        if (page_open) begin
                            state <= CLOSE;
                        end else if (entry_ready) begin
                            page_index <= '0;
                            state <= NEXT;
                        end
                    end else if (span_full || (!head_failed && no_fit)) begin
                        state <= CLOSE;
                    end else if (head_failed) begin
                        fail_reason <= head_reason;
                        state <= FAIL;
                    end else begin
                        unit_lane <= lane;
                        unit_tail <= head_length[4:0];
                        unit_rows <= 8'((head_length + 13'd31) >> 5);
                        state <= page_open ? HEADER : OPEN;
                    end
                end
                FAIL: begin
                    if (entry_ready) begin
                        if (page_open) begin
                            span <= span + 8'd1;
                        end
                        state <= NEXT;
                    end
                end
                OPEN: begin
                    if (buffer_free[page_buffer]) begin
                        page_open <= 1'b1;
                        slot <= '0;
                        span <= '0;
                        have_low <= 1'b0;
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (entry_ready) begin
                        if (have_low) begin
                            fill_write <= 1'b1;
                            fill_data <= {header_slot, pending_low};
                            have_low <= 1'b0;
                        end else begin
                            pending_low <= header_slot;
                            have_low <= 1'b1;
                        end
                        fill_buffer <= page_buffer;
                        fill_row <= slot[9:1];
                        slot <= slot + 11'd1;
                        span <= span + 8'd1;
                        row_index <= '0;
                        state <= READ;
                    end
                end
                READ: begin
                    if (drain_grant[unit_lane]) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (drain_valid[unit_lane]) begin
                        raw_row <= drain_data[unit_lane];
                        state <= COMPOSE;
                    end
                end
                COMPOSE: begin
                    fill_write <= 1'b1;
                    fill_buffer <= page_buffer;
                    fill_row <= slot[9:1];
                    if (two_slots) begin
                        if (have_low) begin
                            fill_data <= {body_row[127:0], pending_low};
                            pending_low <= body_row[255:128];
                        end else begin
                            fill_data <= body_row;
                        end
                        slot <= slot + 11'd2;
                    end else begin
                        if (have_low) begin
                            fill_data <= {body_row[127:0], pending_low};
                            have_low <= 1'b0;
                        end else begin
                            fill_write <= 1'b0;
                            pending_low <= body_row[127:0];
                            have_low <= 1'b1;
                        end
                        slot <= slot + 11'd1;
                    end
                    row_index <= row_index + 8'd1;
                    state <= last_row ? NEXT : READ;
                end
                CLOSE: begin
                    if (entry_ready) begin
                        if (have_low) begin
                            fill_write <= 1'b1;
                            fill_buffer <= page_buffer;
                            fill_row <= slot[9:1];
                            fill_data <= {128'd0, pending_low};
                        end
                        have_low <= 1'b0;
                        page_open <= 1'b0;
                        page_buffer <= !page_buffer;
                        page_index <= page_index + 12'd1;
                        state <= NEXT;
                    end
                end
                default: begin
                    state <= NEXT;
                end
            endcase
        end
    end

endmodule
