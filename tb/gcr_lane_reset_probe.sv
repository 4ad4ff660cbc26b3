// Words taken on src at an edge at which the lane's own core reset is already low
module gcr_lane_reset_probe (
    input logic clk_core,
    input logic core_reset_n,
    input logic src_valid,
    input logic src_ready
);

    timeunit 1ns;
    timeprecision 1ps;

    // The reset is sampled half a cycle ahead, so that a registered copy that changes at the edge
    // itself counts with its value before that edge
    logic reset_before_edge_n;

    initial begin
        reset_before_edge_n = 1'b0;
    end

    always @(negedge clk_core) begin
        reset_before_edge_n = core_reset_n;
    end

    always @(posedge clk_core) begin
        if (src_valid === 1'b1 && src_ready === 1'b1 && reset_before_edge_n !== 1'b1) begin
            $error("src word taken at %0.3f ns, with the lane's core_reset_n at 0 before the edge", $realtime);
        end
    end

endmodule

bind gcr_lane gcr_lane_reset_probe u_reset_probe (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .src_valid    (src_valid),
    .src_ready    (src_ready)
);
