// Lane registers behind the lane's ring stop, with the register side of the
// encode table port. Table writes and loads wait for their grant before they
// are acknowledged.
module gcr_lane_regs (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,

    // ring stop, core side
    input  logic             reg_request,
    input  logic             reg_write,
    input  logic [9:0]       reg_address,
    input  logic [31:0]      reg_write_data,
    output logic             reg_ack,
    output logic [31:0]      reg_read_data,
    output logic             reg_error,

    // lane state and events
    input  logic             sweep_running,
    input  logic             unit_in_flight,
    input  logic             unit_finished,
    input  logic             unit_stored,
    input  logic             unit_failed,

    // code entries
    output logic [3:0][31:0] escape_entry,
    output logic             table_request,
    output logic             table_write,
    output logic [7:0]       table_address,
    output logic [127:0]     table_write_data,
    input  logic             table_grant,
    input  logic [127:0]     table_read_data
);

    localparam logic [31:0] IDENTITY = 32'h4743524C;

    localparam logic [9:0] ADDRESS_ID = 10'h000;
    localparam logic [9:0] ADDRESS_STATUS = 10'h001;
    localparam logic [9:0] ADDRESS_UNITS = 10'h002;
    localparam logic [9:0] ADDRESS_STORED = 10'h003;
    localparam logic [9:0] ADDRESS_FAILED = 10'h004;
    localparam logic [9:0] ADDRESS_ENC_ROW = 10'h014;
    localparam logic [9:0] ADDRESS_ENC_READ = 10'h015;

    typedef enum logic [1:0] {
        IDLE,
        TABLE,
        LOAD
    } state_t;

    state_t           state;
    logic             table_store;
    logic [3:0][31:0] entry_data;
    logic [7:0]       entry_row;
    logic [31:0]      units;
    logic [31:0]      stored;
    logic [31:0]      failed;

    // Address decode
    logic write_request;
    logic escape_select;
    logic data_select;
    logic table_operation;
    logic readable;

    assign write_request = reg_request & reg_write;
    assign escape_select = reg_address[9:2] == 8'h02;
    assign data_select = reg_address[9:2] == 8'h04;
    assign table_operation = write_request & ((reg_address == ADDRESS_ENC_READ) | (data_select & reg_address[1:0] == 2'd3));

    always_comb begin
        readable = 1'b1;
        reg_read_data = '0;
        if (escape_select) begin
            reg_read_data = escape_entry[reg_address[1:0]];
        end else if (data_select) begin
            reg_read_data = entry_data[reg_address[1:0]];
        end else begin
            case (reg_address)
                ADDRESS_ID:      reg_read_data = IDENTITY;
                ADDRESS_STATUS:  reg_read_data = {30'd0, unit_in_flight, sweep_running};
                ADDRESS_UNITS:   reg_read_data = units;
                ADDRESS_STORED:  reg_read_data = stored;
                ADDRESS_FAILED:  reg_read_data = failed;
                ADDRESS_ENC_ROW: reg_read_data = {24'd0, entry_row};
                default:         readable = 1'b0;
            endcase
        end
    end

    // Unused addresses and the write-only ENC_READ answer reads with an error.
    // Writes are checked by the ring stop before they get here.
    assign reg_error = reg_request & !reg_write & !readable;
    assign reg_ack = (reg_request & !table_operation) | (state == TABLE & table_grant & table_store) | (state == LOAD);

    // Table port
    assign table_request = state == TABLE;
    assign table_write = table_store;
    assign table_address = entry_row;
    assign table_write_data = entry_data;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            table_store <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (table_operation) begin
                        state <= TABLE;
                        table_store <= reg_address != ADDRESS_ENC_READ;
                    end
                end
                TABLE: begin
                    if (table_grant) begin
                        state <= table_store ? IDLE : LOAD;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Code entries are written rarely, so they sit behind their own clock gate
    logic config_enable;
    logic config_clk;

    assign config_enable = write_request | (state == TABLE & table_grant & table_store) | (state == LOAD) | !reset_n;

    gcr_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (config_enable),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!reset_n) begin
            escape_entry <= '0;
            entry_data <= '0;
            entry_row <= '0;
        end else if (state == LOAD) begin
            entry_data <= table_read_data;
        end else if (state == TABLE) begin
            entry_row <= entry_row + 8'd1;
        end else if (write_request) begin
            if (escape_select) begin
                escape_entry[reg_address[1:0]] <= reg_write_data;
            end
            if (data_select) begin
                entry_data[reg_address[1:0]] <= reg_write_data;
            end
            if (reg_address == ADDRESS_ENC_ROW) begin
                entry_row <= reg_write_data[7:0];
            end
        end
    end

    // Unit counters
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            units <= '0;
            stored <= '0;
            failed <= '0;
        end else if (unit_finished) begin
            units <= units + 32'd1;
            if (unit_stored) begin
                stored <= stored + 32'd1;
            end
            if (unit_failed) begin
                failed <= failed + 32'd1;
            end
        end
    end

endmodule
