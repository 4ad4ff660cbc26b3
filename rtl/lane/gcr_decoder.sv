// The decoder takes a unit's words from src, keeps the host header's CRC-32 and
// decodes the DEFLATE stream behind it, one step a cycle: a block header, a
// stored byte, a literal/length code with its extra bits or a distance code with
// its extra bits. Only the literal/length step reads the decode table, and the
// table read, half select and window shift close back on the table address in
// one cycle. Two pipeline stages behind it build the tokens, check them against
// the unit size and queue them for the expander.
module gcr_decoder (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        start,
    input  logic        src_valid,
    output logic        src_ready,
    input  logic [63:0] src_data,
    input  logic        src_last,
    output logic        table_enable,
    output logic [7:0]  table_address,
    input  logic [31:0] table_read_data,
    output logic        token_valid,
    input  logic        token_ready,
    output logic        token_match,
    output logic [8:0]  token_value,
    output logic [11:0] token_distance,
    output logic [31:0] header_crc,
    output logic        decode_done,
    output logic        decode_error,
    output logic        drained
);

    typedef enum logic [3:0] {
        IDLE,
        HEADER,
        BLOCK,
        STORED_ALIGN,
        STORED_LENGTH,
        STORED_CHECK,
        STORED_DATA,
        STORED_END,
        LITLEN,
        DISTANCE,
        FINISHED,
        FAILED
    } state_t;

    typedef enum logic [1:0] {
        KIND_LITERAL,
        KIND_LENGTH,
        KIND_DISTANCE,
        KIND_FINAL
    } kind_t;

    localparam int QUEUE_DEPTH = 4;
    localparam logic [12:0] UNIT_BYTES = 13'd4096;

    state_t      state;
    logic        stream_state;

    // host word holding register
    logic        hold_valid;
    logic [63:0] hold_data;
    logic        hold_last;
    logic        last_accepted;
    logic        last_loaded;
    logic        header_take;
    logic        hold_take;
    logic        hold_drop;

    // bit window, stream bit 0 at window[0]; a refill lands below bit 127
    logic [126:0] window;
    logic [7:0]   window_count;
    logic [126:0] window_merged;
    logic [126:0] window_next;
    logic [2:0]   bit_phase;

    // block state
    logic        block_final;
    logic [31:0] stored_header;
    logic [1:0]  stored_index;
    logic [12:0] stored_count;

    // step
    logic [15:0] entry;
    logic [8:0]  entry_symbol;
    logic [3:0]  entry_step_bits;
    logic [2:0]  entry_extra_count;
    logic [4:0]  distance_code;
    logic [3:0]  distance_extra_count;
    logic [3:0]  step_bits;
    logic [3:0]  shift;
    logic        bits_ready;
    logic        queue_room;
    logic        advance;
    logic        truncated;
    logic        check_error;
    logic        error;

    // step register
    logic        step_valid;
    kind_t       step_kind;
    logic [8:0]  step_symbol;
    logic [3:0]  step_extra_count;
    logic [8:0]  step_extra_bits;

    // value register
    logic        value_valid;
    kind_t       value_kind;
    logic [8:0]  value_data;
    logic [11:0] value_distance;
    logic [8:0]  pending_length;
    logic [8:0]  extra_mask;
    logic [8:0]  length_value;
    logic [11:0] distance_value;

    // size check
    logic [12:0] produced;
    logic [13:0] produced_after;
    logic        value_ok;
    logic        push;

    // token queue
    logic [21:0] queue_data [QUEUE_DEPTH];
    logic [1:0]  queue_read;
    logic [1:0]  queue_write;
    logic [2:0]  queue_count;
    logic        pop;

    // Host words
    assign stream_state = (state == BLOCK) || (state == STORED_ALIGN) || (state == STORED_LENGTH) ||
                          (state == STORED_CHECK) || (state == STORED_DATA) || (state == STORED_END) ||
                          (state == LITLEN) || (state == DISTANCE);
    assign header_take = (state == HEADER) && hold_valid;
    assign hold_take = stream_state && hold_valid && (window_count < 8'd64);
    assign hold_drop = ((state == FINISHED) || (state == FAILED)) && hold_valid;
    assign src_ready = (state != IDLE) && !last_accepted && !hold_valid;
    assign drained = last_loaded;

    always_ff @(posedge clk) begin
        if (!reset_n || start) begin
            hold_valid <= 1'b0;
            hold_data <= '0;
            hold_last <= 1'b0;
            last_accepted <= 1'b0;
            last_loaded <= 1'b0;
        end else if (src_valid && src_ready) begin
            hold_valid <= 1'b1;
            hold_data <= src_data;
            hold_last <= src_last;
            last_accepted <= src_last;
        end else if (header_take || hold_take || hold_drop) begin
            hold_valid <= 1'b0;
            last_loaded <= hold_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            header_crc <= '0;
        end else if (header_take) begin
            header_crc <= hold_data[31:0];
        end
    end

    // Step length
    assign entry = window[8] ? table_read_data[31:16] : table_read_data[15:0];
    assign entry_symbol = entry[8:0];
    assign entry_step_bits = entry[12:9];
    assign entry_extra_count = entry[15:13];

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            distance_code[4 - i] = window[i];
        end
    end

    // Codes above 21 are rejected, so their count may wrap
    assign distance_extra_count = (distance_code < 5'd4) ? 4'd0 : (distance_code[4:1] - 4'd1);

    always_comb begin
        case (state)
            BLOCK:         step_bits = 4'd3;
            STORED_ALIGN:  step_bits = {1'b0, 3'd0 - bit_phase};
            STORED_LENGTH: step_bits = 4'd8;
            STORED_DATA:   step_bits = 4'd8;
            LITLEN:        step_bits = entry_step_bits;
            DISTANCE:      step_bits = 4'd5 + distance_extra_count;
            default:       step_bits = 4'd0;
        endcase
    end

    // The longest step is a distance code with 9 extra bits. The table index
    // needs no margin, because the table is read again after every refill.
    assign bits_ready = (window_count >= 8'd14) || last_loaded;
    assign queue_room = ({1'b0, queue_count} + {3'd0, step_valid} + {3'd0, value_valid}) < 4'(QUEUE_DEPTH);
    assign advance = stream_state && bits_ready && queue_room;
    assign truncated = advance && last_loaded && ({4'd0, step_bits} > window_count);

    // Decode loop: table read, half select, window shift, next table index
    assign window_merged = hold_take ? (window | ({63'd0, hold_data} << window_count[5:0])) : window;
    assign shift = advance ? step_bits : 4'd0;
    assign window_next = window_merged >> shift;

    // The next index comes from the low window bits through a narrow shifter of
    // its own, so that the table data steers 8 bits instead of the whole window.
    // The half is selected last, because its select bit comes from a register.
    logic [22:0] index_bits;
    logic [3:0]  other_shift;
    logic [7:0]  low_half_index;
    logic [7:0]  high_half_index;
    logic [7:0]  literal_index;
    logic [7:0]  other_index;

    assign index_bits = window_merged[22:0];
    assign other_shift = (advance && (state != LITLEN)) ? step_bits : 4'd0;
    assign low_half_index = 8'(index_bits >> table_read_data[12:9]);
    assign high_half_index = 8'(index_bits >> table_read_data[28:25]);
    assign literal_index = window[8] ? high_half_index : low_half_index;
    assign other_index = 8'(index_bits >> other_shift);
    assign table_address = (advance && (state == LITLEN)) ? literal_index : other_index;
    assign table_enable = (state == HEADER) || stream_state;

    always_ff @(posedge clk) begin
        if (!reset_n || start) begin
            window <= '0;
            window_count <= '0;
            bit_phase <= '0;
        end else begin
            window <= window_next;
            window_count <= window_count + (hold_take ? 8'd64 : 8'd0) - {4'd0, shift};
            bit_phase <= bit_phase + shift[2:0];
        end
    end

    // Block and symbol sequence
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            error <= 1'b0;
            block_final <= 1'b0;
            stored_header <= '0;
            stored_index <= '0;
            stored_count <= '0;
            step_valid <= 1'b0;
            step_kind <= KIND_LITERAL;
            step_symbol <= '0;
            step_extra_count <= '0;
            step_extra_bits <= '0;
        end else if (start) begin
            state <= HEADER;
            error <= 1'b0;
            block_final <= 1'b0;
            step_valid <= 1'b0;
        end else begin
            step_valid <= 1'b0;
            if (check_error) begin
                state <= FAILED;
                error <= 1'b1;
            end else if (header_take) begin
                state <= BLOCK;
            end else if (truncated) begin
                state <= FAILED;
                error <= 1'b1;
            end else if (advance) begin
                case (state)
                    BLOCK: begin
                        block_final <= window[0];
                        if (window[2:1] == 2'b00) begin
                            state <= STORED_ALIGN;
                        end else if (window[2:1] == 2'b01) begin
                            state <= LITLEN;
                        end else begin
                            state <= FAILED;
                            error <= 1'b1;
                        end
                    end
                    STORED_ALIGN: begin
                        stored_index <= 2'd0;
                        state <= STORED_LENGTH;
                    end
                    STORED_LENGTH: begin
                        stored_header <= {window[7:0], stored_header[31:8]};
                        stored_index <= stored_index + 2'd1;
                        if (stored_index == 2'd3) begin
                            state <= STORED_CHECK;
                        end
                    end
                    STORED_CHECK: begin
                        stored_count <= stored_header[12:0];
                        // LEN over 4096 cannot fit the unit, so it fails here
                        if ((stored_header[31:16] != ~stored_header[15:0]) || (stored_header[15:0] > 16'd4096)) begin
                            state <= FAILED;
                            error <= 1'b1;
                        end else if (stored_header[15:0] == 16'd0) begin
                            state <= STORED_END;
                        end else begin
                            state <= STORED_DATA;
                        end
                    end
                    STORED_DATA: begin
                        stored_count <= stored_count - 13'd1;
                        step_valid <= 1'b1;
                        step_kind <= KIND_LITERAL;
                        step_symbol <= {1'b0, window[7:0]};
                        if (stored_count == 13'd1) begin
                            state <= STORED_END;
                        end
                    end
                    STORED_END: begin
                        if (block_final) begin
                            step_valid <= 1'b1;
                            step_kind <= KIND_FINAL;
                            state <= FINISHED;
                        end else begin
                            state <= BLOCK;
                        end
                    end
                    LITLEN: begin
                        step_symbol <= entry_symbol;
                        step_extra_count <= {1'b0, entry_extra_count};
                        // length codes from symbol 280 on are 8 bits long, the others 7
                        if (entry_symbol >= 9'd280) begin
                            step_extra_bits <= {4'd0, window[12:8]};
                        end else begin
                            step_extra_bits <= {4'd0, window[11:7]};
                        end
                        if (!entry_symbol[8]) begin
                            step_valid <= 1'b1;
                            step_kind <= KIND_LITERAL;
                        end else if (entry_symbol == 9'd256) begin
                            if (block_final) begin
                                step_valid <= 1'b1;
                                step_kind <= KIND_FINAL;
                                state <= FINISHED;
                            end else begin
                                state <= BLOCK;
                            end
                        end else if (entry_symbol <= 9'd285) begin
                            step_valid <= 1'b1;
                            step_kind <= KIND_LENGTH;
                            state <= DISTANCE;
                        end else begin
                            state <= FAILED;
                            error <= 1'b1;
                        end
                    end
                    DISTANCE: begin
                        step_symbol <= {4'd0, distance_code};
                        step_extra_count <= distance_extra_count;
                        step_extra_bits <= window[13:5];
                        // codes 22 and up reach beyond 2048 bytes
                        if (distance_code >= 5'd22) begin
                            state <= FAILED;
                            error <= 1'b1;
                        end else begin
                            step_valid <= 1'b1;
                            step_kind <= KIND_DISTANCE;
                            state <= LITLEN;
                        end
                    end
                    default: begin
                        state <= state;
                    end
                endcase
            end
        end
    end

    // Length and distance values
    function automatic logic [8:0] length_base(input logic [4:0] index);
        case (index)
            5'd1:    return 9'd3;
            5'd2:    return 9'd4;
            5'd3:    return 9'd5;
            5'd4:    return 9'd6;
            5'd5:    return 9'd7;
            5'd6:    return 9'd8;
            5'd7:    return 9'd9;
            5'd8:    return 9'd10;
            5'd9:    return 9'd11;
            5'd10:   return 9'd13;
            5'd11:   return 9'd15;
            5'd12:   return 9'd17;
            5'd13:   return 9'd19;
            5'd14:   return 9'd23;
            5'd15:   return 9'd27;
            5'd16:   return 9'd31;
            5'd17:   return 9'd35;
            5'd18:   return 9'd43;
            5'd19:   return 9'd51;
            5'd20:   return 9'd59;
            5'd21:   return 9'd67;
            5'd22:   return 9'd83;
            5'd23:   return 9'd99;
            5'd24:   return 9'd115;
            5'd25:   return 9'd131;
            5'd26:   return 9'd163;
            5'd27:   return 9'd195;
            5'd28:   return 9'd227;
            default: return 9'd258;
        endcase
    endfunction

    function automatic logic [11:0] distance_base(input logic [4:0] code);
        logic [11:0] base;
        if (code < 5'd4) begin
            base = {7'd0, code} + 12'd1;
        end else begin
            base = ({10'd0, 1'b1, code[0]} << (code[4:1] - 4'd1)) + 12'd1;
        end
        return base;
    endfunction

    assign extra_mask = (9'd1 << step_extra_count) - 9'd1;
    assign length_value = length_base(step_symbol[4:0]) + (step_extra_bits & extra_mask);
    assign distance_value = distance_base(step_symbol[4:0]) + {3'd0, step_extra_bits & extra_mask};

    always_ff @(posedge clk) begin
        if (!reset_n || start) begin
            value_valid <= 1'b0;
            value_kind <= KIND_LITERAL;
            value_data <= '0;
            value_distance <= '0;
            pending_length <= '0;
        end else begin
            value_valid <= 1'b0;
            if (step_valid) begin
                case (step_kind)
                    KIND_LENGTH: begin
                        pending_length <= length_value;
                    end
                    KIND_DISTANCE: begin
                        value_valid <= 1'b1;
                        value_kind <= KIND_DISTANCE;
                        value_data <= pending_length;
                        value_distance <= distance_value;
                    end
                    default: begin
                        value_valid <= 1'b1;
                        value_kind <= step_kind;
                        value_data <= step_symbol;
                    end
                endcase
            end
        end
    end

    // Size and distance checks
    assign produced_after = {1'b0, produced} + ((value_kind == KIND_DISTANCE) ? {5'd0, value_data} : 14'd1);

    always_comb begin
        case (value_kind)
            KIND_DISTANCE: value_ok = (produced_after <= {1'b0, UNIT_BYTES}) && ({1'b0, value_distance} <= produced);
            KIND_FINAL:    value_ok = (produced == UNIT_BYTES);
            default:       value_ok = (produced < UNIT_BYTES);
        endcase
    end

    assign check_error = value_valid && !value_ok && !error;
    assign push = value_valid && value_ok && !error && (value_kind != KIND_FINAL);

    always_ff @(posedge clk) begin
        if (!reset_n || start) begin
            produced <= '0;
            decode_done <= 1'b0;
        end else if (value_valid && value_ok && !error) begin
            if (value_kind == KIND_FINAL) begin
                decode_done <= 1'b1;
            end else begin
                produced <= produced_after[12:0];
            end
        end
    end

    assign decode_error = error;

    // Token queue, emptied when the unit fails
    assign token_valid = (queue_count != 3'd0);
    assign {token_match, token_value, token_distance} = queue_data[queue_read];
    assign pop = token_valid && token_ready;

    always_ff @(posedge clk) begin
        if (!reset_n || start || error) begin
            queue_read <= '0;
            queue_write <= '0;
            queue_count <= '0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue_data[i] <= '0;
            end
        end else begin
            if (push) begin
                queue_data[queue_write] <= {value_kind == KIND_DISTANCE, value_data, value_distance};
                queue_write <= queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
        end
    end

endmodule
