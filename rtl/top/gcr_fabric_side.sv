// Fabric side of the top: the command and completion ports, the AXI4 manager
// and the bridges between clk_fab and clk_core. The command and completion
// bridges keep their contents through a fabric or core reset alone, while the
// data bridges are cleared on both sides by either reset and stay closed
// (core_hold) until the manager has drained what the fabric router still owes.
module gcr_fabric_side (
    input  logic         clk_core,
    input  logic         clk_fab,
    /* verilator lint_off SYNCASYNCNET */
    // the pins also reach the power-on detector as plain data through synchronizers
    input  logic         rst_core_n,
    input  logic         rst_fab_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic         rst_ring_n,
    input  logic         scan_mode,
    input  logic         core_reset_n,

    // command port
    input  logic         cmd_valid,
    output logic         cmd_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    // reserved fields are not carried
    input  logic [127:0] cmd_desc,
    /* verilator lint_on UNUSEDSIGNAL */

    // completion port
    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [63:0]  cpl_desc,

    // AXI4 manager port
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
    input  logic [3:0]   m_axi_bid,
    input  logic [1:0]   m_axi_bresp,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    output logic [3:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [3:0]   m_axi_rid,
    input  logic [255:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,

    // core side, all in clk_core
    output logic         cmd_valid_c,
    input  logic         cmd_ready_c,
    output logic [127:0] cmd_desc_c,

    input  logic         rec_valid,
    output logic         rec_ready,
    input  logic [63:0]  rec_data,

    input  logic         rd_req_valid,
    output logic         rd_req_ready,
    input  logic [39:0]  rd_req_address,
    input  logic [3:0]   rd_req_beats_m1,
    input  logic [2:0]   rd_req_route,

    output logic         rd_data_valid,
    input  logic         rd_data_ready,
    output logic [255:0] rd_data,
    output logic         rd_data_last,
    output logic         rd_data_error,
    output logic [2:0]   rd_data_route,

    input  logic         wr_req_valid,
    output logic         wr_req_ready,
    input  logic [39:0]  wr_req_address,

    input  logic         wr_data_valid,
    output logic         wr_data_ready,
    input  logic [255:0] wr_data,
    /* verilator lint_off UNUSEDSIGNAL */
    // WLAST comes from the manager's own beat count
    input  logic         wr_data_last,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         wr_resp_valid,
    input  logic         wr_resp_ready,
    output logic         wr_resp_error,

    output logic         core_hold,
    output logic         transfers_lost
);

    // command fields that the core uses: tag, page base, unit count, list address
    localparam int COMMAND_BITS = 94;

    logic fab_pin_reset_n;
    logic fab_power_on_n;
    logic fab_reset_n;
    logic core_reset_fab_n;
    logic core_power_on_n;
    logic core_local_reset_n;
    logic fab_reset_core_n;
    logic fab_reset_core_sync_n;
    logic drained;
    logic open;
    logic drained_core;
    logic core_bridge_reset_n;
    logic lost_reported;

    logic                    command_read_valid;
    logic                    command_read_ready;
    logic [COMMAND_BITS-1:0] command_read_data;
    logic                    command_write_ready;
    logic                    command_take_allowed;
    logic                    tag_space;
    logic                    aborting;

    logic        record_bridge_valid;
    logic        record_bridge_ready;
    logic [63:0] record_bridge_data;
    logic        record_read_valid;
    logic        record_read_ready;
    logic [63:0] record_read_data;
    logic        offer_valid;
    logic [63:0] offer_data;

    logic         read_request_valid;
    logic         read_request_ready;
    logic [46:0]  read_request;
    logic         read_data_valid;
    logic         read_data_ready;
    logic [260:0] read_data;
    logic         write_request_valid;
    logic         write_request_ready;
    logic [39:0]  write_request_address;
    logic         write_data_valid;
    logic         write_data_ready;
    logic [255:0] write_data;
    logic         write_response_valid;
    logic         write_response_ready;
    logic         write_response_error;
    logic         manager_read_data_valid;
    logic         manager_read_data_ready;
    logic [255:0] manager_read_data;
    logic         manager_read_data_last;
    logic         manager_read_data_error;
    logic [2:0]   manager_read_data_route;

    // Resets in clk_fab
    gcr_reset_sync u_fab_reset (
        .clk         (clk_fab),
        .reset_in_n  (rst_fab_n),
        .scan_mode   (scan_mode),
        .reset_out_n (fab_pin_reset_n)
    );

    gcr_reset_sync u_core_reset_fab (
        .clk         (clk_fab),
        .reset_in_n  (rst_core_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_fab_sync_n)
    );

    gcr_fab_power_on u_fab_power_on (
        .clk              (clk_fab),
        .rst_core_n       (rst_core_n),
        .rst_fab_n        (rst_fab_n),
        .rst_ring_n       (rst_ring_n),
        .power_on_reset_n (fab_power_on_n)
    );

    // Registered copies. The synchronizers assert at any point of the cycle, so
    // the ports and every register behind them take these copies instead, and
    // a handshake is seen alike by both sides at each edge.
    logic fab_reset_sync_n;
    logic core_reset_fab_sync_n;

    assign fab_reset_sync_n = fab_pin_reset_n && fab_power_on_n;

    always_ff @(posedge clk_fab) begin
        fab_reset_n <= fab_reset_sync_n;
        core_reset_fab_n <= core_reset_fab_sync_n;
    end

    // Resets in clk_core
    gcr_reset_sync u_fab_reset_core (
        .clk         (clk_core),
        .reset_in_n  (rst_fab_n),
        .scan_mode   (scan_mode),
        .reset_out_n (fab_reset_core_sync_n)
    );

    always_ff @(posedge clk_core) begin
        fab_reset_core_n <= fab_reset_core_sync_n;
    end

    gcr_fab_power_on u_core_power_on (
        .clk              (clk_core),
        .rst_core_n       (rst_core_n),
        .rst_fab_n        (rst_fab_n),
        .rst_ring_n       (rst_ring_n),
        .power_on_reset_n (core_power_on_n)
    );

    assign core_local_reset_n = core_reset_n && core_power_on_n;

    // Command bridge
    assign cmd_ready = command_write_ready && open;

    gcr_async_fifo #(
        .WIDTH        (COMMAND_BITS),
        .ADDRESS_BITS (1)
    ) u_command_bridge (
        .write_clk     (clk_fab),
        .write_reset_n (fab_power_on_n),
        .write_valid   (cmd_valid && open),
        .write_ready   (command_write_ready),
        .write_data    ({cmd_desc[111:96], cmd_desc[89:64], cmd_desc[51:0]}),
        .read_clk      (clk_core),
        .read_reset_n  (core_power_on_n),
        .read_valid    (command_read_valid),
        .read_ready    (command_read_ready),
        .read_data     (command_read_data)
    );

    assign command_take_allowed = core_local_reset_n && !aborting && tag_space;
    assign cmd_valid_c = command_read_valid && command_take_allowed;
    assign command_read_ready = cmd_ready_c && command_take_allowed;
    assign cmd_desc_c = {16'd0, command_read_data[93:78], 6'd0, command_read_data[77:52], 12'd0, command_read_data[51:0]};

    // Completion bridge
    gcr_fab_abort u_abort (
        .clk           (clk_core),
        .reset_n       (core_local_reset_n),
        .kept_reset_n  (core_power_on_n),
        .command_taken (cmd_valid_c && cmd_ready_c),
        .command_tag   (command_read_data[93:78]),
        .tag_space     (tag_space),
        .aborting      (aborting),
        .record_valid  (rec_valid),
        .record_ready  (rec_ready),
        .record_data   (rec_data),
        .bridge_valid  (record_bridge_valid),
        .bridge_ready  (record_bridge_ready),
        .bridge_data   (record_bridge_data)
    );

    gcr_async_fifo #(
        .WIDTH        (64),
        .ADDRESS_BITS (2)
    ) u_record_bridge (
        .write_clk     (clk_core),
        .write_reset_n (core_power_on_n),
        .write_valid   (record_bridge_valid),
        .write_ready   (record_bridge_ready),
        .write_data    (record_bridge_data),
        .read_clk      (clk_fab),
        .read_reset_n  (fab_power_on_n),
        .read_valid    (record_read_valid),
        .read_ready    (record_read_ready),
        .read_data     (record_read_data)
    );

    // The record on offer is kept through a fabric reset and offered again after it
    assign cpl_valid = offer_valid && fab_reset_n;
    assign cpl_desc = offer_data;
    assign record_read_ready = fab_reset_n && (!offer_valid || cpl_ready);

    always_ff @(posedge clk_fab) begin
        if (!fab_power_on_n) begin
            offer_valid <= 1'b0;
            offer_data <= '0;
        end else if (record_read_valid && record_read_ready) begin
            offer_valid <= 1'b1;
            offer_data <= record_read_data;
        end else if (cpl_valid && cpl_ready) begin
            offer_valid <= 1'b0;
        end
    end

    // Hold and lost transfers
    gcr_sync u_drained_sync (
        .clk      (clk_core),
        .data_in  (drained),
        .data_out (drained_core)
    );

    always_ff @(posedge clk_core) begin
        if (!core_local_reset_n) begin
            core_hold <= 1'b1;
        end else begin
            core_hold <= !drained_core || !fab_reset_core_n;
        end
    end

    assign core_bridge_reset_n = core_local_reset_n && fab_reset_core_n && !core_hold;

    // One pulse for each fabric reset, even when its first sample is unsettled
    always_ff @(posedge clk_core) begin
        if (!core_local_reset_n) begin
            transfers_lost <= 1'b0;
            lost_reported <= 1'b0;
        end else begin
            transfers_lost <= !fab_reset_core_n && !lost_reported && !transfers_lost;
            lost_reported <= !fab_reset_core_n && (lost_reported || transfers_lost);
        end
    end

    // Data bridges
    gcr_async_fifo #(
        .WIDTH        (47),
        .ADDRESS_BITS (2)
    ) u_read_request_bridge (
        .write_clk     (clk_core),
        .write_reset_n (core_bridge_reset_n),
        .write_valid   (rd_req_valid),
        .write_ready   (rd_req_ready),
        .write_data    ({rd_req_address, rd_req_beats_m1, rd_req_route}),
        .read_clk      (clk_fab),
        .read_reset_n  (open),
        .read_valid    (read_request_valid),
        .read_ready    (read_request_ready),
        .read_data     (read_request)
    );

    gcr_async_fifo #(
        .WIDTH        (261),
        .ADDRESS_BITS (2)
    ) u_read_data_bridge (
        .write_clk     (clk_fab),
        .write_reset_n (open),
        .write_valid   (manager_read_data_valid),
        .write_ready   (manager_read_data_ready),
        .write_data    ({manager_read_data, manager_read_data_last, manager_read_data_error, manager_read_data_route}),
        .read_clk      (clk_core),
        .read_reset_n  (core_bridge_reset_n),
        .read_valid    (read_data_valid),
        .read_ready    (read_data_ready),
        .read_data     (read_data)
    );

    // Read beats leave through a register, because they fan out to the four
    // stagings across the die. It is cleared only by a core reset, so a beat
    // that left the bridge before a fabric reset still arrives ahead of
    // transfers_lost.
    assign read_data_ready = rd_data_ready;
    assign rd_data_last = read_data[4];

    always_ff @(posedge clk_core) begin
        if (!core_local_reset_n) begin
            rd_data_valid <= 1'b0;
            rd_data <= '0;
            rd_data_error <= 1'b0;
            rd_data_route <= '0;
        end else begin
            rd_data_valid <= read_data_valid && read_data_ready;
            rd_data <= read_data[260:5];
            rd_data_error <= read_data[3];
            rd_data_route <= read_data[2:0];
        end
    end

    gcr_async_fifo #(
        .WIDTH        (40),
        .ADDRESS_BITS (1)
    ) u_write_request_bridge (
        .write_clk     (clk_core),
        .write_reset_n (core_bridge_reset_n),
        .write_valid   (wr_req_valid),
        .write_ready   (wr_req_ready),
        .write_data    (wr_req_address),
        .read_clk      (clk_fab),
        .read_reset_n  (open),
        .read_valid    (write_request_valid),
        .read_ready    (write_request_ready),
        .read_data     (write_request_address)
    );

    // Eight beats cover the round trip of the pointers, so a page burst streams without gaps
    gcr_async_fifo #(
        .WIDTH        (256),
        .ADDRESS_BITS (3)
    ) u_write_data_bridge (
        .write_clk     (clk_core),
        .write_reset_n (core_bridge_reset_n),
        .write_valid   (wr_data_valid),
        .write_ready   (wr_data_ready),
        .write_data    (wr_data),
        .read_clk      (clk_fab),
        .read_reset_n  (open),
        .read_valid    (write_data_valid),
        .read_ready    (write_data_ready),
        .read_data     (write_data)
    );

    gcr_async_fifo #(
        .WIDTH        (1),
        .ADDRESS_BITS (2)
    ) u_write_response_bridge (
        .write_clk     (clk_fab),
        .write_reset_n (open),
        .write_valid   (write_response_valid),
        .write_ready   (write_response_ready),
        .write_data    (write_response_error),
        .read_clk      (clk_core),
        .read_reset_n  (core_bridge_reset_n),
        .read_valid    (wr_resp_valid),
        .read_ready    (wr_resp_ready),
        .read_data     (wr_resp_error)
    );

    // AXI4 manager
    gcr_axi_manager u_manager (
        .clk                   (clk_fab),
        .reset_n               (fab_reset_n),
        .core_reset_n          (core_reset_fab_n),
        .kept_reset_n          (fab_power_on_n),
        .drained               (drained),
        .open                  (open),
        .read_request_valid    (read_request_valid),
        .read_request_ready    (read_request_ready),
        .read_request_address  (read_request[46:7]),
        .read_request_beats_m1 (read_request[6:3]),
        .read_request_route    (read_request[2:0]),
        .read_data_valid       (manager_read_data_valid),
        .read_data_ready       (manager_read_data_ready),
        .read_data             (manager_read_data),
        .read_data_last        (manager_read_data_last),
        .read_data_error       (manager_read_data_error),
        .read_data_route       (manager_read_data_route),
        .write_request_valid   (write_request_valid),
        .write_request_ready   (write_request_ready),
        .write_request_address (write_request_address),
        .write_data_valid      (write_data_valid),
        .write_data_ready      (write_data_ready),
        .write_data            (write_data),
        .write_response_valid  (write_response_valid),
        .write_response_ready  (write_response_ready),
        .write_response_error  (write_response_error),
        .m_axi_awid            (m_axi_awid),
        .m_axi_awaddr          (m_axi_awaddr),
        .m_axi_awlen           (m_axi_awlen),
        .m_axi_awsize          (m_axi_awsize),
        .m_axi_awburst         (m_axi_awburst),
        .m_axi_awvalid         (m_axi_awvalid),
        .m_axi_awready         (m_axi_awready),
        .m_axi_wdata           (m_axi_wdata),
        .m_axi_wstrb           (m_axi_wstrb),
        .m_axi_wlast           (m_axi_wlast),
        .m_axi_wvalid          (m_axi_wvalid),
        .m_axi_wready          (m_axi_wready),
        .m_axi_bid             (m_axi_bid),
        .m_axi_bresp           (m_axi_bresp),
        .m_axi_bvalid          (m_axi_bvalid),
        .m_axi_bready          (m_axi_bready),
        .m_axi_arid            (m_axi_arid),
        .m_axi_araddr          (m_axi_araddr),
        .m_axi_arlen           (m_axi_arlen),
        .m_axi_arsize          (m_axi_arsize),
        .m_axi_arburst         (m_axi_arburst),
        .m_axi_arvalid         (m_axi_arvalid),
        .m_axi_arready         (m_axi_arready),
        .m_axi_rid             (m_axi_rid),
        .m_axi_rresp           (m_axi_rresp),
        .m_axi_rdata           (m_axi_rdata),
        .m_axi_rlast           (m_axi_rlast),
        .m_axi_rvalid          (m_axi_rvalid),
        .m_axi_rready          (m_axi_rready)
    );

endmodule
