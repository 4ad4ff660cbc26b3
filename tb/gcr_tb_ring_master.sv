// Register ring master of the testbenches
module gcr_tb_ring_master
    import gcr_tb_pkg::*;
(
    input  logic        clk_ring,
    output logic        ring_in_valid,
    output logic [47:0] ring_in_data,
    input  logic        ring_out_valid,
    input  logic [47:0] ring_out_data
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int TIMEOUT_CYCLES = 200;

    // A stop takes a new write 6 cycles after forwarding one, so spaced frames never meet a busy stop
    localparam int WRITE_SPACING = 8;

    logic [47:0] returned [$];

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    end

    always @(posedge clk_ring) begin
        if (ring_out_valid === 1'b1) begin
            returned.push_back(ring_out_data);
        end
    end

    // Drives one frame for one cycle, starting just after a clock edge
    task automatic send(input logic [47:0] frame);
        ring_in_valid <= #(DRIVE_DELAY) 1'b1;
        ring_in_data <= #(DRIVE_DELAY) frame;
        @(posedge clk_ring);
        ring_in_valid <= #(DRIVE_DELAY) 1'b0;
    endtask

    // Drives one frame at once, to be taken at the next edge
    task automatic send_now(input logic [47:0] frame);
        ring_in_valid = 1'b1;
        ring_in_data = frame;
        @(posedge clk_ring);
        ring_in_valid <= #(DRIVE_DELAY) 1'b0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge clk_ring);
    endtask

    // Drops frames that nobody waits for
    task automatic flush();
        returned.delete();
    endtask

    task automatic wait_return(output logic [47:0] frame, output bit arrived);
        int waited;
        waited = 0;
        while (returned.size() == 0 && waited < TIMEOUT_CYCLES) begin
            @(posedge clk_ring);
            waited++;
        end
        arrived = returned.size() != 0;
        frame = arrived ? returned.pop_front() : '0;
    endtask

    // One access: the frame goes out and the bench waits for it to come back
    task automatic access(input bit write, input int hops, input logic [9:0] address,
                          input logic [31:0] data, output logic [47:0] response, output bit arrived);
        @(posedge clk_ring);
        flush();
        send(ring_frame(write, hops, address, data));
        wait_return(response, arrived);
        if (write) begin
            idle(WRITE_SPACING);
        end
    endtask

    // Writes sent at the spacing a stop needs, without waiting for each to return
    task automatic write_stream(input int hops, input logic [9:0] addresses [$], input logic [31:0] values [$],
                                output logic [47:0] responses [$], output int lost);
        logic [47:0] frame;
        bit arrived;
        responses.delete();
        @(posedge clk_ring);
        flush();
        foreach (addresses[index]) begin
            send(ring_frame(1'b1, hops, addresses[index], values[index]));
            while (returned.size() != 0) begin
                responses.push_back(returned.pop_front());
            end
            idle(WRITE_SPACING - 1);
        end
        lost = 0;
        while (responses.size() < addresses.size()) begin
            wait_return(frame, arrived);
            if (!arrived) begin
                lost = addresses.size() - responses.size();
                break;
            end
            responses.push_back(frame);
        end
        idle(WRITE_SPACING);
    endtask

endmodule
