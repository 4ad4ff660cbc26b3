// Top with four lanes and no extracted wires, for the flat timing check
module gcr_top (clk_core,
    clk_ring,
    clk_fab,
    ring_in_valid,
    ring_out_valid);
 input clk_core;
 input clk_ring;
 input clk_fab;
 input ring_in_valid;
 output ring_out_valid;

 wire ring_0;
 wire ring_1;
 wire ring_2;
 wire ring_3;

 BUFx2_ASAP7_75t_R ring_buffer (.A(ring_in_valid),
    .Y(ring_0));
 gcr_lane u_lane0 (.clk_core(clk_core),
    .clk_ring(clk_ring),
    .ring_in_valid(ring_0),
    .ring_out_valid(ring_1));
 gcr_lane u_lane1 (.clk_core(clk_core),
    .clk_ring(clk_ring),
    .ring_in_valid(ring_1),
    .ring_out_valid(ring_2));
 gcr_lane u_lane2 (.clk_core(clk_core),
    .clk_ring(clk_ring),
    .ring_in_valid(ring_2),
    .ring_out_valid(ring_3));
 gcr_lane u_lane3 (.clk_core(clk_core),
    .clk_ring(clk_ring),
    .ring_in_valid(ring_3),
    .ring_out_valid(ring_out_valid));
endmodule
