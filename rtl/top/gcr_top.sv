// GC recompression engine top: fabric side, sequencer, stagings, packer, four lanes
module gcr_top (
    input  logic         clk_core,
    input  logic         clk_fab,
    input  logic         clk_ring,
    input  logic         rst_core_n,
    input  logic         rst_fab_n,
    input  logic         rst_ring_n,

    // commands and completions
    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [127:0] cmd_desc,
    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [63:0]  cpl_desc,

    // AXI4 manager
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

    // register ring
    input  logic         ring_in_valid,
    input  logic [47:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [47:0]  ring_out_data,

    // scan
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int LANES = 4;

    // verilator lint_off SYNCASYNCNET
    // the ring stop also synchronizes each reset into the other domain
    logic core_reset_n;
    logic ring_reset_n;
    // verilator lint_on SYNCASYNCNET

    // core side of the fabric bridges
    logic         cmd_valid_c;
    logic         cmd_ready_c;
    logic [127:0] cmd_desc_c;
    logic         rec_valid;
    logic         rec_ready;
    logic [63:0]  rec_data;
    logic         rd_req_valid;
    logic         rd_req_ready;
    logic [39:0]  rd_req_address;
    logic [3:0]   rd_req_beats_m1;
    logic [2:0]   rd_req_route;
    logic         rd_data_valid;
    logic         rd_data_ready;
    logic [255:0] rd_data;
    // verilator lint_off UNUSEDSIGNAL
    // bursts are counted in rows
    logic         rd_data_last;
    // verilator lint_on UNUSEDSIGNAL
    logic         rd_data_error;
    logic [2:0]   rd_data_route;
    logic         wr_req_valid;
    logic         wr_req_ready;
    logic [39:0]  wr_req_address;
    logic         wr_data_valid;
    logic         wr_data_ready;
    logic [255:0] wr_data;
    logic         wr_data_last;
    logic         wr_resp_valid;
    logic         wr_resp_ready;
    logic         wr_resp_error;
    logic         core_hold;
    logic         transfers_lost;

    // sequencer, queues and stagings
    logic         command_push_valid;
    logic         command_push_ready;
    logic [41:0]  command_push_info;
    logic         command_taken;
    logic         command_valid;
    logic         command_ready;
    logic [41:0]  command_info;
    logic         order_push_valid;
    logic         order_push_ready;
    logic [39:0]  order_push_entry;
    logic         order_valid;
    logic         order_ready;
    logic [39:0]  order_entry;
    logic [LANES-1:0]        job_valid;
    logic [LANES-1:0]        job_ready;
    logic [34:0]             job_row_address;
    logic [12:0]             job_bytes;
    logic                    list_valid;
    logic [LANES-1:0]        fetch_valid;
    logic [LANES-1:0]        fetch_ready;
    logic [LANES-1:0][39:0]  fetch_address;
    logic [LANES-1:0][3:0]   fetch_beats_m1;
    logic [LANES-1:0]        beat_valid;
    logic [LANES-1:0]        result_valid;
    logic [LANES-1:0][49:0]  result_desc;
    logic [LANES-1:0][1:0]   result_fault;
    logic [LANES-1:0]        result_done;
    logic [LANES-1:0]        drain_request;
    logic [6:0]              drain_row;
    logic [LANES-1:0]        drain_grant;
    logic [LANES-1:0]        drain_valid;
    logic [LANES-1:0][255:0] drain_data;

    // lane ports
    logic [LANES-1:0]        src_valid;
    logic [LANES-1:0]        src_ready;
    logic [LANES-1:0][63:0]  src_data;
    logic [LANES-1:0]        src_last;
    logic [LANES-1:0]        dst_valid;
    logic [LANES-1:0]        dst_ready;
    logic [LANES-1:0][63:0]  dst_data;
    logic [LANES-1:0]        dst_last;
    logic [LANES-1:0]        res_valid;
    logic [LANES-1:0]        res_ready;
    // verilator lint_off UNUSEDSIGNAL
    // bits 63:50 of a lane result are always 0
    logic [LANES-1:0][63:0]  res_desc;
    // verilator lint_on UNUSEDSIGNAL

    // packer, page buffers and mapping FIFO
    logic [1:0]   buffer_free;
    logic         fill_write;
    logic         fill_buffer;
    logic [8:0]   fill_row;
    logic [255:0] fill_data;
    logic         close_valid;
    logic         close_buffer;
    logic [9:0]   close_rows;
    logic [25:0]  close_page;
    logic         entry_valid;
    logic         entry_ready;
    logic [63:0]  entry_data;
    logic         outcome_valid;
    logic [1:0]   outcome_code;
    logic         outcome_pop;
    logic         sent_update;
    logic         sent_failure;
    logic         sent_completion;
    logic         page_written;

    // ring and registers
    logic              top_ring_valid;
    logic [47:0]       top_ring_data;
    logic [LANES-1:0]        lane_ring_valid;
    logic [LANES-1:0][47:0]  lane_ring_data;
    logic              reg_request;
    logic              reg_write;
    logic [9:0]        reg_address;
    // verilator lint_off UNUSEDSIGNAL
    // every top register is read-only
    logic [31:0]       reg_write_data;
    // verilator lint_on UNUSEDSIGNAL
    logic              reg_ack;
    logic [31:0]       reg_read_data;
    logic              reg_error;
    // verilator lint_off UNUSEDSIGNAL
    // the top has no table to lock
    logic              ring_lock_granted;
    // verilator lint_on UNUSEDSIGNAL

    // scan chains between the lanes
    logic [LANES:0][7:0] scan_chain;

    // resets
    gcr_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_n)
    );

    gcr_reset_sync u_ring_reset_sync (
        .clk         (clk_ring),
        .reset_in_n  (rst_ring_n),
        .scan_mode   (scan_mode),
        .reset_out_n (ring_reset_n)
    );

    // Core reset copies
    // Every block takes its own registered copy of the core reset, placed with
    // the block, because no single synchronizer output reaches all the top's
    // flops across the die in one cycle. The copies switch together, so every
    // block leaves reset in the same cycle.
    logic fabric_reset_n;
    logic sequencer_reset_n;
    logic command_queue_reset_n;
    logic order_queue_reset_n;
    logic [LANES-1:0] staging_reset_n;
    logic packer_reset_n;
    logic page_buffer_reset_n;
    logic map_fifo_reset_n;
    logic ring_stop_reset_n;
    logic regs_reset_n;

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            fabric_reset_n <= 1'b0;
            sequencer_reset_n <= 1'b0;
            command_queue_reset_n <= 1'b0;
            order_queue_reset_n <= 1'b0;
            staging_reset_n <= '0;
            packer_reset_n <= 1'b0;
            page_buffer_reset_n <= 1'b0;
            map_fifo_reset_n <= 1'b0;
            ring_stop_reset_n <= 1'b0;
            regs_reset_n <= 1'b0;
        end else begin
            fabric_reset_n <= 1'b1;
            sequencer_reset_n <= 1'b1;
            command_queue_reset_n <= 1'b1;
            order_queue_reset_n <= 1'b1;
            staging_reset_n <= '1;
            packer_reset_n <= 1'b1;
            page_buffer_reset_n <= 1'b1;
            map_fifo_reset_n <= 1'b1;
            ring_stop_reset_n <= 1'b1;
            regs_reset_n <= 1'b1;
        end
    end

    // fabric side
    gcr_fabric_side u_fabric (
        .clk_core        (clk_core),
        .clk_fab         (clk_fab),
        .rst_core_n      (rst_core_n),
        .rst_fab_n       (rst_fab_n),
        .rst_ring_n      (rst_ring_n),
        .scan_mode       (scan_mode),
        .core_reset_n    (fabric_reset_n),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_desc        (cmd_desc),
        .cpl_valid       (cpl_valid),
        .cpl_ready       (cpl_ready),
        .cpl_desc        (cpl_desc),
        .m_axi_awid      (m_axi_awid),
        .m_axi_awaddr    (m_axi_awaddr),
        .m_axi_awlen     (m_axi_awlen),
        .m_axi_awsize    (m_axi_awsize),
        .m_axi_awburst   (m_axi_awburst),
        .m_axi_awvalid   (m_axi_awvalid),
        .m_axi_awready   (m_axi_awready),
        .m_axi_wdata     (m_axi_wdata),
        .m_axi_wstrb     (m_axi_wstrb),
        .m_axi_wlast     (m_axi_wlast),
        .m_axi_wvalid    (m_axi_wvalid),
        .m_axi_wready    (m_axi_wready),
        .m_axi_bid       (m_axi_bid),
        .m_axi_bresp     (m_axi_bresp),
        .m_axi_bvalid    (m_axi_bvalid),
        .m_axi_bready    (m_axi_bready),
        .m_axi_arid      (m_axi_arid),
        .m_axi_araddr    (m_axi_araddr),
        .m_axi_arlen     (m_axi_arlen),
        .m_axi_arsize    (m_axi_arsize),
        .m_axi_arburst   (m_axi_arburst),
        .m_axi_arvalid   (m_axi_arvalid),
        .m_axi_arready   (m_axi_arready),
        .m_axi_rid       (m_axi_rid),
        .m_axi_rdata     (m_axi_rdata),
        .m_axi_rresp     (m_axi_rresp),
        .m_axi_rlast     (m_axi_rlast),
        .m_axi_rvalid    (m_axi_rvalid),
        .m_axi_rready    (m_axi_rready),
        .cmd_valid_c     (cmd_valid_c),
        .cmd_ready_c     (cmd_ready_c),
        .cmd_desc_c      (cmd_desc_c),
        .rec_valid       (rec_valid),
        .rec_ready       (rec_ready),
        .rec_data        (rec_data),
        .rd_req_valid    (rd_req_valid),
        .rd_req_ready    (rd_req_ready),
        .rd_req_address  (rd_req_address),
        .rd_req_beats_m1 (rd_req_beats_m1),
        .rd_req_route    (rd_req_route),
        .rd_data_valid   (rd_data_valid),
        .rd_data_ready   (rd_data_ready),
        .rd_data         (rd_data),
        .rd_data_last    (rd_data_last),
        .rd_data_error   (rd_data_error),
        .rd_data_route   (rd_data_route),
        .wr_req_valid    (wr_req_valid),
        .wr_req_ready    (wr_req_ready),
        .wr_req_address  (wr_req_address),
        .wr_data_valid   (wr_data_valid),
        .wr_data_ready   (wr_data_ready),
        .wr_data         (wr_data),
        .wr_data_last    (wr_data_last),
        .wr_resp_valid   (wr_resp_valid),
        .wr_resp_ready   (wr_resp_ready),
        .wr_resp_error   (wr_resp_error),
        .core_hold       (core_hold),
        .transfers_lost  (transfers_lost)
    );

    // Read beats are never refused: each staging reserved ring rows for its
    // burst and the sequencer waits for its list beat, so no route can stall
    // the others.
    assign rd_data_ready = 1'b1;
    assign list_valid = rd_data_valid && (rd_data_route == 3'd4);

    // sequencer and queues
    gcr_sequencer u_sequencer (
        .clk             (clk_core),
        .reset_n         (sequencer_reset_n),
        .core_hold       (core_hold),
        .transfers_lost  (transfers_lost),
        .cmd_valid       (cmd_valid_c),
        .cmd_ready       (cmd_ready_c),
        .cmd_desc        (cmd_desc_c),
        .command_valid   (command_push_valid),
        .command_ready   (command_push_ready),
        .command_info    (command_push_info),
        .command_taken   (command_taken),
        .order_valid     (order_push_valid),
        .order_ready     (order_push_ready),
        .order_entry     (order_push_entry),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_row_address (job_row_address),
        .job_bytes       (job_bytes),
        .list_valid      (list_valid),
        .list_data       (rd_data),
        .list_error      (rd_data_error),
        .fetch_valid     (fetch_valid),
        .fetch_ready     (fetch_ready),
        .fetch_address   (fetch_address),
        .fetch_beats_m1  (fetch_beats_m1),
        .rd_req_valid    (rd_req_valid),
        .rd_req_ready    (rd_req_ready),
        .rd_req_address  (rd_req_address),
        .rd_req_beats_m1 (rd_req_beats_m1),
        .rd_req_route    (rd_req_route)
    );

    gcr_queue #(
        .WIDTH      (42),
        .INDEX_BITS (2)
    ) u_command_queue (
        .clk        (clk_core),
        .reset_n    (command_queue_reset_n),
        .push_valid (command_push_valid),
        .push_ready (command_push_ready),
        .push_data  (command_push_info),
        .pop_valid  (command_valid),
        .pop_ready  (command_ready),
        .pop_data   (command_info)
    );

    // sixteen entries let the sequencer stay three or four units ahead in every lane
    gcr_queue #(
        .WIDTH      (40),
        .INDEX_BITS (4)
    ) u_order_queue (
        .clk        (clk_core),
        .reset_n    (order_queue_reset_n),
        .push_valid (order_push_valid),
        .push_ready (order_push_ready),
        .push_data  (order_push_entry),
        .pop_valid  (order_valid),
        .pop_ready  (order_ready),
        .pop_data   (order_entry)
    );

    // stagings and lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign beat_valid[lane] = rd_data_valid && (rd_data_route == 3'(lane));
    end

    gcr_staging u_staging0 (
        .clk            (clk_core),
        .reset_n        (staging_reset_n[0]),
        .job_valid      (job_valid[0]),
        .job_ready      (job_ready[0]),
        .job_row_address (job_row_address),
        .job_bytes      (job_bytes),
        .fetch_valid    (fetch_valid[0]),
        .fetch_ready    (fetch_ready[0]),
        .fetch_address  (fetch_address[0]),
        .fetch_beats_m1 (fetch_beats_m1[0]),
        .beat_valid_in  (beat_valid[0]),
        .beat_data_in   (rd_data),
        .beat_error_in  (rd_data_error),
        .transfers_lost_in (transfers_lost),
        .src_valid      (src_valid[0]),
        .src_ready      (src_ready[0]),
        .src_data       (src_data[0]),
        .src_last       (src_last[0]),
        .dst_valid      (dst_valid[0]),
        .dst_ready      (dst_ready[0]),
        .dst_data       (dst_data[0]),
        .dst_last       (dst_last[0]),
        .res_valid      (res_valid[0]),
        .res_ready      (res_ready[0]),
        .res_desc       (res_desc[0][49:0]),
        .result_valid   (result_valid[0]),
        .result_desc    (result_desc[0]),
        .result_fault   (result_fault[0]),
        .result_done_in (result_done[0]),
        .drain_request_in (drain_request[0]),
        .drain_row_in   (drain_row),
        .drain_grant    (drain_grant[0]),
        .drain_valid    (drain_valid[0]),
        .drain_data     (drain_data[0])
    );

    gcr_staging u_staging1 (
        .clk            (clk_core),
        .reset_n        (staging_reset_n[1]),
        .job_valid      (job_valid[1]),
        .job_ready      (job_ready[1]),
        .job_row_address (job_row_address),
        .job_bytes      (job_bytes),
        .fetch_valid    (fetch_valid[1]),
        .fetch_ready    (fetch_ready[1]),
        .fetch_address  (fetch_address[1]),
        .fetch_beats_m1 (fetch_beats_m1[1]),
        .beat_valid_in  (beat_valid[1]),
        .beat_data_in   (rd_data),
        .beat_error_in  (rd_data_error),
        .transfers_lost_in (transfers_lost),
        .src_valid      (src_valid[1]),
        .src_ready      (src_ready[1]),
        .src_data       (src_data[1]),
        .src_last       (src_last[1]),
        .dst_valid      (dst_valid[1]),
        .dst_ready      (dst_ready[1]),
        .dst_data       (dst_data[1]),
        .dst_last       (dst_last[1]),
        .res_valid      (res_valid[1]),
        .res_ready      (res_ready[1]),
        .res_desc       (res_desc[1][49:0]),
        .result_valid   (result_valid[1]),
        .result_desc    (result_desc[1]),
        .result_fault   (result_fault[1]),
        .result_done_in (result_done[1]),
        .drain_request_in (drain_request[1]),
        .drain_row_in   (drain_row),
        .drain_grant    (drain_grant[1]),
        .drain_valid    (drain_valid[1]),
        .drain_data     (drain_data[1])
    );

    gcr_staging u_staging2 (
        .clk            (clk_core),
        .reset_n        (staging_reset_n[2]),
        .job_valid      (job_valid[2]),
        .job_ready      (job_ready[2]),
        .job_row_address (job_row_address),
        .job_bytes      (job_bytes),
        .fetch_valid    (fetch_valid[2]),
        .fetch_ready    (fetch_ready[2]),
        .fetch_address  (fetch_address[2]),
        .fetch_beats_m1 (fetch_beats_m1[2]),
        .beat_valid_in  (beat_valid[2]),
        .beat_data_in   (rd_data),
        .beat_error_in  (rd_data_error),
        .transfers_lost_in (transfers_lost),
        .src_valid      (src_valid[2]),
        .src_ready      (src_ready[2]),
        .src_data       (src_data[2]),
        .src_last       (src_last[2]),
        .dst_valid      (dst_valid[2]),
        .dst_ready      (dst_ready[2]),
        .dst_data       (dst_data[2]),
        .dst_last       (dst_last[2]),
        .res_valid      (res_valid[2]),
        .res_ready      (res_ready[2]),
        .res_desc       (res_desc[2][49:0]),
        .result_valid   (result_valid[2]),
        .result_desc    (result_desc[2]),
        .result_fault   (result_fault[2]),
        .result_done_in (result_done[2]),
        .drain_request_in (drain_request[2]),
        .drain_row_in   (drain_row),
        .drain_grant    (drain_grant[2]),
        .drain_valid    (drain_valid[2]),
        .drain_data     (drain_data[2])
    );

    gcr_staging u_staging3 (
        .clk            (clk_core),
        .reset_n        (staging_reset_n[3]),
        .job_valid      (job_valid[3]),
        .job_ready      (job_ready[3]),
        .job_row_address (job_row_address),
        .job_bytes      (job_bytes),
        .fetch_valid    (fetch_valid[3]),
        .fetch_ready    (fetch_ready[3]),
        .fetch_address  (fetch_address[3]),
        .fetch_beats_m1 (fetch_beats_m1[3]),
        .beat_valid_in  (beat_valid[3]),
        .beat_data_in   (rd_data),
        .beat_error_in  (rd_data_error),
        .transfers_lost_in (transfers_lost),
        .src_valid      (src_valid[3]),
        .src_ready      (src_ready[3]),
        .src_data       (src_data[3]),
        .src_last       (src_last[3]),
        .dst_valid      (dst_valid[3]),
        .dst_ready      (dst_ready[3]),
        .dst_data       (dst_data[3]),
        .dst_last       (dst_last[3]),
        .res_valid      (res_valid[3]),
        .res_ready      (res_ready[3]),
        .res_desc       (res_desc[3][49:0]),
        .result_valid   (result_valid[3]),
        .result_desc    (result_desc[3]),
        .result_fault   (result_fault[3]),
        .result_done_in (result_done[3]),
        .drain_request_in (drain_request[3]),
        .drain_row_in   (drain_row),
        .drain_grant    (drain_grant[3]),
        .drain_valid    (drain_valid[3]),
        .drain_data     (drain_data[3])
    );

    assign scan_chain[0] = scan_in;
    assign scan_out = scan_chain[LANES];

    gcr_lane u_lane0 (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .src_valid      (src_valid[0]),
        .src_ready      (src_ready[0]),
        .src_data       (src_data[0]),
        .src_last       (src_last[0]),
        .dst_valid      (dst_valid[0]),
        .dst_ready      (dst_ready[0]),
        .dst_data       (dst_data[0]),
        .dst_last       (dst_last[0]),
        .res_valid      (res_valid[0]),
        .res_ready      (res_ready[0]),
        .res_desc       (res_desc[0]),
        .ring_in_valid  (top_ring_valid),
        .ring_in_data   (top_ring_data),
        .ring_out_valid (lane_ring_valid[0]),
        .ring_out_data  (lane_ring_data[0]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[0]),
        .scan_out       (scan_chain[1])
    );

    gcr_lane u_lane1 (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .src_valid      (src_valid[1]),
        .src_ready      (src_ready[1]),
        .src_data       (src_data[1]),
        .src_last       (src_last[1]),
        .dst_valid      (dst_valid[1]),
        .dst_ready      (dst_ready[1]),
        .dst_data       (dst_data[1]),
        .dst_last       (dst_last[1]),
        .res_valid      (res_valid[1]),
        .res_ready      (res_ready[1]),
        .res_desc       (res_desc[1]),
        .ring_in_valid  (lane_ring_valid[0]),
        .ring_in_data   (lane_ring_data[0]),
        .ring_out_valid (lane_ring_valid[1]),
        .ring_out_data  (lane_ring_data[1]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[1]),
        .scan_out       (scan_chain[2])
    );

    gcr_lane u_lane2 (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .src_valid      (src_valid[2]),
        .src_ready      (src_ready[2]),
        .src_data       (src_data[2]),
        .src_last       (src_last[2]),
        .dst_valid      (dst_valid[2]),
        .dst_ready      (dst_ready[2]),
        .dst_data       (dst_data[2]),
        .dst_last       (dst_last[2]),
        .res_valid      (res_valid[2]),
        .res_ready      (res_ready[2]),
        .res_desc       (res_desc[2]),
        .ring_in_valid  (lane_ring_valid[1]),
        .ring_in_data   (lane_ring_data[1]),
        .ring_out_valid (lane_ring_valid[2]),
        .ring_out_data  (lane_ring_data[2]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[2]),
        .scan_out       (scan_chain[3])
    );

    gcr_lane u_lane3 (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .src_valid      (src_valid[3]),
        .src_ready      (src_ready[3]),
        .src_data       (src_data[3]),
        .src_last       (src_last[3]),
        .dst_valid      (dst_valid[3]),
        .dst_ready      (dst_ready[3]),
        .dst_data       (dst_data[3]),
        .dst_last       (dst_last[3]),
        .res_valid      (res_valid[3]),
        .res_ready      (res_ready[3]),
        .res_desc       (res_desc[3]),
        .ring_in_valid  (lane_ring_valid[2]),
        .ring_in_data   (lane_ring_data[2]),
        .ring_out_valid (lane_ring_valid[3]),
        .ring_out_data  (lane_ring_data[3]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[3]),
        .scan_out       (scan_chain[4])
    );

    assign ring_out_valid = lane_ring_valid[3];
    assign ring_out_data = lane_ring_data[3];

    // packer, page buffers and mapping FIFO
    gcr_page_packer u_packer (
        .clk            (clk_core),
        .reset_n        (packer_reset_n),
        .order_valid    (order_valid),
        .order_ready    (order_ready),
        .order_entry    (order_entry),
        .command_valid  (command_valid),
        .command_ready  (command_ready),
        .command_info   (command_info),
        .result_valid   (result_valid),
        .result_desc    (result_desc),
        .result_fault   (result_fault),
        .result_done    (result_done),
        .drain_request  (drain_request),
        .drain_row      (drain_row),
        .drain_grant    (drain_grant),
        .drain_valid    (drain_valid),
        .drain_data     (drain_data),
        .buffer_free    (buffer_free),
        .fill_write     (fill_write),
        .fill_buffer    (fill_buffer),
        .fill_row       (fill_row),
        .fill_data      (fill_data),
        .close_valid    (close_valid),
        .close_buffer   (close_buffer),
        .close_rows     (close_rows),
        .close_page     (close_page),
        .entry_valid    (entry_valid),
        .entry_ready    (entry_ready),
        .entry_data     (entry_data)
    );

    gcr_page_buffer u_page_buffer (
        .clk            (clk_core),
        .reset_n        (page_buffer_reset_n),
        .core_hold      (core_hold),
        .transfers_lost (transfers_lost),
        .fill_write     (fill_write),
        .fill_buffer    (fill_buffer),
        .fill_row       (fill_row),
        .fill_data      (fill_data),
        .close_valid    (close_valid),
        .close_buffer   (close_buffer),
        .close_rows     (close_rows),
        .close_page     (close_page),
        .buffer_free    (buffer_free),
        .wr_req_valid   (wr_req_valid),
        .wr_req_ready   (wr_req_ready),
        .wr_req_address (wr_req_address),
        .wr_data_valid  (wr_data_valid),
        .wr_data_ready  (wr_data_ready),
        .wr_data        (wr_data),
        .wr_data_last   (wr_data_last),
        .wr_resp_valid  (wr_resp_valid),
        .wr_resp_ready  (wr_resp_ready),
        .wr_resp_error  (wr_resp_error),
        .outcome_valid  (outcome_valid),
        .outcome_code   (outcome_code),
        .outcome_pop    (outcome_pop)
    );

    gcr_map_fifo u_map_fifo (
        .clk             (clk_core),
        .reset_n         (map_fifo_reset_n),
        .entry_valid     (entry_valid),
        .entry_ready     (entry_ready),
        .entry_data      (entry_data),
        .outcome_valid   (outcome_valid),
        .outcome_code    (outcome_code),
        .outcome_pop     (outcome_pop),
        .rec_valid       (rec_valid),
        .rec_ready       (rec_ready),
        .rec_data        (rec_data),
        .sent_update     (sent_update),
        .sent_failure    (sent_failure),
        .sent_completion (sent_completion),
        .page_written    (page_written)
    );

    // ring stop and registers
    gcr_ring_stop #(
        .BROADCAST (1'b0)
    ) u_ring_stop (
        .clk_ring       (clk_ring),
        .ring_reset_n   (ring_reset_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (top_ring_valid),
        .ring_out_data  (top_ring_data),
        .clk            (clk_core),
        .reset_n        (ring_stop_reset_n),
        .scan_mode      (scan_mode),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ack        (reg_ack),
        .reg_read_data  (reg_read_data),
        .reg_error      (reg_error),
        .lock_request   (1'b0),
        .lock_granted   (ring_lock_granted)
    );

    gcr_top_regs u_regs (
        .clk             (clk_core),
        .reset_n         (regs_reset_n),
        .reg_request     (reg_request),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_ack         (reg_ack),
        .reg_read_data   (reg_read_data),
        .reg_error       (reg_error),
        .command_taken   (command_taken),
        .sent_completion (sent_completion),
        .sent_update     (sent_update),
        .sent_failure    (sent_failure),
        .page_written    (page_written),
        .drain_running   (core_hold)
    );

endmodule
