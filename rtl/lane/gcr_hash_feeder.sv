// Hash feeder: keeps a 32-byte window of the unit being matched and hashes
// the next position to visit one step ahead of the walkers. It assumes the
// position after the one being searched is p + 1 and is redirected after a
// match. The window is refilled from history whenever the position moves to
// a new word, so the hash never waits on a literal run.
module gcr_hash_feeder (
    input  logic             clk,
    input  logic             reset_n,

    input  logic             unit_start,
    input  logic             unit_half,
    input  logic             redirect,
    input  logic [11:0]      redirect_position,
    input  logic [1:0]       stop,
    input  logic             pop,

    output logic             read_request,
    output logic [8:0]       read_word,
    output logic             read_half,
    input  logic             read_grant,
    input  logic             read_return,
    input  logic [3:0][63:0] read_words,

    output logic             active,
    output logic             upcoming_valid,
    output logic             upcoming_half,
    output logic             upcoming_first,
    output logic [11:0]      upcoming_position,
    output logic [7:0]       upcoming_bucket,
    output logic [4:0]       upcoming_tag,
    output logic [23:0]      upcoming_bytes
);

    localparam logic [11:0] LAST_HASHED = 12'd4093;
    localparam logic [8:0] LAST_BASE = 9'd508;

    logic            half;
    logic [11:0]     position;
    logic            window_valid;
    logic [8:0]      window_base;
    logic [31:0][7:0] window;
    logic            pending;
    logic [8:0]      pending_base;

    logic [11:0]     offset;
    logic            covered;
    logic [8:0]      wanted_base;
    logic            produce;
    logic            stopping;
    logic [7:0]      byte0;
    logic [7:0]      byte1;
    logic [7:0]      byte2;
    logic [7:0]      bucket;
    logic [4:0]      tag;

    // window coverage
    assign offset = position - {window_base, 3'b000};
    assign covered = window_valid & (offset < 12'd30);
    assign wanted_base = (position[11:3] > LAST_BASE) ? LAST_BASE : position[11:3];
    assign stopping = stop[half];

    // refill
    assign read_request = active & !pending & (!window_valid | (wanted_base != window_base));
    assign read_word = wanted_base;
    assign read_half = half;

    // hash
    assign byte0 = window[offset[4:0]];
    assign byte1 = window[offset[4:0] + 5'd1];
    assign byte2 = window[offset[4:0] + 5'd2];
    assign bucket = byte0 ^ {byte1[4:0], byte1[7:5]} ^ {byte2[1:0], byte2[7:2]};
    assign tag = byte0[7:3] ^ byte1[4:0] ^ byte2[7:3];

    assign produce = active & !upcoming_valid & covered & !redirect & !stopping;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b0;
            half <= 1'b0;
            position <= 12'd0;
            window_valid <= 1'b0;
            window_base <= 9'd0;
            window <= '0;
            pending <= 1'b0;
            pending_base <= 9'd0;
        end else begin
            if (read_grant) begin
                pending <= 1'b1;
                pending_base <= wanted_base;
            end
            if (read_return && pending) begin
                pending <= 1'b0;
                window_valid <= 1'b1;
                window_base <= pending_base;
                window <= read_words;
            end
            if (produce) begin
                position <= position + 12'd1;
                if (position == LAST_HASHED) begin
                    active <= 1'b0;
                end
            end
            if (redirect) begin
                position <= redirect_position;
            end
            if (stopping) begin
                active <= 1'b0;
                window_valid <= 1'b0;
                pending <= 1'b0;
            end
            if (unit_start) begin
                active <= 1'b1;
                half <= unit_half;
                position <= 12'd0;
                window_valid <= 1'b0;
                pending <= 1'b0;
            end
        end
    end

    // upcoming position
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            upcoming_valid <= 1'b0;
            upcoming_half <= 1'b0;
            upcoming_first <= 1'b0;
            upcoming_position <= 12'd0;
            upcoming_bucket <= 8'd0;
            upcoming_tag <= 5'd0;
            upcoming_bytes <= 24'd0;
        end else begin
            if (pop || redirect || stop[upcoming_half]) begin
                upcoming_valid <= 1'b0;
            end
            if (produce) begin
                upcoming_valid <= 1'b1;
                upcoming_half <= half;
                upcoming_first <= (position == 12'd0);
                upcoming_position <= position;
                upcoming_bucket <= bucket;
                upcoming_tag <= tag;
                upcoming_bytes <= {byte2, byte1, byte0};
            end
        end
    end

endmodule
