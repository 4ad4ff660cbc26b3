// AXI4 manager for the page writes and the unit and list reads.
// A page burst starts with its address and first beat together, and the next
// burst waits until every beat of the last one is loaded. The address and data
// registers and the counts of owed beats and outstanding bursts are cleared
// only at power-on, because the fabric router keeps its side through our resets.
// After a fabric or core reset we send the owed beats with WSTRB 0, drop every
// response until the counts reach zero, and only then open the bridges again.
module gcr_axi_manager (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         core_reset_n,
    input  logic         kept_reset_n,
    output logic         drained,
    output logic         open,

    // read requests
    input  logic         read_request_valid,
    output logic         read_request_ready,
    input  logic [39:0]  read_request_address,
    input  logic [3:0]   read_request_beats_m1,
    input  logic [2:0]   read_request_route,

    // read beats
    output logic         read_data_valid,
    input  logic         read_data_ready,
    output logic [255:0] read_data,
    output logic         read_data_last,
    output logic         read_data_error,
    output logic [2:0]   read_data_route,

    // page bursts
    input  logic         write_request_valid,
    output logic         write_request_ready,
    input  logic [39:0]  write_request_address,
    input  logic         write_data_valid,
    output logic         write_data_ready,
    input  logic [255:0] write_data,

    // write responses
    output logic         write_response_valid,
    input  logic         write_response_ready,
    output logic         write_response_error,

    // AXI4
    output logic [3:0]   m_axi_awid,
    output logic [39:0]  m_axi_awaddr,
    output logic [7:0]   m_axi_awlen,
    output logic [2:0]   m_axi_awsize,
    output logic [1:0]   m_axi_awburst,
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [255:0] m_axi_wdata,
    output logic [31:0]  m_axi_wstrb,
    output logic         m_axi_wlast,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    /* verilator lint_off UNUSEDSIGNAL */
    // one ID and in-order responses, and both error codes are treated alike
    input  logic [3:0]   m_axi_bid,
    input  logic [1:0]   m_axi_bresp,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    output logic [3:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   m_axi_rid,
    input  logic [1:0]   m_axi_rresp,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [255:0] m_axi_rdata,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready
);

    localparam logic [2:0] BEAT_SIZE = 3'd5;
    localparam logic [1:0] BURST_INCR = 2'b01;
    localparam logic [7:0] PAGE_BURST_LEN = 8'd127;
    localparam int READS_ALLOWED = 8;
    localparam int WRITES_ALLOWED = 4;

    // kept through fabric and core resets
    logic         aw_valid;
    logic [39:0]  aw_address;
    logic         w_valid;
    logic [255:0] w_data;
    logic         w_enabled;
    logic         w_last;
    logic [6:0]   beats_owed;
    logic         ar_valid;
    logic [39:0]  ar_address;
    logic [3:0]   ar_beats_m1;
    logic [3:0]   reads_outstanding;
    logic [2:0]   writes_outstanding;

    logic aw_accept;
    logic w_accept;
    logic w_free;
    logic ar_accept;
    logic r_accept;
    logic b_accept;
    logic burst_start;
    logic beat_load;
    logic filler_load;
    logic read_start;
    logic drain_done;

    logic [2:0] routes [READS_ALLOWED];
    logic [2:0] route_write_index;
    logic [2:0] route_read_index;

    // Handshakes
    assign aw_accept = aw_valid && m_axi_awready;
    assign w_accept = w_valid && m_axi_wready;
    assign w_free = !w_valid || m_axi_wready;
    assign ar_accept = ar_valid && m_axi_arready;
    assign r_accept = m_axi_rvalid && m_axi_rready;
    assign b_accept = m_axi_bvalid && m_axi_bready;

    // Open and drain
    assign drain_done = !aw_valid
                     && !w_valid
                     && !ar_valid
                     && beats_owed == '0
                     && reads_outstanding == '0
                     && writes_outstanding == '0;

    always_ff @(posedge clk) begin
        if (!reset_n || !core_reset_n) begin
            drained <= 1'b0;
        end else if (drain_done) begin
            drained <= 1'b1;
        end
    end

    // The reset inputs assert at once, so nothing is taken from a bridge whose
    // other side may already be clearing.
    assign open = drained && reset_n && core_reset_n;

    // Write path
    assign burst_start = open
                      && !aw_valid
                      && beats_owed == '0
                      && w_free
                      && writes_outstanding != 3'(WRITES_ALLOWED)
                      && write_request_valid
                      && write_data_valid;
    assign beat_load = open && beats_owed != '0 && w_free && write_data_valid;
    assign filler_load = !open && reset_n && beats_owed != '0 && w_free;

    assign write_request_ready = burst_start;
    assign write_data_ready = burst_start || beat_load;

    always_ff @(posedge clk) begin
        if (!kept_reset_n) begin
            aw_valid <= 1'b0;
            aw_address <= '0;
        end else if (burst_start) begin
            aw_valid <= 1'b1;
            aw_address <= write_request_address;
        end else if (aw_accept) begin
            aw_valid <= 1'b0;
        end
    end

    // A filler beat carries whatever the cleared bridge shows, with no strobes
    always_ff @(posedge clk) begin
        if (!kept_reset_n) begin
            w_valid <= 1'b0;
            w_data <= '0;
            w_enabled <= 1'b0;
            w_last <= 1'b0;
            beats_owed <= '0;
        end else if (burst_start || beat_load || filler_load) begin
            w_valid <= 1'b1;
            w_data <= write_data;
            w_enabled <= !filler_load;
            w_last <= beats_owed == 7'd1;
            beats_owed <= burst_start ? PAGE_BURST_LEN[6:0] : beats_owed - 7'd1;
        end else if (w_accept) begin
            w_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!kept_reset_n) begin
            writes_outstanding <= '0;
        end else begin
            writes_outstanding <= writes_outstanding + 3'(aw_accept) - 3'(b_accept);
        end
    end

    // Read path
    assign read_start = open
                     && !ar_valid
                     && reads_outstanding != 4'(READS_ALLOWED)
                     && read_request_valid;
    assign read_request_ready = read_start;

    always_ff @(posedge clk) begin
        if (!kept_reset_n) begin
            ar_valid <= 1'b0;
            ar_address <= '0;
            ar_beats_m1 <= '0;
        end else if (read_start) begin
            ar_valid <= 1'b1;
            ar_address <= read_request_address;
            ar_beats_m1 <= read_request_beats_m1;
        end else if (ar_accept) begin
            ar_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!kept_reset_n) begin
            reads_outstanding <= '0;
        end else begin
            reads_outstanding <= reads_outstanding + 4'(ar_accept) - 4'(r_accept && m_axi_rlast);
        end
    end

    // Routes of issued reads, in order
    always_ff @(posedge clk) begin
        if (!open) begin
            route_write_index <= '0;
            route_read_index <= '0;
        end else begin
            if (read_start) begin
                route_write_index <= route_write_index + 3'd1;
            end
            if (r_accept && m_axi_rlast) begin
                route_read_index <= route_read_index + 3'd1;
            end
        end
    end

    for (genvar entry = 0; entry < READS_ALLOWED; entry++) begin : g_route
        always_ff @(posedge clk) begin
            if (!open) begin
                routes[entry] <= '0;
            end else if (read_start && route_write_index == 3'(entry)) begin
                routes[entry] <= read_request_route;
            end
        end
    end

    // The bridges are held cleared while closed, so whatever is taken in the drain is dropped there
    assign m_axi_rready = reset_n && (read_data_ready || !open);
    assign read_data_valid = m_axi_rvalid;
    assign read_data = m_axi_rdata;
    assign read_data_last = m_axi_rlast;
    assign read_data_error = m_axi_rresp[1];
    assign read_data_route = routes[route_read_index];

    assign m_axi_bready = reset_n && (write_response_ready || !open);
    assign write_response_valid = m_axi_bvalid;
    assign write_response_error = m_axi_bresp[1];

    // AXI4 outputs
    assign m_axi_awid = '0;
    assign m_axi_awaddr = aw_address;
    assign m_axi_awlen = PAGE_BURST_LEN;
    assign m_axi_awsize = BEAT_SIZE;
    assign m_axi_awburst = BURST_INCR;
    assign m_axi_awvalid = aw_valid;
    assign m_axi_wdata = w_data;
    assign m_axi_wstrb = {32{w_enabled}};
    assign m_axi_wlast = w_last;
    assign m_axi_wvalid = w_valid;
    assign m_axi_arid = '0;
    assign m_axi_araddr = ar_address;
    assign m_axi_arlen = {4'd0, ar_beats_m1};
    assign m_axi_arsize = BEAT_SIZE;
    assign m_axi_arburst = BURST_INCR;
    assign m_axi_arvalid = ar_valid;

endmodule
