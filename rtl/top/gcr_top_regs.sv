// Top registers behind the top's ring stop
module gcr_top_regs (
    input  logic        clk,
    input  logic        reset_n,

    // ring stop, core side
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [9:0]  reg_address,
    output logic        reg_ack,
    output logic [31:0] reg_read_data,
    output logic        reg_error,

    // events
    input  logic        command_taken,
    input  logic        sent_completion,
    input  logic        sent_update,
    input  logic        sent_failure,
    input  logic        page_written,
    input  logic        drain_running
);

    localparam logic [31:0] IDENTITY = 32'h47435254;

    logic [9:0]  active_commands;
    logic [31:0] commands;
    logic [31:0] placed;
    logic [31:0] failed;
    logic [31:0] pages;
    logic [31:0] read_value;
    logic        known_address;

    always_comb begin
        known_address = 1'b1;
        read_value = '0;
        case (reg_address)
            10'h000: read_value = IDENTITY;
            10'h001: read_value = {30'd0, drain_running, active_commands != 10'd0};
            10'h002: read_value = commands;
            10'h003: read_value = placed;
            10'h004: read_value = failed;
            10'h005: read_value = pages;
            default: known_address = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            active_commands <= '0;
            commands <= '0;
            placed <= '0;
            failed <= '0;
            pages <= '0;
            reg_ack <= 1'b0;
            reg_read_data <= '0;
            reg_error <= 1'b0;
        end else begin
            if (command_taken && !sent_completion) begin
                active_commands <= active_commands + 10'd1;
            end else if (sent_completion && !command_taken) begin
                active_commands <= active_commands - 10'd1;
            end
            if (sent_completion) begin
                commands <= commands + 32'd1;
            end
            if (sent_update) begin
                placed <= placed + 32'd1;
            end
            if (sent_failure) begin
                failed <= failed + 32'd1;
            end
            if (page_written) begin
                pages <= pages + 32'd1;
            end

            // every register is read-only, so a write is refused
            reg_ack <= reg_request;
            if (reg_request) begin
                reg_error <= reg_write || !known_address;
                reg_read_data <= (reg_write || !known_address) ? 32'd0 : read_value;
            end
        end
    end

endmodule
