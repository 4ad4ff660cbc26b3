// Stored copy: reads the 512 words of a history half in order into a
// two-word buffer that feeds the output. A read is issued only when the buffer
// will have room for its data a cycle later.
module gcr_stored_copy (
    input  logic             clk,
    input  logic             reset_n,

    input  logic             start,
    input  logic             half,

    output logic             hist_half,
    output logic [3:0]       hist_enable,
    output logic [3:0][6:0]  hist_address,
    input  logic [3:0][63:0] hist_read_data,

    output logic             word_valid,
    output logic [63:0]      word_data,
    output logic             word_last,
    input  logic             word_pop,
    output logic             reads_done
);

    logic [9:0]        word_index;
    logic              reading;
    logic              returning;
    logic [1:0]        return_bank;
    logic              return_last;

    logic [1:0][64:0]  buffer;
    logic              write_slot;
    logic              read_slot;
    logic [1:0]        occupancy;
    logic              issue;

    // Issue
    assign issue = reading & ({1'b0, occupancy} + {2'd0, returning} - {2'd0, word_pop} < 3'd2);
    assign hist_enable = {3'd0, issue} << word_index[1:0];
    assign hist_address = {4{word_index[8:2]}};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            hist_half <= 1'b0;
            word_index <= '0;
            reading <= 1'b0;
            returning <= 1'b0;
            return_bank <= '0;
            return_last <= 1'b0;
            reads_done <= 1'b0;
        end else begin
            if (start) begin
                hist_half <= half;
                word_index <= '0;
                reading <= 1'b1;
            end else if (issue) begin
                word_index <= word_index + 10'd1;
                reading <= word_index != 10'd511;
            end
            returning <= issue;
            return_bank <= word_index[1:0];
            return_last <= word_index == 10'd511;
            reads_done <= returning & return_last;
        end
    end

    // Buffer
    assign word_valid = occupancy != 2'd0;
    assign word_data = buffer[read_slot][63:0];
    assign word_last = buffer[read_slot][64];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            buffer <= '0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            occupancy <= '0;
        end else begin
            if (returning) begin
                buffer[write_slot] <= {return_last, hist_read_data[return_bank]};
                write_slot <= !write_slot;
            end
            if (word_pop) begin
                read_slot <= !read_slot;
            end
            if (returning && !word_pop) begin
                occupancy <= occupancy + 2'd1;
            end else if (word_pop && !returning) begin
                occupancy <= occupancy - 2'd1;
            end
        end
    end

endmodule
