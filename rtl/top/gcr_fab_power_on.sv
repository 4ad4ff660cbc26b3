// Power-on detect: all three reset pins low together, seen in one clock domain
module gcr_fab_power_on (
    input  logic clk,
    input  logic rst_core_n,
    input  logic rst_fab_n,
    input  logic rst_ring_n,
    output logic power_on_reset_n
);

    logic       core_pin_n;
    logic       fab_pin_n;
    logic       ring_pin_n;
    logic [7:0] low_history;

    gcr_sync u_core_pin (
        .clk      (clk),
        .data_in  (rst_core_n),
        .data_out (core_pin_n)
    );

    gcr_sync u_fab_pin (
        .clk      (clk),
        .data_in  (rst_fab_n),
        .data_out (fab_pin_n)
    );

    gcr_sync u_ring_pin (
        .clk      (clk),
        .data_in  (rst_ring_n),
        .data_out (ring_pin_n)
    );

    // These flops take no reset because they make one. Eight samples in a row
    // are needed, so that two single resets that briefly overlap (their
    // synchronizers can disagree by a cycle) are never taken as a power-on.
    always_ff @(posedge clk) begin
        low_history <= {low_history[6:0], !core_pin_n && !fab_pin_n && !ring_pin_n};
        power_on_reset_n <= !(&low_history);
    end

endmodule
