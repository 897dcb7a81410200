`timescale 1ns/1ps

module test_mode_reset_tb;

    reg clk_core;
    reg clk_ctrl;
    reg clk_adc;
    reg rst_core_n;
    reg rst_ctrl_n;
    reg rst_adc_n;
    reg test_mode;

    wire smp_ready;
    wire tx_ready;
    wire [5:0] tx_req_line;
    wire [3:0] tx_req_symbol;
    wire rx_valid;
    wire [5:0] rx_line;
    wire [4:0] rx_tone;
    wire [17:0] rx_re;
    wire [17:0] rx_im;
    wire axi_awready;
    wire axi_wready;
    wire axi_bvalid;
    wire [1:0] axi_bresp;
    wire axi_arready;
    wire axi_rvalid;
    wire [31:0] axi_rdata;
    wire [1:0] axi_rresp;
    wire irq;
    wire [7:0] scan_out;

    integer bypass_checks;
    integer bypass_misses;

    unukalhai dut (
        .clk_core      (clk_core),
        .clk_ctrl      (clk_ctrl),
        .clk_adc       (clk_adc),
        .rst_core_n    (rst_core_n),
        .rst_ctrl_n    (rst_ctrl_n),
        .rst_adc_n     (rst_adc_n),
        .smp_valid     (1'b0),
        .smp_ready     (smp_ready),
        .smp_line      (6'd0),
        .smp_data      (16'd0),
        .tx_valid      (1'b0),
        .tx_ready      (tx_ready),
        .tx_req_line   (tx_req_line),
        .tx_req_symbol (tx_req_symbol),
        .tx_line       (6'd0),
        .tx_symbol     (4'd0),
        .tx_tone       (5'd0),
        .tx_re         (16'd0),
        .tx_im         (16'd0),
        .rx_valid      (rx_valid),
        .rx_ready      (1'b1),
        .rx_line       (rx_line),
        .rx_tone       (rx_tone),
        .rx_re         (rx_re),
        .rx_im         (rx_im),
        .axi_awvalid   (1'b0),
        .axi_awready   (axi_awready),
        .axi_awaddr    (16'd0),
        .axi_awprot    (3'd0),
        .axi_wvalid    (1'b0),
        .axi_wready    (axi_wready),
        .axi_wdata     (32'd0),
        .axi_wstrb     (4'd0),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (1'b1),
        .axi_bresp     (axi_bresp),
        .axi_arvalid   (1'b0),
        .axi_arready   (axi_arready),
        .axi_araddr    (16'd0),
        .axi_arprot    (3'd0),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (1'b1),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .irq           (irq),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // clk_ctrl rises with every second rising edge of clk_core
    initial begin
        clk_core = 0;
        clk_ctrl = 0;
        forever begin
            #4.2553 clk_core = 1;
            clk_ctrl = !clk_ctrl;
            #4.2553 clk_core = 0;
        end
    end

    initial begin
        clk_adc = 0;
        #3.1;
        forever #14.15305 clk_adc = !clk_adc;
    end

    // In test mode a reset pin must reach its domain's resets with no clock edge in between,
    // so each step lies in the low phase of that domain's clock.
    task check_bypass;
        input [8*16-1:0] pin;
        input expected;
        input async_reset;
        input sync_reset;
        begin
            bypass_checks = bypass_checks + 1;
            if (async_reset !== expected || sync_reset !== expected) begin
                bypass_misses = bypass_misses + 1;
                $display("test mode: %0s at %b, resets %b and %b at %0.1f ns", pin, expected, async_reset, sync_reset, $realtime);
            end
        end
    endtask

    initial begin
        bypass_checks = 0;
        bypass_misses = 0;
        test_mode = 0;
        // test mode, entered with every reset held
        rst_core_n = 0;
        rst_ctrl_n = 0;
        rst_adc_n = 0;
        #620;
        test_mode = 1;
        #30;

        // the converter's asynchronous reset drives no flop, so only its synchronous one is checked
        @(posedge clk_adc);
        #1 rst_adc_n = 1;
        #1 check_bypass("rst_adc_n", 1'b1, dut.adc_rst_sync_n, dut.adc_rst_sync_n);
        #1 rst_adc_n = 0;
        #1 check_bypass("rst_adc_n", 1'b0, dut.adc_rst_sync_n, dut.adc_rst_sync_n);
        #1 rst_adc_n = 1;
        #1 check_bypass("rst_adc_n", 1'b1, dut.adc_rst_sync_n, dut.adc_rst_sync_n);

        @(posedge clk_core);
        #1 rst_core_n = 1;
        #1 check_bypass("rst_core_n", 1'b1, dut.core_rst_n, dut.core_rst_sync_n);
        #1 rst_core_n = 0;
        #1 check_bypass("rst_core_n", 1'b0, dut.core_rst_n, dut.core_rst_sync_n);
        #1 rst_core_n = 1;
        #1 check_bypass("rst_core_n", 1'b1, dut.core_rst_n, dut.core_rst_sync_n);

        @(posedge clk_ctrl);
        #1 rst_ctrl_n = 1;
        #1 check_bypass("rst_ctrl_n", 1'b1, dut.ctrl_rst_n, dut.ctrl_rst_sync_n);
        #1 rst_ctrl_n = 0;
        #1 check_bypass("rst_ctrl_n", 1'b0, dut.ctrl_rst_n, dut.ctrl_rst_sync_n);
        #1 rst_ctrl_n = 1;
        #1 check_bypass("rst_ctrl_n", 1'b1, dut.ctrl_rst_n, dut.ctrl_rst_sync_n);

        $display("%0d test mode checks, %0d with a reset that did not follow its pin", bypass_checks, bypass_misses);
        if (bypass_misses == 0 && bypass_checks == 9)
            $display("TEST MODE RESET PASS");
        else
            $display("TEST MODE RESET FAIL");
        $finish;
    end

endmodule
