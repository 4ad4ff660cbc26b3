// Cycles from a command's end to the first unit of the next, in the page packer
module gcr_switch_gap (
    input logic clk,
    input logic reset_n,
    input logic command_finish,
    input logic deciding,
    input logic placing
);

    int since_finish;
    bit waiting;
    int switches;
    int tight;
    int least;

    initial begin
        waiting = 1'b0;
        switches = 0;
        tight = 0;
        least = 0;
    end

    // The first DECIDE after an end belongs to the next command's first entry
    always @(posedge clk) begin
        if (!reset_n) begin
            waiting <= 1'b0;
        end else if (command_finish) begin
            waiting <= 1'b1;
            since_finish <= 1;
        end else if (waiting) begin
            since_finish <= since_finish + 1;
            if (deciding) begin
                waiting <= 1'b0;
                if (placing) begin
                    switches++;
                    tight += int'(since_finish == 2);
                    if (switches == 1 || since_finish < least) begin
                        least = since_finish;
                    end
                end
            end
        end
    end

    final begin
        $display("SWITCH GAP: %0d first units placed after a command end, %0d of them 2 cycles after it, least gap %0d",
                 switches, tight, least);
    end

endmodule

bind gcr_page_packer gcr_switch_gap u_switch_gap (
    .clk            (clk),
    .reset_n        (reset_n),
    .command_finish (command_finish),
    .deciding       (state == DECIDE),
    .placing        (kind == KIND_LANE && !head_failed)
);
