`timescale 1ns/1ps

module previous_tones_tb;

    localparam real ADC_PERIOD = 28.3061;
    localparam real RESET_NS = 600.0;
    localparam int QUEUE = 4096;

    localparam logic [15:0] CONTROL = 16'h004;
    localparam logic [31:0] RUNNING = 32'h3;
    localparam logic [31:0] STOPPED = 32'h2;

    real core_period = 8.5106;
    string test;

    logic clk_core = 1'b0;
    logic clk_ctrl = 1'b0;
    logic clk_adc = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_ctrl_n = 1'b0;
    logic rst_adc_n = 1'b0;

    logic        smp_valid;
    logic        smp_ready;
    logic [5:0]  smp_line;
    logic [15:0] smp_data;
    logic        tx_valid = 1'b0;
    logic        tx_ready;
    logic [5:0]  tx_req_line;
    logic [3:0]  tx_req_symbol;
    logic [5:0]  tx_line = '0;
    logic [3:0]  tx_symbol = '0;
    logic [4:0]  tx_tone = '0;
    logic [15:0] tx_re = '0;
    logic [15:0] tx_im = '0;
    logic        rx_valid;
    logic [5:0]  rx_line;
    logic [4:0]  rx_tone;
    logic [17:0] rx_re;
    logic [17:0] rx_im;
    logic        axi_awvalid;
    logic        axi_awready;
    logic [15:0] axi_awaddr;
    logic [2:0]  axi_awprot;
    logic        axi_wvalid;
    logic        axi_wready;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    logic        axi_bvalid;
    logic        axi_bready;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid;
    logic        axi_arready;
    logic [15:0] axi_araddr;
    logic [2:0]  axi_arprot;
    logic        axi_rvalid;
    logic        axi_rready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        irq;
    logic [7:0]  scan_out;

    unukalhai dut (
        .clk_core     (clk_core),
        .clk_ctrl     (clk_ctrl),
        .clk_adc      (clk_adc),
        .rst_core_n   (rst_core_n),
        .rst_ctrl_n   (rst_ctrl_n),
        .rst_adc_n    (rst_adc_n),
        .smp_valid    (smp_valid),
        .smp_ready    (smp_ready),
        .smp_line     (smp_line),
        .smp_data     (smp_data),
        .tx_valid     (tx_valid),
        .tx_ready     (tx_ready),
        .tx_req_line  (tx_req_line),
        .tx_req_symbol(tx_req_symbol),
        .tx_line      (tx_line),
        .tx_symbol    (tx_symbol),
        .tx_tone      (tx_tone),
        .tx_re        (tx_re),
        .tx_im        (tx_im),
        .rx_valid     (rx_valid),
        .rx_ready     (1'b1),
        .rx_line      (rx_line),
        .rx_tone      (rx_tone),
        .rx_re        (rx_re),
        .rx_im        (rx_im),
        .axi_awvalid  (axi_awvalid),
        .axi_awready  (axi_awready),
        .axi_awaddr   (axi_awaddr),
        .axi_awprot   (axi_awprot),
        .axi_wvalid   (axi_wvalid),
        .axi_wready   (axi_wready),
        .axi_wdata    (axi_wdata),
        .axi_wstrb    (axi_wstrb),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (axi_bready),
        .axi_bresp    (axi_bresp),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_araddr   (axi_araddr),
        .axi_arprot   (axi_arprot),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .irq          (irq),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'h00),
        .scan_out     (scan_out)
    );

    sample_source u_samples (
        .clk       (clk_adc),
        .smp_valid (smp_valid),
        .smp_ready (smp_ready),
        .smp_line  (smp_line),
        .smp_data  (smp_data)
    );

    axi_lite_master u_axi (
        .clk         (clk_ctrl),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_awprot  (axi_awprot),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_arprot  (axi_arprot),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp)
    );

    // clk_ctrl rises with every second rising edge of clk_core
    initial begin
        fork
            forever begin
                clk_core = 1'b1;
                clk_ctrl = !clk_ctrl;
                #(core_period / 2.0);
                clk_core = 1'b0;
                #(core_period / 2.0);
            end
            begin
                #3.7;
                forever begin
                    clk_adc = 1'b1;
                    #(ADC_PERIOD / 2.0);
                    clk_adc = 1'b0;
                    #(ADC_PERIOD / 2.0);
                end
            end
        join_none
    end

    longint cycle = 0;
    int failures = 0;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        failures++;
        if (failures <= 60) begin
            $display("BENCH MISS at cycle %0d: %s", cycle, message);
        end
    endtask

    function automatic int offset_of(int line);
        return 68 * line / 48;
    endfunction

    // Every transmit tone names its line, tone, frame and symbol, so an output that was cancelled with
    // stored tones shows which symbol they came from.
    function automatic logic [15:0] tx_real(int line, int tone);
        return 16'(32 * line + tone);
    endfunction

    function automatic logic [15:0] tx_imaginary(int frame, int symbol);
        return 16'(1000 * (frame + 1) + symbol);
    endfunction

    // converter frames: rounds are counted by the sample source from each restart
    int frame = 0;
    int reset_round = 0;

    // expected line-symbols in request order
    int expected_line [QUEUE];
    int expected_frame [QUEUE];
    int expected_symbol [QUEUE];
    bit expected_previous [QUEUE];
    int requested = 0;
    int checked = 0;

    int last_frame [48];
    int last_symbol [48];
    bit served [48];
    int with_previous = 0;
    int without_previous = 0;
    int after_gap = 0;
    int old_frame = 0;
    bit resetting = 1'b0;

    initial begin
        for (int line = 0; line < 48; line++) begin
            served[line] = 1'b0;
        end
    end

    // The symbol number is the one whose window completed last before the request, counted in the
    // frame that was running when it completed.
    function automatic int symbol_of(int line, int symbol, int round);
        int k;
        k = (round - offset_of(line) - 68) / 68;
        while (k >= 0 && k % 16 != symbol) begin
            k--;
        end
        return k;
    endfunction

    task automatic request(input int line, input int symbol);
        int round;
        int request_frame;
        int k;
        round = u_samples.round;
        request_frame = frame;
        if (frame > 0 && round < 90) begin
            request_frame = frame - 1;
            round = reset_round;
        end
        if (resetting || request_frame != frame) begin
            old_frame++;
        end
        k = symbol_of(line, symbol, round);
        if (k < 0 || round - (68 * k + offset_of(line) + 68) > 60) begin
            fail($sformatf("request for line %0d symbol %0d at round %0d of frame %0d fits no window", line, symbol, u_samples.round, frame));
        end
        expected_line[requested % QUEUE] = line;
        expected_frame[requested % QUEUE] = request_frame;
        expected_symbol[requested % QUEUE] = k;
        expected_previous[requested % QUEUE] = served[line] && last_frame[line] == request_frame && last_symbol[line] == k - 1;
        if (expected_previous[requested % QUEUE]) begin
            with_previous++;
        end else begin
            without_previous++;
        end
        served[line] = 1'b1;
        last_frame[line] = request_frame;
        last_symbol[line] = k;
        requested++;
    endtask

    // prompt transmit path, one beat a cycle
    bit tx_open = 1'b0;
    bit tx_named = 1'b0;
    int tx_next = 6;
    int tx_request_line;
    int tx_frame;
    int tx_k;

    always @(posedge clk_core) begin
        if (tx_valid && tx_ready) begin
            tx_next++;
        end
        if (tx_ready && (!tx_named || tx_req_line != tx_line || tx_req_symbol != tx_symbol)) begin
            request(int'(tx_req_line), int'(tx_req_symbol));
            tx_named = 1'b1;
            tx_open = 1'b1;
            tx_next = 6;
            tx_request_line = int'(tx_req_line);
            tx_frame = expected_frame[(requested - 1) % QUEUE];
            tx_k = expected_symbol[(requested - 1) % QUEUE];
            tx_line <= tx_req_line;
            tx_symbol <= tx_req_symbol;
        end
        if (tx_next > 31) begin
            tx_open = 1'b0;
        end
        tx_valid <= tx_open;
        tx_tone <= 5'(tx_next);
        tx_re <= tx_real(tx_request_line, tx_next);
        tx_im <= tx_imaginary(tx_frame, tx_k);
    end

    // Taps are zero, so every tone from the transform is zero. With Wc = 0 and Wp = 1.0, tone k of
    // the output is minus the stored transmit tone k, or zero without previous tones.
    int out_tone = 0;
    int wrong_tones = 0;
    string first_wrong;

    always @(posedge clk_core) begin
        if (rx_valid) begin
            automatic int index = checked % QUEUE;
            automatic int line = expected_line[index];
            automatic logic [17:0] want_re = '0;
            automatic logic [17:0] want_im = '0;
            if (checked >= requested) begin
                fail($sformatf("line %0d tone %0d out without a request", rx_line, rx_tone));
            end else begin
                if (out_tone > 5 && expected_previous[index]) begin
                    want_re = -18'(tx_real(line, out_tone));
                    want_im = -18'(tx_imaginary(expected_frame[index], expected_symbol[index] - 1));
                end
                if (int'(rx_line) != line || int'(rx_tone) != out_tone || rx_re != want_re || rx_im != want_im) begin
                    if (wrong_tones == 0) begin
                        first_wrong = $sformatf("tone %0d is line %0d tone %0d (%0d, %0d), expected (%0d, %0d)",
                                                out_tone, rx_line, rx_tone, $signed(rx_re), $signed(rx_im),
                                                $signed(want_re), $signed(want_im));
                    end
                    wrong_tones++;
                end
            end
            out_tone++;
            if (out_tone == 32) begin
                if (wrong_tones > 0) begin
                    fail($sformatf("line %0d symbol %0d of frame %0d %s previous tones: %0d tones differ, %s",
                                   line, expected_symbol[index], expected_frame[index],
                                   expected_previous[index] ? "with" : "without", wrong_tones, first_wrong));
                end
                wrong_tones = 0;
                out_tone = 0;
                checked++;
            end
        end
    end

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [1:0] response;
        u_axi.write(address, data, 4'hf, response);
        if (response !== 2'b00) begin
            fail($sformatf("write of 0x%08h to 0x%04h answered %0d", data, address, response));
        end
    endtask

    // zero taps, Wc = 0 and Wp = 1.0 on every line
    task automatic load_memories();
        for (int line = 0; line < 48; line++) begin
            for (int half = 0; half < 16; half++) begin
                write_register(16'(32'h1000 + 32'h800 * (line / 24) + 8 * (8 * (line % 24)) + 4 * half), 32'h0);
            end
            for (int tone = 6; tone < 32; tone++) begin
                automatic logic [15:0] address = 16'(32'h4000 + 32'h1000 * (line / 16) + 8 * (32 * (line % 16) + tone));
                write_register(address, 32'h0);
                write_register(address + 16'd4, 32'h0000_1000);
            end
        end
    endtask

    task automatic wait_round(input int round);
        while (u_samples.round < round) begin
            @(posedge clk_adc);
        end
    endtask

    task automatic start_converter(input bit fast);
        #(RESET_NS);
        rst_adc_n = 1'b1;
        #(1000.0);
        u_samples.start(fast);
    endtask

    task automatic drain();
        automatic longint since = cycle;
        while (checked < requested && cycle - since < 20000) begin
            @(posedge clk_core);
        end
        if (checked < requested) begin
            fail($sformatf("%0d of %0d line-symbols out", checked, requested));
        end
    endtask

    // RUN low for exactly 16 symbol periods after every line has served two symbols or more
    task automatic run_gap();
        write_register(CONTROL, RUNNING);
        start_converter(1'b0);
        wait_round(250);
        write_register(CONTROL, STOPPED);
        wait_round(254);
        u_samples.fast = 1;
        wait_round(250 + 1088 - 4);
        u_samples.slow_down();
        wait_round(250 + 1088);
        after_gap = requested;
        write_register(CONTROL, RUNNING);
        wait_round(250 + 1088 + 180);
        write_register(CONTROL, STOPPED);
    endtask

    // A converter reset while traffic runs, after the lines have served symbol 15 or 16 as their last one,
    // so that their stored tones carry the symbol number before the new frame's first.
    task automatic run_converter_reset();
        write_register(CONTROL, STOPPED);
        start_converter(1'b1);
        wait_round(1000);
        u_samples.slow_down();
        wait_round(1010);
        write_register(CONTROL, RUNNING);
        wait_round(1170);
        u_samples.stop();
        reset_round = u_samples.round;
        rst_adc_n = 1'b0;
        resetting = 1'b1;
        old_frame = requested - checked;
        start_converter(1'b0);
        frame = 1;
        resetting = 1'b0;
        wait_round(240);
        write_register(CONTROL, STOPPED);
    endtask

    initial begin
        #(20_000_000);
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish;
    end

    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "gap";
        end
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
        #(200.0);
        load_memories();
        case (test)
            "gap": run_gap();
            "converter_reset": run_converter_reset();
            default: fail($sformatf("no test %s", test));
        endcase
        drain();
        $display("FIGURE requests %0d, with previous tones %0d, without %0d", requested, with_previous, without_previous);
        if (test == "gap") begin
            $display("FIGURE line-symbols after the gap %0d", requested - after_gap);
        end else begin
            $display("FIGURE line-symbols of the old frame out after the reset %0d", old_frame);
            if (old_frame == 0) begin
                fail("no line-symbol of the old frame was left in the back end at the reset");
            end
        end
        if (with_previous == 0 || without_previous < 96) begin
            fail("too few line-symbols of either kind");
        end
        $display("line-symbols %0d, misses %0d", checked, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
