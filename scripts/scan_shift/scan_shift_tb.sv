`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 40.0;

    logic        clk_core = 1'b0;
    logic        clk_ctrl = 1'b0;
    logic        clk_adc = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    unukalhai dut (
        .clk_core      (clk_core),
        .clk_ctrl      (clk_ctrl),
        .clk_adc       (clk_adc),
        .rst_core_n    (1'b1),
        .rst_ctrl_n    (1'b1),
        .rst_adc_n     (1'b1),
        .smp_valid     (1'b0),
        .smp_ready     (),
        .smp_line      (6'd0),
        .smp_data      (16'd0),
        .tx_valid      (1'b0),
        .tx_ready      (),
        .tx_req_line   (),
        .tx_req_symbol (),
        .tx_line       (6'd0),
        .tx_symbol     (4'd0),
        .tx_tone       (5'd0),
        .tx_re         (16'd0),
        .tx_im         (16'd0),
        .rx_valid      (),
        .rx_ready      (1'b0),
        .rx_line       (),
        .rx_tone       (),
        .rx_re         (),
        .rx_im         (),
        .axi_awvalid   (1'b0),
        .axi_awready   (),
        .axi_awaddr    (16'd0),
        .axi_awprot    (3'd0),
        .axi_wvalid    (1'b0),
        .axi_wready    (),
        .axi_wdata     (32'd0),
        .axi_wstrb     (4'd0),
        .axi_bvalid    (),
        .axi_bready    (1'b0),
        .axi_bresp     (),
        .axi_arvalid   (1'b0),
        .axi_arready   (),
        .axi_araddr    (16'd0),
        .axi_arprot    (3'd0),
        .axi_rvalid    (),
        .axi_rready    (1'b0),
        .axi_rdata     (),
        .axi_rresp     (),
        .irq           (),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    int length [CHAINS];
    bit invert [CHAINS];
    int margin;
    int longest;
    int segment;
    int cycles;

    // stimulus: a 0011 flush that fills the longest chain, then a pseudo-random
    // sequence of the same length with its own seed a chain, then zeros
    bit [31:0] lfsr [CHAINS];
    bit sent [CHAINS][$];

    function automatic bit next_bit(int chain, int cycle);
        bit value;
        if (cycle < segment) begin
            value = cycle[1];
        end else if (cycle < 2 * segment) begin
            value = lfsr[chain][0];
            lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (value ? 32'h8020_0003 : 32'h0);
        end else begin
            value = 1'b0;
        end
        return value;
    endfunction

    int checked [CHAINS];
    int errors [CHAINS];
    int first_error [CHAINS];

    initial begin
        string name;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain])) begin
                $fatal(1, "no +length%0d", chain);
            end
            name = $sformatf("invert%0d=%%d", chain);
            if (!$value$plusargs(name, invert[chain])) begin
                invert[chain] = 1'b0;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            lfsr[chain] = 32'h1ACE_5EED ^ (32'h9E37_79B9 * (chain + 1));
            first_error[chain] = -1;
        end
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 32;
        end
        segment = longest + margin;
        cycles = 2 * segment + longest;

        // shift: scan_out is sampled and scan_in driven in the low phase, ahead of each rising edge
        #(PERIOD / 4);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] >= 0 && cycle >= length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
                        errors[chain]++;
                        if (first_error[chain] < 0) begin
                            first_error[chain] = cycle;
                        end
                    end
                end
                scan_in[chain] = next_bit(chain, cycle);
                sent[chain].push_back(scan_in[chain]);
            end
            #(PERIOD / 4);
            clk_core = 1'b1;
            clk_ctrl = 1'b1;
            clk_adc = 1'b1;
            #(PERIOD / 2);
            clk_core = 1'b0;
            clk_ctrl = 1'b0;
            clk_adc = 1'b0;
            #(PERIOD / 4);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SHIFT chain=%0d length=%0d checked=%0d errors=%0d first=%0d",
                     chain, length[chain], checked[chain], errors[chain], first_error[chain]);
        end
        $display("SHIFT cycles=%0d period=%0.1f", cycles, PERIOD);
        $finish;
    end

endmodule
