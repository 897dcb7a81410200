module mac_lane (
    input  logic        clk,
    input  logic        load,
    input  logic        capture,
    input  logic        first,
    input  logic [15:0] shift_in,
    input  logic [7:0]  tap_one,
    input  logic [7:0]  tap_two,
    input  logic [7:0]  tap_negative,
    output logic [15:0] sample,
    output logic [15:0] result
);

    localparam int WIDTH = 37;
    localparam int ROW   = 17;
    localparam int SPLIT = 27;

    logic [15:0] preload_q;

    always_ff @(posedge clk) begin
        sample <= load ? preload_q : shift_in;
        if (capture) begin
            preload_q <= sample;
        end
    end

    // A radix-4 digit of the tap selects the sample or twice the sample, and a negative digit inverts
    // that and adds a one below it. Each row is kept 2^16 above its signed value with its top bit
    // inverted, so it needs no sign extension, and the offsets of the 32 products of a group are
    // taken off the start value instead.
    function automatic logic [WIDTH-1:0] start_value();
        logic [WIDTH-1:0] value;
        value = WIDTH'(4096);
        for (int digit = 0; digit < 8; digit++) begin
            value = value - (WIDTH'(32) << (ROW - 1 + 2 * digit));
        end
        return value;
    endfunction

    logic [WIDTH-1:0] rows [10];
    logic [WIDTH-1:0] negate_ones;
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;

    always_comb begin
        negate_ones = '0;
        for (int digit = 0; digit < 8; digit++) begin
            logic [ROW-1:0] magnitude;
            logic [ROW-1:0] signed_row;
            magnitude = '0;
            if (tap_one[digit]) begin
                magnitude = ROW'($signed(sample));
            end else if (tap_two[digit]) begin
                magnitude = {sample, 1'b0};
            end
            signed_row = tap_negative[digit] ? ~magnitude : magnitude;
            rows[digit] = WIDTH'({~signed_row[ROW-1], signed_row[ROW-2:0]}) << (2 * digit);
            negate_ones[2 * digit] = tap_negative[digit];
        end
        rows[8] = first ? start_value() : sum_q;
        rows[9] = first ? '0 : carry_q;
    end

    function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                    input logic [WIDTH-1:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    // carry-save accumulator, ten rows to two in five levels
    logic [WIDTH-1:0] level_1 [8];
    logic [WIDTH-1:0] level_2 [6];
    logic [WIDTH-1:0] level_3 [4];
    logic [WIDTH-1:0] level_4 [3];
    logic [WIDTH-1:0] level_5 [2];

    always_comb begin
        {level_1[1], level_1[0]} = compress(rows[0], rows[1], rows[2]);
        {level_1[3], level_1[2]} = compress(rows[3], rows[4], rows[5]);
        {level_1[5], level_1[4]} = compress(rows[6], rows[7], negate_ones);
        level_1[6] = rows[8];
        level_1[7] = rows[9];

        {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
        {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
        level_2[4] = level_1[6];
        level_2[5] = level_1[7];

        {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
        {level_3[3], level_3[2]} = compress(level_2[3], level_2[4], level_2[5]);

        {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
        level_4[2] = level_3[3];

        {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
    end

    always_ff @(posedge clk) begin
        sum_q   <= level_5[0];
        carry_q <= level_5[1];
    end

    // carry-propagate add over two cycles, bits 26 to 0 first, of which only bits 26 to 13 and the carry
    // are kept
    logic [SPLIT:0]         low_sum;
    logic [SPLIT-13:0]      low_q;
    logic [WIDTH-SPLIT-1:0] high_sum_q;
    logic [WIDTH-SPLIT-1:0] high_carry_q;

    assign low_sum = (SPLIT + 1)'(sum_q[SPLIT-1:0]) + (SPLIT + 1)'(carry_q[SPLIT-1:0]);

    always_ff @(posedge clk) begin
        low_q        <= low_sum[SPLIT:13];
        high_sum_q   <= sum_q[WIDTH-1:SPLIT];
        high_carry_q <= carry_q[WIDTH-1:SPLIT];
    end

    // bits 36:13 of the sum, then bits 28:13 saturated
    logic [WIDTH-14:0] total;
    logic              fits;

    assign total  = {high_sum_q + high_carry_q + (WIDTH - SPLIT)'(low_q[SPLIT-13]), low_q[SPLIT-14:0]};
    assign fits   = (total[23:15] == {9{total[15]}});
    assign result = fits ? total[15:0] : {total[23], {15{~total[23]}}};

endmodule
