// History banks of both halves, shared by the front end, the match finder and
// the stored copy. Lane control never gives two ports the same half, so each
// bank simply follows whichever port enables it.
module gcr_history (
    input  logic             clk,
    input  logic             reset_n,

    input  logic             front_half,
    input  logic [3:0]       front_enable,
    input  logic [3:0]       front_write,
    input  logic [3:0][6:0]  front_address,
    input  logic [63:0]      front_write_data,
    output logic [3:0][63:0] front_read_data,

    input  logic             finder_half,
    input  logic [3:0]       finder_enable,
    input  logic [3:0][6:0]  finder_address,
    output logic [3:0][63:0] finder_read_data,

    input  logic             copy_half,
    input  logic [3:0]       copy_enable,
    input  logic [3:0][6:0]  copy_address,
    output logic [3:0][63:0] copy_read_data
);

    logic [1:0][3:0]       bank_enable;
    logic [1:0][3:0]       bank_write;
    logic [1:0][3:0][6:0]  bank_address;
    logic [1:0][3:0][63:0] bank_read_data;

    // Bank select
    for (genvar half = 0; half < 2; half++) begin : g_half
        for (genvar bank = 0; bank < 4; bank++) begin : g_bank
            logic front_select;
            logic finder_select;
            logic copy_select;

            assign front_select = (front_half == 1'(half)) & front_enable[bank];
            assign finder_select = (finder_half == 1'(half)) & finder_enable[bank];
            assign copy_select = (copy_half == 1'(half)) & copy_enable[bank];

            assign bank_enable[half][bank] = front_select | finder_select | copy_select;
            assign bank_write[half][bank] = front_select & front_write[bank];
            assign bank_address[half][bank] = front_select ? front_address[bank] :
                                              finder_select ? finder_address[bank] : copy_address[bank];
        end
    end

    // Read data returns one cycle after the read, from the half read then
    logic front_half_read;
    logic finder_half_read;
    logic copy_half_read;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            front_half_read <= 1'b0;
            finder_half_read <= 1'b0;
            copy_half_read <= 1'b0;
        end else begin
            front_half_read <= front_half;
            finder_half_read <= finder_half;
            copy_half_read <= copy_half;
        end
    end

    assign front_read_data = bank_read_data[front_half_read];
    assign finder_read_data = bank_read_data[finder_half_read];
    assign copy_read_data = bank_read_data[copy_half_read];

    // Banks
    gcr_sram_128x64 u_history_h0_b0 (
        .clk        (clk),
        .enable     (bank_enable[0][0]),
        .write      (bank_write[0][0]),
        .address    (bank_address[0][0]),
        .write_data (front_write_data),
        .read_data  (bank_read_data[0][0])
    );

    gcr_sram_128x64 u_history_h0_b1 (
        .clk        (clk),
        .enable     (bank_enable[0][1]),
        .write      (bank_write[0][1]),
        .address    (bank_address[0][1]),
        .write_data (front_write_data),
        .read_data  (bank_read_data[0][1])
    );

    gcr_sram_128x64 u_history_h0_b2 (
        .clk        (clk),
        .enable     (bank_enable[0][2]),
        .write      (bank_write[0][2]),
        .address    (bank_address[0][2]),
        .write_data (front_write_data),
        .read_data  (bank_read_data[0][2])
    );

    gcr_sram_128x64 u_history_h0_b3 (
        .clk        (clk),
        .enable     (bank_enable[0][3]),
        .write      (bank_write[0][3]),
        .address    (bank_address[0][3]),
        .write_data (front_write_data),
        .read_data  (bank_read_data[0][3])
    );

    gcr_sram_128x64 u_history_h1_b0 (
        .clk        (clk),
        .enable     (bank_enable[1][0]),
        .write      (bank_write[1][0]),
        .address    (bank_address[1][0]),
        .write_data (front_write_data),
        .read_data  (bank_read_data[1][0])
    );

    gcr_sram_128x64 u_history_h1_b1 (
        .clk        (clk),
        .enable     (bank_enable[1][1]),
        .write      (bank_write[1][1]),
        .address    (bank_address[1][1]),
        .write_data (front_write_data),
        .read_data  (bank_read_data[1][1])
    );

    gcr_sram_128x64 u_history_h1_b2 (
        .clk        (clk),
        .enable     (bank_enable[1][2]),
        .write      (bank_write[1][2]),
        .address    (bank_address[1][2]),
        .write_data (front_write_data),
        .read_data  (bank_read_data[1][2])
    );

    gcr_sram_128x64 u_history_h1_b3 (
        .clk        (clk),
        .enable     (bank_enable[1][3]),
        .write      (bank_write[1][3]),
        .address    (bank_address[1][3]),
        .write_data (front_write_data),
        .read_data  (bank_read_data[1][3])
    );

endmodule
