module mac_lane (
    input  logic        clk,
    input  logic        load,
    input  logic        capture,
    input  logic        first,
    input  logic [15:0] shift_in,
    input  logic [15:0] tap,
    output logic [15:0] sample,
    output logic [15:0] result
);

    logic [15:0] preload_q;
    logic [23:0] low_q;
    logic [23:0] high_q;
    logic [36:0] sum_q;

    always_ff @(posedge clk) begin
        sample <= load ? preload_q : shift_in;
        if (capture) begin
            preload_q <= sample;
        end
    end

    // two 16 x 8 products are registered, a 16 x 16 one would not fit the cycle
    always_ff @(posedge clk) begin
        low_q  <= 24'($signed(tap) * $signed({1'b0, sample[7:0]}));
        high_q <= 24'($signed(tap) * $signed(sample[15:8]));
    end

    // each group starts from the rounding constant
    logic [36:0] sum_start;

    assign sum_start = first ? 37'd4096 : sum_q;

    always_ff @(posedge clk) begin
        sum_q <= sum_start + {{13{low_q[23]}}, low_q} + {{5{high_q[23]}}, high_q, 8'd0};
    end

    // bits 28:13, saturated
    logic fits;

    assign fits   = (sum_q[36:28] == {9{sum_q[28]}});
    assign result = fits ? sum_q[28:13] : {sum_q[36], {15{~sum_q[36]}}};

endmodule
