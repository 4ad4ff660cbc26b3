// Two page buffers and the page writer. The packer fills one buffer while the
// other is written to DRAM as four bursts of 128 beats; rows past the page's
// last used row go out as zeros without a read. Rows are issued every cycle
// through a read stage into a two-beat queue, so a burst streams without
// gaps into the write-data bridge. Each page written gets an
// outcome slot that collects its four write responses, and the mapping FIFO
// takes the outcome when it reaches the page's marker. A fabric reset makes
// every page still waiting for responses lost and drops the one being sent.
module gcr_page_buffer (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         core_hold,
    input  logic         transfers_lost,

    // filling and closing
    input  logic         fill_write,
    input  logic         fill_buffer,
    input  logic [8:0]   fill_row,
    input  logic [255:0] fill_data,
    input  logic         close_valid,
    input  logic         close_buffer,
    input  logic [9:0]   close_rows,
    input  logic [25:0]  close_page,
    output logic [1:0]   buffer_free,

    // page writes
    output logic         wr_req_valid,
    input  logic         wr_req_ready,
    output logic [39:0]  wr_req_address,
    output logic         wr_data_valid,
    input  logic         wr_data_ready,
    output logic [255:0] wr_data,
    output logic         wr_data_last,
    input  logic         wr_resp_valid,
    output logic         wr_resp_ready,
    input  logic         wr_resp_error,

    // page outcomes
    output logic         outcome_valid,
    output logic [1:0]   outcome_code,
    input  logic         outcome_pop
);

    localparam logic [1:0] OUTCOME_OK = 2'd0;
    localparam logic [1:0] OUTCOME_AXI = 2'd1;
    localparam logic [1:0] OUTCOME_LOST = 2'd2;
    localparam logic [1:0] SLOT_FREE = 2'd0;
    localparam logic [1:0] SLOT_PENDING = 2'd1;
    localparam logic [1:0] SLOT_DONE = 2'd2;

    typedef enum logic [1:0] {
        IDLE,
        ADDRESS,
        DATA,
        GAP
    } state_t;

    state_t state;

    logic [1:0]        busy;
    logic [1:0][9:0]   used_rows;
    logic [1:0][25:0]  page_number;
    logic              write_buffer;
    logic [1:0]        burst;
    logic [7:0]        beats_issued;
    logic [8:0]        read_row;
    logic              issue;
    logic              issue_read;
    logic              start;

    // read stage and the second beat of the queue; wr_data is the first
    logic              stage_valid;
    logic              stage_read;
    logic              stage_last;
    logic              stage_half;
    logic [255:0]      stage_data;
    logic              spare_valid;
    logic [255:0]      spare_data;
    logic              spare_last;
    logic              beat_sent;
    logic              head_free;
    logic [1:0]        beats_held;

    // outcome slots
    logic [1:0][1:0] slot_state;
    logic [1:0][1:0] slot_code;
    logic [1:0][1:0] slot_responses;
    logic [1:0]      slot_error;
    logic            slot_tail;
    logic            slot_head;
    logic            slot_response;

    // buffer macros
    logic [1:0][1:0]        macro_enable;
    logic [1:0][1:0]        macro_write;
    logic [1:0][1:0][7:0]   macro_address;
    logic [1:0][1:0][255:0] macro_read_data;
    logic [255:0]           read_data;

    assign buffer_free = ~busy;
    assign start = (state == IDLE) && busy[write_buffer] && (slot_state[slot_tail] == SLOT_FREE) && !core_hold && !transfers_lost;
    assign read_row = {burst, beats_issued[6:0]};
    // A row is issued every cycle while the queue has room for it when its
    // beat comes out of the read stage, a cycle later
    assign beat_sent = wr_data_valid && wr_data_ready;
    assign head_free = !wr_data_valid || wr_data_ready;
    assign beats_held = 2'(wr_data_valid) + 2'(spare_valid) + 2'(stage_valid) - 2'(beat_sent);
    assign issue = (state == DATA) && (beats_issued != 8'd128) && (beats_held < 2'd2) && !transfers_lost;
    assign issue_read = issue && ({1'b0, read_row} < used_rows[write_buffer]);

    // the packer only writes the buffer it fills and the writer only reads a busy one
    always_comb begin
        for (int page = 0; page < 2; page++) begin
            for (int half = 0; half < 2; half++) begin
                macro_enable[page][half] = 1'b0;
                macro_write[page][half] = 1'b0;
                macro_address[page][half] = fill_row[7:0];
                if (fill_write && (fill_buffer == page[0]) && (fill_row[8] == half[0])) begin
                    macro_enable[page][half] = 1'b1;
                    macro_write[page][half] = 1'b1;
                end else if (issue_read && (write_buffer == page[0]) && (read_row[8] == half[0])) begin
                    macro_enable[page][half] = 1'b1;
                    macro_address[page][half] = read_row[7:0];
                end
            end
        end
    end

    gcr_sram_256x256 u_page0_0 (
        .clk        (clk),
        .enable     (macro_enable[0][0]),
        .write      (macro_write[0][0]),
        .address    (macro_address[0][0]),
        .write_data (fill_data),
        .read_data  (macro_read_data[0][0])
    );

    gcr_sram_256x256 u_page0_1 (
        .clk        (clk),
        .enable     (macro_enable[0][1]),
        .write      (macro_write[0][1]),
        .address    (macro_address[0][1]),
        .write_data (fill_data),
        .read_data  (macro_read_data[0][1])
    );

    gcr_sram_256x256 u_page1_0 (
        .clk        (clk),
        .enable     (macro_enable[1][0]),
        .write      (macro_write[1][0]),
        .address    (macro_address[1][0]),
        .write_data (fill_data),
        .read_data  (macro_read_data[1][0])
    );

    gcr_sram_256x256 u_page1_1 (
        .clk        (clk),
        .enable     (macro_enable[1][1]),
        .write      (macro_write[1][1]),
        .address    (macro_address[1][1]),
        .write_data (fill_data),
        .read_data  (macro_read_data[1][1])
    );

    assign read_data = macro_read_data[write_buffer][stage_half];
    assign stage_data = stage_read ? read_data : '0;

    assign wr_req_valid = state == ADDRESS;
    assign wr_req_address = {page_number[write_buffer], burst, 12'd0};
    assign wr_resp_ready = 1'b1;

    // page writer
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            busy <= '0;
            used_rows <= '0;
            page_number <= '0;
            write_buffer <= 1'b0;
            burst <= '0;
            beats_issued <= '0;
            stage_valid <= 1'b0;
            stage_read <= 1'b0;
            stage_last <= 1'b0;
            stage_half <= 1'b0;
            spare_valid <= 1'b0;
            spare_data <= '0;
            spare_last <= 1'b0;
            wr_data_valid <= 1'b0;
            wr_data <= '0;
            wr_data_last <= 1'b0;
        end else begin
            if (close_valid) begin
                busy[close_buffer] <= 1'b1;
                used_rows[close_buffer] <= close_rows;
                page_number[close_buffer] <= close_page;
            end

            // read stage
            stage_valid <= issue;
            if (issue) begin
                beats_issued <= beats_issued + 8'd1;
                stage_read <= issue_read;
                stage_last <= beats_issued == 8'd127;
                stage_half <= read_row[8];
            end

            // two-beat queue
            if (head_free) begin
                if (spare_valid) begin
                    wr_data_valid <= 1'b1;
                    wr_data <= spare_data;
                    wr_data_last <= spare_last;
                end else begin
                    wr_data_valid <= stage_valid;
                    wr_data <= stage_data;
                    wr_data_last <= stage_last;
                end
                spare_valid <= spare_valid && stage_valid;
            end else if (stage_valid) begin
                spare_valid <= 1'b1;
            end
            if (stage_valid && (spare_valid || !head_free)) begin
                spare_data <= stage_data;
                spare_last <= stage_last;
            end

            if (transfers_lost) begin
                // the fabric side sends whatever is owed, so drop the page
                if (state != IDLE) begin
                    busy[write_buffer] <= 1'b0;
                    write_buffer <= !write_buffer;
                    state <= IDLE;
                end
                stage_valid <= 1'b0;
                spare_valid <= 1'b0;
                wr_data_valid <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            burst <= 2'd0;
                            state <= ADDRESS;
                        end
                    end
                    ADDRESS: begin
                        if (wr_req_ready) begin
                            beats_issued <= '0;
                            state <= DATA;
                        end
                    end
                    DATA: begin
                        if (beat_sent) begin
                            if (wr_data_last) begin
                                if (burst == 2'd3) begin
                                    busy[write_buffer] <= 1'b0;
                                    write_buffer <= !write_buffer;
                                    state <= IDLE;
                                end else begin
                                    burst <= burst + 2'd1;
                                    state <= GAP;
                                end
                            end
                        end
                    end
                    GAP: begin
                        if (!core_hold) begin
                            state <= ADDRESS;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // outcome slots
    assign outcome_valid = slot_state[slot_head] == SLOT_DONE;
    assign outcome_code = slot_code[slot_head];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_state <= '0;
            slot_code <= '0;
            slot_responses <= '0;
            slot_error <= '0;
            slot_tail <= 1'b0;
            slot_head <= 1'b0;
            slot_response <= 1'b0;
        end else begin
            if (start) begin
                slot_state[slot_tail] <= SLOT_PENDING;
                slot_responses[slot_tail] <= '0;
                slot_error[slot_tail] <= 1'b0;
                slot_tail <= !slot_tail;
            end
            if (transfers_lost) begin
                for (int index = 0; index < 2; index++) begin
                    if (slot_state[index] == SLOT_PENDING) begin
                        slot_state[index] <= SLOT_DONE;
                        slot_code[index] <= OUTCOME_LOST;
                    end
                end
                slot_response <= slot_tail;
            end else if (wr_resp_valid && (slot_state[slot_response] == SLOT_PENDING)) begin
                slot_responses[slot_response] <= slot_responses[slot_response] + 2'd1;
                slot_error[slot_response] <= slot_error[slot_response] || wr_resp_error;
                if (slot_responses[slot_response] == 2'd3) begin
                    slot_state[slot_response] <= SLOT_DONE;
                    slot_code[slot_response] <= (slot_error[slot_response] || wr_resp_error) ? OUTCOME_AXI : OUTCOME_OK;
                    slot_response <= !slot_response;
                end
            end
            if (outcome_pop) begin
                slot_state[slot_head] <= SLOT_FREE;
                slot_head <= !slot_head;
            end
        end
    end

endmodule
