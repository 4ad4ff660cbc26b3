// Encode table with its port shared by the encoder, code selection and the
// registers, in that order of priority
module gcr_encode_table (
    input  logic         clk,

    input  logic         encoder_read,
    input  logic [7:0]   encoder_address,

    input  logic         select_request,
    input  logic [7:0]   select_address,
    output logic         select_grant,

    input  logic         register_request,
    input  logic         register_write,
    input  logic [7:0]   register_address,
    input  logic [127:0] register_write_data,
    output logic         register_grant,

    output logic [127:0] read_data
);

    logic       enable;
    logic       write;
    logic [7:0] address;

    assign select_grant = select_request & !encoder_read;
    assign register_grant = register_request & !encoder_read & !select_request;

    assign enable = encoder_read | select_request | register_request;
    assign write = register_grant & register_write;

    always_comb begin
        if (encoder_read) begin
            address = encoder_address;
        end else if (select_request) begin
            address = select_address;
        end else begin
            address = register_address;
        end
    end

    gcr_sram_256x128 u_encode_table (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (register_write_data),
        .read_data  (read_data)
    );

endmodule
