// CRC-32 of the expanded bytes, one byte a cycle (reflected 0xEDB88320)
module gcr_crc32 (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        clear,
    input  logic        enable,
    input  logic [7:0]  data,
    output logic [31:0] crc
);

    logic [31:0] remainder;
    logic [31:0] remainder_next;

    always_comb begin
        remainder_next = remainder ^ {24'd0, data};
        for (int i = 0; i < 8; i++) begin
            remainder_next = (remainder_next >> 1) ^ (32'hEDB88320 & {32{remainder_next[0]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            remainder <= 32'hFFFFFFFF;
        end else if (enable) begin
            remainder <= remainder_next;
        end
    end

    assign crc = ~remainder;

endmodule
