// Mapping FIFO. Records enter in unit order with a marker entry (kind 00)
// after each page's records. The head is released in order: a mapping update
// waits until the outcome of its page is known and leaves as a failure if the
// page write failed or was lost, and the marker takes the outcome off. The
// completion's counts are filled in here, on the way out, because only here
// is it known which updates of the command became failures.
module gcr_map_fifo (
    input  logic        clk,
    input  logic        reset_n,

    // records from the packer
    input  logic        entry_valid,
    output logic        entry_ready,
    input  logic [63:0] entry_data,

    // page outcomes
    input  logic        outcome_valid,
    input  logic [1:0]  outcome_code,
    output logic        outcome_pop,

    // completion port records
    output logic        rec_valid,
    input  logic        rec_ready,
    output logic [63:0] rec_data,

    // events for the registers
    output logic        sent_update,
    output logic        sent_failure,
    output logic        sent_completion,
    output logic        page_written
);

    localparam logic [1:0] KIND_MARKER = 2'b00;
    localparam logic [1:0] KIND_UPDATE = 2'b01;
    localparam logic [1:0] KIND_COMPLETION = 2'b10;
    localparam logic [5:0] REASON_AXI_ERROR = 6'd5;
    localparam logic [5:0] REASON_LOST = 6'd6;

    logic [8:0]  write_pointer;
    logic [8:0]  write_pointer_next;
    logic [8:0]  read_pointer;
    logic [8:0]  read_pointer_next;
    logic        full;
    logic        pending_valid;
    logic [7:0]  pending_address;
    logic [63:0] pending_data;
    logic        push;
    logic        fetch;
    logic        head_loading;
    logic        head_valid;
    logic [63:0] head;
    logic [63:0] ram_read_data;
    logic [1:0]  head_kind;
    logic        can_send;
    logic        send;
    logic        page_failed;
    logic [63:0] record;

    logic [11:0] placed_count;
    logic [11:0] failed_count;
    logic [11:0] page_count;

    // An accepted entry waits one cycle in the pending register before it is
    // written, and full is kept as a register, because the packer sits across
    // the die from the macro. A fetch never reads the pending entry's row.
    assign entry_ready = !full;
    assign push = entry_valid && entry_ready;
    assign fetch = !head_valid && !head_loading && !pending_valid
                && (write_pointer != read_pointer);
    assign write_pointer_next = write_pointer + {8'd0, push};
    assign read_pointer_next = read_pointer + {8'd0, fetch};

    gcr_sram_256x64 u_ram (
        .clk        (clk),
        .enable     (pending_valid || fetch),
        .write      (pending_valid),
        .address    (pending_valid ? pending_address : read_pointer[7:0]),
        .write_data (pending_data),
        .read_data  (ram_read_data)
    );

    // head release
    assign head_kind = head[63:62];
    assign can_send = !rec_valid || rec_ready;
    assign page_failed = outcome_code != 2'd0;

    always_comb begin
        send = 1'b0;
        outcome_pop = 1'b0;
        record = head;
        if (head_valid) begin
            case (head_kind)
                KIND_MARKER: begin
                    outcome_pop = outcome_valid;
                end
                KIND_UPDATE: begin
                    send = can_send && outcome_valid;
                    if (page_failed) begin
                        record = {2'b11, head[61:54], (outcome_code == 2'd1) ? REASON_AXI_ERROR : REASON_LOST,
                                  16'd0, head[31:0]};
                    end
                end
                KIND_COMPLETION: begin
                    send = can_send;
                    record = {head[63:60], 2'b00, page_count, failed_count, placed_count, 6'd0, head[15:0]};
                end
                default: begin
                    send = can_send;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            full <= 1'b0;
            pending_valid <= 1'b0;
            pending_address <= '0;
            pending_data <= '0;
            head_loading <= 1'b0;
            head_valid <= 1'b0;
            head <= '0;
            rec_valid <= 1'b0;
            rec_data <= '0;
            placed_count <= '0;
            failed_count <= '0;
            page_count <= '0;
            sent_update <= 1'b0;
            sent_failure <= 1'b0;
            sent_completion <= 1'b0;
            page_written <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            read_pointer <= read_pointer_next;
            full <= (write_pointer_next - read_pointer_next) == 9'd256;
            pending_valid <= push;
            if (push) begin
                pending_address <= write_pointer[7:0];
                pending_data <= entry_data;
            end
            head_loading <= fetch;
            if (head_loading) begin
                head <= ram_read_data;
                head_valid <= 1'b1;
            end

            sent_update <= 1'b0;
            sent_failure <= 1'b0;
            sent_completion <= 1'b0;
            page_written <= 1'b0;

            if (send) begin
                rec_valid <= 1'b1;
                rec_data <= record;
                head_valid <= 1'b0;
                if (record[63:62] == KIND_UPDATE) begin
                    placed_count <= placed_count + 12'd1;
                    sent_update <= 1'b1;
                end else if (record[63:62] == KIND_COMPLETION) begin
                    placed_count <= '0;
                    failed_count <= '0;
                    page_count <= '0;
                    sent_completion <= 1'b1;
                end else begin
                    failed_count <= failed_count + 12'd1;
                    sent_failure <= 1'b1;
                end
            end else if (rec_ready) begin
                rec_valid <= 1'b0;
            end

            if (outcome_pop) begin
                head_valid <= 1'b0;
                if (!page_failed) begin
                    page_count <= page_count + 12'd1;
                    page_written <= 1'b1;
                end
            end
        end
    end

endmodule
