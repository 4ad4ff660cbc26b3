// Four-state reset check of the lane: control outputs known after power-on reset
module gcr_lane_xcheck;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int RESET_PS = 40_000;
    localparam int RUN_PS = 3_000_000;

    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_ring_n = 1'b0;
    logic released = 1'b0;

    // 740 ps and 5 ns, started out of phase
    always #370 clk_core = ~clk_core;
    initial begin
        #1300;
        forever #2500 clk_ring = ~clk_ring;
    end

    logic        src_ready;
    logic        dst_valid;
    logic [63:0] dst_data;
    logic        dst_last;
    logic        res_valid;
    logic [63:0] res_desc;
    logic        ring_out_valid;
    logic [47:0] ring_out_data;
    logic [7:0]  scan_out;

    // Valid inputs low, ready inputs low, data unknown
    gcr_lane dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .src_valid      (1'b0),
        .src_ready      (src_ready),
        .src_data       ('x),
        .src_last       (1'bx),
        .dst_valid      (dst_valid),
        .dst_ready      (1'b0),
        .dst_data       (dst_data),
        .dst_last       (dst_last),
        .res_valid      (res_valid),
        .res_ready      (1'b0),
        .res_desc       (res_desc),
        .ring_in_valid  (1'b0),
        .ring_in_data   ('x),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        ('x),
        .scan_out       (scan_out)
    );

    int core_samples = 0;
    int ring_samples = 0;
    int unknown = 0;

    always @(posedge clk_core) begin
        if (released) begin
            core_samples++;
            if ($isunknown({src_ready, dst_valid, res_valid})) begin
                unknown++;
                $error("clk_core output unknown at %0t ps: src_ready %b dst_valid %b res_valid %b",
                       $time, src_ready, dst_valid, res_valid);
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

    // Both resets together for the minimum length, then released
    initial begin
        #RESET_PS;
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        released = 1'b1;
        #RUN_PS;
        if (core_samples < 4000 || ring_samples < 500) begin
            $error("too few samples: %0d clk_core, %0d clk_ring", core_samples, ring_samples);
        end
        if (unknown == 0) begin
            $display("PASS gcr_lane reset: control outputs known for %0d clk_core and %0d clk_ring edges",
                     core_samples, ring_samples);
        end else begin
            $display("FAIL gcr_lane reset: %0d unknown samples", unknown);
        end
        $finish;
    end

endmodule
