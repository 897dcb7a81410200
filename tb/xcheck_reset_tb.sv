`timescale 1ns/1ps

module xcheck_reset_tb;

    reg clk_core;
    reg clk_ctrl;
    reg clk_adc;
    reg rst_core_n;
    reg rst_ctrl_n;
    reg rst_adc_n;
    reg axi_arvalid;
    reg [15:0] axi_araddr;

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

    integer unknown;
    integer checks;
    integer wait_cycles;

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
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_arprot    (3'd0),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (1'b1),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .irq           (irq),
        .test_mode     (1'b0),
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

    task check_outputs;
        input [8*16-1:0] phase;
        begin
            checks = checks + 1;
            if (^{smp_ready, tx_ready, tx_req_line, tx_req_symbol, rx_valid,
                  axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, irq} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("unknown control output %0s at %0.1f ns: smp_ready %b tx_ready %b tx_req %b/%b rx_valid %b aw/w/ar ready %b%b%b b %b/%b r %b/%b irq %b",
                             phase, $realtime, smp_ready, tx_ready, tx_req_line, tx_req_symbol, rx_valid,
                             axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, irq);
            end
        end
    endtask

    initial begin
        unknown = 0;
        checks = 0;
        axi_arvalid = 0;
        axi_araddr = 0;
        rst_core_n = 1'bx;
        rst_ctrl_n = 1'bx;
        rst_adc_n = 1'bx;

        // the pins start unknown, then all three resets are held for 0.6 us
        #20;
        rst_core_n = 0;
        rst_ctrl_n = 0;
        rst_adc_n = 0;
        #600;
        repeat (4) @(posedge clk_core) check_outputs("in reset");

        rst_ctrl_n = 1;
        #3 rst_core_n = 1;
        #5 rst_adc_n = 1;
        repeat (200) @(posedge clk_core) check_outputs("after release");

        // one register read, so the read response path has been used
        @(posedge clk_ctrl);
        #1 axi_arvalid = 1;
        wait_cycles = 0;
        while (axi_arready !== 1'b1 && wait_cycles < 50) begin
            @(posedge clk_ctrl);
            wait_cycles = wait_cycles + 1;
        end
        @(posedge clk_ctrl);
        #1 axi_arvalid = 0;
        repeat (40) @(posedge clk_core) check_outputs("after a read");

        $display("%0d checks, %0d with an unknown control output", checks, unknown);
        if (unknown == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

endmodule
