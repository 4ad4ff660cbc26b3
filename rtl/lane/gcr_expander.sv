// The expander turns tokens into the unit's 4096 bytes, one byte in every
// two-cycle slot, because each byte is counted by a read and a write of the
// single-port histogram. Bytes collect in an 8-byte assembly register that is
// written to history as a whole word one slot after it fills. Copy sources in
// the current or previous word come from the assembly and previous-word
// registers, and older ones from a history word read in the slot's first cycle
// and kept for the following bytes.
module gcr_expander (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             start,
    input  logic             flush,
    input  logic             half,
    input  logic             token_valid,
    output logic             token_ready,
    input  logic             token_match,
    input  logic [8:0]       token_value,
    input  logic [11:0]      token_distance,
    output logic [3:0]       hist_enable,
    output logic [3:0]       hist_write,
    output logic [3:0][6:0]  hist_address,
    output logic [63:0]      hist_write_data,
    input  logic [3:0][63:0] hist_read_data,
    output logic             histogram_enable,
    output logic             histogram_write,
    output logic [7:0]       histogram_address,
    output logic [31:0]      histogram_write_data,
    input  logic [31:0]      histogram_read_data,
    output logic [31:0]      crc,
    output logic             idle
);

    // slot timing
    logic        phase;
    logic        slot_active;
    logic        produce;

    // token in hand, value is the literal or the bytes left to copy
    logic        current_valid;
    logic        current_match;
    logic [8:0]  current_value;
    logic [11:0] current_distance;
    logic        last_byte;

    // output position and word registers
    logic [12:0] position;
    logic [63:0] assembly;
    logic [63:0] previous;
    logic        write_pending;
    logic [8:0]  written_word;
    logic [63:0] buffer;
    logic [8:0]  buffer_word;
    logic        buffer_valid;

    // copy source, kept as a position so that the history address leaves a register
    logic [11:0] source_position;
    logic [8:0]  source_word;
    logic        source_near;
    logic        source_in_assembly;
    logic        buffer_hit;
    logic        history_read;
    logic [63:0] source_data;
    logic [7:0]  new_byte;
    logic [6:0]  history_row;

    // byte being counted
    logic        byte_valid;
    logic [7:0]  byte_value;

    assign produce = phase && slot_active;
    assign last_byte = !current_match || (current_value == 9'd1);
    assign token_ready = !flush && (!current_valid || (produce && last_byte));

    // Copy source
    assign source_word = source_position[11:3];
    assign source_in_assembly = current_distance <= {9'd0, position[2:0]};
    assign source_near = current_distance <= {8'd0, 1'b1, position[2:0]};
    assign buffer_hit = buffer_valid && (buffer_word == source_word);
    assign history_read = current_match && !source_near && !buffer_hit;

    always_comb begin
        if (source_near) begin
            source_data = source_in_assembly ? assembly : previous;
        end else if (buffer_hit) begin
            source_data = buffer;
        end else begin
            source_data = hist_read_data[source_word[1:0]];
        end
    end

    assign new_byte = current_match ? source_data[8 * source_position[2:0] +: 8] : current_value[7:0];

    // History port: reads in the first cycle of a slot, word writes in the second
    assign written_word = position[11:3] - 9'd1;

    always_comb begin
        hist_enable = '0;
        hist_write = '0;
        history_row = '0;
        if (!phase && current_valid && !flush && history_read) begin
            hist_enable[source_word[1:0]] = 1'b1;
            history_row = source_word[8:2];
        end
        if (phase && write_pending) begin
            hist_enable[written_word[1:0]] = 1'b1;
            hist_write[written_word[1:0]] = 1'b1;
            history_row = written_word[8:2];
        end
    end

    assign hist_address = {4{history_row}};
    assign hist_write_data = previous;

    // Histogram count: read in the first cycle of a slot, write in the second
    assign histogram_enable = byte_valid;
    assign histogram_write = phase;
    assign histogram_address = byte_value;

    always_comb begin
        histogram_write_data = histogram_read_data;
        if (half) begin
            histogram_write_data[31:16] = histogram_read_data[31:16] + 16'd1;
        end else begin
            histogram_write_data[15:0] = histogram_read_data[15:0] + 16'd1;
        end
    end

    gcr_crc32 u_crc32 (
        .clk     (clk),
        .reset_n (reset_n),
        .clear   (start),
        .enable  (!phase && byte_valid),
        .data    (byte_value),
        .crc     (crc)
    );

    // Slots and bytes
    always_ff @(posedge clk) begin
        if (!reset_n || start) begin
            phase <= 1'b0;
            slot_active <= 1'b0;
            position <= '0;
            assembly <= '0;
            previous <= '0;
            write_pending <= 1'b0;
            buffer <= '0;
            buffer_word <= '0;
            buffer_valid <= 1'b0;
            byte_valid <= 1'b0;
            byte_value <= '0;
        end else begin
            phase <= !phase;
            slot_active <= !phase && current_valid && !flush;
            if (phase) begin
                byte_valid <= slot_active;
                write_pending <= 1'b0;
            end
            if (produce) begin
                byte_value <= new_byte;
                // A decoded byte select, because Yosys turns a variable
                // part-select on the left into a negative shift that Verilator
                // evaluates wrongly in the mutation netlist
                for (int index = 0; index < 8; index++) begin
                    if (position[2:0] == 3'(index)) begin
                        assembly[8 * index +: 8] <= new_byte;
                    end
                end
                position <= position + 13'd1;
                if (position[2:0] == 3'd7) begin
                    previous <= {new_byte, assembly[55:0]};
                    write_pending <= 1'b1;
                end
                if (history_read) begin
                    buffer <= hist_read_data[source_word[1:0]];
                    buffer_word <= source_word;
                    buffer_valid <= 1'b1;
                end
            end
        end
    end

    // Tokens
    always_ff @(posedge clk) begin
        if (!reset_n || start || flush) begin
            current_valid <= 1'b0;
            current_match <= 1'b0;
            current_value <= '0;
            current_distance <= '0;
            source_position <= '0;
        end else if (token_ready) begin
            current_valid <= token_valid;
            current_match <= token_match;
            current_value <= token_value;
            current_distance <= token_distance;
            source_position <= position[11:0] + {11'd0, produce} - token_distance;
        end else if (produce) begin
            current_value <= current_value - 9'd1;
            source_position <= source_position + 12'd1;
        end
    end

    assign idle = !current_valid && !slot_active && !byte_valid && !write_pending;

endmodule
