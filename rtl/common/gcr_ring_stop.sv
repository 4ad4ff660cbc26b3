// A stop on the register ring. Each frame spends one clk_ring cycle here: a
// request for another stop has its hop count lowered, a request for this stop
// is served. Writes are posted at once and reads are held until the core
// answers. Requests cross to the core registers through a toggle handshake
// whose payload registers stay unchanged until the answer has come back. Only
// a ring reset clears the toggles: while the core is in reset, the core side
// answers each request itself with the error bit, so neither side ever reads
// a toggle or an answer that the other has cleared under it.
module gcr_ring_stop #(
    parameter bit          BROADCAST = 1'b1,
    parameter logic [31:0] WRITABLE  = 32'h0,
    parameter logic [31:0] LOCKED    = 32'h0
) (
    input  logic        clk_ring,
    input  logic        ring_reset_n,
    input  logic        ring_in_valid,
    input  logic [47:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [47:0] ring_out_data,

    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_mode,
    output logic        reg_request,
    output logic        reg_write,
    output logic [9:0]  reg_address,
    output logic [31:0] reg_write_data,
    input  logic        reg_ack,
    input  logic [31:0] reg_read_data,
    input  logic        reg_error,
    input  logic        lock_request,
    output logic        lock_granted
);

    localparam logic [2:0] WRITE_HOLD = 3'd5;

    // Reset views across the bridge
    logic core_view_sync_n;
    logic ring_view_sync_n;
    logic core_view_n;
    logic ring_view_n;
    logic ring_stage_reset_n;
    logic bridge_core_reset_n;

    gcr_reset_sync u_core_view (
        .clk         (clk_ring),
        .reset_in_n  (reset_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_view_sync_n)
    );

    gcr_reset_sync u_ring_view (
        .clk         (clk),
        .reset_in_n  (ring_reset_n),
        .scan_mode   (scan_mode),
        .reset_out_n (ring_view_sync_n)
    );

    // Registered copies. The ring reset and both views can assert at any point
    // of a cycle, so the ring stage and the bridge take them at an edge, and
    // every register of a side sees the same value there.
    always_ff @(posedge clk_ring) begin
        ring_stage_reset_n <= ring_reset_n;
        core_view_n <= core_view_sync_n;
    end

    always_ff @(posedge clk) begin
        ring_view_n <= ring_view_sync_n;
    end

    assign bridge_core_reset_n = reset_n & ring_view_n;

    // Frame fields
    logic        in_response;
    logic        in_write;
    logic [2:0]  in_hops;
    logic [9:0]  in_address;
    logic [31:0] in_data;

    assign in_response = ring_in_data[47];
    assign in_write = ring_in_data[45];
    assign in_hops = ring_in_data[44:42];
    assign in_address = ring_in_data[41:32];
    assign in_data = ring_in_data[31:0];

    // Ring side state
    logic        holding;
    logic        read_failed;
    logic [2:0]  write_hold;
    logic        lock_held;
    logic        request_toggle;
    logic        ack_toggle_ring;
    logic        lock_request_ring;
    logic        pending;
    logic        busy;

    // Core side state
    logic        request_toggle_core;
    logic        request_taken;
    logic        waiting;
    logic        ack_toggle;
    logic [31:0] answer_data;
    logic        answer_error;
    logic        refuse;
    logic        answer;

    assign pending = request_toggle != ack_toggle_ring;
    assign busy = holding | (write_hold != 3'd0) | pending;

    // Serve decision
    logic request;
    logic broadcast;
    logic addressed;
    logic writable;
    logic write_refused;
    logic read_refused;
    logic accept_write;
    logic accept_read;
    logic read_done;

    assign request = ring_in_valid & !in_response;
    assign broadcast = BROADCAST & (in_hops == 3'd7);
    assign addressed = request & ((in_hops == 3'd0) | broadcast);
    assign writable = (in_address[9:5] == 5'd0) & WRITABLE[in_address[4:0]];
    assign write_refused = busy | !core_view_n | !writable | (LOCKED[in_address[4:0]] & lock_held);
    assign read_refused = busy | !core_view_n;
    assign accept_write = addressed & in_write & !write_refused;
    assign accept_read = addressed & !in_write & !broadcast & !read_refused;
    assign read_done = holding & (read_failed | !core_view_n | !pending);

    // Frame passed on
    logic [47:0] pass_frame;
    logic [47:0] return_frame;
    logic        return_error;

    always_comb begin
        pass_frame = ring_in_data;
        if (addressed && broadcast) begin
            // a broadcast keeps its response bit clear so that every lane sees it
            if (!in_write || write_refused) begin
                pass_frame[46] = 1'b1;
            end
        end else if (addressed) begin
            pass_frame[47] = 1'b1;
            if (in_write && write_refused) begin
                pass_frame[46] = 1'b1;
            end else if (!in_write && read_refused) begin
                pass_frame[46] = 1'b1;
                pass_frame[31:0] = 32'd0;
            end
        end else if (request && in_hops != 3'd7) begin
            pass_frame[44:42] = in_hops - 3'd1;
        end
    end

    assign return_error = read_failed | !core_view_n | answer_error;

    always_comb begin
        return_frame = {1'b1, return_error, 1'b0, 3'd0, reg_address, answer_data};
        if (return_error) begin
            return_frame[31:0] = 32'd0;
        end
    end

    // A frame forwarded before the reset copy fell is not shown after it
    logic frame_valid;

    assign ring_out_valid = frame_valid & ring_stage_reset_n;

    // Ring stage
    always_ff @(posedge clk_ring) begin
        if (!ring_stage_reset_n) begin
            frame_valid <= 1'b0;
            ring_out_data <= '0;
            holding <= 1'b0;
            read_failed <= 1'b0;
            write_hold <= 3'd0;
        end else begin
            if (ring_in_valid && !accept_read) begin
                frame_valid <= 1'b1;
                ring_out_data <= pass_frame;
            end else if (!ring_in_valid && read_done) begin
                frame_valid <= 1'b1;
                ring_out_data <= return_frame;
            end else begin
                frame_valid <= 1'b0;
            end

            // a held read goes back on the ring in the first cycle without a frame
            if (accept_read) begin
                holding <= 1'b1;
            end else if (!ring_in_valid && read_done) begin
                holding <= 1'b0;
            end

            if (accept_read || (!ring_in_valid && read_done)) begin
                read_failed <= 1'b0;
            end else if (holding && !core_view_n) begin
                read_failed <= 1'b1;
            end

            if (accept_write) begin
                write_hold <= WRITE_HOLD;
            end else if (write_hold != 3'd0) begin
                write_hold <= write_hold - 3'd1;
            end
        end
    end

    // Request payload, held until the next request. It has no reset, because
    // the core side may still read it after the ring stage has taken a reset.
    always_ff @(posedge clk_ring) begin
        if (accept_write || accept_read) begin
            reg_write <= in_write;
            reg_address <= in_address;
            reg_write_data <= in_data;
        end
    end

    always_ff @(posedge clk_ring) begin
        if (!ring_stage_reset_n) begin
            request_toggle <= 1'b0;
        end else if (accept_write || accept_read) begin
            request_toggle <= !request_toggle;
        end
    end

    gcr_sync u_ack_sync (
        .clk      (clk_ring),
        .data_in  (ack_toggle),
        .data_out (ack_toggle_ring)
    );

    // Table lock: granted only once every accepted write has reached the core
    gcr_sync u_lock_request_sync (
        .clk      (clk_ring),
        .data_in  (lock_request),
        .data_out (lock_request_ring)
    );

    always_ff @(posedge clk_ring) begin
        if (!core_view_n) begin
            lock_held <= 1'b0;
        end else if (!lock_request_ring) begin
            lock_held <= 1'b0;
        end else if (!pending && !accept_write) begin
            lock_held <= 1'b1;
        end
    end

    gcr_sync u_lock_granted_sync (
        .clk      (clk),
        .data_in  (lock_held),
        .data_out (lock_granted)
    );

    // Core side of the handshake
    gcr_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_toggle),
        .data_out (request_toggle_core)
    );

    // A ring reset reaches this side before the cleared toggle does, so no
    // request is passed on while either side is in reset.
    assign reg_request = bridge_core_reset_n & (request_toggle_core != request_taken) & !waiting;

    // Core in reset: a request taken or arriving is answered here with the error bit
    assign refuse = !reset_n & (waiting | (request_toggle_core != request_taken));
    assign answer = refuse | (reset_n & reg_ack);

    always_ff @(posedge clk) begin
        if (!ring_view_n) begin
            request_taken <= 1'b0;
            waiting <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            if (reg_request || refuse) begin
                request_taken <= request_toggle_core;
            end

            if (answer) begin
                waiting <= 1'b0;
            end else if (reg_request) begin
                waiting <= 1'b1;
            end

            if (answer) begin
                ack_toggle <= !ack_toggle;
            end
        end
    end

    // Answer payload, held until the next answer; no reset, as for the request
    always_ff @(posedge clk) begin
        if (ring_view_n && answer) begin
            answer_data <= refuse ? 32'd0 : reg_read_data;
            answer_error <= refuse | reg_error;
        end
    end

endmodule
