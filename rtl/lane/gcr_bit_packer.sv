// The bit packer appends each symbol above the bits it holds, least
// significant bit first, and sends every full 64-bit word on. It counts the
// unit's bits and closes the unit on its last symbol or on the first symbol
// that takes the count past 32,760 bits. The closing symbol is packed too, and
// the word that holds the unit's last bit carries the last flag.
module gcr_bit_packer (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        start,
    input  logic        symbol_valid,
    input  logic [34:0] symbol_bits,
    input  logic [5:0]  symbol_length,
    input  logic        symbol_last,

    output logic        word_valid,
    output logic [63:0] word_data,
    output logic        word_last,

    output logic        closed,
    output logic        overflow,
    output logic        end_valid,
    output logic        end_aborted,
    output logic [15:0] end_bits
);

    localparam logic [15:0] CODED_LIMIT = 16'd32760;

    logic [62:0] held;
    logic [5:0]  held_count;
    logic [15:0] total;
    logic        flush;

    logic        take;
    logic [6:0]  count;
    logic [97:0] joined;
    logic [15:0] next_total;
    logic        crossing;
    logic        final_symbol;
    logic        full;

    assign take = symbol_valid & !closed;
    assign count = {1'b0, held_count} + {1'b0, symbol_length};
    assign joined = {35'd0, held} | ({63'd0, symbol_bits} << held_count);
    assign next_total = total + {10'd0, symbol_length};
    assign crossing = next_total > CODED_LIMIT;
    assign final_symbol = symbol_last | crossing;
    assign full = count[6];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            held <= '0;
            held_count <= '0;
            total <= '0;
            flush <= 1'b0;
            closed <= 1'b0;
            overflow <= 1'b0;
            end_valid <= 1'b0;
            end_aborted <= 1'b0;
            end_bits <= '0;
            word_valid <= 1'b0;
            word_data <= '0;
            word_last <= 1'b0;
        end else begin
            overflow <= take & crossing;
            end_valid <= flush | (take & final_symbol & !(full & count[5:0] != 6'd0));
            word_valid <= flush | (take & (full | final_symbol));

            if (start) begin
                closed <= 1'b0;
                total <= '0;
            end else if (take) begin
                total <= next_total;
                if (final_symbol) begin
                    closed <= 1'b1;
                    end_aborted <= crossing;
                    end_bits <= next_total;
                end
            end

            // A last symbol that spills over a full word leaves one more word to flush
            if (flush) begin
                word_data <= {1'b0, held};
                word_last <= 1'b1;
                held <= '0;
                held_count <= '0;
                flush <= 1'b0;
            end else if (take && full) begin
                word_data <= joined[63:0];
                word_last <= final_symbol & (count[5:0] == 6'd0);
                held <= {29'd0, joined[97:64]};
                held_count <= count[5:0];
                flush <= final_symbol & (count[5:0] != 6'd0);
            end else if (take && final_symbol) begin
                word_data <= joined[63:0];
                word_last <= 1'b1;
                held <= '0;
                held_count <= '0;
            end else if (take) begin
                held <= joined[62:0];
                held_count <= count[5:0];
            end
        end
    end

endmodule
