// Four-state reset check of the top: control outputs known after power-on reset
module gcr_top_xcheck;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int RESET_PS = 40_000;
    localparam int RUN_PS = 3_000_000;

    logic clk_core = 1'b0;
    logic clk_fab = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_fab_n = 1'b0;
    logic rst_ring_n = 1'b0;
    logic released = 1'b0;

    // 740 ps, 1 ns and 5 ns, started out of phase
    always #370 clk_core = ~clk_core;
    initial begin
        #130;
        forever #500 clk_fab = ~clk_fab;
    end
    initial begin
        #1300;
        forever #2500 clk_ring = ~clk_ring;
    end

    logic         cmd_ready;
    logic         cpl_valid;
    logic [63:0]  cpl_desc;
    logic [3:0]   m_axi_awid;
    logic [39:0]  m_axi_awaddr;
    logic [7:0]   m_axi_awlen;
    logic [2:0]   m_axi_awsize;
    logic [1:0]   m_axi_awburst;
    logic         m_axi_awvalid;
    logic [255:0] m_axi_wdata;
    logic [31:0]  m_axi_wstrb;
    logic         m_axi_wlast;
    logic         m_axi_wvalid;
    logic         m_axi_bready;
    logic [3:0]   m_axi_arid;
    logic [39:0]  m_axi_araddr;
    logic [7:0]   m_axi_arlen;
    logic [2:0]   m_axi_arsize;
    logic [1:0]   m_axi_arburst;
    logic         m_axi_arvalid;
    logic         m_axi_rready;
    logic         ring_out_valid;
    logic [47:0]  ring_out_data;
    logic [7:0]   scan_out;

    // Valid inputs low, ready inputs low, data unknown
    gcr_top dut (
        .clk_core       (clk_core),
        .clk_fab        (clk_fab),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_fab_n      (rst_fab_n),
        .rst_ring_n     (rst_ring_n),
        .cmd_valid      (1'b0),
        .cmd_ready      (cmd_ready),
        .cmd_desc       ('x),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (1'b0),
        .cpl_desc       (cpl_desc),
        .m_axi_awid     (m_axi_awid),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awsize   (m_axi_awsize),
        .m_axi_awburst  (m_axi_awburst),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (1'b0),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wstrb    (m_axi_wstrb),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (1'b0),
        .m_axi_bid      ('x),
        .m_axi_bresp    ('x),
        .m_axi_bvalid   (1'b0),
        .m_axi_bready   (m_axi_bready),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (1'b0),
        .m_axi_rid      ('x),
        .m_axi_rdata    ('x),
        .m_axi_rresp    ('x),
        .m_axi_rlast    (1'bx),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (m_axi_rready),
        .ring_in_valid  (1'b0),
        .ring_in_data   ('x),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        ('x),
        .scan_out       (scan_out)
    );

    int fab_samples = 0;
    int ring_samples = 0;
    int unknown = 0;

    always @(posedge clk_fab) begin
        if (released) begin
            fab_samples++;
            if ($isunknown({cmd_ready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                            m_axi_arvalid, m_axi_rready})) begin
                unknown++;
                $error("clk_fab output unknown at %0t ps: cmd_ready %b cpl_valid %b awvalid %b wvalid %b bready %b arvalid %b rready %b",
                       $time, cmd_ready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                       m_axi_arvalid, m_axi_rready);
            end
        end
    end

    always @(posedge clk_ring) begin
        if (released) begin
            ring_samples++;
            if ($isunknown(ring_out_valid)) begin
                unknown++;
                $error("clk_ring output unknown at %0t ps: ring_out_valid %b", $time, ring_out_valid);
            end
        end
    end

    // All three resets together for the minimum length, then released
    initial begin
        #RESET_PS;
        rst_core_n = 1'b1;
        rst_fab_n = 1'b1;
        rst_ring_n = 1'b1;
        released = 1'b1;
        #RUN_PS;
        if (fab_samples < 2900 || ring_samples < 500) begin
            $error("too few samples: %0d clk_fab, %0d clk_ring", fab_samples, ring_samples);
        end
        if (unknown == 0) begin
            $display("PASS gcr_top reset: control outputs known for %0d clk_fab and %0d clk_ring edges",
                     fab_samples, ring_samples);
        end else begin
            $display("FAIL gcr_top reset: %0d unknown samples", unknown);
        end
        $finish;
    end

endmodule
