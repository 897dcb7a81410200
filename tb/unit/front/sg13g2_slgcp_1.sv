module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    // enable latch, open while the clock is low
    logic enable_q;

    always_latch begin
        if (!CLK) begin
            enable_q = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_q;

endmodule
