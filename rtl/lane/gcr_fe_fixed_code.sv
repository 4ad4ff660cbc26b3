// Decode table row for the fixed literal/length code
module gcr_fe_fixed_code (
    input  logic [7:0]  row,
    output logic [31:0] entry
);

    // A half holds the symbol in bits 8:0, the bits its step consumes (code
    // and extra bits) in bits 12:9 and the extra-bit count in bits 15:13, so
    // that the decode loop shifts by a table field with no adder.
    function automatic logic [15:0] table_half(input logic [8:0] prefix);
        logic [8:0] code;
        logic [8:0] symbol;
        logic [3:0] length;
        logic [2:0] extra;
        for (int i = 0; i < 9; i++) begin
            code[8 - i] = prefix[i];
        end
        if (code[8:2] < 7'd24) begin
            symbol = 9'd256 + {2'd0, code[8:2]};
            length = 4'd7;
        end else if (code[8:1] < 8'd192) begin
            symbol = {1'b0, code[8:1]} - 9'd48;
            length = 4'd8;
        end else if (code[8:1] < 8'd200) begin
            symbol = {1'b0, code[8:1]} + 9'd88;
            length = 4'd8;
        end else begin
            symbol = {1'b0, code[7:0]};
            length = 4'd9;
        end
        if (symbol >= 9'd265 && symbol <= 9'd284) begin
            extra = 3'((symbol[4:0] - 5'd5) >> 2);
        end else begin
            extra = 3'd0;
        end
        return {extra, length + {1'b0, extra}, symbol};
    endfunction

    assign entry = {table_half({1'b1, row}), table_half({1'b0, row})};

endmodule
