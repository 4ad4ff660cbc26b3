// Tags of the commands the core has taken, and their aborted completions.
// Every command the core takes leaves its tag here until the core sends the
// command's completion record. The tags survive a core reset, and after it each
// one still here is completed with the aborted bit, oldest first, before the
// core may send a record or take a command again.
module gcr_fab_abort (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        kept_reset_n,

    // commands taken by the core
    input  logic        command_taken,
    input  logic [15:0] command_tag,
    output logic        tag_space,
    output logic        aborting,

    // records from the core
    input  logic        record_valid,
    output logic        record_ready,
    input  logic [63:0] record_data,

    // records into the completion bridge
    output logic        bridge_valid,
    input  logic        bridge_ready,
    output logic [63:0] bridge_data
);

    localparam int TAGS = 4;
    localparam logic [1:0] KIND_COMPLETION = 2'b10;

    logic [15:0] tags [TAGS];
    logic [1:0]  tag_write_index;
    logic [1:0]  tag_read_index;
    logic [2:0]  tag_count;
    logic        completion_sent;
    logic        abort_sent;
    logic        tag_pop;

    assign tag_space = tag_count != 3'(TAGS);

    // Record path
    assign record_ready = reset_n && !aborting && bridge_ready;
    assign bridge_valid = reset_n && (aborting ? tag_count != '0 : record_valid);
    assign bridge_data = aborting ? {KIND_COMPLETION, 1'b1, 45'd0, tags[tag_read_index]} : record_data;

    assign completion_sent = record_valid && record_ready && record_data[63:62] == KIND_COMPLETION;
    assign abort_sent = aborting && bridge_valid && bridge_ready;
    assign tag_pop = completion_sent || abort_sent;

    // Abort after a core reset
    always_ff @(posedge clk) begin
        if (!kept_reset_n) begin
            aborting <= 1'b0;
        end else if (!reset_n) begin
            aborting <= 1'b1;
        end else if (tag_count == '0) begin
            aborting <= 1'b0;
        end
    end

    // Tag FIFO
    always_ff @(posedge clk) begin
        if (!kept_reset_n) begin
            tag_write_index <= '0;
            tag_read_index <= '0;
            tag_count <= '0;
        end else begin
            if (command_taken) begin
                tag_write_index <= tag_write_index + 2'd1;
            end
            if (tag_pop) begin
                tag_read_index <= tag_read_index + 2'd1;
            end
            tag_count <= tag_count + 3'(command_taken) - 3'(tag_pop);
        end
    end

    for (genvar entry = 0; entry < TAGS; entry++) begin : g_tag
        always_ff @(posedge clk) begin
            if (!kept_reset_n) begin
                tags[entry] <= '0;
            end else if (command_taken && tag_write_index == 2'(entry)) begin
                tags[entry] <= command_tag;
            end
        end
    end

endmodule
