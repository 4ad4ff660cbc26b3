// Relocation sequencer. It takes one command at a time, reads its unit list
// one 32-byte beat (two entries) at a time, rejects entries that cannot be
// fetched and hands every other unit to the staging of lane j mod 4. Each unit
// and each command end is queued for the packer in that order. The read
// requests of the list and of the four stagings share one round-robin arbiter.
module gcr_sequencer (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              core_hold,
    input  logic              transfers_lost,

    // commands
    input  logic              cmd_valid,
    output logic              cmd_ready,
    // verilator lint_off UNUSEDSIGNAL
    // reserved descriptor fields
    input  logic [127:0]      cmd_desc,
    // verilator lint_on UNUSEDSIGNAL
    output logic              command_valid,
    input  logic              command_ready,
    output logic [41:0]       command_info,
    output logic              command_taken,

    // unit order
    output logic              order_valid,
    input  logic              order_ready,
    output logic [39:0]       order_entry,

    // jobs for the stagings
    output logic [3:0]        job_valid,
    input  logic [3:0]        job_ready,
    output logic [34:0]       job_row_address,
    output logic [12:0]       job_bytes,

    // list beats
    input  logic              list_valid,
    // verilator lint_off UNUSEDSIGNAL
    // reserved list entry fields
    input  logic [255:0]      list_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic              list_error,

    // read requests
    input  logic [3:0]        fetch_valid,
    output logic [3:0]        fetch_ready,
    input  logic [3:0][39:0]  fetch_address,
    input  logic [3:0][3:0]   fetch_beats_m1,
    output logic              rd_req_valid,
    input  logic              rd_req_ready,
    output logic [39:0]       rd_req_address,
    output logic [3:0]        rd_req_beats_m1,
    output logic [2:0]        rd_req_route
);

    localparam logic [1:0] KIND_LANE = 2'd0;
    localparam logic [1:0] KIND_REJECTED = 2'd1;
    localparam logic [1:0] KIND_END = 2'd2;
    localparam logic [2:0] REASON_TOO_LONG = 3'd3;
    localparam logic [2:0] REASON_MISALIGNED = 3'd4;
    localparam logic [12:0] LONGEST_UNIT = 13'd4624;
    localparam logic [12:0] SHORTEST_UNIT = 13'd9;

    typedef enum logic [2:0] {
        IDLE,
        LIST_REQUEST,
        LIST_WAIT,
        ENTRY,
        COMMAND_END
    } state_t;

    state_t       state;
    logic [39:0]  list_address;
    logic [11:0]  units_left;
    logic [1:0][84:0] list_entries;
    logic         list_failed;
    logic [1:0]   next_lane;

    logic [84:0]  entry;
    logic [39:0]  unit_address;
    logic [12:0]  unit_bytes;
    logic [31:0]  unit_number;
    logic         too_long;
    logic         misaligned;
    logic         rejected;
    logic         entry_advance;
    logic         list_request;
    logic         list_grant;

    // command intake
    assign command_valid = (state == IDLE) && cmd_valid && !core_hold;
    assign cmd_ready = (state == IDLE) && !core_hold && command_ready;
    assign command_info = {cmd_desc[89:64], cmd_desc[111:96]};
    assign command_taken = command_valid && command_ready;

    // entry checks
    assign entry = list_entries[list_address[4]];
    assign unit_address = entry[39:0];
    assign unit_bytes = entry[52:40];
    assign unit_number = entry[84:53];
    assign too_long = (unit_bytes > LONGEST_UNIT) || (unit_bytes < SHORTEST_UNIT);
    assign misaligned = unit_address[4:0] != 5'd0;
    assign rejected = too_long || misaligned;

    assign job_row_address = unit_address[39:5];
    assign job_bytes = unit_bytes;

    always_comb begin
        order_valid = 1'b0;
        order_entry = '0;
        job_valid = '0;
        entry_advance = 1'b0;
        if (state == ENTRY) begin
            if (rejected) begin
                order_valid = 1'b1;
                order_entry = {KIND_REJECTED, 2'd0, too_long ? REASON_TOO_LONG : REASON_MISALIGNED, 1'b0, unit_number};
                entry_advance = order_ready;
            end else begin
                order_valid = job_ready[next_lane];
                order_entry = {KIND_LANE, next_lane, 3'd0, 1'b0, unit_number};
                job_valid[next_lane] = order_ready;
                entry_advance = order_ready && job_ready[next_lane];
            end
        end else if (state == COMMAND_END) begin
            order_valid = 1'b1;
            order_entry = {KIND_END, 2'd0, 3'd0, list_failed, 32'd0};
        end
    end

    // command and list walk
    assign list_request = state == LIST_REQUEST;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            list_address <= '0;
            units_left <= '0;
            list_entries <= '0;
            list_failed <= 1'b0;
            next_lane <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (command_taken) begin
                        list_address <= cmd_desc[39:0];
                        units_left <= cmd_desc[51:40];
                        list_failed <= 1'b0;
                        state <= (cmd_desc[51:40] == 12'd0) ? COMMAND_END : LIST_REQUEST;
                    end
                end
                LIST_REQUEST: begin
                    if (list_grant) begin
                        state <= LIST_WAIT;
                    end
                end
                LIST_WAIT: begin
                    if (list_valid) begin
                        if (list_error) begin
                            list_failed <= 1'b1;
                            state <= COMMAND_END;
                        end else begin
                            list_entries[0] <= {list_data[95:64], list_data[52:0]};
                            list_entries[1] <= {list_data[223:192], list_data[180:128]};
                            state <= ENTRY;
                        end
                    end else if (transfers_lost) begin
                        // the beat will never come, so ask for it again
                        state <= LIST_REQUEST;
                    end
                end
                ENTRY: begin
                    if (entry_advance) begin
                        list_address <= list_address + 40'd16;
                        units_left <= units_left - 12'd1;
                        if (!rejected) begin
                            next_lane <= next_lane + 2'd1;
                        end
                        if (units_left == 12'd1) begin
                            state <= COMMAND_END;
                        end else if (list_address[4]) begin
                            state <= LIST_REQUEST;
                        end
                    end
                end
                COMMAND_END: begin
                    if (order_ready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read request arbiter
    logic [4:0] requests;
    logic [4:0] grants;
    logic [2:0] turn;
    logic [2:0] chosen;
    logic       any_request;
    logic       load;

    assign requests = {list_request, fetch_valid};

    always_comb begin
        chosen = turn;
        any_request = 1'b0;
        // the last match in this loop is the first after the turn
        for (int offset = 4; offset >= 0; offset--) begin
            if (requests[(32'(turn) + offset) % 5]) begin
                chosen = 3'((32'(turn) + offset) % 5);
                any_request = 1'b1;
            end
        end
    end

    assign load = (!rd_req_valid || rd_req_ready) && any_request && !core_hold && !transfers_lost;
    assign grants = load ? 5'(1 << chosen) : 5'd0;
    assign fetch_ready = grants[3:0];
    assign list_grant = grants[4];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            rd_req_valid <= 1'b0;
            rd_req_address <= '0;
            rd_req_beats_m1 <= '0;
            rd_req_route <= '0;
            turn <= '0;
        end else begin
            if (transfers_lost) begin
                rd_req_valid <= 1'b0;
            end else if (load) begin
                rd_req_valid <= 1'b1;
                rd_req_route <= chosen;
                turn <= (chosen == 3'd4) ? 3'd0 : chosen + 3'd1;
                if (chosen == 3'd4) begin
                    rd_req_address <= {list_address[39:5], 5'b0};
                    rd_req_beats_m1 <= 4'd0;
                end else begin
                    rd_req_address <= fetch_address[chosen[1:0]];
                    rd_req_beats_m1 <= fetch_beats_m1[chosen[1:0]];
                end
            end else if (rd_req_ready) begin
                rd_req_valid <= 1'b0;
            end
        end
    end

endmodule
