module round_counter (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        core_rst_sync_n,
    input  logic        adc_reset_seen,
    input  logic [15:0] round_gray,
    output logic [15:0] round_count,
    output logic        round_count_valid
);

    logic [15:0] gray_seen;

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_sync
        sync_bit u_sync (
            .clk   (clk_core),
            .rst_n (core_rst_n),
            .d     (round_gray[bit_index]),
            .q     (gray_seen[bit_index])
        );
    end

    // binary by halving steps, four XOR levels deep
    logic [15:0] seen;

    always_comb begin
        seen = gray_seen;
        for (int shift = 1; shift < 16; shift *= 2) begin
            seen = seen ^ (seen >> shift);
        end
    end

    // steps of one only, so a code caught during a converter reset moves the count by one at most
    // the first value is loaded once adc_reset_seen has fallen, because both synchronizers restart together
    // the next value is kept in a register, so no increment lies between the count and its compare
    logic        fresh_q;
    logic [15:0] next_q;

    always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            fresh_q           <= 1'b1;
            round_count       <= 16'd0;
            next_q            <= 16'd1;
            round_count_valid <= 1'b0;
        end else begin
            round_count_valid <= ~adc_reset_seen;
            if (adc_reset_seen) begin
                fresh_q     <= 1'b1;
                round_count <= 16'd0;
                next_q      <= 16'd1;
            end else if (fresh_q) begin
                fresh_q     <= 1'b0;
                round_count <= seen;
                next_q      <= seen + 16'd1;
            end else if (seen == next_q) begin
                round_count <= next_q;
                next_q      <= next_q + 16'd1;
            end
        end
    end

endmodule
