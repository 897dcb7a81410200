module intake (
    input  logic        clk_adc,
    input  logic        adc_rst_sync_n,
    input  logic        scan_en,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [5:0]  smp_line,
    input  logic [15:0] smp_data,

    output logic [5:0]  ring_write,
    output logic [8:0]  ring_addr,
    output logic [31:0] ring_data,
    output logic [31:0] ring_mask,

    output logic [15:0] round_gray,
    output logic [7:0]  framing_count_gray
);

    localparam logic [5:0] LAST_LINE = 6'd47;

    // the intake never stalls
    always_ff @(posedge clk_adc or negedge adc_rst_sync_n) begin
        if (!adc_rst_sync_n) begin
            smp_ready <= 1'b0;
        end else begin
            smp_ready <= 1'b1;
        end
    end

    // framing
    logic       hunting_q;
    logic [5:0] expected_q;
    logic [15:0] round_q;
    logic [7:0] framing_q;

    logic taken;
    logic write;
    logic framing_error;
    logic round_done;

    assign taken         = smp_valid & smp_ready;
    assign write         = taken & (smp_line == expected_q);
    assign framing_error = taken & ~hunting_q & (smp_line != expected_q);
    assign round_done    = (write & (expected_q == LAST_LINE)) | (framing_error & (expected_q != 6'd0));

    logic [15:0] round_next;
    logic [7:0] framing_next;

    // The round count runs from 0 to 65,407 and then continues at 128, so it repeats every 65,280 rounds,
    // a multiple of the 68 x 16 rounds of the symbol numbers and of the ring's 128 samples. Codes 0 to 127
    // follow only a converter reset, and the Gray codes of 65,407 and 128 differ in bit 15 alone.
    localparam logic [15:0] ROUND_LAST   = 16'd65407;
    localparam logic [15:0] ROUND_REPEAT = 16'd128;

    assign round_next   = (round_q == ROUND_LAST) ? ROUND_REPEAT : round_q + 16'd1;
    assign framing_next = framing_q + 8'd1;

    always_ff @(posedge clk_adc or negedge adc_rst_sync_n) begin
        if (!adc_rst_sync_n) begin
            hunting_q  <= 1'b1;
            expected_q <= 6'd0;
        end else begin
            if (write) begin
                hunting_q  <= 1'b0;
                expected_q <= (expected_q == LAST_LINE) ? 6'd0 : expected_q + 6'd1;
            end
            if (framing_error) begin
                hunting_q  <= 1'b1;
                expected_q <= 6'd0;
            end
        end
    end

    // counts, clocked at the end of a round, at a framing error and during the reset
    // Both Gray codes cross to other domains, so outside the reset the enable is their exact load
    // condition and the codes keep their value in every cycle. It comes from the sample ports like the
    // ring write. The reset term changes no value, since the reset holds the codes at zero, but a
    // simulation that starts in reset without a falling edge of adc_rst_sync_n clears them only
    // through it.
    logic count_clk;

    clock_gate u_count_gate (
        .clk         (clk_adc),
        .enable      (round_done | framing_error | ~adc_rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge adc_rst_sync_n) begin
        if (!adc_rst_sync_n) begin
            round_q            <= 16'd0;
            round_gray         <= 16'd0;
            framing_q          <= 8'd0;
            framing_count_gray <= 8'd0;
        end else begin
            if (framing_error) begin
                framing_q          <= framing_next;
                framing_count_gray <= framing_next ^ (framing_next >> 1);
            end
            // the Gray code moves at the edge that registers the round's last write
            if (round_done) begin
                round_q    <= round_next;
                round_gray <= round_next ^ (round_next >> 1);
            end
        end
    end

    // port A of the line's ring, half selected by the bit mask
    always_comb begin
        for (int ring = 0; ring < 6; ring++) begin
            ring_write[ring] = write & (smp_line[5:3] == 3'(ring));
        end
    end

    assign ring_addr = {smp_line[2:0], round_q[6:1]};
    assign ring_data = {smp_data, smp_data};
    assign ring_mask = round_q[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;

endmodule
