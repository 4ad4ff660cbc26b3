// Shared definitions of the engine's testbenches
package gcr_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // Ring frame fields
    localparam int FRAME_RESPONSE = 47;
    localparam int FRAME_ERROR = 46;
    localparam int FRAME_WRITE = 45;
    localparam int HOPS_BROADCAST = 7;

    // Lane registers
    localparam logic [9:0] LANE_ID = 10'h000;
    localparam logic [9:0] LANE_STATUS = 10'h001;
    localparam logic [9:0] LANE_UNITS = 10'h002;
    localparam logic [9:0] LANE_STORED = 10'h003;
    localparam logic [9:0] LANE_FAILED = 10'h004;
    localparam logic [9:0] LANE_ESC0 = 10'h008;
    localparam logic [9:0] LANE_ENC_DATA0 = 10'h010;
    localparam logic [9:0] LANE_ENC_DATA3 = 10'h013;
    localparam logic [9:0] LANE_ENC_ROW = 10'h014;
    localparam logic [9:0] LANE_ENC_READ = 10'h015;
    localparam logic [31:0] LANE_ID_VALUE = 32'h4743524C;

    // Top registers
    localparam logic [9:0] TOP_ID = 10'h000;
    localparam logic [9:0] TOP_STATUS = 10'h001;
    localparam logic [9:0] TOP_COMMANDS = 10'h002;
    localparam logic [9:0] TOP_PLACED = 10'h003;
    localparam logic [9:0] TOP_FAILED = 10'h004;
    localparam logic [9:0] TOP_PAGES = 10'h005;
    localparam logic [31:0] TOP_ID_VALUE = 32'h47435254;

    // Completion records
    localparam logic [1:0] RECORD_UPDATE = 2'b01;
    localparam logic [1:0] RECORD_COMPLETION = 2'b10;
    localparam logic [1:0] RECORD_FAILURE = 2'b11;
    localparam int REASON_AXI_ERROR = 5;
    localparam int REASON_LOST = 6;

    localparam int UNIT_BYTES = 4096;
    localparam int PAGE_BYTES = 16384;

    // Inputs change this long after the clock edge, because a gated clock inside the design
    // would otherwise sample a value driven at the edge itself
    localparam realtime DRIVE_DELAY = 0.05;

    // Reset pulses are held for the specified minimum
    localparam realtime RESET_NS = 40.0;

    // The fabric router sees each of our south outputs as it stood this long before its clock edge,
    // the ports' output delay
    localparam realtime FABRIC_PERIOD_NS = 1.0;
    localparam realtime ROUTER_VIEW_NS = 0.4;

    function automatic logic [47:0] ring_frame(input bit write, input int hops,
                                               input logic [9:0] address, input logic [31:0] data);
        logic [47:0] frame;
        frame = '0;
        frame[FRAME_WRITE] = write;
        frame[44:42] = 3'(hops);
        frame[41:32] = address;
        frame[31:0] = data;
        return frame;
    endfunction

    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value;
        value = crc ^ {24'h0, data};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        end
        return value;
    endfunction

    function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] word);
        logic [31:0] value;
        value = crc;
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
            value = crc32_byte(value, word[8 * byte_index +: 8]);
        end
        return value;
    endfunction

    // Record fields
    function automatic logic [1:0] record_kind(input logic [63:0] record);
        return record[63:62];
    endfunction

    function automatic logic [31:0] record_unit(input logic [63:0] record);
        return record[31:0];
    endfunction

    function automatic int record_reason(input logic [63:0] record);
        return int'(record[53:48]);
    endfunction

    function automatic int record_page(input logic [63:0] record);
        return int'(record[53:42]);
    endfunction

    function automatic int record_slot(input logic [63:0] record);
        return int'(record[41:32]);
    endfunction

    function automatic logic [15:0] record_tag(input logic [63:0] record);
        if (record[63:62] == RECORD_COMPLETION) begin
            return record[15:0];
        end
        return {8'h00, record[61:54]};
    endfunction

    // Replaces the command tag of a record, for commands issued again under a new tag
    function automatic logic [63:0] retag_record(input logic [63:0] record, input logic [15:0] tag);
        logic [63:0] result;
        result = record;
        if (record[63:62] == RECORD_COMPLETION) begin
            result[15:0] = tag;
        end else begin
            result[61:54] = tag[7:0];
        end
        return result;
    endfunction

endpackage
