// Output FIFO of 64 body words and a head register. Every storage entry has
// its own clock gate, opened only for its write and during reset, so the
// storage needs no hold muxes.
module gcr_output_fifo (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic [63:0] push_data,
    input  logic        push_last,
    output logic        space,

    output logic        head_valid,
    output logic [63:0] head_data,
    output logic        head_last,
    input  logic        pop
);

    // The encoder can have eight words on their way when it sees the FIFO fill
    localparam logic [6:0] SPACE_LIMIT = 7'd56;

    logic [5:0]        write_pointer;
    logic [63:0]       read_select;
    logic [6:0]        stored;
    logic [63:0][64:0] entries;
    logic              load;

    // The head word sits in its own register, so the 64-way read has a whole
    // cycle. The read pointer is one-hot, which makes the read an AND-OR of the
    // entries instead of a mux whose select bits fan out to every bit.
    logic [64:0] next_head;

    always_comb begin
        next_head = '0;
        for (int index = 0; index < 64; index++) begin
            next_head = next_head | (entries[index] & {65{read_select[index]}});
        end
    end

    assign load = (stored != 7'd0) & (!head_valid | pop);
    assign space = (stored + {6'd0, head_valid}) < SPACE_LIMIT;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_select <= 64'd1;
            stored <= '0;
            head_valid <= 1'b0;
            head_data <= '0;
            head_last <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (load) begin
                read_select <= {read_select[62:0], read_select[63]};
                head_data <= next_head[63:0];
                head_last <= next_head[64];
            end
            if (push && !load) begin
                stored <= stored + 7'd1;
            end else if (load && !push) begin
                stored <= stored - 7'd1;
            end
            if (load) begin
                head_valid <= 1'b1;
            end else if (pop) begin
                head_valid <= 1'b0;
            end
        end
    end

    // Storage
    for (genvar index = 0; index < 64; index++) begin : g_entry
        logic        entry_enable;
        logic        entry_clk;
        logic [64:0] entry;

        assign entry_enable = (push & (write_pointer == 6'(index))) | !reset_n;

        gcr_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (entry_enable),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (!reset_n) begin
                entry <= '0;
            end else begin
                entry <= {push_last, push_data};
            end
        end

        assign entries[index] = entry;
    end

endmodule
