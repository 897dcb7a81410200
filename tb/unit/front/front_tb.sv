module front_tb;

    timeunit 1ns;
    timeprecision 1ps;

    parameter int LANES = 4;

    localparam int GROUPS        = (64 + LANES - 1) / LANES;
    localparam int SYMBOL_CYCLES = 32 * GROUPS + LANES + 13;
    localparam int MAX_DRIVE     = 40000;
    localparam int MAX_WINDOWS   = 400;
    localparam int WINDOW_WORDS  = 66;

    // config word indices and flags, as written by make_cases.py
    localparam int DRIVE_LENGTH = 0;
    localparam int WINDOW_COUNT = 1;
    localparam int STALL_START  = 2;
    localparam int STALL_END    = 3;
    localparam int FRAMING      = 4;
    localparam int FINAL_COUNT  = 5;
    localparam int FLAGS        = 6;
    localparam int RESET_START  = 7;
    localparam int RESET_END    = 8;
    localparam int CHECK_EPOCH  = 9;
    localparam int PORT_START   = 10;
    localparam int COMMIT_AT    = 11;
    localparam int CHANGE_COUNT = 12;
    localparam int OFFSET_BASE  = 16;
    localparam int TAP_BASE     = 64;
    localparam int PAUSE_LINE   = 1600;
    localparam int PAUSE_SYMBOL = 1601;
    localparam int PAUSE_DELAY  = 1602;
    localparam int PAUSE_OFFSET = 1603;
    localparam int RESUME_AT    = 1604;
    localparam int CHANGE_BASE  = 1700;

    localparam int NO_OVERRUN   = 1;
    localparam int SOME_OVERRUN = 2;
    localparam int ACCOUNT_ALL  = 4;
    localparam int PORT_TRAFFIC = 8;
    localparam int RING_WRITES  = 16;
    localparam int QUIET_READS  = 32;
    localparam int PAUSE        = 64;

    // clocks
    logic clk_core = 1'b0;
    logic clk_adc  = 1'b0;

    always #4.2553 clk_core = ~clk_core;
    always #14.15305 clk_adc = ~clk_adc;

    // resets as the top level makes them
    logic rst_core_pin_n = 1'b0;
    logic rst_adc_pin_n  = 1'b0;
    logic core_rst_n;
    logic core_rst_sync_n;
    logic adc_rst_n;
    logic adc_rst_sync_n;
    logic adc_reset_seen;

    reset_sync u_core_reset (
        .clk         (clk_core),
        .rst_in_n    (rst_core_pin_n),
        .test_mode   (1'b0),
        .rst_async_n (core_rst_n),
        .rst_sync_n  (core_rst_sync_n)
    );

    reset_sync u_adc_reset (
        .clk         (clk_adc),
        .rst_in_n    (rst_adc_pin_n),
        .test_mode   (1'b0),
        .rst_async_n (adc_rst_n),
        .rst_sync_n  (adc_rst_sync_n)
    );

    sync_bit #(.RESET_VALUE(1'b1)) u_adc_seen (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (~adc_rst_sync_n),
        .q     (adc_reset_seen)
    );

    // unit under test
    logic            smp_valid = 1'b0;
    logic            smp_ready;
    logic [5:0]      smp_line = '0;
    logic [15:0]     smp_data = '0;
    logic [7:0]      framing_count_gray;
    logic            cfg_run = 1'b0;
    logic [48*7-1:0] cfg_offsets = '0;
    logic            overrun_pulse;
    logic [5:0]      overrun_line;
    logic            eq_symbol_pulse;
    logic [9:0]      eq_symbol_cycles;
    logic            eq_valid;
    logic [5:0]      eq_index;
    logic [15:0]     eq_data;
    logic            eq_done;
    logic [5:0]      eq_line;
    logic [3:0]      eq_symbol;
    logic            eq_follows;
    logic            eq_buffer_free = 1'b1;
    logic            trn_ring_req = 1'b0;
    logic [5:0]      trn_ring_line = '0;
    logic [5:0]      trn_ring_word = '0;
    logic            trn_ring_ack;
    logic [31:0]     trn_ring_data;
    logic [15:0]     round_count;
    logic            round_count_valid;
    logic            trn_tap_req = 1'b0;
    logic            trn_tap_write = 1'b0;
    logic [8:0]      trn_tap_addr = '0;
    logic [63:0]     trn_tap_wdata = '0;
    logic            trn_tap_ack;
    logic [63:0]     trn_tap_rdata;
    logic            trn_commit_req = 1'b0;
    logic            trn_commit_grant;
    logic            win_req = 1'b0;
    logic            win_write = 1'b0;
    logic [15:0]     win_addr = '0;
    logic [31:0]     win_wdata = '0;
    logic [3:0]      win_strb = '0;
    logic            win_ack;
    logic [31:0]     win_rdata;

    front_end #(
        .LANES (LANES)
    ) dut (
        .clk_adc            (clk_adc),
        .adc_rst_n          (adc_rst_n),
        .adc_rst_sync_n     (adc_rst_sync_n),
        .clk_core           (clk_core),
        .core_rst_n         (core_rst_n),
        .core_rst_sync_n    (core_rst_sync_n),
        .adc_reset_seen     (adc_reset_seen),
        .scan_en            (1'b0),
        .smp_valid          (smp_valid),
        .smp_ready          (smp_ready),
        .smp_line           (smp_line),
        .smp_data           (smp_data),
        .framing_count_gray (framing_count_gray),
        .cfg_run            (cfg_run),
        .cfg_offsets        (cfg_offsets),
        .overrun_pulse      (overrun_pulse),
        .overrun_line       (overrun_line),
        .eq_symbol_pulse    (eq_symbol_pulse),
        .eq_symbol_cycles   (eq_symbol_cycles),
        .eq_valid           (eq_valid),
        .eq_index           (eq_index),
        .eq_data            (eq_data),
        .eq_done            (eq_done),
        .eq_line            (eq_line),
        .eq_symbol          (eq_symbol),
        .eq_follows         (eq_follows),
        .eq_buffer_free     (eq_buffer_free),
        .trn_ring_req       (trn_ring_req),
        .trn_ring_line      (trn_ring_line),
        .trn_ring_word      (trn_ring_word),
        .trn_ring_ack       (trn_ring_ack),
        .trn_ring_data      (trn_ring_data),
        .round_count        (round_count),
        .round_count_valid  (round_count_valid),
        .trn_tap_req        (trn_tap_req),
        .trn_tap_write      (trn_tap_write),
        .trn_tap_addr       (trn_tap_addr),
        .trn_tap_wdata      (trn_tap_wdata),
        .trn_tap_ack        (trn_tap_ack),
        .trn_tap_rdata      (trn_tap_rdata),
        .trn_commit_req     (trn_commit_req),
        .trn_commit_grant   (trn_commit_grant),
        .win_req            (win_req),
        .win_write          (win_write),
        .win_addr           (win_addr),
        .win_wdata          (win_wdata),
        .win_strb           (win_strb),
        .win_ack            (win_ack),
        .win_rdata          (win_rdata)
    );

    // case files
    string       test;
    logic [31:0] config_words [2048];
    logic [22:0] drive [MAX_DRIVE];
    logic [31:0] window_words [MAX_WINDOWS * WINDOW_WORDS];

    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("MISS %0t: %s", $time, message);
        end
    endfunction

    function automatic int flag(input int mask);
        return (config_words[FLAGS] & mask) != 0 ? 1 : 0;
    endfunction

    // window lookup by epoch, line and symbol
    int window_of [2][48][16];
    int served [MAX_WINDOWS];
    int dropped [MAX_WINDOWS];
    int epoch = 0;

    function automatic int window_epoch(input int window);
        return int'(window_words[WINDOW_WORDS * window][31:28]);
    endfunction

    function automatic int window_line(input int window);
        return int'(window_words[WINDOW_WORDS * window][25:20]);
    endfunction

    function automatic int window_symbol(input int window);
        return int'(window_words[WINDOW_WORDS * window][19:16]);
    endfunction

    function automatic int window_due(input int window);
        return int'(window_words[WINDOW_WORDS * window][15:0]);
    endfunction

    function automatic int window_first(input int window);
        return int'(window_words[WINDOW_WORDS * window + 1]);
    endfunction

    // the count in the cycle after the start decides between service and overrun
    function automatic bit overrun_at(input int window, input int count);
        return count >= (window_first(window) & ~1) + 128;
    endfunction

    // samples as accepted, for ring read checks
    logic [15:0] history [48][128];
    int          bench_round = 0;
    int          drive_cycle = 0;
    bit          driving = 1'b0;

    always @(posedge clk_adc) begin
        if (smp_valid && smp_ready && driving) begin
            history[smp_line][bench_round % 128] = smp_data;
            if (smp_line == 6'd47) begin
                bench_round++;
            end
        end
        if (driving && drive_cycle < int'(config_words[DRIVE_LENGTH])) begin
            smp_valid <= drive[drive_cycle][22];
            smp_line  <= drive[drive_cycle][21:16];
            smp_data  <= drive[drive_cycle][15:0];
            if (drive_cycle == int'(config_words[RESET_START]) && config_words[RESET_END] != 0) begin
                rst_adc_pin_n <= 1'b0;
                epoch++;
            end
            if (drive_cycle == int'(config_words[RESET_END]) && config_words[RESET_END] != 0) begin
                rst_adc_pin_n <= 1'b1;
            end
            eq_buffer_free <= !(drive_cycle >= int'(config_words[STALL_START]) && drive_cycle < int'(config_words[STALL_END]));
            for (int change = 0; change < int'(config_words[CHANGE_COUNT]); change++) begin
                if (drive_cycle == int'(config_words[CHANGE_BASE + 3 * change])) begin
                    cfg_offsets[7 * config_words[CHANGE_BASE + 3 * change + 1] +: 7] <= config_words[CHANGE_BASE + 3 * change + 2][6:0];
                end
            end
            drive_cycle++;
        end else begin
            smp_valid <= 1'b0;
            eq_buffer_free <= 1'b1;
        end
    end

    // equalizer outputs against the model
    int current = -1;
    int next_index = 0;
    int outputs_checked = 0;
    int port_checks = 0;
    int served_count = 0;
    int overrun_count = 0;
    int overruns_of_line [48];
    int last_due = -1;
    int last_line = -1;
    int last_epoch = 0;
    int last_of_line [48];
    bit granted_idle = 1'b0;
    int core_cycle = 0;
    int count_history [256];
    int start_count;
    int first_output;
    int oldest;

    // outputs are watched from the cycle after the core reset is first seen, since a run from a
    // random start state shows that state until the reset synchronizer asserts
    bit watching = 1'b0;

    always @(posedge clk_core) begin
        count_history[core_cycle % 256] = int'(round_count);
        if (eq_valid && watching) begin
            if (next_index == 0) begin
                current = window_of[epoch % 2][eq_line][eq_symbol];
                if (current < 0) begin
                    fail($sformatf("line %0d symbol %0d is not a window of the case", eq_line, eq_symbol));
                end else begin
                    start_count = count_history[(core_cycle - LANES - 39) % 256];
                    if (start_count < window_due(current) || overrun_at(current, start_count)) begin
                        fail($sformatf("line %0d due %0d first %0d started at count %0d", eq_line, window_due(current),
                                       window_first(current), start_count));
                    end
                end
            end
            if (eq_index != 6'(next_index)) begin
                fail($sformatf("line %0d index %0d, expected %0d", eq_line, eq_index, next_index));
            end
            if (next_index == 0) begin
                first_output = core_cycle;
            end else if (core_cycle != first_output + 32 * (next_index / LANES) + next_index % LANES) begin
                fail($sformatf("line %0d y[%0d] %0d cycles after y[0]", eq_line, next_index, core_cycle - first_output));
            end
            if (current >= 0 && eq_data != window_words[WINDOW_WORDS * current + 2 + int'(eq_index)][15:0]) begin
                fail($sformatf("line %0d symbol %0d y[%0d] = %0d, expected %0d", eq_line, eq_symbol, eq_index,
                               $signed(eq_data), $signed(window_words[WINDOW_WORDS * current + 2 + int'(eq_index)][15:0])));
            end
            if (granted_idle) begin
                fail("output during a commit");
            end
            outputs_checked++;
            next_index++;
        end
        if (eq_symbol_pulse != eq_done && watching) begin
            fail("eq_symbol_pulse differs from eq_done");
        end
        if (eq_done && watching) begin
            if (next_index != 64) begin
                fail($sformatf("line %0d done after %0d outputs", eq_line, next_index));
            end
            if (int'(eq_symbol_cycles) != SYMBOL_CYCLES) begin
                fail($sformatf("eq_symbol_cycles %0d, expected %0d", eq_symbol_cycles, SYMBOL_CYCLES));
            end
            if (current >= 0) begin
                if (served[current] != 0) begin
                    fail($sformatf("window %0d served twice", current));
                end
                served[current]++;
                if (window_epoch(current) == last_epoch &&
                    (window_due(current) < last_due || (window_due(current) == last_due && window_line(current) <= last_line))) begin
                    fail($sformatf("line %0d due %0d served after line %0d due %0d", window_line(current), window_due(current), last_line, last_due));
                end
                last_due   = window_due(current);
                last_line  = window_line(current);
                last_epoch = window_epoch(current);

                // the line-symbol follows the line's last one when that one was the symbol before, in the same epoch;
                // symbols k-1 and k are due 1 to 135 rounds apart whatever the offsets, so the due rounds tell k-1
                // from k-17
                if (eq_follows != (last_of_line[eq_line] >= 0 && window_epoch(last_of_line[eq_line]) == window_epoch(current)
                                   && 4'(window_symbol(current) - window_symbol(last_of_line[eq_line])) == 4'd1
                                   && window_due(current) - window_due(last_of_line[eq_line]) < 136)) begin
                    fail($sformatf("line %0d due %0d: eq_follows %0d", eq_line, window_due(current), eq_follows));
                end
                last_of_line[eq_line] = current;
            end
            served_count++;
            next_index = 0;
            current = -1;
        end
        if (overrun_pulse && watching) begin
            overrun_count++;
            overruns_of_line[overrun_line]++;
            oldest = -1;
            for (int window = 0; window < int'(config_words[WINDOW_COUNT]); window++) begin
                if (oldest < 0 && window_line(window) == int'(overrun_line) && window_epoch(window) == epoch &&
                    served[window] == 0 && dropped[window] == 0) begin
                    oldest = window;
                end
            end
            if (oldest < 0) begin
                fail($sformatf("overrun of line %0d with no window pending", overrun_line));
            end else begin
                dropped[oldest] = 1;
                if (!overrun_at(oldest, int'(round_count))) begin
                    fail($sformatf("overrun of line %0d first %0d at count %0d", overrun_line, window_first(oldest), round_count));
                end
            end
        end
        core_cycle++;
        if (adc_reset_seen) begin
            next_index = 0;
            current = -1;
        end
        if (!core_rst_sync_n) begin
            watching = 1'b1;
        end
    end

    // The tasks drive the inputs 0.1 ns after an edge. Verilator lets a write of a process that
    // resumed on the edge reach the flip-flops at that same edge, but not the latch of a clock gate.

    // held request, one-cycle ack
    task automatic window_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input logic [3:0] strobes, output logic [31:0] read_data, output int latency);
        @(posedge clk_core);
        #0.1;
        win_req   <= 1'b1;
        win_write <= write;
        win_addr  <= address;
        win_wdata <= data;
        win_strb  <= strobes;
        latency = 0;
        do begin
            @(posedge clk_core);
            #0.1;
            latency++;
        end while (!win_ack && latency < 5000);
        read_data = win_rdata;
        win_req <= 1'b0;
        if (latency >= 5000) begin
            fail($sformatf("window access to %h never answered", address));
        end
    endtask

    task automatic trainer_ring(input int line, input int word, output logic [31:0] read_data, output int latency);
        @(posedge clk_core);
        #0.1;
        trn_ring_req  <= 1'b1;
        trn_ring_line <= 6'(line);
        trn_ring_word <= 6'(word);
        latency = 0;
        do begin
            @(posedge clk_core);
            #0.1;
            latency++;
        end while (!trn_ring_ack && latency < 5000);
        read_data = trn_ring_data;
        trn_ring_req <= 1'b0;
        if (latency >= 5000) begin
            fail($sformatf("trainer ring read of line %0d word %0d never answered", line, word));
        end
    endtask

    task automatic trainer_tap(input bit write, input int address, input logic [63:0] data,
                               output logic [63:0] read_data, output int latency);
        @(posedge clk_core);
        #0.1;
        trn_tap_req   <= 1'b1;
        trn_tap_write <= write;
        trn_tap_addr  <= 9'(address);
        trn_tap_wdata <= data;
        latency = 0;
        do begin
            @(posedge clk_core);
            #0.1;
            latency++;
        end while (!trn_tap_ack && latency < 5000);
        read_data = trn_tap_rdata;
        trn_tap_req <= 1'b0;
        if (latency >= 5000) begin
            fail($sformatf("trainer tap access to %0d never answered", address));
        end
    endtask

    function automatic logic [15:0] tap_address(input int line, input int tap);
        return 16'(32'h1000 + 32'h800 * (line / 24) + 8 * (8 * (line % 24) + tap / 4) + 4 * ((tap % 4) / 2));
    endfunction

    function automatic logic [31:0] tap_pair(input int line, input int tap);
        return {config_words[TAP_BASE + 32 * line + tap + 1][15:0], config_words[TAP_BASE + 32 * line + tap][15:0]};
    endfunction

    // taps through the window, one half with two partial writes
    task automatic load_taps();
        logic [31:0] data;
        int latency;
        for (int line = 0; line < 48; line++) begin
            for (int tap = 0; tap < 32; tap += 2) begin
                if (line % 11 == 2) begin
                    window_access(1'b1, tap_address(line, tap), 32'hA5A5_5A5A, 4'b1111, data, latency);
                    window_access(1'b1, tap_address(line, tap), tap_pair(line, tap), 4'b0101, data, latency);
                    window_access(1'b1, tap_address(line, tap), tap_pair(line, tap), 4'b1010, data, latency);
                end else begin
                    window_access(1'b1, tap_address(line, tap), tap_pair(line, tap), 4'b1111, data, latency);
                end
                if (latency > 5) begin
                    fail($sformatf("tap window write took %0d cycles", latency));
                end
            end
        end
        for (int line = 0; line < 48; line += 5) begin
            for (int tap = 0; tap < 32; tap += 2) begin
                window_access(1'b0, tap_address(line, tap), '0, 4'b1111, data, latency);
                if (data != tap_pair(line, tap)) begin
                    fail($sformatf("tap window read line %0d tap %0d: %h, expected %h", line, tap, data, tap_pair(line, tap)));
                end
            end
        end
    endtask

    // expected ring word of a line from the accepted samples
    function automatic logic [31:0] ring_word(input int line, input int word);
        return {history[line][2 * word + 1], history[line][2 * word]};
    endfunction

    task automatic port_traffic();
        logic [31:0] data;
        logic [63:0] wide;
        logic [63:0] pattern;
        int latency;
        int line;
        int sample;
        int word;
        int held;

        // trainer and window reads of complete samples while the equalizer runs
        for (int access = 0; access < 60; access++) begin
            line = $urandom_range(47);
            sample = bench_round - 4 - $urandom_range(100);
            word = (sample % 128) / 2;
            if (access % 2 == 0) begin
                trainer_ring(line, word, data, latency);
            end else begin
                window_access(1'b0, 16'(32'hA000 + 32'h800 * (line / 8) + 4 * (64 * (line % 8) + word)), '0, 4'b1111, data, latency);
            end
            port_checks++;
            if (data != ring_word(line, word)) begin
                fail($sformatf("ring read line %0d word %0d: %h, expected %h", line, word, data, ring_word(line, word)));
            end
            if (latency > 7) begin
                fail($sformatf("ring read took %0d cycles", latency));
            end
        end

        // the word that the intake is writing is held off
        line = 40;
        @(posedge round_count[0]);
        @(negedge round_count[0]);
        held = int'(round_count[6:1]);
        trainer_ring(line, held, data, latency);
        if (latency <= 7) begin
            fail($sformatf("read of the word being written answered in %0d cycles", latency));
        end
        port_checks++;
        if (data != ring_word(line, held)) begin
            fail($sformatf("held read line %0d word %0d: %h, expected %h", line, held, data, ring_word(line, held)));
        end

        // trainer working words, read back through the window
        for (int address = 192; address < 256; address += 9) begin
            pattern = {$urandom, $urandom};
            trainer_tap(1'b1, 256 + address, pattern, wide, latency);
            window_access(1'b0, 16'(32'h1800 + 8 * address), '0, 4'b1111, data, latency);
            if (data != pattern[31:0]) begin
                fail($sformatf("tap word %0d low half %h, expected %h", address, data, pattern[31:0]));
            end
            window_access(1'b0, 16'(32'h1804 + 8 * address), '0, 4'b1111, data, latency);
            if (data != pattern[63:32]) begin
                fail($sformatf("tap word %0d high half %h, expected %h", address, data, pattern[63:32]));
            end
            window_access(1'b1, 16'(32'h1804 + 8 * address), 32'h1122_3344, 4'b0010, data, latency);
            pattern[47:40] = 8'h33;
            trainer_tap(1'b0, 256 + address, '0, wide, latency);
            port_checks++;
            if (wide != pattern) begin
                fail($sformatf("tap word %0d after a byte write %h, expected %h", address, wide, pattern));
            end
            if (latency > 5) begin
                fail($sformatf("trainer tap access took %0d cycles", latency));
            end
        end
    endtask

    // a commit between two line-symbols, rewriting one line's taps unchanged
    task automatic commit();
        logic [63:0] wide;
        int latency;
        int waited;
        @(posedge clk_core);
        #0.1;
        trn_commit_req <= 1'b1;
        waited = 0;
        do begin
            @(posedge clk_core);
            #0.1;
            waited++;
        end while (!trn_commit_grant && waited < 2000);
        if (!trn_commit_grant) begin
            fail("no commit grant");
        end
        granted_idle = 1'b1;
        port_checks++;
        for (int word = 0; word < 8; word++) begin
            trainer_tap(1'b0, 8 * 5 + word, '0, wide, latency);
            trainer_tap(1'b1, 8 * 5 + word, wide, wide, latency);
        end
        repeat (600) @(posedge clk_core);
        #0.1;
        trn_commit_req <= 1'b0;
        @(posedge clk_core);
        #0.1;
        granted_idle = 1'b0;
        @(posedge clk_core);
        #0.1;
        if (trn_commit_grant) begin
            fail("commit grant held after the request fell");
        end
    endtask

    // ring words written by software while the converter is in reset
    task automatic ring_writes();
        logic [31:0] data;
        int latency;
        wait (adc_reset_seen);
        repeat (4) @(posedge clk_core);
        #0.1;
        for (int word = 0; word < 6; word++) begin
            window_access(1'b1, 16'(32'hB000 + 4 * (100 + word)), 32'hC0DE_0000 + 32'(word), 4'b0001, data, latency);
        end
        for (int word = 0; word < 6; word++) begin
            if (word % 2 == 0) begin
                window_access(1'b0, 16'(32'hB000 + 4 * (100 + word)), '0, 4'b1111, data, latency);
            end else begin
                trainer_ring(16 + (100 + word) / 64, (100 + word) % 64, data, latency);
            end
            port_checks++;
            if (data != 32'hC0DE_0000 + 32'(word)) begin
                fail($sformatf("ring word %0d written in reset reads %h", 100 + word, data));
            end
        end
        if (!adc_reset_seen) begin
            fail("ring writes outlasted the converter reset");
        end
    endtask

    // run low and an offset write while a chosen line-symbol is in the equalizer, run high later
    int pause_count = -1;
    int resume_count = -1;

    task automatic pause();
        bit found;
        int written;
        do begin
            @(posedge clk_core);
            #0.1;
            found = eq_valid && eq_index == 6'd0 && eq_line == 6'(config_words[PAUSE_LINE])
                    && eq_symbol == 4'(config_words[PAUSE_SYMBOL]);
        end while (!found && drive_cycle < int'(config_words[DRIVE_LENGTH]));
        if (!found) begin
            fail($sformatf("line %0d symbol %0d never started", config_words[PAUSE_LINE], config_words[PAUSE_SYMBOL]));
            return;
        end
        repeat (int'(config_words[PAUSE_DELAY])) @(posedge clk_core);
        #0.1;
        cfg_run = 1'b0;
        pause_count = int'(round_count);
        @(posedge clk_core);
        #0.1;
        cfg_offsets[7 * config_words[PAUSE_LINE] +: 7] = config_words[PAUSE_OFFSET][6:0];
        written = core_cycle;
        if (current < 0 || window_line(current) != int'(config_words[PAUSE_LINE])) begin
            fail($sformatf("offset of line %0d written after its eq_done", config_words[PAUSE_LINE]));
        end else begin
            do begin
                @(posedge clk_core);
                #0.1;
            end while (!eq_done);
            $display("FIGURE front_pause_write_to_done %0d", core_cycle - written);
        end

        wait (drive_cycle >= int'(config_words[RESUME_AT]));
        @(posedge clk_core);
        #0.1;
        cfg_run = 1'b1;
        resume_count = int'(round_count);
        $display("FIGURE front_pause_rounds %0d to %0d", pause_count, resume_count);
    endtask

    // a window complete while run is low may be skipped instead of served
    function automatic bit skippable(input int window);
        return resume_count >= 0 && window_due(window) <= resume_count && !overrun_at(window, pause_count);
    endfunction

    // ring reads held off while rounds are slow and after a converter reset that no sample follows
    int valid_cycle = -1;

    always @(posedge clk_core) begin
        if (round_count_valid && valid_cycle < 0) begin
            valid_cycle = core_cycle;
        end
        if (!round_count_valid) begin
            valid_cycle = -1;
        end
    end

    // the word of round 20 waits until round 22 has begun, two rounds of about 1,500 cycles
    task automatic slow_read();
        logic [31:0] data;
        int latency;
        wait (round_count == 16'd20);
        window_access(1'b0, 16'hA028, '0, 4'b1111, data, latency);
        port_checks++;
        $display("FIGURE front_slow_round_latency %0d", latency);
        if (latency <= 2049 || latency > 4106 || data != ring_word(0, 10)) begin
            fail($sformatf("read of the word being written in slow rounds %h in %0d cycles, expected %h", data, latency, ring_word(0, 10)));
        end
    endtask

    task automatic quiet_reads();
        logic [31:0] window_data;
        logic [31:0] trainer_data;
        int window_latency;
        int window_answer;
        int trainer_answer;
        int waited;
        wait (adc_reset_seen);
        wait (!adc_reset_seen && valid_cycle >= 0);
        repeat (200) @(posedge clk_core);
        window_access(1'b0, 16'hA014, '0, 4'b1111, window_data, window_latency);
        port_checks++;
        if (window_latency > 8 || window_data != ring_word(0, 5)) begin
            fail($sformatf("ring 0 word 5 read %h in %0d cycles, expected %h", window_data, window_latency, ring_word(0, 5)));
        end

        // a window read and a trainer read of word 0 at once
        @(posedge clk_core);
        #0.1;
        win_req       <= 1'b1;
        win_write     <= 1'b0;
        win_addr      <= 16'hA000;
        win_strb      <= 4'b1111;
        trn_ring_req  <= 1'b1;
        trn_ring_line <= 6'd9;
        trn_ring_word <= 6'd0;
        window_answer = -1;
        trainer_answer = -1;
        waited = 0;
        do begin
            @(posedge clk_core);
            #0.1;
            waited++;
            if (win_ack) begin
                window_data = win_rdata;
                window_answer = core_cycle - valid_cycle;
                win_req <= 1'b0;
            end
            if (trn_ring_ack) begin
                trainer_data = trn_ring_data;
                trainer_answer = core_cycle - valid_cycle;
                trn_ring_req <= 1'b0;
            end
        end while ((window_answer < 0 || trainer_answer < 0) && waited < 5000);
        win_req <= 1'b0;
        trn_ring_req <= 1'b0;
        port_checks += 2;
        $display("FIGURE front_quiet_window_answer %0d", window_answer);
        $display("FIGURE front_quiet_trainer_answer %0d", trainer_answer);
        if (window_answer < 0 || trainer_answer < 0) begin
            fail($sformatf("held reads not answered in %0d cycles (window %0d, trainer %0d)", waited, window_answer, trainer_answer));
        end else begin
            if (window_data != ring_word(0, 0) || trainer_data != ring_word(9, 0)) begin
                fail($sformatf("held reads %h and %h, expected %h and %h", window_data, trainer_data, ring_word(0, 0), ring_word(9, 0)));
            end
            if (window_answer < 2048 || window_answer > 2058 || trainer_answer < 2048 || trainer_answer > 2058) begin
                fail($sformatf("held reads answered %0d and %0d cycles after round_count_valid rose", window_answer, trainer_answer));
            end
        end
    endtask

    // The ring reads run in their own process once the taps are loaded. Inlined into the fork of the
    // main process they make Verilator 5.046 write C++ that does not compile.
    bit quiet_done = 1'b0;

    initial begin
        wait (cfg_run);
        if (flag(QUIET_READS) != 0) begin
            slow_read();
            quiet_reads();
        end
        quiet_done = 1'b1;
    end

    logic [15:0] expected_gray;

    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "stream";
        end
        for (int slot = 0; slot < MAX_WINDOWS; slot++) begin
            served[slot] = 0;
            dropped[slot] = 0;
        end
        for (int line = 0; line < 48; line++) begin
            overruns_of_line[line] = 0;
            last_of_line[line] = -1;
            for (int slot = 0; slot < 16; slot++) begin
                window_of[0][line][slot] = -1;
                window_of[1][line][slot] = -1;
            end
        end
        config_words[WINDOW_COUNT] = 32'hFFFF_FFFF;
        $readmemh($sformatf("tests/cases/front/%s_config.hex", test), config_words);
        $readmemh($sformatf("tests/cases/front/%s_drive.hex", test), drive);
        $readmemh($sformatf("tests/cases/front/%s_windows.hex", test), window_words);
        if (config_words[WINDOW_COUNT] == 32'hFFFF_FFFF || config_words[WINDOW_COUNT] > MAX_WINDOWS) begin
            $display("BENCH FAIL: case %s could not be read", test);
            $finish;
        end
        for (int window = 0; window < int'(config_words[WINDOW_COUNT]); window++) begin
            window_of[window_epoch(window) % 2][window_line(window)][window_words[WINDOW_WORDS * window][19:16]] = window;
        end
        for (int line = 0; line < 48; line++) begin
            cfg_offsets[7 * line +: 7] = config_words[OFFSET_BASE + line][6:0];
        end
        $display("case %s, LANES %0d, %0d windows", test, LANES, config_words[WINDOW_COUNT]);

        // reset, then taps, then service
        #1000;
        rst_core_pin_n = 1'b1;
        rst_adc_pin_n = 1'b1;
        wait (smp_ready);
        if (dut.u_intake.round_q != 16'd0 || dut.u_intake.round_gray != 16'd0 || framing_count_gray != 8'd0) begin
            fail($sformatf("counts after the reset: round %0d, round code %h, framing code %h",
                           dut.u_intake.round_q, dut.u_intake.round_gray, framing_count_gray));
        end
        driving = 1'b1;
        load_taps();
        cfg_run = 1'b1;

        fork
            begin
                if (flag(PORT_TRAFFIC) != 0) begin
                    wait (drive_cycle >= int'(config_words[PORT_START]));
                    port_traffic();
                    wait (drive_cycle >= int'(config_words[COMMIT_AT]));
                    commit();
                end
            end
            begin
                if (flag(RING_WRITES) != 0) begin
                    ring_writes();
                end
            end
            begin
                if (flag(QUIET_READS) != 0) begin
                    wait (quiet_done);
                end
            end
            begin
                if (flag(PAUSE) != 0) begin
                    pause();
                end
            end
            begin
                wait (drive_cycle >= int'(config_words[DRIVE_LENGTH]));
            end
        join

        // let the last windows through
        repeat (20 * SYMBOL_CYCLES) @(posedge clk_core);
        #0.1;

        if (round_count != config_words[FINAL_COUNT][15:0] || !round_count_valid) begin
            fail($sformatf("round_count %0d, expected %0d", round_count, config_words[FINAL_COUNT]));
        end
        expected_gray = 16'(config_words[FRAMING] ^ (config_words[FRAMING] >> 1));
        if (framing_count_gray != expected_gray[7:0]) begin
            fail($sformatf("framing_count_gray %h, expected %h", framing_count_gray, expected_gray[7:0]));
        end
        if (flag(NO_OVERRUN) != 0 && overrun_count != 0) begin
            fail($sformatf("%0d overruns", overrun_count));
        end
        if (flag(SOME_OVERRUN) != 0 && overrun_count == 0) begin
            fail("no overrun");
        end
        if (flag(ACCOUNT_ALL) != 0) begin
            for (int line = 0; line < 48; line++) begin
                int missing;
                missing = 0;
                for (int window = 0; window < int'(config_words[WINDOW_COUNT]); window++) begin
                    if (window_line(window) == line && window_epoch(window) >= int'(config_words[CHECK_EPOCH]) && served[window] == 0
                        && !skippable(window)) begin
                        missing++;
                    end
                end
                if (config_words[CHECK_EPOCH] == 0 && missing != overruns_of_line[line]) begin
                    fail($sformatf("line %0d: %0d windows not served, %0d overruns", line, missing, overruns_of_line[line]));
                end
                if (config_words[CHECK_EPOCH] != 0 && missing != 0) begin
                    fail($sformatf("line %0d: %0d windows after the restart not served", line, missing));
                end
            end
        end
        $display("FIGURE front_served %0d", served_count);
        $display("FIGURE front_outputs_checked %0d", outputs_checked);
        $display("FIGURE front_port_checks %0d", port_checks);
        $display("FIGURE front_overruns %0d", overrun_count);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d misses", errors);
        end
        $finish;
    end

    // In the start state case the converter's reset synchronizer starts in reset and the intake's
    // counts at values of their own, so the reset reaches the counts without a falling edge. Setting
    // the synchronizer may give one edge, which is why the counts are set after it.
    initial begin
        if ($test$plusargs("test=start_state")) begin
            u_adc_reset.hold_meta = 1'b0;
            u_adc_reset.hold_q    = 1'b0;
            #0.001;
            dut.u_intake.round_q            = 16'd1000;
            dut.u_intake.round_gray         = 16'd1000 ^ 16'd500;
            dut.u_intake.framing_q          = 8'd93;
            dut.u_intake.framing_count_gray = 8'd93 ^ 8'd46;
        end
    end

    // watchdog
    initial begin
        #5ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
