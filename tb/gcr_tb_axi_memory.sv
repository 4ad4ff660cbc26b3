// AXI4 memory of the top testbench, with random delays and checks of the manager's side
module gcr_tb_axi_memory
    import gcr_tb_pkg::*;
(
    input  logic         clk_fab,
    input  logic         rst_core_n,
    input  logic         rst_fab_n,
    input  logic         rst_ring_n,

    input  logic [3:0]   m_axi_awid,
    input  logic [39:0]  m_axi_awaddr,
    input  logic [7:0]   m_axi_awlen,
    input  logic [2:0]   m_axi_awsize,
    input  logic [1:0]   m_axi_awburst,
    input  logic         m_axi_awvalid,
    output logic         m_axi_awready,
    input  logic [255:0] m_axi_wdata,
    input  logic [31:0]  m_axi_wstrb,
    input  logic         m_axi_wlast,
    input  logic         m_axi_wvalid,
    output logic         m_axi_wready,
    output logic [3:0]   m_axi_bid,
    output logic [1:0]   m_axi_bresp,
    output logic         m_axi_bvalid,
    input  logic         m_axi_bready,
    input  logic [3:0]   m_axi_arid,
    input  logic [39:0]  m_axi_araddr,
    input  logic [7:0]   m_axi_arlen,
    input  logic [2:0]   m_axi_arsize,
    input  logic [1:0]   m_axi_arburst,
    input  logic         m_axi_arvalid,
    output logic         m_axi_arready,
    output logic [3:0]   m_axi_rid,
    output logic [255:0] m_axi_rdata,
    output logic [1:0]   m_axi_rresp,
    output logic         m_axi_rlast,
    output logic         m_axi_rvalid,
    input  logic         m_axi_rready
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_READS = 8;
    localparam int MAX_WRITES = 4;
    localparam int MAX_BURSTS = 1 << 14;

    // Settings, changed by the bench between phases
    int ready_percent;
    int valid_percent;
    int read_latency;
    int response_latency;
    int error_burst;
    bit error_read_armed;
    logic [39:0] error_read_address;

    // The fabric router sees RREADY and BREADY as they stood ROUTER_VIEW_NS before its clock edge,
    // the output delay of the south ports. With early_view set, that sample decides whether a beat
    // or a response is taken.
    bit early_view;
    logic rready_seen;
    logic bready_seen;

    // Contents, one entry a 32-byte beat
    logic [255:0] memory [logic [34:0]];
    int           beat_writes [logic [34:0]];
    int           beat_burst [logic [34:0]];
    bit           beat_full [logic [34:0]];

    // Write bursts in the order of their addresses
    logic [39:0] burst_address [0:MAX_BURSTS - 1];
    int          burst_beats [0:MAX_BURSTS - 1];
    logic [1:0]  burst_response [0:MAX_BURSTS - 1];
    bit          burst_answered [0:MAX_BURSTS - 1];
    bit          burst_old [0:MAX_BURSTS - 1];
    int bursts;
    int write_burst;
    int write_beat;
    int answer_queue [$];
    longint answer_time [$];

    // Read bursts in the order taken
    logic [39:0] read_burst_address [0:MAX_BURSTS - 1];
    int          read_burst_beats [0:MAX_BURSTS - 1];

    // Reads in flight
    logic [39:0] read_address [$];
    int          read_length [$];
    bit          read_old [$];
    longint      read_time [$];
    bit          read_error [$];
    int read_beat;
    int reads_outstanding;
    int writes_outstanding;

    // Accounting the bench reads
    int errors;
    longint cycle;
    int strobed_beats;
    int drained_beats;
    int read_bursts;
    longint burst_first_cycle;
    int burst_gaps;
    bit held_beat_allowed;
    bit aw_held_old;
    bit ar_held_old;

    logic power_on;
    logic [1:0] fabric_reset_edges;

    // Payload held by the manager while VALID waits for READY
    logic         last_awvalid;
    logic         last_awready;
    logic [56:0]  last_aw;
    logic         last_wvalid;
    logic         last_wready;
    logic [288:0] last_w;
    logic         last_arvalid;
    logic         last_arready;
    logic [56:0]  last_ar;
    logic [56:0]  aw_payload;
    logic [288:0] w_payload;
    logic [56:0]  ar_payload;

    function automatic int old_transactions();
        int count;
        count = 0;
        foreach (read_old[index]) begin
            count += int'(read_old[index]);
        end
        for (int burst = 0; burst < bursts; burst++) begin
            count += int'(burst_old[burst] && !burst_answered[burst]);
        end
        count += int'(aw_held_old) + int'(ar_held_old);
        return count;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR at %0.3f ns: AXI %s", $realtime, message);
        end
    endtask

    task automatic clear_transactions();
        read_address.delete();
        read_length.delete();
        read_old.delete();
        read_time.delete();
        read_error.delete();
        answer_queue.delete();
        answer_time.delete();
        read_beat = 0;
        reads_outstanding = 0;
        writes_outstanding = 0;
        write_burst = bursts;
        write_beat = 0;
        burst_gaps = 0;
        held_beat_allowed = 1'b0;
        aw_held_old = 1'b0;
        ar_held_old = 1'b0;
    endtask

    // Marks what is in flight when the core or fabric reset falls alone
    task automatic mark_old();
        foreach (read_old[index]) begin
            read_old[index] = 1'b1;
        end
        for (int burst = write_burst; burst < bursts; burst++) begin
            burst_old[burst] = 1'b1;
        end
        foreach (answer_queue[index]) begin
            burst_old[answer_queue[index]] = 1'b1;
        end
        held_beat_allowed = m_axi_wvalid === 1'b1;
        aw_held_old = m_axi_awvalid === 1'b1;
        ar_held_old = m_axi_arvalid === 1'b1;
    endtask

    function automatic bit crosses_4k(input logic [39:0] address, input logic [7:0] length);
        return int'(address[11:0]) + 32 * (int'(length) + 1) > 4096;
    endfunction

    initial begin
        ready_percent = 100;
        valid_percent = 100;
        read_latency = 4;
        response_latency = 4;
        error_burst = -1;
        error_read_armed = 1'b0;
        error_read_address = '0;
        early_view = 1'b0;
        rready_seen = 1'b0;
        bready_seen = 1'b0;
        errors = 0;
        cycle = 0;
        bursts = 0;
        strobed_beats = 0;
        drained_beats = 0;
        read_bursts = 0;
        clear_transactions();
        fabric_reset_edges = 2'b00;
        last_awvalid = 1'b0;
        last_wvalid = 1'b0;
        last_arvalid = 1'b0;
        m_axi_awready = 1'b0;
        m_axi_wready = 1'b0;
        m_axi_arready = 1'b0;
        m_axi_bvalid = 1'b0;
        m_axi_bid = 4'h0;
        m_axi_bresp = 2'b00;
        m_axi_rvalid = 1'b0;
        m_axi_rid = 4'h0;
        m_axi_rdata = '0;
        m_axi_rresp = 2'b00;
        m_axi_rlast = 1'b0;
    end

    // Reset events

    assign power_on = !rst_core_n && !rst_fab_n && !rst_ring_n;

    // The manager may still load an address from its bridges at clk_fab edge 1 after the pin falls.
    // That request was issued before the reset, so it counts as old too.
    always @(negedge rst_core_n or negedge rst_fab_n) begin
        #0.001;
        if (!power_on) begin
            mark_old();
            @(posedge clk_fab);
            #(DRIVE_DELAY);
            if (!power_on) begin
                aw_held_old = m_axi_awvalid === 1'b1;
                ar_held_old = m_axi_arvalid === 1'b1;
            end
        end
    end

    // The sample for the next edge
    always @(posedge clk_fab) begin
        #(FABRIC_PERIOD_NS - ROUTER_VIEW_NS);
        rready_seen = m_axi_rready;
        bready_seen = m_axi_bready;
    end

    assign aw_payload = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    assign w_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    assign ar_payload = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};

    always @(posedge clk_fab) begin
        cycle <= cycle + 1;
        if (power_on) begin
            clear_transactions();
            m_axi_awready <= #(DRIVE_DELAY) 1'b0;
            m_axi_wready <= #(DRIVE_DELAY) 1'b0;
            m_axi_arready <= #(DRIVE_DELAY) 1'b0;
            m_axi_bvalid <= #(DRIVE_DELAY) 1'b0;
            m_axi_rvalid <= #(DRIVE_DELAY) 1'b0;
            last_awvalid <= 1'b0;
            last_wvalid <= 1'b0;
            last_arvalid <= 1'b0;
            fabric_reset_edges <= 2'b00;
        end else begin
            bit aw_taken;
            bit w_taken;
            bit ar_taken;
            bit b_taken;
            bit r_taken;

            aw_taken = m_axi_awvalid === 1'b1 && m_axi_awready;
            w_taken = m_axi_wvalid === 1'b1 && m_axi_wready;
            ar_taken = m_axi_arvalid === 1'b1 && m_axi_arready;
            b_taken = m_axi_bvalid && (early_view ? bready_seen : m_axi_bready) === 1'b1;
            r_taken = m_axi_rvalid && (early_view ? rready_seen : m_axi_rready) === 1'b1;

            // Held payloads, kept through a reset of one domain alone
            if (last_awvalid && !last_awready && (m_axi_awvalid !== 1'b1 || aw_payload !== last_aw)) begin
                fail("AW changed before AWREADY");
            end
            if (last_wvalid && !last_wready && (m_axi_wvalid !== 1'b1 || w_payload !== last_w)) begin
                fail("W changed before WREADY");
            end
            if (last_arvalid && !last_arready && (m_axi_arvalid !== 1'b1 || ar_payload !== last_ar)) begin
                fail("AR changed before ARREADY");
            end

            // Nothing new is offered and nothing taken in fabric reset
            if (!rst_fab_n && &fabric_reset_edges) begin
                if (m_axi_rready !== 1'b0 || m_axi_bready !== 1'b0) begin
                    fail("RREADY or BREADY in fabric reset");
                end
                if ((m_axi_awvalid === 1'b1 && !last_awvalid) || (m_axi_wvalid === 1'b1 && !last_wvalid)
                    || (m_axi_arvalid === 1'b1 && !last_arvalid)) begin
                    fail("VALID raised in fabric reset");
                end
            end
            fabric_reset_edges <= {fabric_reset_edges[0], !rst_fab_n};

            // Write address
            if (aw_taken) begin
                if (m_axi_awid != 4'h0 || m_axi_awsize != 3'd5 || m_axi_awburst != 2'b01 || m_axi_awlen != 8'd127) begin
                    fail($sformatf("write burst id %h size %0d burst %0d length %0d", m_axi_awid, m_axi_awsize,
                                   m_axi_awburst, m_axi_awlen));
                end
                if (m_axi_awaddr[4:0] != 5'h0 || crosses_4k(m_axi_awaddr, m_axi_awlen)) begin
                    fail($sformatf("write burst at %h crosses 4 KiB or is not aligned", m_axi_awaddr));
                end
                if (!aw_held_old && old_transactions() != 0) begin
                    fail($sformatf("new write at %h while old transactions drain", m_axi_awaddr));
                end
                if (bursts < MAX_BURSTS) begin
                    burst_address[bursts] = m_axi_awaddr;
                    burst_beats[bursts] = int'(m_axi_awlen) + 1;
                    burst_response[bursts] = bursts == error_burst ? 2'b10 : 2'b00;
                    burst_answered[bursts] = 1'b0;
                    burst_old[bursts] = aw_held_old;
                    bursts++;
                end
                aw_held_old = 1'b0;
                writes_outstanding++;
                if (writes_outstanding > MAX_WRITES) begin
                    fail($sformatf("%0d writes outstanding", writes_outstanding));
                end
            end

            // A page burst streams without gaps once started. With every WREADY at 1, a cycle without
            // WVALID between the first beat and WLAST is a gap. Bursts cut by a reset are left out.
            if (ready_percent == 100 && write_beat != 0 && write_burst < bursts && !burst_old[write_burst]
                && m_axi_wready && m_axi_wvalid !== 1'b1) begin
                burst_gaps++;
            end

            // Write data, taken only against an accepted address
            if (w_taken) begin
                if (write_burst >= bursts) begin
                    fail("write beat with no burst");
                end else begin
                    logic [34:0] beat;
                    logic [255:0] data;
                    beat = 35'(burst_address[write_burst] >> 5) + 35'(write_beat);
                    if (m_axi_wlast !== (write_beat == burst_beats[write_burst] - 1)) begin
                        fail($sformatf("WLAST %b on beat %0d of %0d", m_axi_wlast, write_beat, burst_beats[write_burst]));
                    end
                    if (m_axi_wstrb == 32'h0) begin
                        drained_beats++;
                        if (!burst_old[write_burst]) begin
                            fail("WSTRB 0 on a burst issued after the last reset");
                        end
                    end else if (m_axi_wstrb != 32'hFFFFFFFF) begin
                        fail($sformatf("WSTRB %h", m_axi_wstrb));
                    end else if (burst_old[write_burst] && rst_core_n && rst_fab_n) begin
                        if (held_beat_allowed) begin
                            held_beat_allowed = 1'b0;
                        end else begin
                            fail($sformatf("beat %0d written to %h after the reset", write_beat, burst_address[write_burst]));
                        end
                    end
                    if (m_axi_wstrb != 32'h0) begin
                        data = memory.exists(beat) ? memory[beat] : '0;
                        for (int byte_index = 0; byte_index < 32; byte_index++) begin
                            if (m_axi_wstrb[byte_index]) begin
                                data[8 * byte_index +: 8] = m_axi_wdata[8 * byte_index +: 8];
                            end
                        end
                        memory[beat] = data;
                        beat_writes[beat] = beat_writes.exists(beat) ? beat_writes[beat] + 1 : 1;
                        beat_burst[beat] = write_burst;
                        beat_full[beat] = m_axi_wstrb == 32'hFFFFFFFF;
                        strobed_beats++;
                    end
                    if (write_beat == 0) begin
                        burst_first_cycle = cycle;
                    end
                    write_beat++;
                    if (write_beat == burst_beats[write_burst]) begin
                        if (burst_gaps != 0 && !burst_old[write_burst]) begin
                            fail($sformatf("page burst at %h took %0d cycles for %0d beats with WREADY at 1 (%0d cycles without WVALID)",
                                           burst_address[write_burst], cycle - burst_first_cycle + 1, write_beat, burst_gaps));
                        end
                        burst_gaps = 0;
                        answer_queue.push_back(write_burst);
                        answer_time.push_back(cycle + longint'(response_latency) + longint'($urandom_range(response_latency)));
                        write_burst++;
                        write_beat = 0;
                    end
                end
            end

            // Write responses in order
            if (b_taken) begin
                int burst;
                burst = answer_queue.pop_front();
                void'(answer_time.pop_front());
                burst_answered[burst] = 1'b1;
                writes_outstanding--;
            end
            if (!m_axi_bvalid || b_taken) begin
                if (answer_queue.size() != 0 && answer_time[0] <= cycle && $urandom_range(99) < valid_percent) begin
                    m_axi_bvalid <= #(DRIVE_DELAY) 1'b1;
                    m_axi_bresp <= #(DRIVE_DELAY) burst_response[answer_queue[0]];
                end else begin
                    m_axi_bvalid <= #(DRIVE_DELAY) 1'b0;
                end
            end

            // Read address
            if (ar_taken) begin
                if (m_axi_arid != 4'h0 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'b01 || m_axi_arlen > 8'd15) begin
                    fail($sformatf("read burst id %h size %0d burst %0d length %0d", m_axi_arid, m_axi_arsize,
                                   m_axi_arburst, m_axi_arlen));
                end
                if (m_axi_araddr[4:0] != 5'h0 || crosses_4k(m_axi_araddr, m_axi_arlen)) begin
                    fail($sformatf("read burst at %h crosses 4 KiB or is not aligned", m_axi_araddr));
                end
                if (!ar_held_old && old_transactions() != 0) begin
                    fail($sformatf("new read at %h while old transactions drain", m_axi_araddr));
                end
                read_address.push_back(m_axi_araddr);
                read_length.push_back(int'(m_axi_arlen) + 1);
                read_old.push_back(ar_held_old);
                read_time.push_back(cycle + longint'(read_latency) + longint'($urandom_range(read_latency)));
                if (error_read_armed && error_read_address >= m_axi_araddr
                    && error_read_address < m_axi_araddr + 40'(32 * (int'(m_axi_arlen) + 1))) begin
                    read_error.push_back(1'b1);
                    error_read_armed = 1'b0;
                end else begin
                    read_error.push_back(1'b0);
                end
                ar_held_old = 1'b0;
                if (read_bursts < MAX_BURSTS) begin
                    read_burst_address[read_bursts] = m_axi_araddr;
                    read_burst_beats[read_bursts] = int'(m_axi_arlen) + 1;
                end
                read_bursts++;
                reads_outstanding++;
                if (reads_outstanding > MAX_READS) begin
                    fail($sformatf("%0d reads outstanding", reads_outstanding));
                end
            end

            // Read data in order
            if (r_taken) begin
                read_beat++;
                if (read_beat == read_length[0]) begin
                    void'(read_address.pop_front());
                    void'(read_length.pop_front());
                    void'(read_old.pop_front());
                    void'(read_time.pop_front());
                    void'(read_error.pop_front());
                    read_beat = 0;
                    reads_outstanding--;
                end
            end
            if (!m_axi_rvalid || r_taken) begin
                if (read_address.size() != 0 && read_time[0] <= cycle && $urandom_range(99) < valid_percent) begin
                    logic [34:0] beat;
                    beat = 35'(read_address[0] >> 5) + 35'(read_beat);
                    m_axi_rvalid <= #(DRIVE_DELAY) 1'b1;
                    m_axi_rdata <= #(DRIVE_DELAY) memory.exists(beat) ? memory[beat] : '0;
                    m_axi_rlast <= #(DRIVE_DELAY) read_beat == read_length[0] - 1;
                    m_axi_rresp <= #(DRIVE_DELAY) read_error[0] ? 2'b10 : 2'b00;
                end else begin
                    m_axi_rvalid <= #(DRIVE_DELAY) 1'b0;
                end
            end

            // Ready signals, W only with an address to write
            m_axi_awready <= #(DRIVE_DELAY) $urandom_range(99) < ready_percent;
            m_axi_arready <= #(DRIVE_DELAY) $urandom_range(99) < ready_percent;
            m_axi_wready <= #(DRIVE_DELAY) $urandom_range(99) < ready_percent && (write_burst < bursts || aw_taken);

            last_awvalid <= m_axi_awvalid === 1'b1;
            last_awready <= m_axi_awready;
            last_aw <= aw_payload;
            last_wvalid <= m_axi_wvalid === 1'b1;
            last_wready <= m_axi_wready;
            last_w <= w_payload;
            last_arvalid <= m_axi_arvalid === 1'b1;
            last_arready <= m_axi_arready;
            last_ar <= ar_payload;
        end
    end

    // Beat loaded from a vector file
    task automatic preload(input logic [39:0] address, input logic [255:0] data);
        memory[35'(address >> 5)] = data;
    endtask

    function automatic logic [7:0] read_byte(input logic [39:0] address);
        logic [34:0] beat;
        beat = 35'(address >> 5);
        return memory.exists(beat) ? memory[beat][8 * int'(address[4:0]) +: 8] : 8'h00;
    endfunction

    function automatic bit beat_written(input logic [39:0] address);
        return beat_writes.exists(35'(address >> 5));
    endfunction

    function automatic logic [255:0] beat_data(input logic [39:0] address);
        logic [34:0] beat;
        beat = 35'(address >> 5);
        return memory.exists(beat) ? memory[beat] : '0;
    endfunction

    // A page counts as written when every beat got all strobes once and every burst an OKAY
    function automatic string page_fault(input logic [39:0] address);
        for (int index = 0; index < 512; index++) begin
            logic [34:0] beat;
            beat = 35'(address >> 5) + 35'(index);
            if (!beat_writes.exists(beat)) begin
                return $sformatf("beat %0d never written", index);
            end
            if (beat_writes[beat] != 1 || !beat_full[beat]) begin
                return $sformatf("beat %0d written %0d times or in part", index, beat_writes[beat]);
            end
            if (!burst_answered[beat_burst[beat]]) begin
                return $sformatf("beat %0d has no write response yet", index);
            end
            if (burst_response[beat_burst[beat]] != 2'b00) begin
                return $sformatf("beat %0d got an error response", index);
            end
        end
        return "";
    endfunction

    // 16 KiB pages that hold a written beat, by address bits 39:14
    function automatic void written_pages(output logic [25:0] pages [$]);
        bit seen [logic [25:0]];
        pages.delete();
        foreach (beat_writes[beat]) begin
            if (!seen.exists(beat[34:9])) begin
                seen[beat[34:9]] = 1'b1;
                pages.push_back(beat[34:9]);
            end
        end
    endfunction

    // Beats written outside every region that starts at one of the bases
    function automatic int beats_outside(input logic [39:0] bases [$], input logic [39:0] span);
        int count;
        count = 0;
        foreach (beat_writes[beat]) begin
            bit inside_region;
            logic [39:0] address;
            address = {beat, 5'h0};
            inside_region = 1'b0;
            foreach (bases[index]) begin
                if (address >= bases[index] && address < bases[index] + span) begin
                    inside_region = 1'b1;
                end
            end
            count += int'(!inside_region);
        end
        return count;
    endfunction

endmodule
