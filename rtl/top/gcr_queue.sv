// Small first-in first-out queue of flip-flops
module gcr_queue #(
    parameter int WIDTH = 8,
    parameter int INDEX_BITS = 2
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             push_valid,
    output logic             push_ready,
    input  logic [WIDTH-1:0] push_data,
    output logic             pop_valid,
    input  logic             pop_ready,
    output logic [WIDTH-1:0] pop_data
);

    localparam int DEPTH = 1 << INDEX_BITS;

    logic [DEPTH-1:0][WIDTH-1:0] entries;
    logic [INDEX_BITS:0] tail;
    logic [INDEX_BITS:0] head;
    logic push;
    logic pop;

    assign push_ready = (tail[INDEX_BITS] == head[INDEX_BITS]) || (tail[INDEX_BITS-1:0] != head[INDEX_BITS-1:0]);
    assign pop_valid = tail != head;
    assign pop_data = entries[head[INDEX_BITS-1:0]];
    assign push = push_valid && push_ready;
    assign pop = pop_valid && pop_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            entries <= '0;
            tail <= '0;
            head <= '0;
        end else begin
            if (push) begin
                entries[tail[INDEX_BITS-1:0]] <= push_data;
                tail <= tail + 1'b1;
            end
            if (pop) begin
                head <= head + 1'b1;
            end
        end
    end

endmodule
