// Reset synchronizer: asserts at once, releases after two clock edges
module gcr_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic scan_mode,
    output logic reset_out_n
);

    logic stage1_n;
    logic stage2_n;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    // scan drives the reset straight from the pin so that the tester controls it
    assign reset_out_n = scan_mode ? reset_in_n : stage2_n;

endmodule
