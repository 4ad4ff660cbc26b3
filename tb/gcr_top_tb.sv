// Self-checking testbench of the engine
module gcr_top_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import gcr_tb_pkg::*;

    localparam int MEMORY_DEPTH = 1 << 16;
    localparam int PAGE_DEPTH = 1 << 16;
    localparam int COMMAND_DEPTH = 1 << 10;
    localparam int RECORD_DEPTH = 1 << 14;
    localparam int ISSUE_DEPTH = 1 << 10;
    localparam int LANES = 4;

    // Copies of a command write their pages this far above the original's
    localparam logic [39:0] COPY_OFFSET = 40'h00_1000_0000;
    localparam int MAX_COPY = 126;

    // Clocks and resets
    real core_period_ns;
    logic clk_core;
    logic clk_fab;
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
    logic rst_fab_n;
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
        clk_fab = 1'b0;
        #0.291;
        forever begin
            #0.5;
            clk_fab = ~clk_fab;
        end
    end

    initial begin
        clk_ring = 1'b0;
        #1.613;
        forever begin
            #2.5;
            clk_ring = ~clk_ring;
        end
    end

    // Design
    logic         cmd_valid;
    logic         cmd_ready;
    logic [127:0] cmd_desc;
    logic         cpl_valid;
    logic         cpl_ready;
    logic [63:0]  cpl_desc;
    logic [3:0]   m_axi_awid;
    logic [39:0]  m_axi_awaddr;
    logic [7:0]   m_axi_awlen;
    logic [2:0]   m_axi_awsize;
    logic [1:0]   m_axi_awburst;
    logic         m_axi_awvalid;
    logic         m_axi_awready;
    logic [255:0] m_axi_wdata;
    logic [31:0]  m_axi_wstrb;
    logic         m_axi_wlast;
    logic         m_axi_wvalid;
    logic         m_axi_wready;
    logic [3:0]   m_axi_bid;
    logic [1:0]   m_axi_bresp;
    logic         m_axi_bvalid;
    logic         m_axi_bready;
    logic [3:0]   m_axi_arid;
    logic [39:0]  m_axi_araddr;
    logic [7:0]   m_axi_arlen;
    logic [2:0]   m_axi_arsize;
    logic [1:0]   m_axi_arburst;
    logic         m_axi_arvalid;
    logic         m_axi_arready;
    logic [3:0]   m_axi_rid;
    logic [255:0] m_axi_rdata;
    logic [1:0]   m_axi_rresp;
    logic         m_axi_rlast;
    logic         m_axi_rvalid;
    logic         m_axi_rready;
    logic         ring_in_valid;
    logic [47:0]  ring_in_data;
    logic         ring_out_valid;
    logic [47:0]  ring_out_data;
    logic [7:0]   scan_out;

    gcr_top dut (
        .clk_core       (clk_core),
        .clk_fab        (clk_fab),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_fab_n      (rst_fab_n),
        .rst_ring_n     (rst_ring_n),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_desc       (cmd_desc),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_desc       (cpl_desc),
        .m_axi_awid     (m_axi_awid),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awsize   (m_axi_awsize),
        .m_axi_awburst  (m_axi_awburst),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (m_axi_awready),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wstrb    (m_axi_wstrb),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (m_axi_wready),
        .m_axi_bid      (m_axi_bid),
        .m_axi_bresp    (m_axi_bresp),
        .m_axi_bvalid   (m_axi_bvalid),
        .m_axi_bready   (m_axi_bready),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (scan_mode),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    gcr_tb_axi_memory u_memory (
        .clk_fab        (clk_fab),
        .rst_core_n     (rst_core_n),
        .rst_fab_n      (rst_fab_n),
        .rst_ring_n     (rst_ring_n),
        .m_axi_awid     (m_axi_awid),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awsize   (m_axi_awsize),
        .m_axi_awburst  (m_axi_awburst),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (m_axi_awready),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wstrb    (m_axi_wstrb),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (m_axi_wready),
        .m_axi_bid      (m_axi_bid),
        .m_axi_bresp    (m_axi_bresp),
        .m_axi_bvalid   (m_axi_bvalid),
        .m_axi_bready   (m_axi_bready),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready)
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
        if (errors <= 60) begin
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endtask

    task automatic finish_run();
        check_headers();
        errors += u_memory.errors;
        $display("checks %0d, errors %0d, write bursts %0d, read bursts %0d", checks, errors,
                 u_memory.bursts, u_memory.read_bursts);
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Vectors
    string case_name;
    string cases_dir;
    string test_name;
    int seed;
    int stall_percent;
    logic [295:0] memory_beats [0:MEMORY_DEPTH - 1];
    logic [295:0] page_beats [0:PAGE_DEPTH - 1];
    logic [127:0] source_commands [0:COMMAND_DEPTH];
    logic [63:0]  expected_records [0:RECORD_DEPTH];
    logic [127:0] table_rows [0:256];
    logic [31:0]  escape_entries [0:4];
    int source_count;
    int record_count;
    int page_beat_count;
    logic [255:0] expected_page [logic [34:0]];
    bit           expected_header [logic [35:0]];

    // Expected records of each source command, in order
    int expected_first [0:COMMAND_DEPTH - 1];
    int expected_total [0:COMMAND_DEPTH - 1];
    int expected_order [0:RECORD_DEPTH - 1];

    function automatic string case_file(input string name);
        return {cases_dir, "/", case_name, "/", name};
    endfunction

    function automatic logic [39:0] command_base(input logic [127:0] desc);
        return {desc[89:64], 14'h0};
    endfunction

    function automatic logic [15:0] command_tag(input logic [127:0] desc);
        return desc[111:96];
    endfunction

    // Source command whose pages hold the address: the one with the nearest base below it
    function automatic int source_of_page(input logic [39:0] address);
        int owner;
        owner = -1;
        for (int command = 0; command < source_count; command++) begin
            logic [39:0] base;
            base = command_base(source_commands[1 + command]);
            if (base <= address && (owner < 0 || base > command_base(source_commands[1 + owner]))) begin
                owner = command;
            end
        end
        return owner;
    endfunction

    function automatic logic [7:0] expected_byte(input logic [39:0] address);
        logic [34:0] beat;
        beat = 35'(address >> 5);
        return expected_page.exists(beat) ? expected_page[beat][8 * int'(address[4:0]) +: 8] : 8'h00;
    endfunction

    // Unit headers of the expected pages, each with its command's tag in bytes 12 and 13
    task automatic find_expected_headers();
        for (int index = 0; index < page_beat_count; index++) begin
            logic [39:0] page;
            int source;
            int slot;
            page = page_beats[1 + index][295:256];
            if (page[13:0] != 14'h0) begin
                continue;
            end
            source = source_of_page(page);
            slot = 0;
            while (slot < PAGE_BYTES / 16) begin
                logic [39:0] header;
                int body_bytes;
                logic [15:0] tag;
                header = page + 40'(16 * slot);
                body_bytes = int'({expected_byte(header + 5), expected_byte(header + 4)});
                if (body_bytes == 0) begin
                    break;
                end
                expected_header[36'(header >> 4)] = 1'b1;
                tag = {expected_byte(header + 13), expected_byte(header + 12)};
                if (source < 0 || tag != command_tag(source_commands[1 + source])) begin
                    fail($sformatf("pages.hex: unit header at %h carries tag %h, not its command's", header, tag));
                end
                slot += 1 + (body_bytes + 15) / 16;
            end
        end
    endtask

    function automatic logic [63:0] expected_record(input int source, input int index);
        return expected_records[1 + expected_order[expected_first[source] + index]];
    endfunction

    task automatic load_vectors();
        int owner [0:RECORD_DEPTH - 1];
        bit done [0:COMMAND_DEPTH - 1];
        int fill [0:COMMAND_DEPTH - 1];
        int memory_count;

        $readmemh(case_file("mem.hex"), memory_beats);
        $readmemh(case_file("pages.hex"), page_beats);
        $readmemh(case_file("cmd.hex"), source_commands);
        $readmemh(case_file("cpl.hex"), expected_records);
        $readmemh(case_file("table.hex"), table_rows);
        $readmemh(case_file("escape.hex"), escape_entries);
        memory_count = int'(memory_beats[0]);
        page_beat_count = int'(page_beats[0]);
        source_count = int'(source_commands[0]);
        record_count = int'(expected_records[0]);
        if ($isunknown({memory_beats[0], page_beats[0], source_commands[0], expected_records[0], table_rows[0],
                        escape_entries[0]}) || memory_count == 0 || source_count == 0 || record_count < source_count
            || int'(table_rows[0]) != 256 || int'(escape_entries[0]) != 4) begin
            fail({"vectors missing or short for case ", case_name});
            finish_run();
        end
        for (int index = 0; index < memory_count; index++) begin
            u_memory.preload(memory_beats[1 + index][295:256], memory_beats[1 + index][255:0]);
        end
        for (int index = 0; index < page_beat_count; index++) begin
            expected_page[35'(page_beats[1 + index][295:261])] = page_beats[1 + index][255:0];
        end
        find_expected_headers();

        // Records go to the oldest source command of their tag that has not completed
        for (int command = 0; command < source_count; command++) begin
            done[command] = 1'b0;
            expected_total[command] = 0;
        end
        for (int index = 0; index < record_count; index++) begin
            logic [63:0] record;
            record = expected_records[1 + index];
            owner[index] = -1;
            for (int command = 0; command < source_count; command++) begin
                if (!done[command] && (record_kind(record) == RECORD_COMPLETION
                        ? command_tag(source_commands[1 + command]) == record[15:0]
                        : source_commands[1 + command][103:96] == record[61:54])) begin
                    owner[index] = command;
                    break;
                end
            end
            if (owner[index] < 0) begin
                fail($sformatf("cpl.hex record %0d has no command", index));
                continue;
            end
            expected_total[owner[index]]++;
            if (record_kind(record) == RECORD_COMPLETION) begin
                done[owner[index]] = 1'b1;
            end
        end
        for (int command = 0; command < source_count; command++) begin
            expected_first[command] = command == 0 ? 0 : expected_first[command - 1] + expected_total[command - 1];
            fill[command] = 0;
            if (!done[command]) begin
                fail($sformatf("cpl.hex has no completion for command %0d", command));
            end
        end
        for (int index = 0; index < record_count; index++) begin
            if (owner[index] >= 0) begin
                expected_order[expected_first[owner[index]] + fill[owner[index]]] = index;
                fill[owner[index]]++;
            end
        end
        $display("case %s: %0d commands, %0d records, %0d page beats, %0d memory beats", case_name,
                 source_count, record_count, page_beat_count, memory_count);
    endtask

    // Commands the bench issued and the design accepted
    logic [127:0] issued_desc [0:ISSUE_DEPTH - 1];
    int           issued_source [0:ISSUE_DEPTH - 1];
    int           issued_mode [0:ISSUE_DEPTH - 1];
    int           issued_state [0:ISSUE_DEPTH - 1];
    bit           issued_abort [0:ISSUE_DEPTH - 1];
    bit           issued_list_error [0:ISSUE_DEPTH - 1];
    logic [31:0]  issued_error_unit [0:ISSUE_DEPTH - 1];
    int accepted;
    // Exact against the vectors, by the rules of a reset, or exact for a command cut short
    localparam int EXACT = 0;
    localparam int RULES = 1;
    localparam int SHORT = 2;
    localparam int OPEN = 0;
    localparam int COMPLETE = 1;
    localparam int FORGOTTEN = 2;

    // Source -1 is a command of no units
    logic [127:0] offer_desc [$];
    int           offer_source [$];
    int           offer_mode [$];
    int           offered_source;
    int           offered_mode;
    int           offers_waiting;
    int           command_gap;
    longint       fab_cycle;

    int unit_limit;

    // Error responses the memory gives to the next command offered
    bit list_error_next;
    logic [31:0] error_unit_next;
    bit resets_applied;

    // A command's list and units can be read from a second place, with every address bit from 17 up inverted.
    // Lists and units of a case lie in 128 KiB blocks, so the inversion moves each of them whole.
    localparam logic [39:0] RELOCATION = 40'hFF_FFFE_0000;
    bit relocate;

    task automatic write_byte(input logic [39:0] address, input logic [7:0] value);
        logic [255:0] beat;
        beat = u_memory.beat_data(address);
        beat[8 * int'(address[4:0]) +: 8] = value;
        u_memory.preload(address, beat);
    endtask

    task automatic relocate_units(input int source);
        logic [39:0] list_address;
        int count;
        list_address = source_commands[1 + source][39:0];
        count = int'(source_commands[1 + source][51:40]);
        for (int index = 0; index < count; index++) begin
            logic [39:0] entry_address;
            logic [39:0] unit_address;
            int unit_bytes;
            entry_address = list_address + 40'(16 * index);
            for (int offset = 0; offset < 16; offset++) begin
                write_byte(entry_address + 40'(offset) ^ RELOCATION, u_memory.read_byte(entry_address + 40'(offset)));
            end
            for (int offset = 0; offset < 5; offset++) begin
                unit_address[8 * offset +: 8] = u_memory.read_byte(entry_address + 40'(offset));
            end
            unit_bytes = int'({u_memory.read_byte(entry_address + 40'd6), u_memory.read_byte(entry_address + 40'd5)} & 16'h1FFF);
            if ((unit_address[39:17] != 23'((unit_address + 40'(unit_bytes)) >> 17)) || (entry_address[39:17] != list_address[39:17])) begin
                fail("bench: a relocated list or unit crosses a 128 KiB block");
            end
            for (int offset = 0; offset < 5; offset++) begin
                write_byte(entry_address + 40'(offset) ^ RELOCATION, 8'((unit_address ^ RELOCATION) >> (8 * offset)));
            end
            for (int beat = 0; beat < (int'(unit_address[4:0]) + unit_bytes + 31) / 32; beat++) begin
                logic [39:0] address;
                address = {unit_address[39:5], 5'd0} + 40'(32 * beat);
                u_memory.preload(address ^ RELOCATION, u_memory.beat_data(address));
            end
        end
    endtask

    function automatic logic [127:0] make_command(input int source, input int copy);
        logic [127:0] desc;
        if (source < 0) begin
            desc = '0;
            desc[39:0] = 40'h00_0000_1000;
            desc[89:64] = 26'h3FF_0000 + 26'(copy);
        end else begin
            desc = source_commands[1 + source];
            desc[89:64] = desc[89:64] + 26'(COPY_OFFSET[39:14] * 26'(copy));
            if (relocate) begin
                desc[39:0] = desc[39:0] ^ RELOCATION;
            end
            if (unit_limit != 0 && unit_limit < int'(desc[51:40])) begin
                desc[51:40] = 12'(unit_limit);
            end
        end
        // The low byte alone goes into mapping updates, so it keeps the copies apart there. The high
        // byte is its complement, so neither byte repeats the previous copy's.
        if (copy != 0) begin
            desc[103:96] = 8'h80 + 8'(copy);
            desc[111:104] = ~desc[103:96];
        end
        return desc;
    endfunction

    task automatic queue_command(input int source, input int copy, input int mode);
        if (copy > MAX_COPY) begin
            fail($sformatf("bench: copy %0d has no tag of its own", copy));
        end
        offer_desc.push_back(make_command(source, copy));
        offer_source.push_back(source);
        offer_mode.push_back(mode);
        offers_waiting++;
    endtask

    // Offers a command at once, between clock edges
    task automatic offer_now(input int source, input int copy, input int mode);
        if (cmd_valid) begin
            fail("bench: a command is already on offer");
        end
        if (copy > MAX_COPY) begin
            fail($sformatf("bench: copy %0d has no tag of its own", copy));
        end
        cmd_valid = 1'b1;
        cmd_desc = make_command(source, copy);
        offers_waiting++;
        offered_source = source;
        offered_mode = mode;
    endtask

    // Commands taken while the lanes may still sweep after a core reset
    localparam int SWEEP_CYCLES = 256;
    realtime core_release_time;
    int      sweep_commands;

    // The fabric router's view of our outputs, ROUTER_VIEW_NS before each clk_fab edge. With
    // router_view set, the command and completion ports and the AXI4 memory take a transfer when
    // that view shows our side ready or valid, whatever the port does in the last 400 ps.
    bit          router_view;
    logic        cmd_ready_seen;
    logic        cpl_valid_seen;
    logic [63:0] cpl_desc_seen;
    realtime     fab_rise_time;

    always @(posedge clk_fab) begin
        fab_rise_time = $realtime;
        #(FABRIC_PERIOD_NS - ROUTER_VIEW_NS);
        cmd_ready_seen = cmd_ready;
        cpl_valid_seen = cpl_valid;
        cpl_desc_seen = cpl_desc;
    end

    always @(posedge clk_fab) begin
        bit taken;
        fab_cycle <= fab_cycle + 1;
        taken = cmd_valid && (router_view ? cmd_ready_seen : cmd_ready) === 1'b1;
        if (taken) begin
            offers_waiting--;
            if ($realtime - core_release_time < real'(SWEEP_CYCLES) * core_period_ns) begin
                sweep_commands++;
            end
            if (accepted < ISSUE_DEPTH) begin
                issued_desc[accepted] = cmd_desc;
                issued_source[accepted] = offered_source;
                issued_mode[accepted] = offered_mode;
                issued_state[accepted] = OPEN;
                issued_abort[accepted] = 1'b0;
                issued_list_error[accepted] = list_error_next;
                issued_error_unit[accepted] = error_unit_next;
                accepted++;
            end
        end
        if (!cmd_valid || taken) begin
            if (offer_desc.size() != 0 && $urandom_range(99) >= command_gap) begin
                cmd_valid <= #(DRIVE_DELAY) 1'b1;
                cmd_desc <= #(DRIVE_DELAY) offer_desc.pop_front();
                offered_source <= #(DRIVE_DELAY) offer_source.pop_front();
                offered_mode <= #(DRIVE_DELAY) offer_mode.pop_front();
            end else begin
                cmd_valid <= #(DRIVE_DELAY) 1'b0;
            end
        end
    end

    // Completion port
    logic [63:0] received_record [$];
    int          received_owner [$];
    int cpl_stall;
    bit cpl_hold;
    bit error_injected;

    function automatic bit listed(input int value, input int values [$]);
        foreach (values[index]) begin
            if (values[index] == value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Units of a command as the vectors give them
    task automatic expected_units(input int source, output logic [31:0] numbers [$], output int outcomes [$],
                                  output logic [39:0] addresses [$]);
        numbers.delete();
        outcomes.delete();
        addresses.delete();
        for (int index = 0; index < expected_total[source] - 1; index++) begin
            logic [63:0] record;
            record = expected_record(source, index);
            numbers.push_back(record_unit(record));
            if (record_kind(record) == RECORD_UPDATE) begin
                outcomes.push_back(0);
                addresses.push_back(command_base(source_commands[1 + source]) + 40'(PAGE_BYTES * record_page(record))
                                    + 40'(16 * record_slot(record)));
            end else begin
                outcomes.push_back(record_reason(record));
                addresses.push_back(40'h0);
            end
        end
    endtask

    // Header and body of a placed unit against the vectors, with the tag of the command that placed it
    task automatic compare_unit(input logic [39:0] placed, input logic [39:0] reference, input logic [31:0] number,
                                input logic [15:0] tag);
        int length;
        length = 16 + int'({expected_byte(reference + 5), expected_byte(reference + 4)});
        for (int index = 0; index < length; index++) begin
            logic [7:0] expected;
            logic [7:0] found;
            expected = index == 12 ? tag[7:0] : index == 13 ? tag[15:8] : expected_byte(reference + 40'(index));
            found = u_memory.read_byte(placed + 40'(index));
            if (found !== expected) begin
                fail($sformatf("unit %h placed at %h differs at byte %0d: reads %h, expected %h", number, placed, index,
                               found, expected));
                break;
            end
        end
    endtask

    // The errored burst's page turns its mapping updates into axi_error failures
    function automatic logic [63:0] adjusted_record(input int command, input int index, output bit removed_page);
        logic [63:0] record;
        logic [39:0] error_page;
        record = retag_record(expected_record(issued_source[command], index), command_tag(issued_desc[command]));
        removed_page = 1'b0;
        if (!error_injected || u_memory.error_burst >= u_memory.bursts) begin
            return record;
        end
        error_page = u_memory.burst_address[u_memory.error_burst] & ~40'(PAGE_BYTES - 1);
        if (record_kind(record) == RECORD_UPDATE
            && command_base(issued_desc[command]) + 40'(PAGE_BYTES * record_page(record)) == error_page) begin
            removed_page = 1'b1;
            return {RECORD_FAILURE, record[61:54], 6'(REASON_AXI_ERROR), 16'h0, record[31:0]};
        end
        return record;
    endfunction

    // Exact check against the vectors, retagged and moved to the command's own pages
    task automatic check_exact(input int command, input logic [63:0] records [$]);
        int source;
        int failed_pages;
        int moved_units;
        logic [63:0] expected;
        logic [39:0] original_base;
        logic [39:0] base;
        bit removed;
        int removed_pages [$];

        source = issued_source[command];
        base = command_base(issued_desc[command]);
        if (source < 0) begin
            expected = {RECORD_COMPLETION, 40'h0, 6'h0, command_tag(issued_desc[command])};
            if (records.size() != 1 || records[0] !== expected) begin
                fail($sformatf("command %0d of no units: %0d records, last %h", command, records.size(),
                               records[records.size() - 1]));
            end
            return;
        end
        if (records.size() != expected_total[source]) begin
            fail($sformatf("command %0d: %0d records, expected %0d", command, records.size(), expected_total[source]));
        end
        moved_units = 0;
        for (int index = 0; index < expected_total[source] - 1 && index < records.size(); index++) begin
            expected = adjusted_record(command, index, removed);
            if (removed) begin
                logic [63:0] original;
                original = expected_record(source, index);
                moved_units++;
                if (!listed(record_page(original), removed_pages)) begin
                    removed_pages.push_back(record_page(original));
                end
            end
            if (records[index] !== expected) begin
                fail($sformatf("command %0d record %0d: %h, expected %h", command, index, records[index], expected));
            end
        end
        expected = retag_record(expected_record(source, expected_total[source] - 1), command_tag(issued_desc[command]));
        failed_pages = removed_pages.size();
        if (failed_pages != 0) begin
            $display("command %0d: %0d units of %0d pages failed by the error response", command, moved_units, failed_pages);
        end
        expected[57:46] = expected[57:46] - 12'(failed_pages);
        expected[45:34] = expected[45:34] + 12'(moved_units);
        expected[33:22] = expected[33:22] - 12'(moved_units);
        if (records[records.size() - 1] !== expected) begin
            fail($sformatf("command %0d completion %h, expected %h", command, records[records.size() - 1], expected));
        end

        // Pages, beat by beat
        original_base = command_base(source_commands[1 + source]);
        expected = expected_record(source, expected_total[source] - 1);
        for (int index = 0; index < page_beat_count; index++) begin
            logic [39:0] address;
            address = page_beats[1 + index][295:256];
            if (address >= original_base && address < original_base + 40'(PAGE_BYTES * int'(expected[57:46]))) begin
                logic [39:0] moved;
                logic [255:0] wanted;
                logic [255:0] found;
                moved = address - original_base + base;
                wanted = page_beats[1 + index][255:0];
                for (int half = 0; half < 2; half++) begin
                    if (expected_header.exists(36'((address >> 4) + 40'(half)))) begin
                        wanted[128 * half + 96 +: 16] = command_tag(issued_desc[command]);
                    end
                end
                checks++;
                if (!u_memory.beat_written(moved)) begin
                    fail($sformatf("command %0d: page beat at %h never written", command, moved));
                    break;
                end
                found = u_memory.beat_data(moved);
                if (found !== wanted) begin
                    for (int byte_index = 0; byte_index < 32; byte_index++) begin
                        if (found[8 * byte_index +: 8] !== wanted[8 * byte_index +: 8]) begin
                            fail($sformatf("command %0d: page beat at %h differs at byte %0d: reads %h, expected %h", command,
                                           moved, byte_index, found[8 * byte_index +: 8], wanted[8 * byte_index +: 8]));
                            break;
                        end
                    end
                    break;
                end
            end
        end
    endtask

    // Rules for a command whose outcome depends on the timing of a reset
    task automatic check_rules(input int command, input logic [63:0] records [$]);
        int source;
        logic [31:0] numbers [$];
        int outcomes [$];
        logic [39:0] addresses [$];
        int next_unit;
        int placed;
        int failed;
        int pages [$];
        logic [63:0] completion;
        logic [39:0] base;

        source = issued_source[command];
        completion = records[records.size() - 1];
        base = command_base(issued_desc[command]);
        if (source < 0) begin
            if (records.size() != 1 || completion[57:22] != 36'h0 || completion[60] || completion[15:0] != command_tag(issued_desc[command])) begin
                fail($sformatf("command %0d of no units: %0d records, completion %h", command, records.size(), completion));
            end
            return;
        end
        expected_units(source, numbers, outcomes, addresses);
        while (numbers.size() > int'(issued_desc[command][51:40])) begin
            void'(numbers.pop_back());
            void'(outcomes.pop_back());
            void'(addresses.pop_back());
        end
        if (issued_mode[command] == SHORT) begin
            checks++;
            for (int index = 0; index < numbers.size(); index++) begin
                logic [63:0] expected;
                expected = retag_record(expected_record(source, index), command_tag(issued_desc[command]));
                if (index >= records.size() - 1 || records[index] !== expected) begin
                    fail($sformatf("command %0d cut to %0d units: record %0d differs from %h", command, numbers.size(),
                                   index, expected));
                    break;
                end
            end
            if (completion[61]) begin
                fail($sformatf("command %0d cut short was aborted", command));
            end
        end
        next_unit = 0;
        placed = 0;
        failed = 0;
        for (int index = 0; index < records.size() - 1; index++) begin
            logic [63:0] record;
            int unit;
            record = records[index];
            unit = -1;
            for (int candidate = next_unit; candidate < numbers.size(); candidate++) begin
                if (numbers[candidate] == record_unit(record)) begin
                    unit = candidate;
                    break;
                end
            end
            if (unit < 0) begin
                fail($sformatf("command %0d: record %h out of unit order or unknown", command, record));
                continue;
            end
            next_unit = unit + 1;
            if (record_kind(record) == RECORD_UPDATE) begin
                placed++;
                if (outcomes[unit] != 0 || record_unit(record) == issued_error_unit[command]) begin
                    fail($sformatf("command %0d: unit %h placed, expected to fail", command, record_unit(record)));
                end else begin
                    compare_unit(base + 40'(PAGE_BYTES * record_page(record)) + 40'(16 * record_slot(record)), addresses[unit],
                                 record_unit(record), command_tag(issued_desc[command]));
                end
                if (!listed(record_page(record), pages)) begin
                    pages.push_back(record_page(record));
                end
            end else begin
                failed++;
                if (record_reason(record) != outcomes[unit] && !(resets_applied && record_reason(record) == REASON_LOST)
                    && !(record_unit(record) == issued_error_unit[command] && record_reason(record) == REASON_AXI_ERROR)) begin
                    fail($sformatf("command %0d: unit %h failed with %0d, expected %0d", command, record_unit(record),
                                   record_reason(record), outcomes[unit]));
                end
            end
        end
        $display("command %0d: %0d placed, %0d failed, completion %h", command, placed, failed, completion);
        checks++;
        if (issued_abort[command] && !completion[61]) begin
            fail($sformatf("command %0d: completion %h without the aborted bit", command, completion));
        end
        if (completion[60] != issued_list_error[command]) begin
            fail($sformatf("command %0d: completion %h, list error expected %b", command, completion, issued_list_error[command]));
        end
        if (completion[61]) begin
            if (completion[57:22] != 36'h0) begin
                fail($sformatf("command %0d: aborted completion %h with counts", command, completion));
            end
        end else begin
            if (placed + failed != numbers.size() && !completion[60]) begin
                fail($sformatf("command %0d: %0d of %0d units reported", command, placed + failed, numbers.size()));
            end
            if (int'(completion[33:22]) != placed || int'(completion[45:34]) != failed || int'(completion[57:46]) != pages.size()) begin
                fail($sformatf("command %0d: completion %h for %0d placed, %0d failed, %0d pages", command, completion,
                               placed, failed, pages.size()));
            end
        end
    endtask

    task automatic evaluate_command(input int command);
        logic [63:0] records [$];
        foreach (received_owner[index]) begin
            if (received_owner[index] == command) begin
                records.push_back(received_record[index]);
            end
        end
        checks++;
        if (issued_mode[command] == EXACT) begin
            check_exact(command, records);
        end else begin
            check_rules(command, records);
        end
    endtask

    // Each record goes to the oldest open command of its tag, and completions come in order
    task automatic take_record(input logic [63:0] record);
        int owner;
        owner = -1;
        for (int command = 0; command < accepted; command++) begin
            if (issued_state[command] == OPEN) begin
                if (record_kind(record) == RECORD_COMPLETION) begin
                    owner = command;
                    break;
                end
                if (issued_desc[command][103:96] == record[61:54]) begin
                    owner = command;
                    break;
                end
            end
        end
        if (owner < 0 || record_kind(record) == 2'b00
            || (record_kind(record) == RECORD_COMPLETION && record[15:0] != command_tag(issued_desc[owner]))) begin
            fail($sformatf("record %h belongs to no open command", record));
            return;
        end
        received_record.push_back(record);
        received_owner.push_back(owner);

        // A mapping update only after its page is whole and every burst of it answered OKAY
        if (record_kind(record) == RECORD_UPDATE) begin
            string fault;
            fault = u_memory.page_fault(command_base(issued_desc[owner]) + 40'(PAGE_BYTES * record_page(record)));
            checks++;
            if (fault != "") begin
                fail($sformatf("mapping update %h released: %s", record, fault));
            end
        end
        if (record_kind(record) == RECORD_COMPLETION) begin
            issued_state[owner] = COMPLETE;
            evaluate_command(owner);
        end
    endtask

    // Port rules of the command and completion ports through resets
    logic        last_cpl_valid;
    logic        last_cpl_ready;
    logic [63:0] last_cpl;
    logic [63:0] reoffer_record;
    bit          reoffer_pending;
    logic [1:0]  fabric_reset_edges;
    logic [1:0]  core_reset_edges;
    bit          drain_pending;

    // In the router's view a record on offer and not taken must be the next one offered, and no
    // record is delivered twice
    bit          view_held;
    logic [63:0] view_held_record;
    bit          delivered [logic [63:0]];

    task automatic take_viewed_record();
        if (view_held && cpl_desc_seen !== view_held_record) begin
            fail($sformatf("completion %h offered while %h, offered earlier, was never taken", cpl_desc_seen, view_held_record));
        end
        view_held = 1'b0;
        if (!cpl_ready) begin
            view_held = 1'b1;
            view_held_record = cpl_desc_seen;
            return;
        end
        checks++;
        if (delivered.exists(cpl_desc_seen)) begin
            fail($sformatf("record %h delivered twice", cpl_desc_seen));
            return;
        end
        delivered[cpl_desc_seen] = 1'b1;
        take_record(cpl_desc_seen);
    endtask

    always @(posedge clk_fab) begin
        cpl_ready <= #(DRIVE_DELAY) !cpl_hold && $urandom_range(99) >= cpl_stall;
        if (rst_fab_n !== 1'b1 && &fabric_reset_edges && cpl_valid !== 1'b0) begin
            fail("cpl_valid in fabric reset");
        end
        if ((rst_fab_n !== 1'b1 && &fabric_reset_edges) || (rst_core_n !== 1'b1 && &core_reset_edges)) begin
            if (cmd_ready !== 1'b0) begin
                fail("cmd_ready in reset");
            end
        end
        if (router_view) begin
            if (cpl_valid_seen === 1'b1) begin
                take_viewed_record();
            end
        end else if (rst_fab_n === 1'b1) begin
            if (last_cpl_valid && !last_cpl_ready && (cpl_valid !== 1'b1 || cpl_desc !== last_cpl)) begin
                fail("completion changed before cpl_ready");
            end
            if (reoffer_pending && cpl_valid === 1'b1) begin
                if (cpl_desc !== reoffer_record) begin
                    fail($sformatf("completion %h offered after the fabric reset in place of %h", cpl_desc, reoffer_record));
                end
                reoffer_pending = 1'b0;
            end
            if (cpl_valid === 1'b1 && cpl_ready) begin
                take_record(cpl_desc);
            end
            last_cpl_valid <= cpl_valid === 1'b1;
        end else begin
            if (last_cpl_valid && !last_cpl_ready && !reoffer_pending && (rst_core_n === 1'b1 || rst_ring_n === 1'b1)) begin
                reoffer_record = last_cpl;
                reoffer_pending = 1'b1;
            end
            last_cpl_valid <= 1'b0;
        end
        last_cpl_ready <= cpl_ready;
        last_cpl <= cpl_desc;

        // The command port opens only after the drain
        if (cmd_ready === 1'b1 && rst_fab_n === 1'b1 && rst_core_n === 1'b1) begin
            if (drain_pending) begin
                checks++;
                if (u_memory.old_transactions() != 0) begin
                    fail($sformatf("cmd_ready with %0d old transactions still to drain", u_memory.old_transactions()));
                end
                drain_pending = 1'b0;
            end
        end
        fabric_reset_edges <= {fabric_reset_edges[0], rst_fab_n !== 1'b1};
        core_reset_edges <= {core_reset_edges[0], rst_core_n !== 1'b1};
    end

    // Ring
    logic [1:0] ring_reset_edges;

    always @(posedge clk_ring) begin
        if (rst_ring_n !== 1'b1 && &ring_reset_edges && ring_out_valid !== 1'b0) begin
            fail("ring_out_valid during ring reset");
        end
        ring_reset_edges <= {ring_reset_edges[0], rst_ring_n !== 1'b1};
    end

    task automatic ring_read(input int hops, input logic [9:0] address, output logic [31:0] data, output bit refused);
        logic [47:0] response;
        bit arrived;
        u_ring.access(1'b0, hops, address, 32'h0, response, arrived);
        checks++;
        if (!arrived) begin
            fail($sformatf("read of %h at hops %0d never returned", address, hops));
        end else if (!response[FRAME_RESPONSE] || response[41:32] != address || response[FRAME_WRITE] || response[44:42] != 3'd0) begin
            fail($sformatf("read of %h at hops %0d returned as %h", address, hops, response));
        end else if (response[FRAME_ERROR] && response[31:0] != 32'h0) begin
            fail($sformatf("refused read of %h returned data %h", address, response[31:0]));
        end
        data = response[31:0];
        refused = response[FRAME_ERROR];
    endtask

    task automatic expect_read(input int hops, input logic [9:0] address, input logic [31:0] value, input logic [31:0] mask);
        logic [31:0] data;
        bit refused;
        ring_read(hops, address, data, refused);
        if (refused) begin
            fail($sformatf("read of %h at hops %0d refused", address, hops));
        end else if ((data & mask) !== (value & mask)) begin
            fail($sformatf("register %h at hops %0d reads %h, expected %h", address, hops, data & mask, value & mask));
        end
    endtask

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

    // Every lane at once, by broadcast
    task automatic load_escapes();
        logic [9:0] addresses [$];
        logic [31:0] values [$];
        for (int code = 0; code < 4; code++) begin
            addresses.push_back(LANE_ESC0 + 10'(code));
            values.push_back(escape_entries[1 + code]);
        end
        ring_write_stream(HOPS_BROADCAST, addresses, values);
    endtask

    task automatic load_tables();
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
        ring_write_stream(HOPS_BROADCAST, addresses, values);
        load_escapes();
        for (int lane = 0; lane < LANES; lane++) begin
            expect_read(lane + 1, LANE_ESC0 + 10'(lane), escape_entries[1 + lane], 32'hFFFFFFFF);
        end
    endtask

    // Resets
    task automatic pulse_resets(input bit core, input bit fabric, input bit ring, input realtime length);
        if (!(core && fabric && ring)) begin
            drain_pending = drain_pending || core || fabric;
        end
        resets_applied = 1'b1;
        if (core) begin
            rst_core_n = 1'b0;
        end
        if (fabric) begin
            rst_fab_n = 1'b0;
        end
        if (ring) begin
            rst_ring_n = 1'b0;
        end
        if (core && fabric && ring) begin
            forget_commands();
        end
        #(length);
        rst_core_n = 1'b1;
        rst_fab_n = 1'b1;
        rst_ring_n = 1'b1;
        if (core) begin
            core_release_time = $realtime;
        end
    endtask

    // Power-on clears the bridges, so commands in flight end without a completion
    task automatic forget_commands();
        for (int command = 0; command < accepted; command++) begin
            if (issued_state[command] == OPEN) begin
                issued_state[command] = FORGOTTEN;
            end
        end
        offer_desc.delete();
        offer_source.delete();
        offer_mode.delete();
        offers_waiting = 0;
        cmd_valid = 1'b0;
        reoffer_pending = 1'b0;
        view_held = 1'b0;
        drain_pending = 1'b0;
    endtask

    task automatic power_on();
        rst_core_n = 1'b0;
        rst_fab_n = 1'b0;
        rst_ring_n = 1'b0;
        #(RESET_NS + 7.0);
        rst_core_n = 1'b1;
        rst_fab_n = 1'b1;
        rst_ring_n = 1'b1;
        core_release_time = $realtime;
        u_ring.idle(4);
    endtask

    // Waits for every offered command to complete, while the design shows progress
    task automatic wait_commands(input longint limit_cycles);
        longint activity;
        longint last_activity;
        longint last_change;
        last_activity = -1;
        last_change = fab_cycle;
        while (offers_waiting != 0 || open_commands() != 0) begin
            @(posedge clk_fab);
            activity = longint'(received_record.size()) + longint'(u_memory.bursts) + longint'(u_memory.read_bursts)
                       + longint'(accepted);
            if (activity != last_activity) begin
                last_activity = activity;
                last_change = fab_cycle;
            end
            if (fab_cycle - last_change > limit_cycles) begin
                fail($sformatf("watchdog: %0d commands open, %0d waiting, nothing moved for %0d cycles",
                               open_commands(), offers_waiting, limit_cycles));
                finish_run();
            end
        end
    endtask

    function automatic int open_commands();
        int count;
        count = 0;
        for (int command = 0; command < accepted; command++) begin
            count += int'(issued_state[command] == OPEN);
        end
        return count;
    endfunction

    // Nothing written outside the pages of accepted commands
    task automatic check_write_regions();
        logic [39:0] bases [$];
        int stray;
        for (int command = 0; command < accepted; command++) begin
            bases.push_back(command_base(issued_desc[command]));
        end
        stray = u_memory.beats_outside(bases, 40'(PAGE_BYTES * 4096));
        checks++;
        if (stray != 0) begin
            fail($sformatf("%0d beats written outside the commands' pages", stray));
        end
    endtask

    // Every unit header in DRAM carries the tag of the command whose pages hold it, whatever the test and
    // whether or not its page was finished. The headers are found by walking each written page from slot 0.
    int header_errors;

    task automatic check_headers();
        logic [25:0] pages [$];
        int headers;
        headers = 0;
        u_memory.written_pages(pages);
        foreach (pages[index]) begin
            logic [39:0] page;
            int owner;
            int slot;
            page = {pages[index], 14'h0};
            owner = -1;
            for (int command = 0; command < accepted; command++) begin
                logic [39:0] base;
                base = command_base(issued_desc[command]);
                if (owner >= 0 && base == command_base(issued_desc[owner])) begin
                    fail($sformatf("bench: commands %0d and %0d share the pages at %h", owner, command, base));
                end
                if (base <= page && page < base + 40'(PAGE_BYTES * 4096)
                    && (owner < 0 || base > command_base(issued_desc[owner]))) begin
                    owner = command;
                end
            end
            if (owner < 0) begin
                continue;
            end
            slot = 0;
            while (slot < PAGE_BYTES / 16 && u_memory.beat_written(page + 40'(16 * slot))) begin
                logic [39:0] header;
                logic [31:0] number;
                logic [15:0] tag;
                int body_bytes;
                header = page + 40'(16 * slot);
                body_bytes = int'({u_memory.read_byte(header + 5), u_memory.read_byte(header + 4)});
                if (body_bytes == 0) begin
                    break;
                end
                number = 32'(read_address(header));
                tag = command_tag(issued_desc[owner]);
                headers++;
                checks++;
                for (int index = 12; index < 16; index++) begin
                    logic [7:0] expected;
                    logic [7:0] found;
                    expected = index < 14 ? tag[8 * (index - 12) +: 8] : 8'h00;
                    found = u_memory.read_byte(header + 40'(index));
                    if (found !== expected) begin
                        errors++;
                        header_errors++;
                        if (header_errors <= 40) begin
                            $display("ERROR: unit %h, header at %h (command %0d, tag %h): byte %0d reads %h, expected %h",
                                     number, header, owner, tag, index, found, expected);
                        end
                    end
                end
                slot += 1 + (body_bytes + 15) / 16;
            end
        end
        $display("unit headers in DRAM: %0d checked, %0d wrong tag bytes", headers, header_errors);
        if (headers == 0) begin
            fail("no unit header reached DRAM");
        end
    endtask

    // The number of records received before the core reset of test_counters_reset, which the
    // counters no longer count
    int counted_from;

    // Sums of the completion records received from record number first on
    task automatic count_records(input int first, output int commands, output int placed, output int failed,
                                 output int pages);
        commands = 0;
        placed = 0;
        failed = 0;
        pages = 0;
        foreach (received_record[index]) begin
            if (index >= first && record_kind(received_record[index]) == RECORD_COMPLETION) begin
                commands++;
                placed += int'(received_record[index][33:22]);
                failed += int'(received_record[index][45:34]);
                pages += int'(received_record[index][57:46]);
            end
        end
    endtask

    // Register counts of a run without core reset, or since the core reset of test_counters_reset
    task automatic check_counters();
        int commands;
        int placed;
        int failed;
        int pages;
        count_records(counted_from, commands, placed, failed, pages);
        expect_read(0, TOP_ID, TOP_ID_VALUE, 32'hFFFFFFFF);
        expect_read(0, TOP_STATUS, 32'h0, 32'h3);
        expect_read(0, TOP_COMMANDS, 32'(commands), 32'hFFFFFFFF);
        expect_read(0, TOP_PLACED, 32'(placed), 32'hFFFFFFFF);
        expect_read(0, TOP_FAILED, 32'(failed), 32'hFFFFFFFF);
        expect_read(0, TOP_PAGES, 32'(pages), 32'hFFFFFFFF);
        for (int lane = 0; lane < LANES; lane++) begin
            expect_read(lane + 1, LANE_STATUS, 32'h0, 32'h3);
        end
    endtask

    // Runs
    task automatic run_case();
        for (int command = 0; command < source_count; command++) begin
            queue_command(command, 0, EXACT);
        end
        wait_commands(50000);
        check_write_regions();
        check_counters();
    endtask

    // Completions held back until the design has stopped for want of them
    task automatic test_completion_hold();
        longint activity;
        longint last_activity;
        longint quiet_since;
        cpl_hold = 1'b1;
        for (int command = 0; command < source_count; command++) begin
            queue_command(command, 0, EXACT);
        end
        last_activity = -1;
        quiet_since = fab_cycle;
        while (u_memory.bursts < 8 || fab_cycle - quiet_since < 15000) begin
            @(posedge clk_fab);
            activity = longint'(u_memory.bursts) + longint'(u_memory.read_bursts) + longint'(accepted);
            if (activity != last_activity) begin
                last_activity = activity;
                quiet_since = fab_cycle;
            end
            if (fab_cycle - quiet_since > 100000) begin
                fail("design stopped with completions held before writing two pages");
                break;
            end
        end
        checks++;
        if (cpl_valid !== 1'b1) begin
            fail("completions held, but the design has no record on offer");
        end
        $display("completions held for %0d fab cycles, %0d pages written", fab_cycle, u_memory.bursts / 4);
        cpl_hold = 1'b0;
        wait_commands(50000);
        check_write_regions();
        check_counters();
    endtask

    function automatic logic [39:0] read_address(input logic [39:0] address);
        logic [39:0] value;
        for (int index = 0; index < 5; index++) begin
            value[8 * index +: 8] = u_memory.read_byte(address + 40'(index));
        end
        return value;
    endfunction

    // Error responses on a page burst, on a unit's fetch and on a unit list
    task automatic test_axi_errors();
        logic [39:0] list_address;
        logic [39:0] entry;
        int error_unit;
        int list_beat;
        logic [39:0] error_beat;
        int units_before;
        logic [31:0] numbers [$];
        int outcomes [$];
        logic [39:0] addresses [$];
        int expected_placed;
        int placed;

        u_memory.error_burst = 1;
        error_injected = 1'b1;
        queue_command(0, 0, EXACT);
        if (source_count > 1) begin
            list_address = source_commands[2][39:0];
            error_unit = int'(source_commands[2][51:40]) / 2;
            entry = list_address + 40'(16 * error_unit);
            u_memory.error_read_address = read_address(entry);
            u_memory.error_read_armed = 1'b1;
            error_unit_next = {u_memory.read_byte(entry + 11), u_memory.read_byte(entry + 10), u_memory.read_byte(entry + 9),
                               u_memory.read_byte(entry + 8)};
            queue_command(1, 0, RULES);
            wait_commands(50000);
            checks++;
            if (u_memory.error_read_armed) begin
                fail("the fetch error was never given");
            end
            error_unit_next = 32'hFFFF_FFFF;
        end
        wait_commands(50000);
        checks++;
        if (u_memory.bursts <= 1) begin
            fail("the write error was never given");
        end

        // The list error ends a copy of the first command. With +list_beat=N it falls on the Nth list
        // beat after the first, so the units of the entries before that beat are placed first.
        if (!$value$plusargs("list_beat=%d", list_beat)) begin
            list_beat = 0;
        end
        list_address = source_commands[1][39:0];
        error_beat = {list_address[39:5], 5'd0} + 40'(32 * list_beat);
        units_before = list_beat == 0 ? 0 : int'((error_beat - list_address + 40'd15) >> 4);
        expected_units(0, numbers, outcomes, addresses);
        expected_placed = 0;
        for (int unit = 0; unit < units_before && unit < outcomes.size(); unit++) begin
            expected_placed += int'(outcomes[unit] == 0);
        end
        if (list_beat != 0 && expected_placed == 0) begin
            fail($sformatf("bench: no unit is placed before list beat %0d", list_beat));
        end
        u_memory.error_read_address = error_beat;
        u_memory.error_read_armed = 1'b1;
        list_error_next = 1'b1;
        queue_command(0, 1, RULES);
        wait_commands(50000);
        list_error_next = 1'b0;
        checks++;
        if (u_memory.error_read_armed) begin
            fail("the list error was never given");
        end
        placed = 0;
        foreach (received_owner[index]) begin
            if (received_owner[index] == accepted - 1 && record_kind(received_record[index]) == RECORD_UPDATE) begin
                placed++;
            end
        end
        checks++;
        $display("list error on list beat %0d: %0d units placed before it, %0d expected", list_beat, placed, expected_placed);
        if (placed != expected_placed) begin
            fail($sformatf("list error on list beat %0d: %0d units placed, expected %0d", list_beat, placed,
                           expected_placed));
        end

        // A clean copy after the errors, which sends the text units to other lanes and halves
        queue_command(0, 2, EXACT);
        wait_commands(50000);
        check_write_regions();
        check_counters();
        test_counters_reset(3);
    endtask

    // A core reset with the design idle and every top counter above 0: each counter and the status
    // read 0 after it, and a copy run after it is counted from 0
    task automatic test_counters_reset(input int copy);
        int commands;
        int placed;
        int failed;
        int pages;
        count_records(0, commands, placed, failed, pages);
        checks++;
        if (commands == 0 || placed == 0 || failed == 0 || pages == 0) begin
            fail($sformatf("bench: a counter is 0 before the core reset (commands %0d, placed %0d, failed %0d, pages %0d)",
                           commands, placed, failed, pages));
        end
        while (!idle_ports()) begin
            @(posedge clk_fab);
        end
        $display("core reset with the counters at commands %0d, placed %0d, failed %0d, pages %0d", commands,
                 placed, failed, pages);
        pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
        counted_from = received_record.size();
        u_ring.idle(12);
        u_ring.flush();
        expect_read(0, TOP_STATUS, 32'h0, 32'h3);
        expect_read(0, TOP_COMMANDS, 32'h0, 32'hFFFFFFFF);
        expect_read(0, TOP_PLACED, 32'h0, 32'hFFFFFFFF);
        expect_read(0, TOP_FAILED, 32'h0, 32'hFFFFFFFF);
        expect_read(0, TOP_PAGES, 32'h0, 32'hFFFFFFFF);
        load_escapes();
        queue_command(0, copy, EXACT);
        wait_commands(50000);
        check_write_regions();
        check_counters();
    endtask

    // Lane results seen over the ring, for the throughput figures
    longint lane_first [0:LANES - 1];
    longint lane_last [0:LANES - 1];
    int     lane_units [0:LANES - 1];
    longint core_cycle;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    task automatic test_workload();
        bit polling;
        real total;
        real slowest;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_units[lane] = 0;
            lane_first[lane] = 0;
            lane_last[lane] = 0;
        end
        // Units fetched from the relocated copy
        relocate = 1'b1;
        for (int command = 0; command < source_count; command++) begin
            relocate_units(command);
            queue_command(command, 0, EXACT);
        end
        relocate = 1'b0;
        polling = 1'b1;
        fork
            begin
                while (polling) begin
                    for (int lane = 0; lane < LANES; lane++) begin
                        logic [31:0] units;
                        bit refused;
                        ring_read(lane + 1, LANE_UNITS, units, refused);
                        if (!refused && int'(units) != lane_units[lane]) begin
                            if (lane_units[lane] == 0) begin
                                lane_first[lane] = core_cycle;
                            end
                            lane_units[lane] = int'(units);
                            lane_last[lane] = core_cycle;
                        end
                    end
                end
            end
            begin
                wait_commands(50000);
                polling = 1'b0;
            end
        join
        total = 0.0;
        slowest = 1.0e9;
        for (int lane = 0; lane < LANES; lane++) begin
            real rate;
            if (lane_units[lane] < 3) begin
                fail($sformatf("lane %0d finished %0d units, too few to measure", lane, lane_units[lane]));
                continue;
            end
            rate = real'(UNIT_BYTES * (lane_units[lane] - 1)) / real'(lane_last[lane] - lane_first[lane]);
            $display("lane %0d: %0d units, %0.4f bytes a cycle", lane, lane_units[lane], rate);
            total += rate;
            slowest = rate < slowest ? rate : slowest;
        end
        checks++;
        $display("FIGURE input_bytes_per_cycle %0.4f", total);
        $display("FIGURE lane_bytes_per_cycle %0.4f", slowest);
        check_write_regions();
        check_counters();
    endtask

    // Offers a command in the first fabric cycle, or leaves the one on offer there
    task automatic offer_first(input int source, input int copy, input int mode);
        if (cmd_valid) begin
            queue_command(source, copy, mode);
        end else begin
            offer_now(source, copy, mode);
        end
    endtask

    // Fabric reset alone at W beat 40 with reads outstanding, a command in the first cycle after
    task automatic test_fabric_reset(input int copy);
        int drained;
        u_memory.read_latency = 200;
        queue_command(0, copy, RULES);
        while (!(u_memory.write_beat == 40 && u_memory.reads_outstanding != 0) && offers_waiting + open_commands() != 0) begin
            @(negedge clk_fab);
        end
        checks++;
        if (offers_waiting + open_commands() == 0) begin
            fail("no write reached beat 40 with reads outstanding");
            finish_run();
        end
        $display("fabric reset after beat %0d of burst %0d with %0d reads outstanding", u_memory.write_beat,
                 u_memory.write_burst, u_memory.reads_outstanding);
        drained = u_memory.drained_beats;
        pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
        unit_limit = LANES;
        offer_first(0, copy + 1, SHORT);
        unit_limit = 0;
        u_memory.read_latency = 4;
        wait_commands(50000);
        check_write_regions();
        // The manager takes the reset at the first clk_fab edge after the pin falls, and may load one
        // more beat of the burst there, after the one on offer
        checks++;
        if (u_memory.drained_beats - drained < 128 - 40 - 2) begin
            fail($sformatf("%0d beats drained with WSTRB 0 after the fabric reset", u_memory.drained_beats - drained));
        end
    endtask

    // Core reset alone in the middle of a page burst, on a command cut to the given units (0 for all)
    task automatic test_core_reset(input int copy, input int cut_units);
        logic [39:0] cut_page;
        int cut_burst;
        int cut_command;
        logic [47:0] response;
        bit arrived;
        int drained;
        int sweep_before;
        bit drain_done_in_reset;

        u_memory.read_latency = 40;
        cut_command = accepted;
        unit_limit = cut_units;
        queue_command(0, copy, RULES);
        unit_limit = 0;
        while (u_memory.write_beat != 64 && offers_waiting + open_commands() != 0) begin
            @(negedge clk_fab);
        end
        checks++;
        if (offers_waiting + open_commands() == 0) begin
            fail("no page write reached beat 64");
            finish_run();
        end
        issued_abort[cut_command] = 1'b1;
        sweep_before = sweep_commands;
        cut_burst = u_memory.write_burst;
        cut_page = u_memory.burst_address[cut_burst] & ~40'(PAGE_BYTES - 1);
        $display("core reset after beat 64 of burst %0d, page %h", cut_burst, cut_page);
        drained = u_memory.drained_beats;
        // Held longer than the minimum, so that a ring access is refused within it
        fork
            pulse_resets(1'b1, 1'b0, 1'b0, 3.0 * RESET_NS);
            begin
                @(posedge clk_ring);
                u_ring.flush();
                u_ring.idle(3);
                u_ring.send(ring_frame(1'b0, 1, LANE_UNITS, 32'h0));
                u_ring.wait_return(response, arrived);
                checks++;
                if (!arrived || response[47:46] != 2'b11 || response[31:0] != 32'h0) begin
                    fail($sformatf("lane counter read during core reset returned as %h", response));
                end
            end
        join
        drain_done_in_reset = u_memory.old_transactions() == 0;

        // First cycle after release: a command with no units, and a read of a lane counter
        offer_first(-1, copy + 1, EXACT);
        @(posedge clk_ring);
        u_ring.flush();
        u_ring.send(ring_frame(1'b0, 1, LANE_UNITS, 32'h0));
        u_ring.wait_return(response, arrived);
        checks++;
        if (!arrived || !response[FRAME_RESPONSE] || response[31:0] != 32'h0) begin
            fail($sformatf("lane counter read in the first ring cycle after core reset returned as %h", response));
        end
        u_ring.idle(4);
        load_escapes();
        if (cut_units != 0) begin
            unit_limit = LANES;
            queue_command(0, copy + 2, SHORT);
            unit_limit = 0;
        end else begin
            queue_command(0, copy + 2, EXACT);
        end
        u_memory.read_latency = 4;
        wait_commands(50000);
        check_write_regions();

        // Nothing reached the cut page after its burst
        checks++;
        for (int burst = cut_burst + 1; burst < u_memory.bursts; burst++) begin
            if ((u_memory.burst_address[burst] & ~40'(PAGE_BYTES - 1)) == cut_page) begin
                fail($sformatf("burst %0d writes the cut page again", burst));
            end
        end
        if (!u_memory.burst_old[cut_burst]) begin
            fail("cut burst not seen as in flight");
        end
        if (u_memory.drained_beats == drained) begin
            fail("no beat drained with WSTRB 0 after the core reset");
        end

        // With nothing left to drain, the port reopens without waiting for the lanes' sweep
        if (drain_done_in_reset) begin
            checks++;
            if (sweep_commands == sweep_before) begin
                fail("the command port stayed closed through the lanes' sweep after the core reset");
            end
        end
        $display("%0d beats drained with WSTRB 0 after the core reset", u_memory.drained_beats - drained);

        // Every command has completed, so none counts as active, whatever was open at the reset
        expect_read(0, TOP_STATUS, 32'h0, 32'h3);
    endtask

    // Times of the last two clk_core rising edges
    realtime core_rise_time;
    realtime core_previous_rise;

    always @(posedge clk_core) begin
        core_previous_rise = core_rise_time;
        core_rise_time = $realtime;
    end

    // A ring reset that starts while a lane register write still crosses to the core drops the write
    // unless the request reaches the core registers at or before the reset's first clk_core edge, where
    // the core side takes the reset. The request passes two synchronizer flops in clk_core, so a reset
    // that starts before clk_core edge 1 or 2 after the lane's stop took the write drops it, and one
    // that starts between edges 2 and 3 meets the request at edge 3, where the write completes.
    task automatic cut_crossing_write(input int lane, input int before_edge);
        logic [31:0] old_row;
        logic [31:0] new_row;
        logic [47:0] response;
        bit arrived;
        bit placed;
        realtime taken_time;

        old_row = 32'(8'h40 + 8'(4 * lane + before_edge));
        new_row = old_row ^ 32'hFF;
        placed = 1'b0;
        for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
            u_ring.access(1'b1, lane + 1, LANE_ENC_ROW, old_row, response, arrived);
            checks++;
            if (!arrived || response[47:46] != 2'b10) begin
                fail($sformatf("write of ENC_ROW in lane %0d returned as %h", lane, response));
            end

            // The top's stop takes the frame at the edge that ends the send, lane i's stop i + 1 edges later
            @(posedge clk_ring);
            u_ring.flush();
            u_ring.send(ring_frame(1'b1, lane + 1, LANE_ENC_ROW, new_row));
            u_ring.idle(lane + 1);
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
            pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
            placed = 1'b1;
        end
        checks++;
        if (!placed) begin
            fail($sformatf("bench: no ring cycle apart from a clk_core edge for lane %0d", lane));
            return;
        end
        u_ring.idle(4);
        u_ring.flush();
        expect_read(lane + 1, LANE_ENC_ROW, before_edge > 2 ? new_row : old_row, 32'hFF);
    endtask

    // Ring reset alone while commands run and the ring is busy
    task automatic test_ring_reset();
        bit polling;
        int reads;
        bit active_seen;
        logic [47:0] response;
        bit arrived;

        // Refused accesses at the top's stop
        u_ring.access(1'b0, 0, 10'h3FF, 32'h0, response, arrived);
        checks++;
        if (!arrived || response != (ring_frame(1'b0, 0, 10'h3FF, 32'h0) | 48'hC000_0000_0000)) begin
            fail($sformatf("read of an unused top register returned as %h", response));
        end
        u_ring.access(1'b1, 0, TOP_PAGES, 32'h5, response, arrived);
        checks++;
        if (!arrived || response[47:46] != 2'b11 || response[45:32] != {1'b1, 3'd0, TOP_PAGES}) begin
            fail($sformatf("write to a read-only top register returned as %h", response));
        end
        u_ring.access(1'b0, HOPS_BROADCAST, LANE_ID, 32'h0, response, arrived);
        checks++;
        if (!arrived || !response[FRAME_ERROR]) begin
            fail($sformatf("broadcast read returned as %h", response));
        end

        for (int command = 0; command < source_count; command++) begin
            queue_command(command, 0, EXACT);
        end
        polling = 1'b1;
        reads = 0;
        active_seen = 1'b0;
        fork
            begin
                while (polling) begin
                    u_ring.access(1'b0, reads % (LANES + 1), reads % (LANES + 1) == 0 ? TOP_STATUS : LANE_UNITS, 32'h0,
                                  response, arrived);
                    active_seen = active_seen || arrived && reads % (LANES + 1) == 0 && response[0];
                    reads++;
                end
            end
            begin
                while (u_memory.read_bursts < 4) begin
                    @(posedge clk_fab);
                end
                repeat ($urandom_range(3000)) @(posedge clk_core);
                #0.37;
                pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
                polling = 1'b0;
            end
        join
        checks++;
        if (reads < 3 || !active_seen) begin
            fail("no ring traffic before the ring reset, or STATUS never showed a command active");
        end

        // First cycle after release: served or lost, never wrong
        @(posedge clk_ring);
        u_ring.flush();
        u_ring.send(ring_frame(1'b0, 0, TOP_ID, 32'h0));
        u_ring.wait_return(response, arrived);
        if (arrived && response != (ring_frame(1'b0, 0, TOP_ID, TOP_ID_VALUE) | 48'h8000_0000_0000)) begin
            fail($sformatf("first read after the ring reset returned as %h", response));
        end
        expect_read(0, TOP_ID, TOP_ID_VALUE, 32'hFFFFFFFF);
        for (int lane = 0; lane < LANES; lane++) begin
            expect_read(lane + 1, LANE_ID, LANE_ID_VALUE, 32'hFFFFFFFF);
            expect_read(lane + 1, LANE_ESC0 + 10'(lane), escape_entries[1 + lane], 32'hFFFFFFFF);
        end

        // Writes cut by a ring reset in their crossing
        for (int lane = 0; lane < LANES; lane++) begin
            cut_crossing_write(lane, 1);
            cut_crossing_write(lane, 2);
            cut_crossing_write(lane, 3);
        end
        wait_commands(50000);
        check_write_regions();
        check_counters();
    endtask

    // Resets at their minimum length at every cycle offset of a transfer between clocks
    task automatic test_reset_sweep(inout int copy);
        logic [31:0] old_row;
        old_row = 32'h0;
        for (int step = 0; step < 56; step++) begin
            bit core;
            bit fabric;
            bit ring;
            bit ring_transfer;
            int offset;
            logic [31:0] row;
            logic [31:0] data;
            bit refused;

            // Power-on against a command (0-11) and a ring write (12-19), core (20-27), fabric (28-35), ring (36-43),
            // then pairs against a command: core and ring (44-47), core and fabric (48-51), fabric and ring (52-55)
            core = step < 28 || step >= 44 && step < 52;
            fabric = step < 20 || step >= 28 && step < 36 || step >= 48;
            ring = step < 20 || step >= 36 && step < 48 || step >= 52;
            ring_transfer = step >= 12 && step < 20 || step >= 36 && step < 44;
            offset = step < 12 ? step : (step - 12) % 8;
            row = 32'(step + 1);

            if (ring_transfer) begin
                @(posedge clk_ring);
                u_ring.flush();
                u_ring.send(ring_frame(1'b1, 1, LANE_ENC_ROW, row));
                u_ring.idle(offset);
            end else begin
                int accepted_before;
                int waited;
                accepted_before = accepted;
                queue_command(-1, copy, RULES);
                copy++;
                waited = 0;
                while (accepted == accepted_before) begin
                    @(posedge clk_fab);
                    waited++;
                    if (waited > 20000) begin
                        fail($sformatf("step %0d: command never accepted", step));
                        finish_run();
                    end
                end
                repeat (offset) @(posedge clk_fab);
            end
            #(real'($urandom_range(997)) / 1000.0);
            pulse_resets(core, fabric, ring, RESET_NS);
            u_ring.idle(12);
            u_ring.flush();

            // Open commands complete, the ring answers, a new command goes through
            wait_commands(50000);
            ring_read(1, LANE_ENC_ROW, data, refused);
            if (refused || data[7:0] != old_row[7:0] && !(ring_transfer && data[7:0] == row[7:0])
                && !(core && data[7:0] == 8'h0)) begin
                fail($sformatf("step %0d: lane ENC_ROW reads %h after the reset, written %h over %h", step, data, row, old_row));
            end
            old_row = data;
            expect_read(0, TOP_ID, TOP_ID_VALUE, 32'hFFFFFFFF);
            queue_command(-1, copy, EXACT);
            copy++;
            wait_commands(50000);
        end

        load_escapes();
    endtask

    // The sweep, then the fabric and core resets in mid-traffic
    task automatic test_resets();
        int copy;
        copy = 1;
        test_reset_sweep(copy);
        test_fabric_reset(copy);
        test_core_reset(copy + 2, 5);
    endtask

    // Resets that fall EDGE_LEAD_NS before a clk_fab edge, after the router's view of that edge was
    // taken. What the router saw as ready or valid there is transferred, and the design must agree.
    localparam realtime EDGE_LEAD_NS = 0.2;
    int edge_copy;

    // Called between edge n-1 and the router's view of edge n; returns after the release
    task automatic reset_before_edge(input bit core, input string what);
        #(fab_rise_time + FABRIC_PERIOD_NS - EDGE_LEAD_NS - $realtime);
        $display("%s: the reset falls %0.1f ns before the clk_fab edge at %0.3f ns", what, EDGE_LEAD_NS,
                 $realtime + EDGE_LEAD_NS);
        pulse_resets(core, !core, 1'b0, RESET_NS);
    endtask

    // After the release the drain must end and the command port open again
    task automatic expect_reopen(input string what);
        longint start;
        start = fab_cycle;
        while (cmd_ready !== 1'b1 && fab_cycle - start < 4000) begin
            @(posedge clk_fab);
        end
        checks++;
        if (cmd_ready !== 1'b1) begin
            fail($sformatf("%s: cmd_ready still 0 %0d fab cycles after the release, %0d old transactions in the memory's view",
                           what, fab_cycle - start, u_memory.old_transactions()));
            finish_run();
        end
    endtask

    // Every command that the router retired completes, each record once. A core reset clears the
    // lanes' escape entries, so they are loaded again for the next case. The command port can reopen
    // a few cycles after the release, before the lanes' registers answer on the ring, so the load
    // waits 12 ring cycles first.
    task automatic expect_completions(input string what, input bit core, input longint limit_cycles);
        longint start;
        start = fab_cycle;
        while ((offers_waiting != 0 || open_commands() != 0) && fab_cycle - start < limit_cycles) begin
            @(posedge clk_fab);
        end
        checks++;
        for (int command = 0; command < accepted; command++) begin
            if (issued_state[command] == OPEN) begin
                fail($sformatf("%s: command %0d (tag %h), retired by the router, has no completion %0d fab cycles after the reset",
                               what, command, command_tag(issued_desc[command]), fab_cycle - start));
                issued_state[command] = FORGOTTEN;
            end
        end
        if (offers_waiting != 0) begin
            fail($sformatf("%s: %0d commands never taken", what, offers_waiting));
            finish_run();
        end
        if (core) begin
            u_ring.idle(12);
            load_escapes();
        end
    endtask

    function automatic bit idle_ports();
        return offers_waiting == 0 && open_commands() == 0 && !cmd_valid && cmd_ready === 1'b1 && cpl_valid === 1'b0;
    endfunction

    // The router raises cmd_valid after edge n-1 and sees cmd_ready 1 for edge n
    task automatic edge_command(input bit core);
        string what;
        what = {core ? "core" : "fabric", " reset against a command"};
        while (!idle_ports()) begin
            @(posedge clk_fab);
        end
        // After the port's own driver has set cmd_valid for this cycle
        @(posedge clk_fab);
        #(DRIVE_DELAY + 0.01);
        offer_now(-1, edge_copy, RULES);
        edge_copy++;
        reset_before_edge(core, what);
        expect_reopen(what);
        expect_completions(what, core, 10000);
    endtask

    // A mapping update held on offer, with cpl_ready rising after edge n-1
    task automatic edge_record(input bit core);
        string what;
        longint start;
        what = {core ? "core" : "fabric", " reset against a completion record"};
        cpl_hold = 1'b1;
        unit_limit = 1;
        queue_command(0, edge_copy, RULES);
        unit_limit = 0;
        edge_copy++;
        start = fab_cycle;
        while (!(cpl_valid === 1'b1 && record_kind(cpl_desc) == RECORD_UPDATE) && fab_cycle - start < 60000) begin
            @(posedge clk_fab);
        end
        checks++;
        if (cpl_valid !== 1'b1) begin
            fail({what, ": no mapping update came on offer"});
            finish_run();
        end
        @(negedge clk_fab);
        cpl_hold = 1'b0;
        @(posedge clk_fab);
        #(DRIVE_DELAY + 0.01);
        if (cpl_ready !== 1'b1 || cpl_valid !== 1'b1) begin
            fail({"bench: ", what, ": the record is not on offer with cpl_ready 1 before edge n"});
        end
        reset_before_edge(core, what);
        expect_reopen(what);
        expect_completions(what, core, 60000);
    endtask

    // An R beat with RLAST, or a B response, handed over at edge n with our ready 1 in the router's view
    task automatic edge_axi(input bit core, input bit response);
        string what;
        longint start;
        bit found;
        what = {core ? "core" : "fabric", " reset against ", response ? "a write response" : "a last read beat"};
        unit_limit = 1;
        queue_command(0, edge_copy, RULES);
        unit_limit = 0;
        edge_copy++;
        start = fab_cycle;
        found = 1'b0;
        while (!found && fab_cycle - start < 60000) begin
            @(posedge clk_fab);
            #(DRIVE_DELAY + 0.01);
            if (response) begin
                found = m_axi_bvalid && m_axi_bready === 1'b1;
            end else begin
                found = m_axi_rvalid && m_axi_rlast && m_axi_rready === 1'b1;
            end
        end
        checks++;
        if (!found) begin
            fail({"bench: ", what, ": no transfer to cut"});
            finish_run();
        end
        reset_before_edge(core, what);
        expect_reopen(what);
        expect_completions(what, core, 60000);
    endtask

    task automatic test_reset_edges();
        string cases;
        string resets;
        if (!$value$plusargs("edge_cases=%s", cases)) begin
            cases = "all";
        end
        if (!$value$plusargs("edge_resets=%s", resets)) begin
            resets = "both";
        end
        router_view = 1'b1;
        u_memory.early_view = 1'b1;
        edge_copy = 1;
        for (int core = 0; core < 2; core++) begin
            if (resets != "both" && resets != (core != 0 ? "core" : "fabric")) begin
                continue;
            end
            if (cases == "all" || cases == "command") begin
                edge_command(core != 0);
            end
            if (cases == "all" || cases == "record") begin
                edge_record(core != 0);
            end
            if (cases == "all" || cases == "read") begin
                edge_axi(core != 0, 1'b0);
            end
            if (cases == "all" || cases == "response") begin
                edge_axi(core != 0, 1'b1);
            end
        end

        // A unit after the last reset, checked exactly
        unit_limit = 1;
        queue_command(0, edge_copy, SHORT);
        unit_limit = 0;
        expect_completions("command after the resets", 1'b0, 60000);
        check_write_regions();
    endtask

    // Resets against the bridges between clk_core and clk_fab. The pin falls CORE_LEAD_NS before a
    // clk_core edge that lies in the first CORE_WINDOW_NS of a clk_fab cycle, so clk_core edge 2 after
    // the fall comes before clk_fab edge 1. Whatever the fabric side takes from a bridge at clk_fab
    // edge 1 must still be what the core side wrote there.
    localparam realtime CORE_LEAD_NS = 0.02;
    localparam realtime CORE_WINDOW_NS = 0.24;
    localparam int BRIDGE_SOURCE = 1;
    localparam int BRIDGE_UNITS = 3;
    localparam int READ_READY_PERCENT = 30;

    // Header address in the vectors of every unit number
    logic [39:0] reference_header [logic [31:0]];
    int          reference_source [logic [31:0]];

    task automatic find_reference_headers();
        foreach (expected_header[key]) begin
            logic [39:0] header;
            logic [31:0] number;
            header = {key, 4'h0};
            for (int index = 0; index < 4; index++) begin
                number[8 * index +: 8] = expected_byte(header + 40'(index));
            end
            if (reference_header.exists(number)) begin
                fail($sformatf("bench: unit %h has two headers in pages.hex", number));
            end
            reference_header[number] = header;
            reference_source[number] = source_of_page(header);
        end
    endtask

    // Called just after a clk_fab edge. Drops the reset pin before the next clk_core edge when that
    // edge lies in the window of this clk_fab cycle, and returns after the release; returns at once
    // with placed 0 otherwise.
    task automatic reset_before_core_edge(input bit core, input string what, output bit placed);
        realtime fab_edge;
        realtime core_period_seen;
        realtime core_edge;
        fab_edge = fab_rise_time;
        core_period_seen = core_rise_time - core_previous_rise;
        core_edge = core_rise_time + core_period_seen;
        while (core_edge - CORE_LEAD_NS <= $realtime) begin
            core_edge += core_period_seen;
        end
        placed = core_edge - fab_edge <= CORE_WINDOW_NS;
        if (!placed) begin
            return;
        end
        #(core_edge - CORE_LEAD_NS - $realtime);
        $display("%s: pin falls at %0.3f ns, clk_fab edge %0.3f ns before it, clk_core edge %0.3f ns after it", what,
                 $realtime, $realtime - fab_edge, core_edge - $realtime);
        fork
            pulse_resets(core, !core, 1'b0, RESET_NS);
            begin
                @(posedge clk_core);
                if ($realtime - core_edge > 0.002 || core_edge - $realtime > 0.002) begin
                    fail($sformatf("bench: %s: clk_core edge 1 came at %0.3f ns, predicted %0.3f ns", what, $realtime,
                                   core_edge));
                end
                @(posedge clk_core);
                if ($realtime >= fab_edge + FABRIC_PERIOD_NS) begin
                    fail($sformatf("bench: %s: clk_core edge 2 at %0.3f ns comes after clk_fab edge 1", what, $realtime));
                end
            end
        join
    endtask

    // Every burst address belongs to an accepted command: a write to its pages, a read to its unit
    // list or to one of the units that the list gives
    int bursts_checked;
    int reads_checked;

    function automatic bit read_inside(input logic [39:0] address, input int beats, input logic [39:0] start,
                                       input int bytes);
        logic [39:0] first;
        logic [39:0] last;
        first = {start[39:5], 5'h0};
        last = (start + 40'(bytes) + 40'd31) & ~40'd31;
        return bytes > 0 && address >= first && address + 40'(32 * beats) <= last;
    endfunction

    function automatic bit read_of_command(input logic [39:0] address, input int beats);
        for (int command = 0; command < accepted; command++) begin
            logic [39:0] list_address;
            int count;
            list_address = issued_desc[command][39:0];
            count = int'(issued_desc[command][51:40]);
            if (read_inside(address, beats, list_address, 16 * count)) begin
                return 1'b1;
            end
            for (int index = 0; index < count; index++) begin
                logic [39:0] entry;
                int unit_bytes;
                entry = list_address + 40'(16 * index);
                unit_bytes = int'({u_memory.read_byte(entry + 40'd6), u_memory.read_byte(entry + 40'd5)} & 16'h1FFF);
                if (read_inside(address, beats, read_address(entry), unit_bytes)) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    task automatic check_burst_addresses(input string what);
        for (; bursts_checked < u_memory.bursts; bursts_checked++) begin
            logic [39:0] address;
            bit owned;
            address = u_memory.burst_address[bursts_checked];
            owned = 1'b0;
            for (int command = 0; command < accepted; command++) begin
                logic [39:0] base;
                base = command_base(issued_desc[command]);
                owned = owned || address >= base && address < base + 40'(PAGE_BYTES * int'(issued_desc[command][51:40]));
            end
            checks++;
            if (!owned) begin
                fail($sformatf("%s: write burst %0d at %h lies in no command's pages", what, bursts_checked, address));
            end
        end
        for (; reads_checked < u_memory.read_bursts; reads_checked++) begin
            logic [39:0] address;
            int beats;
            address = u_memory.read_burst_address[reads_checked];
            beats = u_memory.read_burst_beats[reads_checked];
            checks++;
            if (!read_of_command(address, beats)) begin
                fail($sformatf("%s: read burst %0d at %h of %0d beats reads no unit list or unit of a command", what,
                               reads_checked, address, beats));
            end
        end
    endtask

    // Every beat written with strobes holds what the page writer puts there: from slot 0 each unit's
    // header and padded body as the vectors give them, with the command's tag, and zeros after the
    // last unit. A page cut by a reset is written up to some beat and never after it.
    bit page_checked [logic [25:0]];

    task automatic check_page(input logic [39:0] page, input int owner, input string what);
        int written;
        int slot;
        logic [15:0] tag;
        written = 0;
        while (written < PAGE_BYTES / 32 && u_memory.beat_written(page + 40'(32 * written))) begin
            written++;
        end
        for (int beat = written + 1; beat < PAGE_BYTES / 32; beat++) begin
            if (u_memory.beat_written(page + 40'(32 * beat))) begin
                fail($sformatf("%s: page %h has beat %0d written but not beat %0d", what, page, beat, written));
                return;
            end
        end
        tag = command_tag(issued_desc[owner]);
        slot = 0;
        while (16 * slot < 32 * written) begin
            logic [39:0] header;
            logic [39:0] reference;
            logic [31:0] number;
            bit empty;
            int run;
            header = page + 40'(16 * slot);
            empty = 1'b1;
            for (int index = 0; index < 16; index++) begin
                empty = empty && u_memory.read_byte(header + 40'(index)) == 8'h00;
            end
            for (int index = 0; index < 4; index++) begin
                number[8 * index +: 8] = u_memory.read_byte(header + 40'(index));
            end
            if (empty) begin
                for (int offset = 16 * slot; offset < 32 * written; offset++) begin
                    if (u_memory.read_byte(page + 40'(offset)) != 8'h00) begin
                        fail($sformatf("%s: page %h reads %h at byte %0d, after its last unit", what, page,
                                       u_memory.read_byte(page + 40'(offset)), offset));
                        return;
                    end
                end
                break;
            end
            if (!reference_header.exists(number) || reference_source[number] != issued_source[owner]) begin
                fail($sformatf("%s: page %h holds at slot %0d a header of unit %h, which command %0d does not give", what,
                               page, slot, number, owner));
                return;
            end
            reference = reference_header[number];
            run = 16 * (1 + (int'({expected_byte(reference + 5), expected_byte(reference + 4)}) + 15) / 16);
            for (int offset = 0; offset < run && 16 * slot + offset < 32 * written; offset++) begin
                logic [7:0] expected;
                logic [7:0] found;
                expected = offset == 12 ? tag[7:0] : offset == 13 ? tag[15:8] : expected_byte(reference + 40'(offset));
                found = u_memory.read_byte(header + 40'(offset));
                if (found !== expected) begin
                    fail($sformatf("%s: page %h, beat %0d reads %h at byte %0d of unit %h (slot %0d), expected %h", what,
                                   page, (16 * slot + offset) / 32, found, offset, number, slot, expected));
                    return;
                end
            end
            checks++;
            slot += run / 16;
        end
    endtask

    task automatic check_bridge_traffic(input string what);
        logic [25:0] pages [$];
        check_burst_addresses(what);
        u_memory.written_pages(pages);
        foreach (pages[index]) begin
            logic [39:0] page;
            int owner;
            if (page_checked.exists(pages[index])) begin
                continue;
            end
            page_checked[pages[index]] = 1'b1;
            page = {pages[index], 14'h0};
            owner = -1;
            for (int command = 0; command < accepted; command++) begin
                logic [39:0] base;
                base = command_base(issued_desc[command]);
                if (page >= base && page < base + 40'(PAGE_BYTES * int'(issued_desc[command][51:40]))) begin
                    owner = command;
                end
            end
            if (owner < 0 || issued_source[owner] < 0) begin
                fail($sformatf("%s: page %h written for no command", what, page));
                continue;
            end
            check_page(page, owner, what);
        end
    endtask

    // One reset against the bridges, on a new command of BRIDGE_UNITS units. In a page burst the page
    // writer streams unit rows with WREADY at 1, and points differ in the beat of a burst from which an
    // edge is sought. With reads waiting, ARREADY is low most of the time, the reset falls just after an
    // AR was taken, and points differ in the number of read bursts taken before it.
    task automatic bridge_point(input bit core, input bit reads, input int point);
        string what;
        int ready_before;
        int first_beat;
        int reads_before;
        int reads_seen;
        longint start;
        bit placed;
        what = $sformatf("fabric reset in a page burst, point %0d", point);
        if (core && reads) begin
            what = $sformatf("core reset with reads waiting, point %0d", point);
        end else if (core) begin
            what = $sformatf("core reset in a page burst, point %0d", point);
        end else if (reads) begin
            what = $sformatf("fabric reset with reads waiting, point %0d", point);
        end
        ready_before = u_memory.ready_percent;
        if (reads) begin
            u_memory.ready_percent = READ_READY_PERCENT;
        end
        unit_limit = BRIDGE_UNITS;
        queue_command(BRIDGE_SOURCE, edge_copy, RULES);
        unit_limit = 0;
        edge_copy++;
        first_beat = 12 + 37 * (point % 3);
        reads_before = u_memory.read_bursts + 2 + 3 * (point % 3);
        reads_seen = u_memory.read_bursts;
        start = fab_cycle;
        placed = 1'b0;
        while (!placed && fab_cycle - start < 100000) begin
            bit candidate;
            @(posedge clk_fab);
            #(DRIVE_DELAY + 0.01);
            if (reads) begin
                candidate = u_memory.read_bursts != reads_seen && u_memory.read_bursts >= reads_before;
                reads_seen = u_memory.read_bursts;
            end else begin
                candidate = u_memory.write_burst < u_memory.bursts && !u_memory.burst_old[u_memory.write_burst]
                            && u_memory.write_beat >= first_beat && m_axi_wvalid === 1'b1;
            end
            if (candidate) begin
                reset_before_core_edge(core, what, placed);
            end
        end
        checks++;
        if (!placed) begin
            fail({"bench: ", what, ": no clk_core edge came early enough in a clk_fab cycle"});
            finish_run();
        end
        u_memory.ready_percent = ready_before;
        expect_reopen(what);
        expect_completions(what, core, 60000);
        check_bridge_traffic(what);
    endtask

    task automatic test_bridge_resets();
        int points;
        string cases;
        if (!$value$plusargs("bridge_points=%d", points)) begin
            points = 2;
        end
        if (!$value$plusargs("bridge_cases=%s", cases)) begin
            cases = "all";
        end
        find_reference_headers();
        bursts_checked = 0;
        reads_checked = 0;
        edge_copy = 1;
        for (int point = 0; point < points; point++) begin
            for (int core = 0; core < 2; core++) begin
                if (cases == "all" || cases == "burst") begin
                    bridge_point(core != 0, 1'b0, point);
                end
                if (cases == "all" || cases == "reads") begin
                    bridge_point(core != 0, 1'b1, point);
                end
            end
        end

        // A command after the last reset, checked exactly
        unit_limit = BRIDGE_UNITS;
        queue_command(BRIDGE_SOURCE, edge_copy, SHORT);
        unit_limit = 0;
        expect_completions("command after the resets", 1'b0, 60000);
        check_bridge_traffic("command after the resets");
        check_write_regions();
    endtask

    // Ring reads of ID at every stop, each met by a core reset that falls 0 to 12 clk_ring cycles
    // after the read entered the ring, at points spread over a cycle. The read returns with the
    // register's value, or refused with the error bit and data 0.
    localparam realtime RING_PERIOD_NS = 5.0;
    localparam int RING_DELAYS = 13;

    task automatic test_ring_core_reset();
        int points;
        int answered;
        int refused;
        int wrong;
        if (!$value$plusargs("ring_points=%d", points)) begin
            points = 4;
        end
        answered = 0;
        refused = 0;
        wrong = 0;
        for (int stop = 0; stop <= LANES; stop++) begin
            logic [31:0] value;
            value = stop == 0 ? TOP_ID_VALUE : LANE_ID_VALUE;
            for (int delay = 0; delay < RING_DELAYS; delay++) begin
                for (int point = 0; point < points; point++) begin
                    realtime lead;
                    realtime entered;
                    logic [47:0] response;
                    bit arrived;
                    string where;
                    lead = RING_PERIOD_NS * (real'(delay) + (real'(point * (LANES + 1) + stop) + 0.5)
                                             / real'(points * (LANES + 1)));
                    @(posedge clk_ring);
                    u_ring.flush();
                    u_ring.send(ring_frame(1'b0, stop, TOP_ID, 32'h0));
                    entered = $realtime;
                    fork
                        begin
                            #(lead);
                            pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
                        end
                        u_ring.wait_return(response, arrived);
                    join
                    checks++;
                    where = $sformatf("read of ID at hops %0d, entered the ring at %0.3f ns, core reset %0.3f ns later", stop,
                                      entered, lead);
                    if (!arrived) begin
                        wrong++;
                        fail({where, ": never returned"});
                    end else if (!response[FRAME_RESPONSE] || response[FRAME_WRITE] || response[44:32] != {3'd0, TOP_ID}) begin
                        wrong++;
                        fail($sformatf("%s: returned as %h", where, response));
                    end else if (response[FRAME_ERROR]) begin
                        refused++;
                        if (response[31:0] != 32'h0) begin
                            wrong++;
                            fail($sformatf("%s: refused with data %h", where, response[31:0]));
                        end
                    end else begin
                        answered++;
                        if (response[31:0] != value) begin
                            wrong++;
                            fail($sformatf("%s: returned without the error bit and with data %h, expected %h", where,
                                           response[31:0], value));
                        end
                    end
                    u_ring.idle(6);
                end
            end
        end
        $display("ring reads across a core reset: %0d answered, %0d refused, %0d wrong", answered, refused, wrong);
        checks++;
        if (answered == 0 || refused == 0) begin
            fail("bench: the core resets fell all before or all after the reads were answered");
        end

        // The core answers on every stop again, and a command goes through
        u_ring.idle(12);
        load_escapes();
        expect_read(0, TOP_ID, TOP_ID_VALUE, 32'hFFFFFFFF);
        for (int lane = 0; lane < LANES; lane++) begin
            expect_read(lane + 1, LANE_ID, LANE_ID_VALUE, 32'hFFFFFFFF);
        end
        unit_limit = 1;
        queue_command(0, 1, SHORT);
        unit_limit = 0;
        wait_commands(50000);
        check_write_regions();
    endtask

    // Run control
    initial begin
        errors = 0;
        header_errors = 0;
        checks = 0;
        accepted = 0;
        fab_cycle = 0;
        core_cycle = 0;
        command_gap = 0;
        cpl_stall = 0;
        cpl_hold = 1'b0;
        error_injected = 1'b0;
        reoffer_pending = 1'b0;
        drain_pending = 1'b0;
        core_release_time = 0.0;
        sweep_commands = 0;
        counted_from = 0;
        relocate = 1'b0;
        router_view = 1'b0;
        view_held = 1'b0;
        fab_rise_time = 0.0;
        fabric_reset_edges = 2'b00;
        core_reset_edges = 2'b00;
        ring_reset_edges = 2'b00;
        last_cpl_valid = 1'b0;
        cmd_valid = 1'b0;
        cmd_desc = '0;
        offers_waiting = 0;
        offered_source = 0;
        offered_mode = EXACT;
        unit_limit = 0;
        list_error_next = 1'b0;
        error_unit_next = 32'hFFFF_FFFF;
        resets_applied = 1'b0;
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "top_basic";
        end
        // A patched copy of the checkout gives its own cases
        if (!$value$plusargs("cases=%s", cases_dir)) begin
            cases_dir = "tests/cases";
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
        void'($urandom(seed));
        $display("top bench: case %s, test %s, seed %0d, stall %0d%%, clk_core %0.4f ns",
                 case_name, test_name, seed, stall_percent, core_period_ns);
        load_vectors();
        u_memory.ready_percent = 100 - stall_percent;
        u_memory.valid_percent = 100 - stall_percent;
        cpl_stall = stall_percent;
        command_gap = stall_percent;
        power_on();
        expect_read(0, TOP_ID, TOP_ID_VALUE, 32'hFFFFFFFF);
        load_tables();
        case (test_name)
            "case": run_case();
            "completion_hold": test_completion_hold();
            "axi_errors": test_axi_errors();
            "workload": test_workload();
            "fabric_reset": test_fabric_reset(0);
            "core_reset": test_core_reset(0, 0);
            "resets": test_resets();
            "ring_reset": test_ring_reset();
            "reset_edges": test_reset_edges();
            "bridge_resets": test_bridge_resets();
            "ring_core_reset": test_ring_core_reset();
            "reset_sweep": begin
                int copy;
                copy = 1;
                test_reset_sweep(copy);
                test_core_reset(copy, 0);
            end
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
