`timescale 1ns/1ps

module back_end_tb;

    localparam int MAX_WORDS = 8 + 16 * 123 + 4 * 48 * 26 * 3;
    localparam int RECORD = 123;
    localparam int NONE = 0;
    localparam int SKIP = 1;
    localparam int WRONG_LINE = 2;
    localparam int WRONG_SYMBOL = 3;
    localparam int EARLIER = 4;
    localparam int SILENT = 5;
    localparam int LATE = 6;

    real period_ns = 8.5106;
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(period_ns / 2.0) clk = ~clk;

    // dut ports
    logic        eq_valid = 1'b0;
    logic [5:0]  eq_index = '0;
    logic [15:0] eq_data = '0;
    logic        eq_done = 1'b0;
    logic [5:0]  eq_line = '0;
    logic [3:0]  eq_symbol = '0;
    logic        eq_follows = 1'b0;
    logic        eq_buffer_free;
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
    logic        rx_ready = 1'b0;
    logic [5:0]  rx_line;
    logic [4:0]  rx_tone;
    logic [17:0] rx_re;
    logic [17:0] rx_im;
    logic        cfg_cancel = 1'b0;
    logic        cfg_adapt = 1'b0;
    logic [4:0]  cfg_mu_shift = '0;
    logic [7:0]  cfg_tx_timeout = '0;
    logic        tx_error_pulse;
    logic        tone_symbol_pulse;
    logic        win_req = 1'b0;
    logic        win_write = 1'b0;
    logic [15:0] win_addr = '0;
    logic [31:0] win_wdata = '0;
    logic [3:0]  win_strb = '0;
    logic        win_ack;
    logic [31:0] win_rdata;

    back_end dut (
        .clk_core          (clk),
        .core_rst_n        (rst_n),
        .core_rst_sync_n   (rst_n),
        .scan_en           (1'b0),
        .eq_valid          (eq_valid),
        .eq_index          (eq_index),
        .eq_data           (eq_data),
        .eq_done           (eq_done),
        .eq_line           (eq_line),
        .eq_symbol         (eq_symbol),
        .eq_follows        (eq_follows),
        .eq_buffer_free    (eq_buffer_free),
        .tx_valid          (tx_valid),
        .tx_ready          (tx_ready),
        .tx_req_line       (tx_req_line),
        .tx_req_symbol     (tx_req_symbol),
        .tx_line           (tx_line),
        .tx_symbol         (tx_symbol),
        .tx_tone           (tx_tone),
        .tx_re             (tx_re),
        .tx_im             (tx_im),
        .rx_valid          (rx_valid),
        .rx_ready          (rx_ready),
        .rx_line           (rx_line),
        .rx_tone           (rx_tone),
        .rx_re             (rx_re),
        .rx_im             (rx_im),
        .cfg_cancel        (cfg_cancel),
        .cfg_adapt         (cfg_adapt),
        .cfg_mu_shift      (cfg_mu_shift),
        .cfg_tx_timeout    (cfg_tx_timeout),
        .tx_error_pulse    (tx_error_pulse),
        .tone_symbol_pulse (tone_symbol_pulse),
        .win_req           (win_req),
        .win_write         (win_write),
        .win_addr          (win_addr),
        .win_wdata         (win_wdata),
        .win_strb          (win_strb),
        .win_ack           (win_ack),
        .win_rdata         (win_rdata)
    );

    // case file
    logic [63:0] words [MAX_WORDS];
    string test;
    int symbols;
    int preloads;
    int checks;
    int expected_errors;
    bit ready_random;
    bit reset_run;
    int reset_before;
    bit windows_run;
    bit faulty = 1'b0;
    int spare_line;

    function automatic int record(int index);
        return 8 + RECORD * index;
    endfunction

    function automatic int record_line(int index);
        return int'(words[record(index)][5:0]);
    endfunction

    function automatic int record_symbol(int index);
        return int'(words[record(index)][11:8]);
    endfunction

    function automatic bit record_follows(int index);
        return words[record(index)][12];
    endfunction

    function automatic int record_fault(int index);
        return int'(words[record(index)][19:16]);
    endfunction

    function automatic int record_fault_tone(int index);
        return int'(words[record(index)][28:24]);
    endfunction

    function automatic int record_delay(int index);
        return int'(words[record(index)][47:32]);
    endfunction

    function automatic logic [31:0] record_tx(int index, int tone);
        return words[record(index) + 65 + tone - 6][31:0];
    endfunction

    function automatic logic [35:0] record_expected(int index, int tone);
        return words[record(index) + 91 + tone][35:0];
    endfunction

    // results
    longint cycle = 0;
    int failures = 0;
    int errors_seen = 0;
    int symbols_out = 0;
    int tones_out = 0;
    int tone_symbol_pulses = 0;
    int tone_latency = 0;
    int latency_samples = 0;
    int window_wait_max = 0;
    longint beat_cycle [16][32];
    longint first_tone_cycle [16];
    longint last_out_cycle = 0;
    bit in_reset = 1'b1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        failures++;
        if (failures <= 20) begin
            $display("BENCH MISS at cycle %0d: %s", cycle, message);
        end
    endtask

    // The tasks drive the inputs 0.1 ns after an edge. Verilator lets a write of a process that
    // resumed on the edge reach the flip-flops at that same edge, but not the latch of a clock gate.

    // memory window, held request and one-cycle acknowledge
    task automatic window(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata);
        int waited;
        @(posedge clk);
        #0.1;
        win_req   <= 1'b1;
        win_write <= write;
        win_addr  <= addr;
        win_wdata <= data;
        win_strb  <= 4'hf;
        waited = 0;
        do begin
            @(posedge clk);
            #0.1;
            waited++;
            if (waited > 40) begin
                fail($sformatf("window %h not acknowledged", addr));
                break;
            end
        end while (!win_ack);
        rdata = win_rdata;
        win_req <= 1'b0;
        if (waited - 1 > window_wait_max) begin
            window_wait_max = waited - 1;
        end
    endtask

    // equalizer: four outputs back to back, then a gap, respecting the free buffer
    task automatic feed(input int index);
        int line;
        int symbol;
        line = record_line(index);
        symbol = record_symbol(index);
        while (!eq_buffer_free) begin
            @(posedge clk);
            #0.1;
        end
        for (int n = 0; n < 64; n++) begin
            eq_valid <= 1'b1;
            eq_index <= 6'(n);
            eq_data  <= words[record(index) + 1 + n][15:0];
            @(posedge clk);
            #0.1;
            if (n % 4 == 3) begin
                eq_valid <= 1'b0;
                @(posedge clk);
                #0.1;
            end
        end
        eq_valid  <= 1'b0;
        eq_done   <= 1'b1;
        eq_line   <= 6'(line);
        eq_symbol <= 4'(symbol);
        eq_follows <= record_follows(index);
        @(posedge clk);
        #0.1;
        eq_done <= 1'b0;
        @(posedge clk);
        #0.1;
    endtask

    // registered transmit path with the case's faults
    int tx_record = -1;
    int tx_next = 0;
    int tx_wait = 0;
    bit tx_serving = 1'b0;
    bit fault_done = 1'b0;
    bit beat_real = 1'b0;
    logic [5:0] served_line = '0;
    logic [3:0] served_symbol = '0;
    int served_tone = 6;

    always @(posedge clk) begin
        automatic bit taken = tx_valid && tx_ready;
        automatic bit switched = 1'b0;
        automatic int fault;
        automatic int fault_tone;
        if (taken && beat_real) begin
            beat_cycle[tx_record][served_tone] = cycle;
            served_tone++;
            if (served_tone == 32) begin
                tx_serving = 1'b0;
            end
            tx_wait = 1;
        end
        if (tx_ready && (tx_record < 0 || tx_req_line != served_line || tx_req_symbol != served_symbol)) begin
            tx_record = tx_next;
            tx_next++;
            if (tx_record >= symbols || int'(tx_req_line) != record_line(tx_record) || int'(tx_req_symbol) != record_symbol(tx_record)) begin
                fail($sformatf("request for line %0d symbol %0d out of order", tx_req_line, tx_req_symbol));
                tx_record = 0;
            end
            served_line = tx_req_line;
            served_symbol = tx_req_symbol;
            served_tone = 6;
            tx_serving = 1'b1;
            fault_done = 1'b0;
            tx_wait = 0;
            switched = 1'b1;
        end
        if (tx_valid && !taken && !switched) begin
            tx_valid <= 1'b1;
        end else begin
            tx_valid <= 1'b0;
            beat_real = 1'b0;
            if (tx_wait > 0) begin
                tx_wait--;
            end else if (tx_serving && served_tone < 32) begin
                fault = record_fault(tx_record);
                fault_tone = record_fault_tone(tx_record);
                beat_real = 1'b1;
                if (!fault_done && served_tone == fault_tone) begin
                    fault_done = 1'b1;
                    case (fault)
                        SKIP: begin
                            served_tone++;
                        end
                        WRONG_LINE, WRONG_SYMBOL, EARLIER: begin
                            beat_real = 1'b0;
                        end
                        SILENT: begin
                            tx_serving = 1'b0;
                        end
                        LATE: begin
                            tx_wait = record_delay(tx_record);
                            beat_real = 1'b0;
                        end
                        default: ;
                    endcase
                end
                if (tx_serving && served_tone < 32 && tx_wait == 0) begin
                    tx_valid  <= 1'b1;
                    tx_line   <= served_line;
                    tx_symbol <= served_symbol;
                    tx_tone   <= 5'(served_tone);
                    tx_re     <= record_tx(tx_record, served_tone)[15:0];
                    tx_im     <= record_tx(tx_record, served_tone)[31:16];
                    if (!beat_real) begin
                        case (fault)
                            WRONG_LINE: tx_line <= served_line + 6'd1;
                            WRONG_SYMBOL: tx_symbol <= served_symbol + 4'd1;
                            default: tx_tone <= 5'(served_tone - 1);
                        endcase
                    end
                end else begin
                    beat_real = 1'b0;
                end
            end
        end
    end

    // output checker
    int out_record = 0;
    int out_tone = 0;
    int ready_seed = 7;

    always @(posedge clk) begin
        if (ready_random) begin
            rx_ready <= $urandom(ready_seed) % 4 != 0;
            ready_seed++;
        end else begin
            rx_ready <= !in_reset;
        end
        if (tx_error_pulse) begin
            errors_seen++;
        end
        if (tone_symbol_pulse) begin
            tone_symbol_pulses++;
        end
        if (rx_valid && rx_ready) begin
            automatic logic [35:0] expected = record_expected(out_record, out_tone);
            if (out_record >= symbols) begin
                fail("tone beyond the case");
            end else if (int'(rx_line) != record_line(out_record) || int'(rx_tone) != out_tone
                         || rx_re != expected[17:0] || rx_im != expected[35:18]) begin
                fail($sformatf("line %0d tone %0d: got %0d %0d (%h %h), expected line %0d tone %0d %h %h",
                               rx_line, rx_tone, $signed(rx_re), $signed(rx_im), rx_re, rx_im,
                               record_line(out_record), out_tone, expected[17:0], expected[35:18]));
            end
            if (out_tone == 0) begin
                first_tone_cycle[out_record] = cycle;
            end
            // the beat came after the previous tone had left, so the tone waited for it
            if (out_tone >= 7 && !ready_random && beat_cycle[out_record][out_tone] > last_out_cycle) begin
                latency_samples++;
                if (int'(cycle - beat_cycle[out_record][out_tone]) > tone_latency) begin
                    tone_latency = int'(cycle - beat_cycle[out_record][out_tone]);
                end
            end
            last_out_cycle = cycle;
            tones_out++;
            out_tone++;
            if (out_tone == 32) begin
                out_tone = 0;
                out_record++;
                symbols_out++;
            end
        end
    end

    // windows while the datapath runs: spare line weights read back, previous tone rewritten
    task automatic run_windows();
        logic [31:0] data;
        for (int n = 0; n < 60; n++) begin
            automatic int tone = 6 + n % 26;
            automatic logic [15:0] addr = 16'h4000 + 16'(4096 * (spare_line / 16)) + 16'(8 * (32 * (spare_line % 16) + tone));
            window(1'b0, addr, '0, data);
            for (int p = 0; p < preloads; p++) begin
                if (words[8 + RECORD * symbols + p][47:32] == addr && data != words[8 + RECORD * symbols + p][31:0]) begin
                    fail($sformatf("window read %h during run: %h", addr, data));
                end
            end
            window(1'b0, 16'h2000 + 16'(8 * n), '0, data);
            repeat (n % 7) @(posedge clk);
            #0.1;
        end
    endtask

    // watchdog
    initial begin
        #(4000000);
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish;
    end

    initial begin
        logic [31:0] data;
        int base;
        int start_cycle;
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("period %f ns", period_ns);
        end
        $readmemh({"tests/cases/back/", test, ".hex"}, words);
        symbols = int'(words[0]);
        if (symbols <= 0 || symbols > 16) begin
            $display("BENCH FAIL case %s not read", test);
            $finish;
        end
        cfg_cancel = words[1][0];
        cfg_adapt = words[1][1];
        cfg_mu_shift = words[1][12:8];
        cfg_tx_timeout = words[1][23:16];
        preloads = int'(words[2]);
        checks = int'(words[3]);
        expected_errors = int'(words[4]);
        ready_random = words[5][0];
        reset_run = words[5][1];
        windows_run = words[5][2];
        reset_before = int'(words[5][15:8]);
        spare_line = int'(words[6]);
        for (int index = 0; index < 16; index++) begin
            for (int tone = 0; tone < 32; tone++) begin
                beat_cycle[index][tone] = -1;
            end
            if (index < symbols && record_fault(index) != NONE) begin
                faulty = 1'b1;
            end
        end

        // reset, with the outputs low throughout
        repeat (5) @(posedge clk);
        #0.1;
        if (tx_ready || rx_valid) begin
            fail("outputs high during reset");
        end
        rst_n <= 1'b1;
        in_reset = 1'b0;
        repeat (2) @(posedge clk);
        #0.1;

        // weights and previous tones through the windows
        base = 8 + RECORD * symbols;
        for (int p = 0; p < preloads; p++) begin
            window(1'b1, words[base + p][47:32], words[base + p][31:0], data);
        end

        start_cycle = int'(cycle);
        fork
            begin
                for (int index = 0; index < symbols; index++) begin
                    if (reset_run && index == reset_before) begin
                        while (symbols_out < index) begin
                            @(posedge clk);
                            #0.1;
                        end
                        repeat (20) @(posedge clk);
                        #0.1;
                        rst_n <= 1'b0;
                        in_reset = 1'b1;
                        repeat (3) @(posedge clk);
                        #0.1;
                        for (int n = 0; n < 10; n++) begin
                            @(posedge clk);
                            #0.1;
                            if (tx_ready || rx_valid || !eq_buffer_free) begin
                                fail("outputs active during the core reset");
                            end
                        end
                        rst_n <= 1'b1;
                        in_reset = 1'b0;
                        repeat (2) @(posedge clk);
                        #0.1;
                    end
                    feed(index);
                end
            end
            begin
                if (windows_run) begin
                    repeat (300) @(posedge clk);
                    #0.1;
                    run_windows();
                end
            end
        join
        while (symbols_out < symbols && cycle - start_cycle < 20000) begin
            @(posedge clk);
            #0.1;
        end
        if (symbols_out < symbols) begin
            fail($sformatf("only %0d of %0d line-symbols out", symbols_out, symbols));
        end
        repeat (20) @(posedge clk);
        #0.1;

        // final weights and previous tones
        base = 8 + RECORD * symbols + preloads;
        for (int c = 0; c < checks; c++) begin
            window(1'b0, words[base + c][47:32], '0, data);
            if (data != words[base + c][31:0]) begin
                fail($sformatf("word %h: got %h, expected %h", words[base + c][47:32], data, words[base + c][31:0]));
            end
        end

        if (errors_seen != expected_errors) begin
            fail($sformatf("%0d transmit errors counted, expected %0d", errors_seen, expected_errors));
        end
        if (tone_symbol_pulses != symbols) begin
            fail($sformatf("%0d tone symbol pulses, expected %0d", tone_symbol_pulses, symbols));
        end
        if (!ready_random && !reset_run && !faulty && symbols > 2) begin
            automatic longint slot = 0;
            for (int index = 2; index < symbols; index++) begin
                if (first_tone_cycle[index] - first_tone_cycle[index-1] > slot) begin
                    slot = first_tone_cycle[index] - first_tone_cycle[index-1];
                end
            end
            $display("FIGURE slot_cycles %0d", slot);
            if (slot > 540) begin
                fail($sformatf("second slot took %0d cycles", slot));
            end
        end
        if (latency_samples > 0) begin
            $display("FIGURE tone_latency %0d", tone_latency);
            if (tone_latency > 7) begin
                fail($sformatf("tone latency %0d", tone_latency));
            end
        end
        $display("FIGURE window_wait %0d", window_wait_max);
        if (window_wait_max > 8) begin
            fail($sformatf("window waited %0d cycles", window_wait_max));
        end
        $display("tones %0d, line-symbols %0d, misses %0d", tones_out, symbols_out, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
