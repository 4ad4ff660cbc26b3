// Lane control moves units through the lane in arrival order. A unit is
// admitted into a free history half and expanded by the front end, then its
// record waits in a two-entry queue while the finder and encoder code it and
// the output sends its body and its result. The finder is offered the next
// unit as soon as its record is in, so the next unit's first head read can
// overlap the last positions of the one being coded, and the encoder moves on
// at the end of the previous unit. A half is freed when nothing will read it
// again: at the end of coding, or after the stored copy.
module gcr_lane_ctrl (
    input  logic        clk,
    input  logic        reset_n,

    // host words
    input  logic        src_valid,
    input  logic        src_last,
    output logic        src_ready,
    output logic        front_src_valid,
    input  logic        front_src_ready,

    // sweeps and the table lock
    input  logic        front_sweep_done,
    input  logic        finder_sweep_done,
    output logic        sweep_running,
    output logic        lock_request,
    input  logic        lock_granted,

    // front end
    output logic        unit_start_valid,
    input  logic        unit_start_ready,
    output logic        unit_start_half,
    input  logic        unit_done_valid,
    output logic        unit_done_ready,
    input  logic [1:0]  unit_status,
    input  logic [31:0] unit_crc,
    input  logic [1:0]  unit_code,
    input  logic        unit_no_code,

    // match finder
    output logic        finder_start_valid,
    input  logic        finder_start_ready,
    output logic        finder_start_half,
    input  logic [1:0]  finder_busy,

    // encoder and packer
    output logic        encode_start,
    output logic [1:0]  encode_code,
    input  logic        encode_end,
    input  logic        encode_aborted,
    input  logic [15:0] encode_bits,

    // output FIFO
    input  logic        fifo_valid,
    input  logic [63:0] fifo_data,
    input  logic        fifo_last,
    output logic        fifo_pop,

    // stored copy
    output logic        copy_start,
    output logic        copy_half,
    input  logic        copy_valid,
    input  logic [63:0] copy_data,
    input  logic        copy_last,
    output logic        copy_pop,
    input  logic        copy_reads_done,

    // lane outputs
    output logic        dst_valid,
    output logic [63:0] dst_data,
    output logic        dst_last,
    input  logic        dst_ready,
    output logic        res_valid,
    output logic [63:0] res_desc,
    input  logic        res_ready,

    // counters
    output logic        unit_finished,
    output logic        unit_stored,
    output logic        unit_failed
);

    localparam logic [1:0] STATUS_GOOD = 2'd0;
    localparam logic [1:0] STATUS_MALFORMED = 2'd2;

    typedef enum logic [1:0] {
        CODE_IDLE,
        CODE_RUN,
        CODE_WAIT
    } code_state_t;

    typedef enum logic [2:0] {
        OUT_IDLE,
        OUT_BODY,
        OUT_END,
        OUT_COPY,
        OUT_DRAIN,
        OUT_RESULT
    } out_state_t;

    logic       sweeps_done;
    logic [1:0] half_busy;
    logic       front_active;
    logic       src_open;

    // Unit records, oldest at the head
    logic [1:0]       occupied;
    logic [1:0]       record_half;
    logic [1:0][1:0]  record_status;
    logic [1:0][31:0] record_crc;
    logic [1:0][1:0]  record_code;
    logic [1:0]       record_no_code;
    logic [1:0]       record_found;
    logic [1:0]       record_coded;
    logic [1:0]       record_aborted;
    logic [1:0][15:0] record_bits;
    logic             tail;
    logic             head;
    logic             find_index;
    logic             code_index;

    assign sweeps_done = front_sweep_done & finder_sweep_done;
    assign sweep_running = !sweeps_done;

    // Admission
    logic start_allowed;
    logic start_taken;
    logic done_taken;
    logic lane_empty;

    assign start_allowed = sweeps_done & src_valid & lock_request & lock_granted & !front_active & !unit_start_valid & (half_busy != 2'b11);
    assign start_taken = unit_start_valid & unit_start_ready;
    assign done_taken = unit_done_valid & unit_done_ready;
    assign lane_empty = !front_active & !unit_start_valid & (occupied == 2'b00);

    // reset_n is a registered copy, so the port closes at the edge where every
    // register behind it resets
    assign front_src_valid = src_valid & src_open & reset_n;
    assign src_ready = front_src_ready & src_open & reset_n;
    assign unit_done_ready = !occupied[tail];

    // The table lock is a four-phase handshake with the ring stop. A unit is
    // admitted only while the stop holds the lock, and the stop takes it only
    // after every write it has accepted has reached the registers.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lock_request <= 1'b0;
        end else if (!lock_request && !lock_granted && src_valid && sweeps_done) begin
            lock_request <= 1'b1;
        end else if (lock_request && lock_granted && lane_empty && !src_valid) begin
            lock_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            unit_start_valid <= 1'b0;
            unit_start_half <= 1'b0;
            front_active <= 1'b0;
            src_open <= 1'b0;
        end else begin
            if (start_allowed) begin
                unit_start_valid <= 1'b1;
                unit_start_half <= half_busy[0];
            end else if (start_taken) begin
                unit_start_valid <= 1'b0;
            end

            if (start_taken) begin
                front_active <= 1'b1;
            end else if (done_taken) begin
                front_active <= 1'b0;
            end

            if (start_taken) begin
                src_open <= 1'b1;
            end else if (src_valid && src_ready && src_last) begin
                src_open <= 1'b0;
            end
        end
    end

    // Finder starts, in record order. A failed or stored unit is passed over.
    logic find_pending;
    logic find_skip;
    logic find_taken;

    assign find_pending = occupied[find_index] & !record_found[find_index];
    assign find_skip = find_pending & ((record_status[find_index] != STATUS_GOOD) | record_no_code[find_index]);
    assign finder_start_valid = find_pending & !find_skip;
    assign finder_start_half = record_half[find_index];
    assign find_taken = find_skip | (finder_start_valid & finder_start_ready);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            find_index <= 1'b0;
        end else if (find_taken) begin
            find_index <= !find_index;
        end
    end

    // Coding, in record order. The encoder starts a unit only after the
    // previous one has ended, so an abort always hits the unit being coded.
    code_state_t code_state;
    logic        code_pending;
    logic        code_done;
    logic        code_failed;
    logic        code_stored;
    logic        code_found;
    logic        code_half;

    assign code_pending = occupied[code_index] & !record_coded[code_index];
    assign code_failed = record_status[code_index] != STATUS_GOOD;
    assign code_stored = record_no_code[code_index];
    assign code_half = record_half[code_index];
    assign code_found = record_found[code_index] | (find_taken & (find_index == code_index));
    assign encode_code = record_code[code_index];
    assign encode_start = (code_state == CODE_IDLE) & code_pending & !code_failed & !code_stored & code_found;

    always_comb begin
        code_done = 1'b0;
        case (code_state)
            CODE_IDLE: code_done = code_pending & (code_failed | code_stored);
            CODE_RUN:  code_done = encode_end & !encode_aborted;
            CODE_WAIT: code_done = !finder_busy[code_half];
            default:   code_done = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            code_state <= CODE_IDLE;
            code_index <= 1'b0;
        end else begin
            case (code_state)
                CODE_IDLE: begin
                    if (encode_start) begin
                        code_state <= CODE_RUN;
                    end
                end
                CODE_RUN: begin
                    // after an abort the copy waits until the finder has left this unit's half
                    if (encode_end) begin
                        code_state <= encode_aborted ? CODE_WAIT : CODE_IDLE;
                    end
                end
                default: begin
                    if (!finder_busy[code_half]) begin
                        code_state <= CODE_IDLE;
                    end
                end
            endcase
            if (code_done) begin
                code_index <= !code_index;
            end
        end
    end

    // Output
    out_state_t out_state;
    logic       load_ready;
    logic       head_good;
    logic       head_stored;
    logic       result_taken;
    logic [12:0] body_bytes;

    // dst_ready only reaches flops: a word that meets a stalled port waits in a skid register
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        load;
    logic [63:0] load_data;
    logic        load_last;

    assign load_ready = !skid_valid;
    assign load = fifo_pop | copy_pop;
    assign load_data = fifo_pop ? fifo_data : copy_data;
    assign load_last = fifo_pop ? fifo_last : copy_last;
    assign head_good = record_status[head] == STATUS_GOOD;
    assign head_stored = head_good & (record_no_code[head] | record_aborted[head]);
    assign fifo_pop = (out_state == OUT_BODY) & fifo_valid & load_ready;
    assign copy_pop = (out_state == OUT_COPY) & copy_valid & load_ready;
    assign copy_half = record_half[head];
    assign result_taken = res_valid & res_ready;

    always_comb begin
        if (!head_good) begin
            body_bytes = 13'd0;
        end else if (head_stored) begin
            body_bytes = 13'd4096;
        end else begin
            body_bytes = record_bits[head][15:3] + {12'd0, record_bits[head][2:0] != 3'd0};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_state <= OUT_IDLE;
            copy_start <= 1'b0;
            head <= 1'b0;
        end else begin
            copy_start <= 1'b0;
            case (out_state)
                OUT_IDLE: begin
                    if (occupied[head]) begin
                        if (!head_good) begin
                            out_state <= OUT_DRAIN;
                        end else if (record_no_code[head]) begin
                            out_state <= OUT_COPY;
                            copy_start <= 1'b1;
                        end else begin
                            out_state <= OUT_BODY;
                        end
                    end
                end
                OUT_BODY: begin
                    if (fifo_pop && fifo_last) begin
                        out_state <= OUT_END;
                    end
                end
                OUT_END: begin
                    if (record_coded[head]) begin
                        out_state <= record_aborted[head] ? OUT_COPY : OUT_DRAIN;
                        copy_start <= record_aborted[head];
                    end
                end
                OUT_COPY: begin
                    if (copy_pop && copy_last) begin
                        out_state <= OUT_DRAIN;
                    end
                end
                OUT_DRAIN: begin
                    if (!skid_valid && !dst_valid) begin
                        out_state <= OUT_RESULT;
                    end
                end
                default: begin
                    if (result_taken) begin
                        out_state <= OUT_IDLE;
                        head <= !head;
                    end
                end
            endcase
        end
    end

    // Port registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            dst_valid <= 1'b0;
            dst_data <= '0;
            dst_last <= 1'b0;
            skid_valid <= 1'b0;
            skid_data <= '0;
            skid_last <= 1'b0;
            res_valid <= 1'b0;
            res_desc <= '0;
        end else begin
            if (!dst_valid || dst_ready) begin
                if (skid_valid) begin
                    dst_valid <= 1'b1;
                    dst_data <= skid_data;
                    dst_last <= skid_last;
                    skid_valid <= 1'b0;
                end else begin
                    dst_valid <= load;
                    if (load) begin
                        dst_data <= load_data;
                        dst_last <= load_last;
                    end
                end
            end else if (load) begin
                skid_valid <= 1'b1;
                skid_data <= load_data;
                skid_last <= load_last;
            end

            // the result follows the last word of its body
            if (out_state == OUT_DRAIN && !skid_valid && !dst_valid) begin
                res_valid <= 1'b1;
                res_desc <= {14'd0, record_status[head], head_stored, (head_good & !head_stored) ? record_code[head] : 2'd0,
                             body_bytes, record_crc[head]};
            end else if (res_ready) begin
                res_valid <= 1'b0;
            end
        end
    end

    assign unit_finished = result_taken;
    assign unit_stored = head_stored;
    assign unit_failed = !head_good;

    // Records and halves
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            occupied <= '0;
            record_half <= '0;
            record_status <= '0;
            record_crc <= '0;
            record_code <= '0;
            record_no_code <= '0;
            record_found <= '0;
            record_coded <= '0;
            record_aborted <= '0;
            record_bits <= '0;
            tail <= 1'b0;
            half_busy <= '0;
        end else begin
            if (done_taken) begin
                occupied[tail] <= 1'b1;
                record_half[tail] <= unit_start_half;
                record_status[tail] <= unit_status;
                record_crc[tail] <= (unit_status == STATUS_MALFORMED) ? 32'd0 : unit_crc;
                record_code[tail] <= unit_code;
                record_no_code[tail] <= unit_no_code;
                record_found[tail] <= 1'b0;
                record_coded[tail] <= 1'b0;
                record_aborted[tail] <= 1'b0;
                record_bits[tail] <= '0;
                tail <= !tail;
            end

            if (find_taken) begin
                record_found[find_index] <= 1'b1;
            end
            if (code_done) begin
                record_coded[code_index] <= 1'b1;
            end
            if (code_state == CODE_RUN && encode_end) begin
                record_aborted[code_index] <= encode_aborted;
                record_bits[code_index] <= encode_bits;
            end

            if (result_taken) begin
                occupied[head] <= 1'b0;
            end

            if (start_taken) begin
                half_busy[unit_start_half] <= 1'b1;
            end
            if (code_done && (code_failed || code_state == CODE_RUN)) begin
                half_busy[record_half[code_index]] <= 1'b0;
            end
            if (copy_reads_done) begin
                half_busy[copy_half] <= 1'b0;
            end
        end
    end

endmodule
