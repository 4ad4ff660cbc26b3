// The front end expands one host unit at a time into a history half: the
// decoder reads the unit from src, the expander writes the bytes, counts them
// in the histogram and runs the CRC-32, and code selection then picks the
// literal code and clears the unit's histogram half. After a reset it first
// clears the histogram and writes the fixed code into the decode table.
module gcr_front_end (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             src_valid,
    output logic             src_ready,
    input  logic [63:0]      src_data,
    input  logic             src_last,
    input  logic             unit_start_valid,
    output logic             unit_start_ready,
    input  logic             unit_start_half,
    output logic             unit_done_valid,
    input  logic             unit_done_ready,
    output logic [1:0]       unit_status,
    output logic [31:0]      unit_crc,
    output logic [1:0]       unit_code,
    output logic             unit_no_code,
    output logic             hist_half,
    output logic [3:0]       hist_enable,
    output logic [3:0]       hist_write,
    output logic [3:0][6:0]  hist_address,
    output logic [63:0]      hist_write_data,
    input  logic [3:0][63:0] hist_read_data,
    output logic             table_request,
    output logic [7:0]       table_address,
    input  logic             table_grant,
    input  logic [127:0]     table_read_data,
    input  logic [3:0][31:0] escape_entry,
    output logic             sweep_done
);

    typedef enum logic [1:0] {
        IDLE,
        EXPAND,
        SELECT,
        REPORT
    } state_t;

    localparam logic [1:0] STATUS_GOOD = 2'd0;
    localparam logic [1:0] STATUS_CRC = 2'd1;
    localparam logic [1:0] STATUS_MALFORMED = 2'd2;

    state_t      state;
    logic        start;
    logic        expansion_over;
    logic        select_start;

    // sweep
    logic        sweep_running;
    logic [7:0]  sweep_row;
    logic [31:0] fixed_entry;

    // decode table
    logic        decoder_table_enable;
    logic [7:0]  decoder_table_address;
    logic [31:0] decode_table_data;

    // decoder to expander
    logic        token_valid;
    logic        token_ready;
    logic        token_match;
    logic [8:0]  token_value;
    logic [11:0] token_distance;
    logic [31:0] header_crc;
    logic        decode_done;
    logic        decode_error;
    logic        drained;
    logic        expander_idle;

    // histogram
    logic        histogram_enable;
    logic        histogram_write;
    logic [7:0]  histogram_address;
    logic [31:0] histogram_write_data;
    logic [31:0] histogram_read_data;
    logic        expander_histogram_enable;
    logic        expander_histogram_write;
    logic [7:0]  expander_histogram_address;
    logic [31:0] expander_histogram_write_data;
    logic        select_histogram_enable;
    logic        select_histogram_write;
    logic [7:0]  select_histogram_address;
    logic [31:0] select_histogram_write_data;

    // code selection
    logic        select_done;
    logic [1:0]  select_code;
    logic        select_no_code;

    // Post-reset sweep
    gcr_fe_fixed_code u_fixed_code (
        .row   (sweep_row),
        .entry (fixed_entry)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sweep_running <= 1'b1;
            sweep_row <= '0;
            sweep_done <= 1'b0;
        end else if (sweep_running) begin
            sweep_row <= sweep_row + 8'd1;
            if (sweep_row == 8'hFF) begin
                sweep_running <= 1'b0;
                sweep_done <= 1'b1;
            end
        end
    end

    // Unit sequence
    assign unit_start_ready = sweep_done && (state == IDLE);
    assign start = unit_start_valid && unit_start_ready;
    assign expansion_over = (decode_done || decode_error) && !token_valid && expander_idle;
    assign select_start = (state == EXPAND) && expansion_over;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            hist_half <= 1'b0;
            unit_status <= STATUS_GOOD;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        hist_half <= unit_start_half;
                        state <= EXPAND;
                    end
                end
                EXPAND: begin
                    if (expansion_over) begin
                        if (decode_error) begin
                            unit_status <= STATUS_MALFORMED;
                        end else if (unit_crc != header_crc) begin
                            unit_status <= STATUS_CRC;
                        end else begin
                            unit_status <= STATUS_GOOD;
                        end
                        state <= SELECT;
                    end
                end
                SELECT: begin
                    if (select_done && drained) begin
                        state <= REPORT;
                    end
                end
                default: begin
                    if (unit_done_ready) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign unit_done_valid = (state == REPORT);
    assign unit_code = (unit_status == STATUS_GOOD) ? select_code : 2'd0;
    assign unit_no_code = (unit_status == STATUS_GOOD) && select_no_code;

    // Decoder and decode table
    gcr_decoder u_decoder (
        .clk             (clk),
        .reset_n         (reset_n),
        .start           (start),
        .src_valid       (src_valid),
        .src_ready       (src_ready),
        .src_data        (src_data),
        .src_last        (src_last),
        .table_enable    (decoder_table_enable),
        .table_address   (decoder_table_address),
        .table_read_data (decode_table_data),
        .token_valid     (token_valid),
        .token_ready     (token_ready),
        .token_match     (token_match),
        .token_value     (token_value),
        .token_distance  (token_distance),
        .header_crc      (header_crc),
        .decode_done     (decode_done),
        .decode_error    (decode_error),
        .drained         (drained)
    );

    gcr_sram_256x32 u_decode_table (
        .clk        (clk),
        .enable     (sweep_running || decoder_table_enable),
        .write      (sweep_running),
        .address    (sweep_running ? sweep_row : decoder_table_address),
        .write_data (fixed_entry),
        .read_data  (decode_table_data)
    );

    // Expander
    gcr_expander u_expander (
        .clk                  (clk),
        .reset_n              (reset_n),
        .start                (start),
        .flush                (decode_error),
        .half                 (hist_half),
        .token_valid          (token_valid),
        .token_ready          (token_ready),
        .token_match          (token_match),
        .token_value          (token_value),
        .token_distance       (token_distance),
        .hist_enable          (hist_enable),
        .hist_write           (hist_write),
        .hist_address         (hist_address),
        .hist_write_data      (hist_write_data),
        .hist_read_data       (hist_read_data),
        .histogram_enable     (expander_histogram_enable),
        .histogram_write      (expander_histogram_write),
        .histogram_address    (expander_histogram_address),
        .histogram_write_data (expander_histogram_write_data),
        .histogram_read_data  (histogram_read_data),
        .crc                  (unit_crc),
        .idle                 (expander_idle)
    );

    // Code selection
    gcr_code_select u_code_select (
        .clk                  (clk),
        .reset_n              (reset_n),
        .start                (select_start),
        .choose               (!decode_error && (unit_crc == header_crc)),
        .half                 (hist_half),
        .escape_entry         (escape_entry),
        .histogram_enable     (select_histogram_enable),
        .histogram_write      (select_histogram_write),
        .histogram_address    (select_histogram_address),
        .histogram_write_data (select_histogram_write_data),
        .histogram_read_data  (histogram_read_data),
        .table_request        (table_request),
        .table_address        (table_address),
        .table_grant          (table_grant),
        .table_read_data      (table_read_data),
        .done                 (select_done),
        .code                 (select_code),
        .no_code              (select_no_code)
    );

    // Histogram, shared by the sweep, the expander and code selection
    always_comb begin
        if (sweep_running) begin
            histogram_enable = 1'b1;
            histogram_write = 1'b1;
            histogram_address = sweep_row;
            histogram_write_data = '0;
        end else if (state == SELECT) begin
            histogram_enable = select_histogram_enable;
            histogram_write = select_histogram_write;
            histogram_address = select_histogram_address;
            histogram_write_data = select_histogram_write_data;
        end else begin
            histogram_enable = expander_histogram_enable && (state == EXPAND);
            histogram_write = expander_histogram_write;
            histogram_address = expander_histogram_address;
            histogram_write_data = expander_histogram_write_data;
        end
    end

    gcr_sram_256x32 u_histogram (
        .clk        (clk),
        .enable     (histogram_enable),
        .write      (histogram_write),
        .address    (histogram_address),
        .write_data (histogram_write_data),
        .read_data  (histogram_read_data)
    );

endmodule
