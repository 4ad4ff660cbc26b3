// The encoder turns the finder's tokens into code symbols for the bit packer.
// A literal reads its encode table row in the cycle it is taken and picks the
// unit's code entry from the row a cycle later. A match is the unit's escape
// entry followed by the length and distance fields, assembled in one cycle.
module gcr_encoder (
    input  logic             clk,
    input  logic             reset_n,

    // unit control
    input  logic             start,
    input  logic [1:0]       start_code,
    input  logic [3:0][31:0] escape_entry,

    // tokens from the finder
    input  logic             token_valid,
    output logic             token_ready,
    input  logic             token_match,
    input  logic [7:0]       token_literal,
    input  logic [8:0]       token_length,
    input  logic [11:0]      token_distance,
    input  logic             token_last,
    output logic             finder_abort,

    // encode table
    output logic             table_read,
    output logic [7:0]       table_address,
    input  logic [127:0]     table_read_data,

    // bit packer
    input  logic             fifo_space,
    input  logic             packer_closed,
    input  logic             packer_overflow,
    output logic             symbol_valid,
    output logic [34:0]      symbol_bits,
    output logic [5:0]       symbol_length,
    output logic             symbol_last
);

    logic       active;
    logic       last_taken;
    logic [1:0] code;
    logic       take;

    assign token_ready = active & fifo_space & !packer_closed;
    assign take = token_valid & token_ready;

    // Literal lookup
    assign table_read = take & !token_match;
    assign table_address = token_literal;

    // Match symbol: escape code, then L - 3, then d - 1
    logic [3:0]  escape_length;
    logic [14:0] escape_code;
    logic [19:0] match_fields;
    logic [34:0] match_bits;

    assign escape_length = escape_entry[code][19:16];
    assign escape_code = escape_entry[code][14:0] & ~(15'h7FFF << escape_length);
    assign match_fields = {token_distance - 12'd1, 8'(token_length - 9'd3)};
    assign match_bits = {20'd0, escape_code} | ({15'd0, match_fields} << escape_length);

    // Stage after the take
    logic        held_valid;
    logic        held_match;
    logic        held_last;
    logic [34:0] held_bits;
    logic [5:0]  held_length;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b0;
            last_taken <= 1'b0;
            code <= 2'd0;
            held_valid <= 1'b0;
            held_match <= 1'b0;
            held_last <= 1'b0;
            held_bits <= '0;
            held_length <= '0;
        end else begin
            if (start) begin
                active <= 1'b1;
                last_taken <= 1'b0;
                code <= start_code;
            end else if (take && token_last) begin
                active <= 1'b0;
                last_taken <= 1'b1;
            end else if (packer_overflow) begin
                active <= 1'b0;
            end

            held_valid <= take & !packer_closed;
            if (take) begin
                held_match <= token_match;
                held_last <= token_last;
                held_bits <= match_bits;
                held_length <= {2'd0, escape_length} + 6'd20;
            end
        end
    end

    // The finder is told to stop only if it has not already sent its last token
    assign finder_abort = packer_overflow & !last_taken;

    // Literal entry of the unit's code
    logic [3:0]  literal_length;
    logic [14:0] literal_code;

    assign literal_length = table_read_data[32 * code + 16 +: 4];
    assign literal_code = table_read_data[32 * code +: 15] & ~(15'h7FFF << literal_length);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            symbol_valid <= 1'b0;
            symbol_bits <= '0;
            symbol_length <= '0;
            symbol_last <= 1'b0;
        end else begin
            symbol_valid <= held_valid & !packer_closed;
            if (held_valid) begin
                symbol_last <= held_last;
                if (held_match) begin
                    symbol_bits <= held_bits;
                    symbol_length <= held_length;
                end else begin
                    symbol_bits <= {20'd0, literal_code};
                    symbol_length <= {2'd0, literal_length};
                end
            end
        end
    end

endmodule
