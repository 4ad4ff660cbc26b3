// Self-checking testbench of one lane
module gcr_lane_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import gcr_tb_pkg::*;

    localparam int SOURCE_DEPTH = 1 << 16;
    localparam int RESULT_DEPTH = 1 << 12;
    localparam int MAX_UNITS = 1 << 10;
    localparam real LANE_BYTES_PER_CYCLE = 0.25;

    // Clocks and resets
    real core_period_ns;
    logic clk_core;
    logic clk_ring;
    logic rst_core_n;

    // With scan_mode at 1 the reset synchronizers pass the reset pins straight through
    logic scan_mode;
    int scan_mode_value;

    initial begin
        if (!$value$plusargs("scan_mode=%d", scan_mode_value)) begin
            scan_mode_value = 0;
        end
        scan_mode = scan_mode_value != 0;
    end
    logic rst_ring_n;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 0.7407;
        end
        clk_core = 1'b0;
        #0.113;
        forever begin
            #(core_period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        clk_ring = 1'b0;
        #1.917;
        forever begin
            #2.5;
            clk_ring = ~clk_ring;
        end
    end

    // Design
    logic        src_valid;
    logic        src_ready;
    logic [63:0] src_data;
    logic        src_last;
    logic        dst_valid;
    logic        dst_ready;
    logic [63:0] dst_data;
    logic        dst_last;
    logic        res_valid;
    logic        res_ready;
    logic [63:0] res_desc;
    logic        ring_in_valid;
    logic [47:0] ring_in_data;
    logic        ring_out_valid;
    logic [47:0] ring_out_data;
    logic [7:0]  scan_out;

    gcr_lane dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .src_valid      (src_valid),
        .src_ready      (src_ready),
        .src_data       (src_data),
        .src_last       (src_last),
        .dst_valid      (dst_valid),
        .dst_ready      (dst_ready),
        .dst_data       (dst_data),
        .dst_last       (dst_last),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_desc       (res_desc),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (scan_mode),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    gcr_tb_ring_master u_ring (
        .clk_ring       (clk_ring),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Errors and the end of a run
    int errors;
    int checks;

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endtask

    task automatic finish_run();
        $display("checks %0d, errors %0d", checks, errors);
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Vectors
    string case_name;
    string test_name;
    int seed;
    int stall_percent;
    logic [67:0]  source_words [0:SOURCE_DEPTH - 1];
    logic [67:0]  expected_words [0:SOURCE_DEPTH - 1];
    logic [63:0]  expected_results [0:RESULT_DEPTH - 1];
    logic [127:0] table_rows [0:256];
    logic [31:0]  escape_entries [0:4];
    int source_count;
    int unit_count;
    int unit_first_word [0:MAX_UNITS];
    int unit_of_word [0:SOURCE_DEPTH - 1];
    // Expected bodies of a unit: first word and length of the final body, and of a coded prefix
    int body_first [0:MAX_UNITS - 1];
    int body_words [0:MAX_UNITS - 1];
    int prefix_first [0:MAX_UNITS - 1];
    int prefix_words [0:MAX_UNITS - 1];

    function automatic string case_file(input string name);
        return {"tests/cases/", case_name, "/", name};
    endfunction

    function automatic logic [31:0] body_crc(input int first, input int words);
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        for (int index = 0; index < words; index++) begin
            crc = crc32_word(crc, expected_words[1 + first + index][63:0]);
        end
        return ~crc;
    endfunction

    task automatic load_vectors();
        int expected_count;
        int next_body;
        int body_start [$];
        int body_length [$];

        $readmemh(case_file("src.hex"), source_words);
        $readmemh(case_file("dst.hex"), expected_words);
        $readmemh(case_file("res.hex"), expected_results);
        $readmemh(case_file("table.hex"), table_rows);
        $readmemh(case_file("escape.hex"), escape_entries);
        source_count = int'(source_words[0]);
        unit_count = int'(expected_results[0]);
        expected_count = int'(expected_words[0]);
        if ($isunknown({source_words[0], expected_results[0], table_rows[0], escape_entries[0]}) || source_count == 0
            || unit_count == 0 || int'(table_rows[0]) != 256 || int'(escape_entries[0]) != 4) begin
            fail({"vectors missing or short for case ", case_name});
            finish_run();
        end

        // Unit boundaries
        begin
            int unit;
            unit = 0;
            unit_first_word[0] = 0;
            for (int index = 0; index < source_count; index++) begin
                unit_of_word[index] = unit;
                if (source_words[1 + index][64]) begin
                    unit++;
                    unit_first_word[unit] = index + 1;
                end
            end
            if (unit != unit_count) begin
                fail($sformatf("src.hex holds %0d units and res.hex %0d", unit, unit_count));
            end
        end

        // Split the expected dst words into bodies
        begin
            int start;
            start = 0;
            for (int index = 0; index < expected_count; index++) begin
                if (expected_words[1 + index][64]) begin
                    body_start.push_back(start);
                    body_length.push_back(index + 1 - start);
                    start = index + 1;
                end
            end
        end

        // A stored unit may be preceded by a coded prefix, told apart by the CRC of a stored body
        next_body = 0;
        for (int unit = 0; unit < unit_count; unit++) begin
            logic [63:0] result;
            result = expected_results[1 + unit];
            body_words[unit] = 0;
            prefix_words[unit] = 0;
            if (result[49:48] != 2'd0) begin
                continue;
            end
            if (next_body >= body_start.size()) begin
                fail("dst.hex holds fewer bodies than res.hex needs");
                break;
            end
            if (result[47] && body_crc(body_start[next_body], body_length[next_body]) != result[31:0]) begin
                prefix_first[unit] = body_start[next_body];
                prefix_words[unit] = body_length[next_body];
                next_body++;
            end
            body_first[unit] = body_start[next_body];
            body_words[unit] = body_length[next_body];
            next_body++;
        end
        if (next_body != body_start.size()) begin
            fail("dst.hex holds bodies that no unit takes");
        end
        $display("case %s: %0d units, %0d source words", case_name, unit_count, source_count);
    endtask

    // Source of host units
    bit source_enable;
    int source_next;
    int source_stop;
    int source_stall;
    int units_in_flight [$];
    int units_started;

    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            src_valid <= #(DRIVE_DELAY) 1'b0;
        end else begin
            bit taken;
            taken = src_valid && src_ready === 1'b1;
            if (taken) begin
                if (source_next == unit_first_word[unit_of_word[source_next]]) begin
                    units_in_flight.push_back(unit_of_word[source_next]);
                    units_started++;
                end
                source_next++;
            end
            if (!src_valid || taken) begin
                if (source_enable && source_next < source_stop && $urandom_range(99) >= source_stall) begin
                    src_valid <= #(DRIVE_DELAY) 1'b1;
                    src_data <= #(DRIVE_DELAY) source_words[1 + source_next][63:0];
                    src_last <= #(DRIVE_DELAY) source_words[1 + source_next][64];
                end else begin
                    src_valid <= #(DRIVE_DELAY) 1'b0;
                end
            end
        end
    end

    // Sends units first to last - 1 and returns at once
    task automatic start_units(input int first, input int last, input int stall);
        @(negedge clk_core);
        source_enable = 1'b0;
        source_stall = stall;
        source_next = unit_first_word[first];
        source_stop = unit_first_word[last];
        source_enable = 1'b1;
    endtask

    // Stops the source at a word, with the unit of that word left in flight
    task automatic hold_source_at(input int word);
        @(negedge clk_core);
        source_stop = word;
    endtask

    // Sink with random back-pressure
    int sink_stall;
    logic [64:0] received [$];
    int results_seen;
    int stored_results;
    int failed_results;
    longint cycle;
    longint first_result_cycle;
    longint last_result_cycle;
    int results_counted;

    initial begin
        cycle = 0;
        sink_stall = 0;
    end

    // With +sink_hold=N, dst_ready also stays low for N cycles in every 4 N, long enough to fill the output FIFO
    int sink_hold;

    // With sink_period at N, dst_ready is 1 in one cycle of every N instead
    int sink_period;

    always @(posedge clk_core) begin
        bit holding;
        bit ready;
        cycle <= cycle + 1;
        holding = sink_hold != 0 && cycle % longint'(4 * sink_hold) >= longint'(3 * sink_hold);
        ready = $urandom_range(99) >= sink_stall && !holding;
        if (sink_period != 0) begin
            ready = cycle % longint'(sink_period) == 0;
        end
        dst_ready <= #(DRIVE_DELAY) ready;
        res_ready <= #(DRIVE_DELAY) $urandom_range(99) >= sink_stall;
    end

    task automatic compare_result(input logic [63:0] result);
        int unit;
        int bodies;
        int body_start [$];
        int body_length [$];
        logic [63:0] expected;

        checks++;
        if (units_in_flight.size() == 0) begin
            fail($sformatf("result %h with no unit in flight", result));
            received.delete();
            return;
        end
        unit = units_in_flight.pop_front();
        expected = expected_results[1 + unit];
        if (result !== expected) begin
            fail($sformatf("unit %0d: result %h, expected %h", unit, result, expected));
        end

        // Bodies sent since the previous result
        begin
            int start;
            start = 0;
            foreach (received[index]) begin
                if (received[index][64]) begin
                    body_start.push_back(start);
                    body_length.push_back(index + 1 - start);
                    start = index + 1;
                end
            end
            if (start != received.size()) begin
                fail($sformatf("unit %0d: result before the end of its body", unit));
            end
        end
        bodies = body_start.size();
        if (body_words[unit] == 0) begin
            if (bodies != 0) begin
                fail($sformatf("unit %0d: failed unit sent %0d bodies", unit, bodies));
            end
        end else if (bodies != (prefix_words[unit] != 0 ? 2 : 1)) begin
            fail($sformatf("unit %0d: %0d bodies, expected %0d", unit, bodies, prefix_words[unit] != 0 ? 2 : 1));
        end else begin
            int last_start;
            last_start = body_start[bodies - 1];
            if (body_length[bodies - 1] != body_words[unit]) begin
                fail($sformatf("unit %0d: body of %0d words, expected %0d", unit, body_length[bodies - 1], body_words[unit]));
            end else begin
                for (int index = 0; index < body_words[unit]; index++) begin
                    if (received[last_start + index][63:0] !== expected_words[1 + body_first[unit] + index][63:0]) begin
                        fail($sformatf("unit %0d: body word %0d is %h, expected %h", unit, index,
                                       received[last_start + index][63:0], expected_words[1 + body_first[unit] + index][63:0]));
                        break;
                    end
                end
            end

            // The coded prefix is fixed by the stream up to bit 32,760, the first 511 words
            if (bodies == 2) begin
                if (body_length[0] < 512 || body_length[0] > 513) begin
                    fail($sformatf("unit %0d: coded prefix of %0d words", unit, body_length[0]));
                end
                for (int index = 0; index < 511; index++) begin
                    if (received[index][63:0] !== expected_words[1 + prefix_first[unit] + index][63:0]) begin
                        fail($sformatf("unit %0d: prefix word %0d differs", unit, index));
                        break;
                    end
                end
            end
        end
        received.delete();
        $display("unit %0d: result %h at cycle %0d", unit, result, cycle);

        results_seen++;
        if (result[49:48] == 2'd0) begin
            stored_results += int'(result[47]);
        end else begin
            failed_results++;
        end
        if (results_counted == 0) begin
            first_result_cycle = cycle;
        end
        last_result_cycle = cycle;
        results_counted++;
    endtask

    // Port rules: valid and payload held until taken, nothing offered or taken in reset
    logic        last_dst_valid;
    logic        last_dst_ready;
    logic [64:0] last_dst;
    logic        last_res_valid;
    logic        last_res_ready;
    logic [63:0] last_res;
    logic [2:0]  core_reset_edges;
    int          core_pin_edges;
    int          cycles_since_release;
    int          release_cycles;

    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            // Judged from the third edge after the pin falls. A pin low from time 0 has no edge
            // of its own, so the synchronizer takes it only at the first clock edge and the
            // registers reset at the third. Such a reset is judged from the fourth.
            if (core_pin_edges >= 0 ? &core_reset_edges[1:0] : &core_reset_edges) begin
                if (src_ready !== 1'b0 || dst_valid !== 1'b0 || res_valid !== 1'b0) begin
                    fail("lane offers or takes a transfer in core reset");
                end
            end

            // The lane may take a word at the first edge after the pin falls, never from the second.
            // A pin low from time 0 never fell, so the power-on is judged by the check above.
            if (core_pin_edges >= 0) begin
                core_pin_edges++;
            end
            if (core_pin_edges >= 2 && src_ready !== 1'b0) begin
                fail($sformatf("src_ready 1 at clk_core edge %0d after rst_core_n fell", core_pin_edges));
            end
            core_reset_edges <= {core_reset_edges[1:0], 1'b1};
            received.delete();
            units_in_flight.delete();
            cycles_since_release <= 0;
            last_dst_valid <= 1'b0;
            last_res_valid <= 1'b0;
        end else begin
            core_reset_edges <= 3'b000;
            core_pin_edges = 0;
            cycles_since_release <= cycles_since_release + 1;
            if (src_ready === 1'b1 && cycles_since_release < release_cycles) begin
                fail($sformatf("src_ready %0d cycles after core reset", cycles_since_release));
                release_cycles = 0;
            end
            if (last_dst_valid && !last_dst_ready && (dst_valid !== 1'b1 || {dst_last, dst_data} !== last_dst)) begin
                fail("dst changed while waiting for dst_ready");
            end
            if (last_res_valid && !last_res_ready && (res_valid !== 1'b1 || res_desc !== last_res)) begin
                fail("res changed while waiting for res_ready");
            end
            if (dst_valid === 1'b1 && dst_ready) begin
                received.push_back({dst_last, dst_data});
            end
            if (res_valid === 1'b1 && res_ready) begin
                compare_result(res_desc);
            end
            last_dst_valid <= dst_valid === 1'b1;
            last_dst_ready <= dst_ready;
            last_dst <= {dst_last, dst_data};
            last_res_valid <= res_valid === 1'b1;
            last_res_ready <= res_ready;
            last_res <= res_desc;
        end
    end

    // Ring accesses
    logic [1:0] ring_reset_edges;

    always @(posedge clk_ring) begin
        if (rst_ring_n !== 1'b1 && &ring_reset_edges && ring_out_valid !== 1'b0) begin
            fail("ring_out_valid during ring reset");
        end
        ring_reset_edges <= {ring_reset_edges[0], rst_ring_n !== 1'b1};
    end

    task automatic ring_read(input logic [9:0] address, output logic [31:0] data, output bit refused);
        logic [47:0] response;
        bit arrived;
        u_ring.access(1'b0, 0, address, 32'h0, response, arrived);
        checks++;
        if (!arrived) begin
            fail($sformatf("read of %h never returned", address));
        end else if (!response[FRAME_RESPONSE] || response[41:32] != address || response[FRAME_WRITE]) begin
            fail($sformatf("read of %h returned as %h", address, response));
        end else if (response[FRAME_ERROR] && response[31:0] != 32'h0) begin
            fail($sformatf("refused read of %h returned data %h", address, response[31:0]));
        end
        data = response[31:0];
        refused = response[FRAME_ERROR];
    endtask

    task automatic expect_read(input logic [9:0] address, input logic [31:0] value, input logic [31:0] mask);
        logic [31:0] data;
        bit refused;
        ring_read(address, data, refused);
        if (refused) begin
            fail($sformatf("read of %h refused", address));
        end else if ((data & mask) !== (value & mask)) begin
            fail($sformatf("register %h reads %h, expected %h", address, data & mask, value & mask));
        end
    endtask

    task automatic expect_refused_read(input logic [9:0] address);
        logic [31:0] data;
        bit refused;
        ring_read(address, data, refused);
        if (!refused) begin
            fail($sformatf("read of %h was not refused", address));
        end
    endtask

    task automatic ring_write(input int hops, input logic [9:0] address, input logic [31:0] value, input bit refusal_expected);
        logic [47:0] response;
        logic [47:0] sent;
        bit arrived;
        sent = ring_frame(1'b1, hops, address, value);
        u_ring.access(1'b1, hops, address, value, response, arrived);
        checks++;
        if (!arrived) begin
            fail($sformatf("write of %h never returned", address));
        end else if (response[FRAME_ERROR] != refusal_expected || response[45:32] != sent[45:32]
                     || !refusal_expected && response[31:0] != sent[31:0]) begin
            fail($sformatf("write of %h to %h returned as %h", value, address, response));
        end else if (response[FRAME_RESPONSE] != (hops != HOPS_BROADCAST)) begin
            fail($sformatf("write to %h with hops %0d returned with response bit %b", address, hops, response[FRAME_RESPONSE]));
        end
    endtask

    // Writes several registers at the stop's pace and checks that none was refused
    task automatic ring_write_stream(input int hops, input logic [9:0] addresses [$], input logic [31:0] values [$]);
        logic [47:0] responses [$];
        int lost;
        u_ring.write_stream(hops, addresses, values, responses, lost);
        checks++;
        if (lost != 0) begin
            fail($sformatf("%0d of %0d ring writes never returned", lost, addresses.size()));
        end
        foreach (responses[index]) begin
            if (responses[index][FRAME_ERROR] || responses[index][41:32] != addresses[index]
                || responses[index][31:0] != values[index]
                || responses[index][FRAME_RESPONSE] != (hops != HOPS_BROADCAST)) begin
                fail($sformatf("ring write %0d to %h returned as %h", index, addresses[index], responses[index]));
                break;
            end
        end
    endtask

    task automatic load_escapes(input int hops);
        logic [9:0] addresses [$];
        logic [31:0] values [$];
        for (int code = 0; code < 4; code++) begin
            addresses.push_back(LANE_ESC0 + 10'(code));
            values.push_back(escape_entries[1 + code]);
        end
        ring_write_stream(hops, addresses, values);
    endtask

    task automatic load_table(input int hops);
        logic [9:0] addresses [$];
        logic [31:0] values [$];
        addresses.push_back(LANE_ENC_ROW);
        values.push_back(32'h0);
        for (int row = 0; row < 256; row++) begin
            for (int code = 0; code < 4; code++) begin
                addresses.push_back(LANE_ENC_DATA0 + 10'(code));
                values.push_back(table_rows[1 + row][32 * code +: 32]);
            end
        end
        ring_write_stream(hops, addresses, values);
        load_escapes(hops);
    endtask

    task automatic check_table_row(input int row);
        ring_write(0, LANE_ENC_ROW, 32'(row), 1'b0);
        ring_write(0, LANE_ENC_READ, 32'h0, 1'b0);
        for (int code = 0; code < 4; code++) begin
            expect_read(LANE_ENC_DATA0 + 10'(code), table_rows[1 + row][32 * code +: 32], 32'hFFFFFFFF);
        end
    endtask

    // Resets
    task automatic pulse_resets(input bit core, input bit ring);
        if (core) begin
            rst_core_n = 1'b0;
        end
        if (ring) begin
            rst_ring_n = 1'b0;
        end
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
    endtask

    task automatic power_on();
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        #(RESET_NS + 3.0);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        wait_sweep();
    endtask

    // Waits until the sweep after a core reset has ended, as STATUS shows it
    task automatic wait_sweep();
        logic [31:0] status;
        bit refused;
        bit running_seen;
        int reads;
        reads = 0;
        running_seen = 1'b0;
        u_ring.idle(3);
        do begin
            ring_read(LANE_STATUS, status, refused);
            running_seen = running_seen || !refused && status[0];
            reads++;
        end while ((refused || status[0]) && reads < 40);
        checks++;
        if (refused || status[0]) begin
            fail("sweep still running 40 reads after core reset");
        end
        if (!running_seen) begin
            fail("STATUS never showed the sweep running after core reset");
        end
    endtask

    task automatic wait_results(input int count, input longint limit_cycles);
        longint start;
        int last_seen;
        longint last_change;
        start = cycle;
        last_seen = results_seen;
        last_change = cycle;
        while (results_seen < count) begin
            @(posedge clk_core);
            if (results_seen != last_seen) begin
                last_seen = results_seen;
                last_change = cycle;
            end
            if (cycle - last_change > limit_cycles) begin
                fail($sformatf("watchdog: %0d of %0d results after %0d cycles", results_seen, count, cycle - start));
                finish_run();
            end
        end
    endtask

    task automatic check_counters(input int units, input int stored, input int failed);
        expect_read(LANE_UNITS, 32'(units), 32'hFFFFFFFF);
        expect_read(LANE_STORED, 32'(stored), 32'hFFFFFFFF);
        expect_read(LANE_FAILED, 32'(failed), 32'hFFFFFFFF);
        expect_read(LANE_STATUS, 32'h0, 32'h3);
    endtask

    task automatic clear_tallies();
        results_seen = 0;
        stored_results = 0;
        failed_results = 0;
        units_started = 0;
    endtask

    // Runs every unit of the case and compares the results
    task automatic run_case(input int stall);
        clear_tallies();
        sink_stall = stall;
        start_units(0, unit_count, stall);
        wait_results(unit_count, 60000);
        check_counters(results_seen, stored_results, failed_results);
    endtask

    // Runs
    // A case of stored units reports its own figure and must still reach the lane target
    task automatic test_workload();
        real bytes_per_cycle;
        int stored_expected;
        stored_expected = 0;
        for (int unit = 0; unit < unit_count; unit++) begin
            stored_expected += int'(expected_results[1 + unit][47]);
        end
        if (stored_expected != 0 && stored_expected != unit_count) begin
            fail($sformatf("workload case holds %0d stored units of %0d", stored_expected, unit_count));
        end

        clear_tallies();
        results_counted = 0;
        sink_stall = 0;
        start_units(0, unit_count, 0);
        wait_results(unit_count, 60000);
        if (unit_count < 3) begin
            fail("workload needs three units or more");
        end else begin
            bytes_per_cycle = real'(UNIT_BYTES * (results_counted - 1)) / real'(last_result_cycle - first_result_cycle);
            checks++;
            if (stored_expected == 0) begin
                $display("FIGURE lane_bytes_per_cycle %0.4f", bytes_per_cycle);
            end else begin
                $display("FIGURE stored_lane_bytes_per_cycle %0.4f", bytes_per_cycle);
                if (bytes_per_cycle < LANE_BYTES_PER_CYCLE) begin
                    fail($sformatf("stored units at %0.4f bytes a cycle, below %0.2f", bytes_per_cycle, LANE_BYTES_PER_CYCLE));
                end
            end
        end
        check_counters(results_seen, stored_results, failed_results);
    endtask

    task automatic test_ring();
        logic [47:0] response;
        logic [47:0] second;
        bit arrived;
        int hold_unit;
        int hold_word;

        // Plain and refused accesses
        expect_read(LANE_ID, LANE_ID_VALUE, 32'hFFFFFFFF);
        expect_refused_read(10'h3FF);
        ring_write(0, LANE_UNITS, 32'h5, 1'b1);
        ring_write(0, 10'h3FE, 32'h5, 1'b1);

        // A frame for a later stop passes with one hop less
        u_ring.access(1'b0, 3, LANE_ID, 32'h1234, response, arrived);
        checks++;
        if (!arrived || response != ring_frame(1'b0, 2, LANE_ID, 32'h1234)) begin
            fail($sformatf("frame for a later stop returned as %h", response));
        end
        u_ring.access(1'b0, HOPS_BROADCAST, LANE_ID, 32'h0, response, arrived);
        checks++;
        if (!arrived || !response[FRAME_ERROR]) begin
            fail($sformatf("broadcast read returned as %h", response));
        end

        // Broadcast load, then rows read back
        load_table(HOPS_BROADCAST);
        for (int code = 0; code < 4; code++) begin
            expect_read(LANE_ESC0 + 10'(code), escape_entries[1 + code], 32'hFFFFFFFF);
        end
        check_table_row(0);
        check_table_row(93);
        check_table_row(255);

        // A second frame meets the stop busy with a read, then with a posted write
        @(posedge clk_ring);
        u_ring.flush();
        u_ring.send(ring_frame(1'b0, 0, LANE_UNITS, 32'h0));
        u_ring.send(ring_frame(1'b0, 0, LANE_ID, 32'h0));
        u_ring.wait_return(response, arrived);
        u_ring.wait_return(second, arrived);
        checks++;
        if (response[41:32] != LANE_ID) begin
            {response, second} = {second, response};
        end
        if (!response[FRAME_RESPONSE] || !response[FRAME_ERROR] || response[41:32] != LANE_ID) begin
            fail($sformatf("second read at a busy stop returned as %h", response));
        end
        if (!second[FRAME_RESPONSE] || second[FRAME_ERROR] || second[41:32] != LANE_UNITS || second[31:0] != 32'h0) begin
            fail($sformatf("first read at a busy stop returned as %h", second));
        end
        u_ring.idle(2);
        u_ring.send(ring_frame(1'b1, 0, LANE_ENC_ROW, 32'h21));
        u_ring.idle(2);
        u_ring.send(ring_frame(1'b0, 0, LANE_ID, 32'h0));
        u_ring.wait_return(response, arrived);
        u_ring.wait_return(second, arrived);
        checks++;
        if (!response[FRAME_RESPONSE] || response[FRAME_ERROR] || response[41:32] != LANE_ENC_ROW) begin
            fail($sformatf("posted write returned as %h", response));
        end
        if (!second[FRAME_RESPONSE] || !second[FRAME_ERROR] || second[41:32] != LANE_ID) begin
            fail($sformatf("read behind a posted write returned as %h", second));
        end
        u_ring.idle(8);
        expect_read(LANE_ENC_ROW, 32'h21, 32'hFF);
        expect_read(LANE_STATUS, 32'h0, 32'h3);

        // Table writes are refused while a unit is held in flight, and the units ahead of it finish without it
        clear_tallies();
        sink_stall = stall_percent;
        hold_unit = unit_count > 2 ? 2 : unit_count - 1;
        hold_word = unit_first_word[hold_unit] + 20;
        start_units(0, unit_count, stall_percent);
        hold_source_at(hold_word);
        while (source_next < hold_word) begin
            @(posedge clk_core);
        end
        wait_results(hold_unit, 60000);
        u_ring.idle(4);
        expect_read(LANE_STATUS, 32'h2, 32'h2);
        ring_write(0, LANE_ESC0, escape_entries[1], 1'b1);
        ring_write(0, LANE_ENC_DATA3, table_rows[1 + 33][127:96], 1'b1);
        ring_write(0, LANE_ENC_READ, 32'h0, 1'b1);
        expect_read(LANE_ENC_ROW, 32'h21, 32'hFF);
        expect_read(LANE_STATUS, 32'h2, 32'h2);
        @(negedge clk_core);
        source_stop = unit_first_word[unit_count];
        wait_results(unit_count, 60000);
        check_counters(results_seen, stored_results, failed_results);
        check_table_row(33);
        expect_read(LANE_ESC0, escape_entries[1], 32'hFFFFFFFF);

        // The last four units again, with the sink slower than the encoder. The output FIFO fills during
        // each no-match unit, and every word taken lets the encoder read the encode table for several
        // queued literals in a row, while code selection of the next unit waits for the same port.
        begin
            int units_before;
            int stored_before;
            int failed_before;
            int first_unit;
            int table_accesses;

            units_before = results_seen;
            stored_before = stored_results;
            failed_before = failed_results;
            first_unit = unit_count > 4 ? unit_count - 4 : 0;
            clear_tallies();
            sink_stall = 0;
            sink_period = 48;
            start_units(first_unit, unit_count, 0);

            // Table accesses from the ring meanwhile, refused with a unit in flight
            table_accesses = 0;
            fork
                wait_results(unit_count - first_unit, 150000);
                begin
                    while (results_seen < unit_count - first_unit - 1) begin
                        u_ring.idle(20);
                        expect_read(LANE_STATUS, 32'h2, 32'h2);
                        ring_write(0, LANE_ENC_READ, 32'h0, 1'b1);
                        ring_write(0, LANE_ENC_DATA3, table_rows[1 + 34][127:96], 1'b1);
                        expect_read(LANE_ENC_ROW, 32'h21, 32'hFF);
                        expect_read(LANE_ENC_DATA0 + 10'(table_accesses % 4), table_rows[1 + 33][32 * (table_accesses % 4) +: 32],
                                    32'hFFFFFFFF);
                        table_accesses++;
                    end
                end
            join
            sink_period = 0;
            checks++;
            if (table_accesses == 0) begin
                fail("no table access from the ring while the units ran");
            end
            $display("%0d rounds of table accesses while the last %0d units ran", table_accesses, unit_count - first_unit);
            check_counters(units_before + results_seen, stored_before + stored_results, failed_before + failed_results);
            check_table_row(33);
        end
    endtask

    // Core reset in mid-unit, a unit in the first cycle after the sweep
    task automatic test_core_reset();
        int reset_unit;
        int reset_word;
        logic [9:0] addresses [$];
        logic [31:0] values [$];
        logic [47:0] responses [$];
        int lost;

        clear_tallies();
        sink_stall = stall_percent;
        reset_unit = unit_count > 2 ? 2 : unit_count - 1;
        reset_word = unit_first_word[reset_unit] + (unit_first_word[reset_unit + 1] - unit_first_word[reset_unit]) / 2;
        start_units(0, unit_count, stall_percent);
        while (source_next < reset_word) begin
            @(posedge clk_core);
        end
        repeat ($urandom_range(40)) @(posedge clk_core);
        #0.21;
        rst_core_n = 1'b0;
        source_enable = 1'b0;
        u_ring.idle(1);
        expect_refused_read(LANE_UNITS);
        begin
            logic [47:0] response;
            bit arrived;
            u_ring.access(1'b1, 0, LANE_ESC0, 32'h0, response, arrived);
            checks++;
            if (!arrived || !response[FRAME_ERROR]) begin
                fail($sformatf("write during core reset returned as %h", response));
            end
        end
        #(RESET_NS);
        @(posedge clk_ring);
        #0.4;

        // Release, reload the escape entries during the sweep, offer the first unit at once
        rst_core_n = 1'b1;
        clear_tallies();
        start_units(0, unit_count, 0);
        u_ring.idle(2);
        for (int code = 0; code < 4; code++) begin
            addresses.push_back(LANE_ESC0 + 10'(code));
            values.push_back(escape_entries[1 + code]);
        end
        u_ring.write_stream(0, addresses, values, responses, lost);
        checks++;
        foreach (responses[index]) begin
            if (responses[index][FRAME_ERROR]) begin
                fail("escape entry refused during the sweep");
            end
        end
        if (lost != 0) begin
            fail("escape entries lost during the sweep");
        end
        wait (units_started > 0);
        $display("first unit taken %0d cycles after core reset", cycles_since_release);
        checks++;
        if (cycles_since_release < 256) begin
            fail("unit taken during the sweep");
        end
        @(negedge clk_core);
        source_stall = stall_percent;
        wait_results(unit_count, 60000);
        check_counters(results_seen, stored_results, failed_results);
    endtask

    // Core resets that fall just after a clk_core edge, with a word on src for the next edge and
    // src_ready 1. The lane may take that word at the next edge only if the logic behind the port
    // is not yet in reset there.
    task automatic test_core_reset_edge();
        int first_unit;
        int cut;
        first_unit = 0;
        cut = 0;
        clear_tallies();
        sink_stall = stall_percent;
        start_units(0, unit_count, stall_percent);
        for (int step = 0; step < 6; step++) begin
            longint start;
            bit offered;
            repeat (100 + $urandom_range(600)) @(posedge clk_core);
            start = cycle;
            offered = 1'b0;
            while (!offered && cycle - start < 20000) begin
                @(posedge clk_core);
                #(DRIVE_DELAY + 0.01 * real'(1 + $urandom_range(9)));
                offered = src_valid === 1'b1 && src_ready === 1'b1;
            end
            if (!offered) begin
                fail($sformatf("bench: step %0d found no word on offer with src_ready 1", step));
                finish_run();
            end
            rst_core_n = 1'b0;
            source_enable = 1'b0;
            cut++;
            $display("step %0d: core reset %0.3f ns after a clk_core edge, word %0d on offer with src_ready 1", step,
                     $realtime - core_rise_time, source_next);
            #(RESET_NS);
            rst_core_n = 1'b1;

            // The units from the next one on, after the sweep
            wait_sweep();
            load_escapes(0);
            first_unit = (first_unit + 1) % unit_count;
            clear_tallies();
            start_units(first_unit, unit_count, stall_percent);
        end
        checks++;
        wait_results(unit_count - first_unit, 60000);
        check_counters(results_seen, stored_results, failed_results);
    endtask

    // Time of the last clk_core rising edge
    realtime core_rise_time;

    always @(posedge clk_core) begin
        core_rise_time = $realtime;
    end

    // A ring reset that starts while a register write still crosses to the core drops the write
    // unless the request reaches the core registers at or before the reset's first clk_core edge, where
    // the core side takes the reset. The request passes two synchronizer flops in clk_core, so a reset
    // that starts before clk_core edge 1 or 2 after the stop took the write drops it, and one that
    // starts between edges 2 and 3 meets the request at edge 3, where the write completes.
    task automatic cut_crossing_write(input int before_edge);
        logic [31:0] old_row;
        logic [31:0] new_row;
        bit placed;
        realtime taken_time;

        old_row = 32'(8'h60 + 8'(before_edge));
        new_row = old_row ^ 32'hFF;
        placed = 1'b0;
        for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
            ring_write(0, LANE_ENC_ROW, old_row, 1'b0);

            // The stop takes the frame at the edge that ends the send
            @(posedge clk_ring);
            u_ring.flush();
            u_ring.send(ring_frame(1'b1, 0, LANE_ENC_ROW, new_row));
            taken_time = $realtime;

            // A clk_core edge at the same instant as the taking edge leaves the order open, so try another cycle
            #0.02;
            if (core_rise_time > taken_time - 0.01) begin
                u_ring.idle(8);
                continue;
            end
            repeat (before_edge - 1) @(posedge clk_core);
            if (before_edge > 1) begin
                #(core_period_ns / 4.0);
            end
            pulse_resets(1'b0, 1'b1);
            placed = 1'b1;
        end
        checks++;
        if (!placed) begin
            fail("bench: no ring cycle apart from a clk_core edge");
            return;
        end
        u_ring.idle(4);
        u_ring.flush();
        expect_read(LANE_ENC_ROW, before_edge > 2 ? new_row : old_row, 32'hFF);
    endtask

    // Ring reset in mid-traffic, an access in the first ring cycle after it
    task automatic test_ring_reset();
        bit polling;
        int reads;
        logic [47:0] response;
        bit arrived;

        clear_tallies();
        sink_stall = stall_percent;
        start_units(0, unit_count, stall_percent);
        polling = 1'b1;
        reads = 0;
        fork
            begin
                while (polling) begin
                    u_ring.access(1'b0, 0, LANE_UNITS, 32'h0, response, arrived);
                    reads++;
                end
            end
            begin
                while (results_seen < 1) begin
                    @(posedge clk_core);
                end
                repeat ($urandom_range(2000)) @(posedge clk_core);
                #0.37;
                pulse_resets(1'b0, 1'b1);
                polling = 1'b0;
            end
        join
        checks++;
        if (reads < 3) begin
            fail("no ring traffic before the ring reset");
        end

        // First cycle after release: served or lost, never wrong
        @(posedge clk_ring);
        u_ring.flush();
        u_ring.send(ring_frame(1'b0, 0, LANE_ID, 32'h0));
        u_ring.wait_return(response, arrived);
        if (arrived && response != (ring_frame(1'b0, 0, LANE_ID, LANE_ID_VALUE) | 48'h8000_0000_0000)) begin
            fail($sformatf("first read after the ring reset returned as %h", response));
        end
        expect_read(LANE_ID, LANE_ID_VALUE, 32'hFFFFFFFF);

        // A frame taken at the first three ring edges after release is lost, one at the fourth is served
        for (int edge_index = 1; edge_index <= 4; edge_index++) begin
            @(posedge clk_ring);
            #0.4;
            rst_ring_n = 1'b0;
            #(RESET_NS);
            @(posedge clk_ring);
            #1.0;
            u_ring.flush();
            rst_ring_n = 1'b1;
            if (edge_index == 1) begin
                u_ring.send_now(ring_frame(1'b0, 0, LANE_ID, 32'h0));
            end else begin
                u_ring.idle(edge_index - 1);
                u_ring.send(ring_frame(1'b0, 0, LANE_ID, 32'h0));
            end
            u_ring.wait_return(response, arrived);
            checks++;
            if (edge_index < 4 && arrived) begin
                fail($sformatf("frame at ring edge %0d after release returned as %h", edge_index, response));
            end
            if (edge_index == 4 && (!arrived || response != (ring_frame(1'b0, 0, LANE_ID, LANE_ID_VALUE) | 48'h8000_0000_0000))) begin
                fail($sformatf("frame at ring edge 4 after release returned as %h", response));
            end
        end
        for (int code = 0; code < 4; code++) begin
            expect_read(LANE_ESC0 + 10'(code), escape_entries[1 + code], 32'hFFFFFFFF);
        end

        // Writes cut by a ring reset in their crossing
        cut_crossing_write(1);
        cut_crossing_write(2);
        cut_crossing_write(3);
        wait_results(unit_count, 60000);
        check_counters(results_seen, stored_results, failed_results);
    endtask

    // Resets at their minimum length, alone and together, at every ring cycle of a register write
    task automatic test_reset_sweep();
        logic [31:0] row;
        logic [31:0] data;
        bit refused;
        bit core;
        bit ring;
        logic [31:0] old_row;
        int first_unit;

        old_row = 32'h0;
        first_unit = 0;
        clear_tallies();
        sink_stall = stall_percent;
        start_units(0, unit_count, stall_percent);
        for (int step = 0; step < 24; step++) begin
            core = (step % 3) != 1;
            ring = (step % 3) != 0;
            row = 32'(step + 1);

            // A register write crosses to the core while units stream in
            repeat (100 + $urandom_range(500)) @(posedge clk_core);
            @(posedge clk_ring);
            u_ring.flush();
            u_ring.send(ring_frame(1'b1, 0, LANE_ENC_ROW, row));
            u_ring.idle((step / 3) % 8);
            #($urandom_range(4900) / 1000.0);
            pulse_resets(core, ring);
            if (core) begin
                source_enable = 1'b0;
            end
            u_ring.idle(12);
            u_ring.flush();

            // The register holds the old or the new row, and a core reset restarts the units
            if (core) begin
                wait_sweep();
                load_escapes(0);
                old_row = 32'h0;
                first_unit = (first_unit + 1) % unit_count;
                clear_tallies();
                start_units(first_unit, unit_count, stall_percent);
            end
            ring_read(LANE_ENC_ROW, data, refused);
            if (refused || (data[7:0] != row[7:0] && data[7:0] != old_row[7:0])) begin
                fail($sformatf("step %0d: ENC_ROW reads %h after the reset, written %h over %h", step, data, row, old_row));
            end
            old_row = data;
            expect_read(LANE_ID, LANE_ID_VALUE, 32'hFFFFFFFF);
        end

        // The units since the last core reset run to the end
        wait_results(unit_count - first_unit, 60000);
        check_counters(results_seen, stored_results, failed_results);
    endtask

    // Run control
    initial begin
        errors = 0;
        checks = 0;
        release_cycles = 256;
        core_reset_edges = 3'b000;
        core_pin_edges = -1;
        ring_reset_edges = 2'b00;
        last_dst_valid = 1'b0;
        last_res_valid = 1'b0;
        cycles_since_release = 0;
        source_enable = 1'b0;
        source_next = 0;
        source_stop = 0;
        source_stall = 0;
        src_valid = 1'b0;
        src_data = '0;
        src_last = 1'b0;
        results_counted = 0;
        clear_tallies();
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "lane_basic";
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "case";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("stall=%d", stall_percent)) begin
            stall_percent = 0;
        end
        if (!$value$plusargs("sink_hold=%d", sink_hold)) begin
            sink_hold = 0;
        end
        sink_period = 0;
        void'($urandom(seed));
        $display("lane bench: case %s, test %s, seed %0d, stall %0d%%, clk_core %0.4f ns",
                 case_name, test_name, seed, stall_percent, core_period_ns);
        load_vectors();
        power_on();
        expect_read(LANE_ID, LANE_ID_VALUE, 32'hFFFFFFFF);
        expect_read(LANE_STATUS, 32'h0, 32'h3);
        if (test_name != "ring") begin
            load_table(0);
        end
        case (test_name)
            "case": run_case(stall_percent);
            "workload": test_workload();
            "ring": test_ring();
            "core_reset": test_core_reset();
            "ring_reset": test_ring_reset();
            "reset_sweep": test_reset_sweep();
            "core_reset_edge": test_core_reset_edge();
            default: fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

    // Overall watchdog
    initial begin
        real limit_us;
        if (!$value$plusargs("timeout_us=%f", limit_us)) begin
            limit_us = 1000.0;
        end
        #(limit_us * 1000.0);
        fail("watchdog: run did not finish");
        finish_run();
    end

endmodule
