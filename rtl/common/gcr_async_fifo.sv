// Asynchronous FIFO of flip-flops with Gray-coded pointers
module gcr_async_fifo #(
    parameter int WIDTH        = 64,
    parameter int ADDRESS_BITS = 3
) (
    input  logic             write_clk,
    input  logic             write_reset_n,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,

    input  logic             read_clk,
    input  logic             read_reset_n,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data
);

    localparam int DEPTH = 1 << ADDRESS_BITS;

    // The two top bits differ and the rest agree when the writer is a whole lap ahead
    localparam logic [ADDRESS_BITS:0] FULL_PATTERN = (ADDRESS_BITS + 1)'(3) << (ADDRESS_BITS - 1);

    logic [WIDTH-1:0] storage [DEPTH];

    logic [ADDRESS_BITS:0] write_binary;
    logic [ADDRESS_BITS:0] write_binary_next;
    logic [ADDRESS_BITS:0] write_gray;
    logic [ADDRESS_BITS:0] write_gray_next;
    logic [ADDRESS_BITS:0] write_gray_synced;
    logic                  full;
    logic                  push;

    logic [ADDRESS_BITS:0] read_binary;
    logic [ADDRESS_BITS:0] read_binary_next;
    logic [ADDRESS_BITS:0] read_gray;
    logic [ADDRESS_BITS:0] read_gray_next;
    logic [ADDRESS_BITS:0] read_gray_synced;
    logic                  empty;
    logic                  pop;

    // Write side
    assign write_ready = write_reset_n && !full;
    assign push = write_valid && write_ready;
    assign write_binary_next = write_binary + (ADDRESS_BITS + 1)'(push);
    assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

    always_ff @(posedge write_clk) begin
        if (!write_reset_n) begin
            write_binary <= '0;
            write_gray <= '0;
            full <= 1'b0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
            full <= (write_gray_next ^ read_gray_synced) == FULL_PATTERN;
        end
    end

    // The storage has no reset. The read side may still load a word at its
    // first edge after a reset pin falls, after the write side has already
    // taken that reset, and a word is read only once its pointer has crossed.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        always_ff @(posedge write_clk) begin
            if (push && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry)) begin
                storage[entry] <= write_data;
            end
        end
    end

    // Read side
    assign read_valid = read_reset_n && !empty;
    assign pop = read_valid && read_ready;
    assign read_binary_next = read_binary + (ADDRESS_BITS + 1)'(pop);
    assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
    assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

    always_ff @(posedge read_clk) begin
        if (!read_reset_n) begin
            read_binary <= '0;
            read_gray <= '0;
            empty <= 1'b1;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
            empty <= read_gray_next == write_gray_synced;
        end
    end

    // Pointer crossings
    for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : g_sync
        gcr_sync u_write_to_read (
            .clk      (read_clk),
            .data_in  (write_gray[bit_index]),
            .data_out (write_gray_synced[bit_index])
        );

        gcr_sync u_read_to_write (
            .clk      (write_clk),
            .data_in  (read_gray[bit_index]),
            .data_out (read_gray_synced[bit_index])
        );
    end

endmodule
