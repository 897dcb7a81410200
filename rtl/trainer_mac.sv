module trainer_mac (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               issue,
    input  logic               to_energy,
    input  logic signed [15:0] operand_a,
    input  logic signed [15:0] operand_b,
    input  logic               clear_sum,
    input  logic               clear_energy,
    output logic signed [39:0] sum,
    output logic        [39:0] energy,
    output logic               busy
);

    // the product and both accumulators are kept in carry-save form, so that no stage
    // propagates a carry across more than a few bits, and every row is taken modulo 2^40
    localparam int WIDTH = 40;

    typedef logic [WIDTH-1:0] row_t;

    function automatic row_t carry_of(row_t x, row_t y, row_t z);
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // operands
    logic               operand_valid_q;
    logic               operand_energy_q;
    logic signed [15:0] operand_a_q;
    logic signed [15:0] operand_b_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid_q <= 1'b0;
        end else begin
            operand_valid_q <= issue;
        end
    end

    // loaded every cycle and used only behind operand_valid_q, to keep issue off the enables
    always_ff @(posedge clk) begin
        operand_energy_q <= to_energy;
        operand_a_q      <= operand_a;
        operand_b_q      <= operand_b;
    end

    // radix-4 booth rows, the +1 of each negated row collected in the last row
    row_t booth [9];

    always_comb begin
        booth[8] = '0;
        for (int i = 0; i < 8; i++) begin
            logic [2:0] digit;
            logic       negative;
            row_t       multiple;

            digit    = {operand_b_q[2*i+1], operand_b_q[2*i], (i == 0) ? 1'b0 : operand_b_q[2*i-1]};
            negative = digit[2] & ~(digit[1] & digit[0]);
            case (digit)
                3'b001, 3'b010, 3'b101, 3'b110: multiple = row_t'(operand_a_q);
                3'b011, 3'b100:                 multiple = row_t'(operand_a_q) << 1;
                default:                        multiple = '0;
            endcase
            booth[i] = (negative ? ~multiple : multiple) << (2 * i);
            booth[8][2*i] = negative;
        end
    end

    // product rows, nine reduced to three
    row_t level_1 [6];
    row_t level_2 [4];
    row_t product_next [3];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            level_1[2*i]   = booth[3*i] ^ booth[3*i+1] ^ booth[3*i+2];
            level_1[2*i+1] = carry_of(booth[3*i], booth[3*i+1], booth[3*i+2]);
        end
        for (int i = 0; i < 2; i++) begin
            level_2[2*i]   = level_1[3*i] ^ level_1[3*i+1] ^ level_1[3*i+2];
            level_2[2*i+1] = carry_of(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
        end
        product_next[0] = level_2[0] ^ level_2[1] ^ level_2[2];
        product_next[1] = carry_of(level_2[0], level_2[1], level_2[2]);
        product_next[2] = level_2[3];
    end

    logic product_valid_q;
    logic product_energy_q;
    row_t product_q [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid_q <= 1'b0;
        end else begin
            product_valid_q <= operand_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid_q) begin
            product_energy_q <= operand_energy_q;
            product_q        <= product_next;
        end
    end

    // accumulate, three product rows and two accumulator rows reduced to two
    row_t sum_save_q;
    row_t sum_carry_q;
    row_t energy_save_q;
    row_t energy_carry_q;
    row_t total_save;
    row_t total_carry;
    row_t accumulate_1 [4];
    row_t accumulate_2 [3];
    row_t accumulate_save;
    row_t accumulate_carry;

    assign total_save  = product_energy_q ? energy_save_q : sum_save_q;
    assign total_carry = product_energy_q ? energy_carry_q : sum_carry_q;

    always_comb begin
        accumulate_1[0] = product_q[0] ^ product_q[1] ^ product_q[2];
        accumulate_1[1] = carry_of(product_q[0], product_q[1], product_q[2]);
        accumulate_1[2] = total_save;
        accumulate_1[3] = total_carry;
        accumulate_2[0] = accumulate_1[0] ^ accumulate_1[1] ^ accumulate_1[2];
        accumulate_2[1] = carry_of(accumulate_1[0], accumulate_1[1], accumulate_1[2]);
        accumulate_2[2] = accumulate_1[3];
        accumulate_save  = accumulate_2[0] ^ accumulate_2[1] ^ accumulate_2[2];
        accumulate_carry = carry_of(accumulate_2[0], accumulate_2[1], accumulate_2[2]);
    end

    logic resolve_q;
    logic resolve_upper_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_save_q      <= '0;
            sum_carry_q     <= '0;
            energy_save_q   <= '0;
            energy_carry_q  <= '0;
            resolve_q       <= 1'b0;
            resolve_upper_q <= 1'b0;
        end else begin
            resolve_q       <= product_valid_q;
            resolve_upper_q <= resolve_q;
            if (clear_sum) begin
                sum_save_q  <= '0;
                sum_carry_q <= '0;
            end else if (product_valid_q && !product_energy_q) begin
                sum_save_q  <= accumulate_save;
                sum_carry_q <= accumulate_carry;
            end
            if (clear_energy) begin
                energy_save_q  <= '0;
                energy_carry_q <= '0;
            end else if (product_valid_q && product_energy_q) begin
                energy_save_q  <= accumulate_save;
                energy_carry_q <= accumulate_carry;
            end
        end
    end

    // resolved sums, the upper half one cycle after the lower half, valid once busy is low
    localparam int HALF = WIDTH / 2;

    logic [HALF:0]   sum_lower;
    logic [HALF:0]   energy_lower;
    logic [HALF-1:0] sum_upper;
    logic [HALF-1:0] energy_upper;
    logic            sum_carry_bit_q;
    logic            energy_carry_bit_q;

    assign sum_lower    = {1'b0, sum_save_q[HALF-1:0]} + {1'b0, sum_carry_q[HALF-1:0]};
    assign energy_lower = {1'b0, energy_save_q[HALF-1:0]} + {1'b0, energy_carry_q[HALF-1:0]};
    assign sum_upper    = sum_save_q[WIDTH-1:HALF] + sum_carry_q[WIDTH-1:HALF] + HALF'(sum_carry_bit_q);
    assign energy_upper = energy_save_q[WIDTH-1:HALF] + energy_carry_q[WIDTH-1:HALF] + HALF'(energy_carry_bit_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum                <= '0;
            energy             <= '0;
            sum_carry_bit_q    <= 1'b0;
            energy_carry_bit_q <= 1'b0;
        end else begin
            sum[HALF-1:0]        <= sum_lower[HALF-1:0];
            sum_carry_bit_q      <= sum_lower[HALF];
            sum[WIDTH-1:HALF]    <= sum_upper;
            energy[HALF-1:0]     <= energy_lower[HALF-1:0];
            energy_carry_bit_q   <= energy_lower[HALF];
            energy[WIDTH-1:HALF] <= energy_upper;
        end
    end

    assign busy = operand_valid_q | product_valid_q | resolve_q | resolve_upper_q;

endmodule
