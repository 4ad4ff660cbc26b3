// Chain walker for one residue: follows its sub-chain one link per cycle and
// fills the link word of its newest position in a merge register. The link
// address comes straight from the entry that arrives in the same cycle; the
// valid, position and tag checks only feed registers. The merge word is
// written in the first cycle in which the walk does not need the bank, which
// is at the latest the head-read cycle of the next position.
module gcr_walker #(
    parameter logic [1:0] RESIDUE = 2'd0
) (
    input  logic             clk,
    input  logic             reset_n,

    input  logic             head_step,
    input  logic             drop,
    input  logic             current_half,
    input  logic [11:0]      current_position,
    input  logic [4:0]       current_tag,
    input  logic [15:0]      head_entry,
    input  logic [1:0][63:0] link_read_data,

    input  logic             insert,
    input  logic [9:0]       insert_index,
    input  logic             insert_half,
    input  logic             forget,
    input  logic             discard,
    input  logic             discard_half,

    output logic             need,
    output logic             arrival,
    output logic [1:0]       arrival_depth,
    output logic             arrival_tested,
    output logic [9:0]       arrival_index,

    output logic [1:0]       link_enable,
    output logic [1:0]       link_write,
    output logic [1:0][7:0]  link_address,
    output logic [63:0]      link_write_data
);

    logic             live;
    logic [1:0]       depth;
    logic [1:0]       select;

    logic             pending;
    logic             merge_valid;
    logic             merge_half;
    logic [7:0]       merge_row;
    logic [3:0][15:0] merge_entries;

    logic [3:0][15:0] link_entries;
    logic [15:0]      entry;
    logic [1:0]       entry_depth;
    logic             entry_live;
    logic             candidate_valid;
    logic             write_now;
    logic [7:0]       insert_row;
    logic [1:0]       insert_slot;

    // entry arriving this cycle
    assign link_entries = link_read_data[current_half];
    assign entry = head_step ? head_entry : link_entries[select];
    assign entry_depth = head_step ? 2'd0 : depth;
    assign entry_live = head_step | live;

    // The next read is decided by the valid bit alone. The position check can
    // only fail on entries that no reachable head or link word holds.
    assign need = entry_live & entry[15] & (entry_depth != 2'd3);

    assign candidate_valid = entry_live & entry[15] & ({entry[9:0], RESIDUE} < current_position);
    assign arrival = entry_live;
    assign arrival_depth = entry_depth;
    assign arrival_tested = candidate_valid & (entry[14:10] == current_tag);
    assign arrival_index = entry[9:0];

    // link banks
    assign write_now = pending & !need;
    assign link_write_data = merge_entries;

    for (genvar half = 0; half < 2; half++) begin : g_bank
        assign link_write[half] = write_now & (merge_half == 1'(half));
        assign link_enable[half] = link_write[half] | (entry_live & (current_half == 1'(half)));
        assign link_address[half] = link_write[half] ? merge_row : entry[9:2];
    end

    // walk state
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            live <= 1'b0;
            depth <= 2'd0;
            select <= 2'd0;
        end else begin
            live <= !drop & candidate_valid & (entry_depth != 2'd3);
            depth <= entry_depth + 2'd1;
            select <= entry[1:0];
        end
    end

    // merge register
    assign insert_row = insert_index[9:2];
    assign insert_slot = insert_index[1:0];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending <= 1'b0;
            merge_valid <= 1'b0;
            merge_half <= 1'b0;
            merge_row <= 8'd0;
            merge_entries <= '0;
        end else begin
            if (write_now || (discard && merge_half == discard_half)) begin
                pending <= 1'b0;
            end
            if (forget) begin
                merge_valid <= 1'b0;
            end
            if (insert) begin
                pending <= 1'b1;
                merge_valid <= 1'b1;
                merge_half <= insert_half;
                merge_row <= insert_row;
                if (!merge_valid || merge_row != insert_row) begin
                    merge_entries <= '0;
                end
                merge_entries[insert_slot] <= head_entry;
            end
        end
    end

endmodule
