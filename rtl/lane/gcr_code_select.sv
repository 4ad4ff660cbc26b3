// Code selection walks the 256 histogram rows of the unit's half, two cycles a
// row: it reads the row and writes it back with the half cleared. For a good
// unit it also reads the encode table row through the shared port, sums count
// times code length for each of the four codes and marks a code that lacks a
// byte value the unit uses. The cheapest eligible code wins, the lowest on a tie.
module gcr_code_select (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             start,
    input  logic             choose,
    input  logic             half,
    input  logic [3:0][31:0] escape_entry,
    output logic             histogram_enable,
    output logic             histogram_write,
    output logic [7:0]       histogram_address,
    output logic [31:0]      histogram_write_data,
    input  logic [31:0]      histogram_read_data,
    output logic             table_request,
    output logic [7:0]       table_address,
    input  logic             table_grant,
    input  logic [127:0]     table_read_data,
    output logic             done,
    output logic [1:0]       code,
    output logic             no_code
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        WRITE,
        WAIT,
        FETCH,
        SETTLE,
        CHOOSE,
        FINISHED
    } state_t;

    state_t          state;
    logic            choose_mode;
    logic [7:0]      row;
    logic            granted;
    logic            table_valid;
    logic            row_done;
    logic [12:0]     half_count;

    // accumulation pipeline
    logic [12:0]     count;
    logic [3:0][3:0] lengths;
    logic [3:0][3:0] table_lengths;
    logic            pair_valid;
    logic [3:0][13:0] low_products;
    logic [3:0][13:0] high_products;
    logic            product_valid;
    logic [3:0][15:0] cost;
    logic [3:0]      missing;

    // choice
    logic [1:0]      candidate;
    logic            candidate_eligible;
    logic            found;
    logic [15:0]     best_cost;

    assign histogram_enable = (state == READ) || (state == WRITE);
    assign histogram_write = (state == WRITE);
    assign histogram_address = row;
    assign histogram_write_data = half ? {16'd0, histogram_read_data[15:0]} : {histogram_read_data[31:16], 16'd0};
    assign half_count = half ? histogram_read_data[28:16] : histogram_read_data[12:0];

    assign table_request = choose_mode && ((state == READ) || ((state == WRITE) && !granted) || (state == WAIT));
    assign table_address = row;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            table_lengths[k] = table_read_data[32 * k + 16 +: 4];
        end
    end

    // table data is present the cycle after a grant
    assign table_valid = ((state == WRITE) && granted) || (state == FETCH);
    assign row_done = ((state == WRITE) && (!choose_mode || granted)) || (state == FETCH);

    // Row walk
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            choose_mode <= 1'b0;
            row <= '0;
            granted <= 1'b0;
            count <= '0;
            lengths <= '0;
            pair_valid <= 1'b0;
        end else if (start) begin
            state <= READ;
            choose_mode <= choose;
            row <= '0;
            granted <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= table_valid;
            if (table_valid) begin
                lengths <= table_lengths;
            end
            case (state)
                READ: begin
                    granted <= table_request && table_grant;
                    state <= WRITE;
                end
                WRITE: begin
                    count <= half_count;
                    if (!row_done) begin
                        state <= table_grant ? FETCH : WAIT;
                    end
                end
                WAIT: begin
                    if (table_grant) begin
                        state <= FETCH;
                    end
                end
                SETTLE: begin
                    if (!pair_valid && !product_valid) begin
                        state <= choose_mode ? CHOOSE : FINISHED;
                    end
                end
                CHOOSE: begin
                    if (candidate == 2'd3) begin
                        state <= FINISHED;
                    end
                end
                default: begin
                    state <= state;
                end
            endcase
            if (row_done) begin
                row <= row + 8'd1;
                state <= (row == 8'hFF) ? SETTLE : READ;
            end
        end
    end

    // The product is split by the two halves of the code length to keep each
    // stage to one adder.
    always_ff @(posedge clk) begin
        if (!reset_n || start) begin
            low_products <= '0;
            high_products <= '0;
            product_valid <= 1'b0;
            cost <= '0;
            missing <= '0;
        end else begin
            product_valid <= pair_valid;
            if (pair_valid) begin
                for (int k = 0; k < 4; k++) begin
                    low_products[k] <= {1'd0, count} * {12'd0, lengths[k][1:0]};
                    high_products[k] <= {1'd0, count} * {12'd0, lengths[k][3:2]};
                    if ((count != 13'd0) && (lengths[k] == 4'd0)) begin
                        missing[k] <= 1'b1;
                    end
                end
            end
            if (product_valid) begin
                for (int k = 0; k < 4; k++) begin
                    cost[k] <= cost[k] + {2'd0, low_products[k]} + {high_products[k], 2'd0};
                end
            end
        end
    end

    // Cheapest eligible code, one candidate a cycle
    assign candidate_eligible = (escape_entry[candidate][19:16] != 4'd0) && !missing[candidate];

    always_ff @(posedge clk) begin
        if (!reset_n || start) begin
            candidate <= '0;
            found <= 1'b0;
            best_cost <= '0;
            code <= '0;
        end else if (state == CHOOSE) begin
            candidate <= candidate + 2'd1;
            if (candidate_eligible && (!found || (cost[candidate] < best_cost))) begin
                found <= 1'b1;
                best_cost <= cost[candidate];
                code <= candidate;
            end
        end
    end

    assign done = (state == FINISHED);
    assign no_code = choose_mode && !found;

endmodule
