// Staging of one lane. Rows 0 to 127 of the SRAM are a ring of 32-byte host
// beats: we fetch a unit as far as the ring has room and refill it as the lane
// takes its words. Rows 128 to 255 hold the lane's output body, restarted at
// row 128 after every dst_last, until the packer has copied it after the
// unit's result. A unit whose fetch a fabric reset cut is filled up with zero
// rows so that the lane still sees a whole unit, and is reported as lost.
module gcr_staging (
    input  logic         clk,
    input  logic         reset_n,

    // unit jobs
    input  logic         job_valid,
    output logic         job_ready,
    input  logic [34:0]  job_row_address,
    input  logic [12:0]  job_bytes,

    // fetches
    output logic         fetch_valid,
    input  logic         fetch_ready,
    output logic [39:0]  fetch_address,
    output logic [3:0]   fetch_beats_m1,
    input  logic         beat_valid_in,
    input  logic [255:0] beat_data_in,
    input  logic         beat_error_in,
    input  logic         transfers_lost_in,

    // lane ports
    output logic         src_valid,
    input  logic         src_ready,
    output logic [63:0]  src_data,
    output logic         src_last,
    input  logic         dst_valid,
    output logic         dst_ready,
    input  logic [63:0]  dst_data,
    input  logic         dst_last,
    input  logic         res_valid,
    output logic         res_ready,
    input  logic [49:0]  res_desc,

    // result and body to the packer
    output logic         result_valid,
    output logic [49:0]  result_desc,
    output logic [1:0]   result_fault,
    input  logic         result_done_in,
    input  logic         drain_request_in,
    input  logic [6:0]   drain_row_in,
    output logic         drain_grant,
    output logic         drain_valid,
    output logic [255:0] drain_data
);

    localparam logic [1:0] FAULT_AXI = 2'd1;
    localparam logic [1:0] FAULT_LOST = 2'd2;

    // read beats as registered under the staging
    logic         beat_valid;
    logic [255:0] beat_data;
    logic         beat_error;
    logic         transfers_lost;

    // packer handshakes as registered under the staging
    logic         result_done;
    logic         drain_request;
    logic [6:0]   drain_row;
    logic         drain_read;

    // job slots
    logic [3:0][34:0] job_slot_address;
    logic [3:0][9:0]  job_words;
    logic [3:0][1:0]  job_fault;
    logic [2:0] job_tail;
    logic [2:0] fetch_index;
    logic [2:0] feed_index;
    logic [2:0] result_index;
    logic       job_accept;

    // fetch side
    logic        fetch_active;
    logic        fetch_zero;
    logic [34:0] fetch_row_address;
    logic [7:0]  fetch_beats_left;
    logic [7:0]  reserve_pointer;
    logic [7:0]  fill_pointer;
    logic [7:0]  free_pointer;
    logic [7:0]  free_rows;
    logic [7:0]  rows_to_boundary;
    logic [4:0]  burst_beats;
    logic        fetch_ask;
    logic        fetch_granted;
    logic [4:0]  granted_beats;
    logic        fetch_accept;
    logic        outstanding;
    logic        zero_write;
    logic        zero_reserve;
    logic        ring_write;

    // feed side
    logic             feed_active;
    logic [9:0]       feed_words_left;
    logic [1:0]       feed_word;
    logic             row_loaded;
    logic             row_reading;
    logic [3:0][63:0] row_buffer;
    logic             feed_read;
    logic             src_accept;

    // output slot
    logic [3:0][63:0] out_words;
    logic [1:0]       out_count;
    logic             out_full;
    logic             out_full_last;
    logic [6:0]       out_row;
    logic             out_write;
    logic             result_held;
    logic [49:0]      result_register;

    // SRAM port
    logic         sram_enable;
    logic         sram_write;
    logic [7:0]   sram_address;
    logic [255:0] sram_write_data;
    logic [255:0] sram_read_data;

    assign job_ready = (job_tail - result_index) != 3'd4;
    assign job_accept = job_valid && job_ready;

    // burst size
    assign free_rows = 8'd128 - (reserve_pointer - free_pointer);
    assign rows_to_boundary = 8'd128 - {1'b0, fetch_row_address[6:0]};

    always_comb begin
        burst_beats = 5'd16;
        if (fetch_beats_left < {3'b0, burst_beats}) begin
            burst_beats = fetch_beats_left[4:0];
        end
        if (rows_to_boundary < {3'b0, burst_beats}) begin
            burst_beats = rows_to_boundary[4:0];
        end
    end

    assign fetch_ask = fetch_active && !fetch_zero && (fetch_beats_left != 8'd0) && (free_rows >= {3'b0, burst_beats});
    assign fetch_accept = fetch_valid && fetch_ready;

    // The request is offered from registers, and a granted burst moves the
    // pointers a cycle later, because the arbiter sits across the die. The
    // offer drops for those two cycles so that no burst is offered twice.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fetch_valid <= 1'b0;
            fetch_address <= '0;
            fetch_beats_m1 <= '0;
            fetch_granted <= 1'b0;
            granted_beats <= '0;
        end else begin
            fetch_valid <= fetch_ask && !fetch_granted && !fetch_accept;
            fetch_address <= {fetch_row_address, 5'b0};
            fetch_beats_m1 <= burst_beats[3:0] - 4'd1;
            fetch_granted <= fetch_accept;
            if (fetch_accept) begin
                granted_beats <= {1'b0, fetch_beats_m1} + 5'd1;
            end
        end
    end

    // zero rows for a lost unit
    assign outstanding = reserve_pointer != fill_pointer;
    assign zero_write = fetch_zero && !beat_valid && (outstanding || ((fetch_beats_left != 8'd0) && (free_rows != 8'd0)));
    assign zero_reserve = zero_write && !outstanding;
    assign ring_write = beat_valid || zero_write;

    // SRAM arbitration: ring writes, body writes, packer reads, lane reads
    assign out_write = out_full && !ring_write;
    assign drain_grant = drain_request && !ring_write && !out_full;
    assign feed_read = feed_active && !row_loaded && !row_reading && (free_pointer != fill_pointer)
                     && !ring_write && !out_full && !drain_request;

    assign sram_enable = ring_write || out_write || drain_grant || feed_read;
    assign sram_write = ring_write || out_write;

    always_comb begin
        if (ring_write) begin
            sram_address = {1'b0, fill_pointer[6:0]};
        end else if (out_write) begin
            sram_address = {1'b1, out_row};
        end else if (drain_grant) begin
            sram_address = {1'b1, drain_row};
        end else begin
            sram_address = {1'b0, free_pointer[6:0]};
        end
    end

    always_comb begin
        if (beat_valid) begin
            sram_write_data = beat_data;
        end else if (out_write) begin
            sram_write_data = out_words;
        end else begin
            sram_write_data = '0;
        end
    end

    gcr_sram_256x256 u_ram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // Beats and the lost-transfer pulse are registered together, so that they
    // keep the order in which the fabric side gave them. The register sits
    // under the staging because the read data crosses half the die.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
            beat_data <= '0;
            beat_error <= 1'b0;
            transfers_lost <= 1'b0;
        end else begin
            beat_valid <= beat_valid_in;
            beat_data <= beat_data_in;
            beat_error <= beat_error_in;
            transfers_lost <= transfers_lost_in;
        end
    end

    // lane words
    assign src_valid = row_loaded;
    assign src_data = row_buffer[feed_word];
    assign src_last = feed_words_left == 10'd1;
    assign src_accept = src_valid && src_ready;

    assign dst_ready = !result_held && !out_full;
    assign res_ready = !result_held;

    assign result_valid = result_held && !out_full;
    assign result_desc = result_register;
    assign result_fault = job_fault[result_index[1:0]];

    // job slots
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            job_slot_address <= '0;
            job_words <= '0;
            job_fault <= '0;
            job_tail <= '0;
            result_index <= '0;
        end else begin
            if (job_accept) begin
                job_slot_address[job_tail[1:0]] <= job_row_address;
                job_words[job_tail[1:0]] <= 10'((job_bytes + 13'd7) >> 3);
                job_fault[job_tail[1:0]] <= '0;
                job_tail <= job_tail + 3'd1;
            end
            if (fetch_active && beat_valid && beat_error && (job_fault[fetch_index[1:0]] == 2'd0)) begin
                job_fault[fetch_index[1:0]] <= FAULT_AXI;
            end
            if (transfers_lost && fetch_active && (reserve_pointer != fill_pointer + {7'b0, beat_valid})) begin
                job_fault[fetch_index[1:0]] <= FAULT_LOST;
            end
            if (result_done) begin
                result_index <= result_index + 3'd1;
            end
        end
    end

    // fetch side
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            fetch_active <= 1'b0;
            fetch_zero <= 1'b0;
            fetch_row_address <= '0;
            fetch_beats_left <= '0;
            fetch_index <= '0;
            reserve_pointer <= '0;
            fill_pointer <= '0;
        end else begin
            if (!fetch_active) begin
                if (fetch_index != job_tail) begin
                    fetch_active <= 1'b1;
                    fetch_row_address <= job_slot_address[fetch_index[1:0]];
                    fetch_beats_left <= 8'((job_words[fetch_index[1:0]] + 10'd3) >> 2);
                end
            end else if ((fetch_beats_left == 8'd0) && !outstanding) begin
                fetch_active <= 1'b0;
                fetch_zero <= 1'b0;
                fetch_index <= fetch_index + 3'd1;
            end else begin
                if (fetch_granted) begin
                    fetch_row_address <= fetch_row_address + {30'b0, granted_beats};
                    fetch_beats_left <= fetch_beats_left - {3'b0, granted_beats};
                    reserve_pointer <= reserve_pointer + {3'b0, granted_beats};
                end
                if (zero_reserve) begin
                    fetch_beats_left <= fetch_beats_left - 8'd1;
                    reserve_pointer <= reserve_pointer + 8'd1;
                end
                if (transfers_lost && (reserve_pointer != fill_pointer + {7'b0, beat_valid})) begin
                    fetch_zero <= 1'b1;
                end
            end
            if (ring_write) begin
                fill_pointer <= fill_pointer + 8'd1;
            end
        end
    end

    // feed side
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            feed_active <= 1'b0;
            feed_words_left <= '0;
            feed_word <= '0;
            feed_index <= '0;
            free_pointer <= '0;
            row_loaded <= 1'b0;
            row_reading <= 1'b0;
            row_buffer <= '0;
        end else begin
            row_reading <= feed_read;
            if (row_reading) begin
                row_buffer <= sram_read_data;
                row_loaded <= 1'b1;
            end
            if (!feed_active) begin
                if (feed_index != job_tail) begin
                    feed_active <= 1'b1;
                    feed_words_left <= job_words[feed_index[1:0]];
                end
            end else if (src_accept) begin
                feed_words_left <= feed_words_left - 10'd1;
                feed_word <= feed_word + 2'd1;
                if ((feed_word == 2'd3) || src_last) begin
                    row_loaded <= 1'b0;
                    free_pointer <= free_pointer + 8'd1;
                end
                if (src_last) begin
                    feed_active <= 1'b0;
                    feed_word <= 2'd0;
                    feed_index <= feed_index + 3'd1;
                end
            end
        end
    end

    // output slot and result
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_words <= '0;
            out_count <= '0;
            out_full <= 1'b0;
            out_full_last <= 1'b0;
            out_row <= '0;
            result_held <= 1'b0;
            result_register <= '0;
            result_done <= 1'b0;
            drain_request <= 1'b0;
            drain_row <= '0;
            drain_read <= 1'b0;
            drain_valid <= 1'b0;
            drain_data <= '0;
        end else begin
            result_done <= result_done_in;
            drain_request <= drain_request_in && !drain_grant;
            drain_row <= drain_row_in;
            drain_read <= drain_grant;
            drain_valid <= drain_read;
            if (drain_read) begin
                drain_data <= sram_read_data;
            end
            if (dst_valid && dst_ready) begin
                out_words[out_count] <= dst_data;
                out_count <= out_count + 2'd1;
                if ((out_count == 2'd3) || dst_last) begin
                    out_full <= 1'b1;
                    out_full_last <= dst_last;
                end
            end
            if (out_write) begin
                out_full <= 1'b0;
                out_count <= 2'd0;
                out_row <= out_full_last ? 7'd0 : out_row + 7'd1;
            end
            if (res_valid && res_ready) begin
                result_held <= 1'b1;
                result_register <= res_desc;
            end
            if (result_done) begin
                result_held <= 1'b0;
            end
        end
    end

endmodule
