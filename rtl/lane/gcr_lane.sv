// One recompression lane: front end, match finder, encoder and output, with
// the lane's ring stop and registers
module gcr_lane #(
    parameter int WALKERS = 4
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_ring,
    input  logic        rst_ring_n,

    input  logic        src_valid,
    output logic        src_ready,
    input  logic [63:0] src_data,
    input  logic        src_last,

    output logic        dst_valid,
    input  logic        dst_ready,
    output logic [63:0] dst_data,
    output logic        dst_last,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_desc,

    input  logic        ring_in_valid,
    input  logic [47:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [47:0] ring_out_data,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Writable lane registers (ESC0-3, ENC_DATA0-3, ENC_ROW, ENC_READ) and
    // those refused while a unit is in flight (ESC0-3, ENC_DATA3, ENC_READ)
    localparam logic [31:0] WRITABLE = 32'h003F_0F00;
    localparam logic [31:0] LOCKED = 32'h0028_0F00;

    // The flow stitches the scan chains
    assign scan_out = 8'd0;

    // Resets
    logic core_reset_sync_n;
    logic core_reset_n;
    logic ring_reset_n;

    gcr_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_sync_n)
    );

    // The synchronizer asserts at any point of a cycle. Every register and port
    // of the lane takes this registered copy, so they all enter reset at the
    // same edge.
    always_ff @(posedge clk_core) begin
        core_reset_n <= core_reset_sync_n;
    end

    gcr_reset_sync u_ring_reset_sync (
        .clk         (clk_ring),
        .reset_in_n  (rst_ring_n),
        .scan_mode   (scan_mode),
        .reset_out_n (ring_reset_n)
    );

    // Ring stop and registers
    logic             reg_request;
    logic             reg_write;
    logic [9:0]       reg_address;
    logic [31:0]      reg_write_data;
    logic             reg_ack;
    logic [31:0]      reg_read_data;
    logic             reg_error;
    logic             lock_request;
    logic             lock_granted;
    logic             sweep_running;
    logic             unit_finished;
    logic             unit_stored;
    logic             unit_failed;
    logic [3:0][31:0] escape_entry;
    logic             register_table_request;
    logic             register_table_write;
    logic [7:0]       register_table_address;
    logic [127:0]     register_table_write_data;
    logic             register_table_grant;
    logic [127:0]     table_read_data;

    gcr_ring_stop #(
        .BROADCAST (1'b1),
        .WRITABLE  (WRITABLE),
        .LOCKED    (LOCKED)
    ) u_ring_stop (
        .clk_ring       (clk_ring),
        .ring_reset_n   (ring_reset_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk_core),
        .reset_n        (core_reset_n),
        .scan_mode      (scan_mode),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ack        (reg_ack),
        .reg_read_data  (reg_read_data),
        .reg_error      (reg_error),
        .lock_request   (lock_request),
        .lock_granted   (lock_granted)
    );

    gcr_lane_regs u_regs (
        .clk              (clk_core),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .reg_request      (reg_request),
        .reg_write        (reg_write),
        .reg_address      (reg_address),
        .reg_write_data   (reg_write_data),
        .reg_ack          (reg_ack),
        .reg_read_data    (reg_read_data),
        .reg_error        (reg_error),
        .sweep_running    (sweep_running),
        .unit_in_flight   (lock_request),
        .unit_finished    (unit_finished),
        .unit_stored      (unit_stored),
        .unit_failed      (unit_failed),
        .escape_entry     (escape_entry),
        .table_request    (register_table_request),
        .table_write      (register_table_write),
        .table_address    (register_table_address),
        .table_write_data (register_table_write_data),
        .table_grant      (register_table_grant),
        .table_read_data  (table_read_data)
    );

    // Front end
    logic             front_src_valid;
    logic             front_src_ready;
    logic             unit_start_valid;
    logic             unit_start_ready;
    logic             unit_start_half;
    logic             unit_done_valid;
    logic             unit_done_ready;
    logic [1:0]       unit_status;
    logic [31:0]      unit_crc;
    logic [1:0]       unit_code;
    logic             unit_no_code;
    logic             front_hist_half;
    logic [3:0]       front_hist_enable;
    logic [3:0]       front_hist_write;
    logic [3:0][6:0]  front_hist_address;
    logic [63:0]      front_hist_write_data;
    logic [3:0][63:0] front_hist_read_data;
    logic             select_request;
    logic [7:0]       select_address;
    logic             select_grant;
    logic             front_sweep_done;

    gcr_front_end u_front_end (
        .clk              (clk_core),
        .reset_n          (core_reset_n),
        .src_valid        (front_src_valid),
        .src_ready        (front_src_ready),
        .src_data         (src_data),
        .src_last         (src_last),
        .unit_start_valid (unit_start_valid),
        .unit_start_ready (unit_start_ready),
        .unit_start_half  (unit_start_half),
        .unit_done_valid  (unit_done_valid),
        .unit_done_ready  (unit_done_ready),
        .unit_status      (unit_status),
        .unit_crc         (unit_crc),
        .unit_code        (unit_code),
        .unit_no_code     (unit_no_code),
        .hist_half        (front_hist_half),
        .hist_enable      (front_hist_enable),
        .hist_write       (front_hist_write),
        .hist_address     (front_hist_address),
        .hist_write_data  (front_hist_write_data),
        .hist_read_data   (front_hist_read_data),
        .table_request    (select_request),
        .table_address    (select_address),
        .table_grant      (select_grant),
        .table_read_data  (table_read_data),
        .escape_entry     (escape_entry),
        .sweep_done       (front_sweep_done)
    );

    // Match finder
    logic             finder_start_valid;
    logic             finder_start_ready;
    logic             finder_start_half;
    logic             finder_abort;
    logic             token_valid;
    logic             token_ready;
    logic             token_match;
    logic [7:0]       token_literal;
    logic [8:0]       token_length;
    logic [11:0]      token_distance;
    logic             token_last;
    logic             finder_hist_half;
    logic [3:0]       finder_hist_enable;
    logic [3:0][6:0]  finder_hist_address;
    logic [3:0][63:0] finder_hist_read_data;
    logic             finder_sweep_done;
    logic [1:0]       finder_busy;

    gcr_match_finder #(
        .WALKERS (WALKERS)
    ) u_match_finder (
        .clk            (clk_core),
        .reset_n        (core_reset_n),
        .start_valid    (finder_start_valid),
        .start_ready    (finder_start_ready),
        .start_half     (finder_start_half),
        .abort          (finder_abort),
        .token_valid    (token_valid),
        .token_ready    (token_ready),
        .token_match    (token_match),
        .token_literal  (token_literal),
        .token_length   (token_length),
        .token_distance (token_distance),
        .token_last     (token_last),
        .hist_half      (finder_hist_half),
        .hist_enable    (finder_hist_enable),
        .hist_address   (finder_hist_address),
        .hist_read_data (finder_hist_read_data),
        .sweep_done     (finder_sweep_done),
        .busy           (finder_busy)
    );

    // History
    logic             copy_hist_half;
    logic [3:0]       copy_hist_enable;
    logic [3:0][6:0]  copy_hist_address;
    logic [3:0][63:0] copy_hist_read_data;

    gcr_history u_history (
        .clk              (clk_core),
        .reset_n          (core_reset_n),
        .front_half       (front_hist_half),
        .front_enable     (front_hist_enable),
        .front_write      (front_hist_write),
        .front_address    (front_hist_address),
        .front_write_data (front_hist_write_data),
        .front_read_data  (front_hist_read_data),
        .finder_half      (finder_hist_half),
        .finder_enable    (finder_hist_enable),
        .finder_address   (finder_hist_address),
        .finder_read_data (finder_hist_read_data),
        .copy_half        (copy_hist_half),
        .copy_enable      (copy_hist_enable),
        .copy_address     (copy_hist_address),
        .copy_read_data   (copy_hist_read_data)
    );

    // Encode table
    logic       encoder_read;
    logic [7:0] encoder_address;

    gcr_encode_table u_table (
        .clk                 (clk_core),
        .encoder_read        (encoder_read),
        .encoder_address     (encoder_address),
        .select_request      (select_request),
        .select_address      (select_address),
        .select_grant        (select_grant),
        .register_request    (register_table_request),
        .register_write      (register_table_write),
        .register_address    (register_table_address),
        .register_write_data (register_table_write_data),
        .register_grant      (register_table_grant),
        .read_data           (table_read_data)
    );

    // Encoder and packer
    logic        encode_start;
    logic [1:0]  encode_code;
    logic        fifo_space;
    logic        packer_closed;
    logic        packer_overflow;
    logic        symbol_valid;
    logic [34:0] symbol_bits;
    logic [5:0]  symbol_length;
    logic        symbol_last;
    logic        word_valid;
    logic [63:0] word_data;
    logic        word_last;
    logic        encode_end;
    logic        encode_aborted;
    logic [15:0] encode_bits;

    gcr_encoder u_encoder (
        .clk             (clk_core),
        .reset_n         (core_reset_n),
        .start           (encode_start),
        .start_code      (encode_code),
        .escape_entry    (escape_entry),
        .token_valid     (token_valid),
        .token_ready     (token_ready),
        .token_match     (token_match),
        .token_literal   (token_literal),
        .token_length    (token_length),
        .token_distance  (token_distance),
        .token_last      (token_last),
        .finder_abort    (finder_abort),
        .table_read      (encoder_read),
        .table_address   (encoder_address),
        .table_read_data (table_read_data),
        .fifo_space      (fifo_space),
        .packer_closed   (packer_closed),
        .packer_overflow (packer_overflow),
        .symbol_valid    (symbol_valid),
        .symbol_bits     (symbol_bits),
        .symbol_length   (symbol_length),
        .symbol_last     (symbol_last)
    );

    gcr_bit_packer u_packer (
        .clk           (clk_core),
        .reset_n       (core_reset_n),
        .start         (encode_start),
        .symbol_valid  (symbol_valid),
        .symbol_bits   (symbol_bits),
        .symbol_length (symbol_length),
        .symbol_last   (symbol_last),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .closed        (packer_closed),
        .overflow      (packer_overflow),
        .end_valid     (encode_end),
        .end_aborted   (encode_aborted),
        .end_bits      (encode_bits)
    );

    // Output FIFO and stored copy
    logic        fifo_valid;
    logic [63:0] fifo_data;
    logic        fifo_last;
    logic        fifo_pop;
    logic        copy_start;
    logic        copy_half;
    logic        copy_valid;
    logic [63:0] copy_data;
    logic        copy_last;
    logic        copy_pop;
    logic        copy_reads_done;

    gcr_output_fifo u_output_fifo (
        .clk        (clk_core),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .push       (word_valid),
        .push_data  (word_data),
        .push_last  (word_last),
        .space      (fifo_space),
        .head_valid (fifo_valid),
        .head_data  (fifo_data),
        .head_last  (fifo_last),
        .pop        (fifo_pop)
    );

    gcr_stored_copy u_stored_copy (
        .clk            (clk_core),
        .reset_n        (core_reset_n),
        .start          (copy_start),
        .half           (copy_half),
        .hist_half      (copy_hist_half),
        .hist_enable    (copy_hist_enable),
        .hist_address   (copy_hist_address),
        .hist_read_data (copy_hist_read_data),
        .word_valid     (copy_valid),
        .word_data      (copy_data),
        .word_last      (copy_last),
        .word_pop       (copy_pop),
        .reads_done     (copy_reads_done)
    );

    // Lane control
    gcr_lane_ctrl u_ctrl (
        .clk                (clk_core),
        .reset_n            (core_reset_n),
        .src_valid          (src_valid),
        .src_last           (src_last),
        .src_ready          (src_ready),
        .front_src_valid    (front_src_valid),
        .front_src_ready    (front_src_ready),
        .front_sweep_done   (front_sweep_done),
        .finder_sweep_done  (finder_sweep_done),
        .sweep_running      (sweep_running),
        .lock_request       (lock_request),
        .lock_granted       (lock_granted),
        .unit_start_valid   (unit_start_valid),
        .unit_start_ready   (unit_start_ready),
        .unit_start_half    (unit_start_half),
        .unit_done_valid    (unit_done_valid),
        .unit_done_ready    (unit_done_ready),
        .unit_status        (unit_status),
        .unit_crc           (unit_crc),
        .unit_code          (unit_code),
        .unit_no_code       (unit_no_code),
        .finder_start_valid (finder_start_valid),
        .finder_start_ready (finder_start_ready),
        .finder_start_half  (finder_start_half),
        .finder_busy        (finder_busy),
        .encode_start       (encode_start),
        .encode_code        (encode_code),
        .encode_end         (encode_end),
        .encode_aborted     (encode_aborted),
        .encode_bits        (encode_bits),
        .fifo_valid         (fifo_valid),
        .fifo_data          (fifo_data),
        .fifo_last          (fifo_last),
        .fifo_pop           (fifo_pop),
        .copy_start         (copy_start),
        .copy_half          (copy_half),
        .copy_valid         (copy_valid),
        .copy_data          (copy_data),
        .copy_last          (copy_last),
        .copy_pop           (copy_pop),
        .copy_reads_done    (copy_reads_done),
        .dst_valid          (dst_valid),
        .dst_data           (dst_data),
        .dst_last           (dst_last),
        .dst_ready          (dst_ready),
        .res_valid          (res_valid),
        .res_desc           (res_desc),
        .res_ready          (res_ready),
        .unit_finished      (unit_finished),
        .unit_stored        (unit_stored),
        .unit_failed        (unit_failed)
    );

endmodule
