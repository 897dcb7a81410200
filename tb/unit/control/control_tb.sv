`timescale 1ns/1ps

module control_tb;

    localparam real CORE_HALF = 8.5106 / 2.0;
    localparam real ADC_HALF  = 28.3061 / 2.0;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    int errors;
    int checks;
    int cycle_count;
    string test_name;

    task automatic check(input logic condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    // clocks: clk_ctrl rises with every second rising edge of clk_core
    logic clk_core;
    logic clk_ctrl;
    logic clk_adc;

    initial begin
        clk_core = 1'b0;
        clk_ctrl = 1'b0;
        forever begin
            #(CORE_HALF);
            clk_core = 1'b1;
            clk_ctrl = ~clk_ctrl;
            #(CORE_HALF);
            clk_core = 1'b0;
        end
    end

    always @(posedge clk_core) begin
        cycle_count <= cycle_count + 1;
    end

    initial begin
        clk_adc = 1'b0;
        #3.1;
        forever #(ADC_HALF) clk_adc = ~clk_adc;
    end

    // resets as the top level builds them
    logic rst_core_pin;
    logic rst_ctrl_pin;
    logic core_rst_n;
    logic core_rst_sync_n;
    logic ctrl_rst_n;
    logic ctrl_rst_sync_n;
    logic ctrl_reset_seen;
    logic core_reset_seen;

    reset_sync u_core_reset (
        .clk         (clk_core),
        .rst_in_n    (rst_core_pin),
        .test_mode   (1'b0),
        .rst_async_n (core_rst_n),
        .rst_sync_n  (core_rst_sync_n)
    );

    reset_sync u_ctrl_reset (
        .clk         (clk_ctrl),
        .rst_in_n    (rst_ctrl_pin),
        .test_mode   (1'b0),
        .rst_async_n (ctrl_rst_n),
        .rst_sync_n  (ctrl_rst_sync_n)
    );

    sync_bit #(.RESET_VALUE(1'b1)) u_ctrl_to_core (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (~ctrl_rst_sync_n),
        .q     (ctrl_reset_seen)
    );

    sync_bit #(.RESET_VALUE(1'b1)) u_core_to_ctrl (
        .clk   (clk_ctrl),
        .rst_n (ctrl_rst_n),
        .d     (~core_rst_sync_n),
        .q     (core_reset_seen)
    );

    // converter reset state, driven by the tests with the arrival time of its path
    logic adc_reset_state;
    logic adc_reset_seen;

    sync_bit u_adc_to_ctrl (
        .clk   (clk_ctrl),
        .rst_n (1'b1),
        .d     (adc_reset_state),
        .q     (adc_reset_seen)
    );

    // AXI4-Lite
    logic        axi_awvalid;
    logic        axi_awready;
    logic [15:0] axi_awaddr;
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
    logic        axi_rvalid;
    logic        axi_rready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        irq;

    // configuration and status
    logic [7:0]      framing_count_gray;
    logic            cfg_run;
    logic [48*7-1:0] cfg_offsets;
    logic            cfg_cancel;
    logic            cfg_adapt;
    logic [4:0]      cfg_mu_shift;
    logic [7:0]      cfg_tx_timeout;
    logic            overrun_pulse;
    logic [5:0]      overrun_line;
    logic            eq_symbol_pulse;
    logic [9:0]      eq_symbol_cycles;
    logic            tx_error_pulse;
    logic            tone_symbol_pulse;

    // trainer ports
    logic        trn_ring_req;
    logic [5:0]  trn_ring_line;
    logic [5:0]  trn_ring_word;
    logic        trn_ring_ack;
    logic [31:0] trn_ring_data;
    logic [15:0] round_count;
    logic        round_count_valid;
    logic        trn_tap_req;
    logic        trn_tap_write;
    logic [8:0]  trn_tap_addr;
    logic [63:0] trn_tap_wdata;
    logic        trn_tap_ack;
    logic [63:0] trn_tap_rdata;
    logic        trn_commit_req;
    logic        trn_commit_grant;

    // windows
    logic        front_win_req;
    logic        front_win_write;
    logic [15:0] front_win_addr;
    logic [31:0] front_win_wdata;
    logic [3:0]  front_win_strb;
    logic        front_win_ack;
    logic [31:0] front_win_rdata;
    logic        back_win_req;
    logic        back_win_write;
    logic [15:0] back_win_addr;
    logic [31:0] back_win_wdata;
    logic [3:0]  back_win_strb;
    logic        back_win_ack;
    logic [31:0] back_win_rdata;

    control dut (
        .clk_ctrl           (clk_ctrl),
        .ctrl_rst_n         (ctrl_rst_n),
        .ctrl_rst_sync_n    (ctrl_rst_sync_n),
        .core_reset_seen    (core_reset_seen),
        .adc_reset_seen     (adc_reset_seen),
        .clk_core           (clk_core),
        .core_rst_sync_n    (core_rst_sync_n),
        .ctrl_reset_seen    (ctrl_reset_seen),
        .scan_en            (1'b0),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_awaddr         (axi_awaddr),
        .axi_awprot         (3'b000),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .axi_bresp          (axi_bresp),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_araddr         (axi_araddr),
        .axi_arprot         (3'b000),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .irq                (irq),
        .framing_count_gray (framing_count_gray),
        .cfg_run            (cfg_run),
        .cfg_offsets        (cfg_offsets),
        .cfg_cancel         (cfg_cancel),
        .cfg_adapt          (cfg_adapt),
        .cfg_mu_shift       (cfg_mu_shift),
        .cfg_tx_timeout     (cfg_tx_timeout),
        .overrun_pulse      (overrun_pulse),
        .overrun_line       (overrun_line),
        .eq_symbol_pulse    (eq_symbol_pulse),
        .eq_symbol_cycles   (eq_symbol_cycles),
        .tx_error_pulse     (tx_error_pulse),
        .tone_symbol_pulse  (tone_symbol_pulse),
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
        .front_win_req      (front_win_req),
        .front_win_write    (front_win_write),
        .front_win_addr     (front_win_addr),
        .front_win_wdata    (front_win_wdata),
        .front_win_strb     (front_win_strb),
        .front_win_ack      (front_win_ack),
        .front_win_rdata    (front_win_rdata),
        .back_win_req       (back_win_req),
        .back_win_write     (back_win_write),
        .back_win_addr      (back_win_addr),
        .back_win_wdata     (back_win_wdata),
        .back_win_strb      (back_win_strb),
        .back_win_ack       (back_win_ack),
        .back_win_rdata     (back_win_rdata)
    );

    // front end and back end stand-ins

    logic [63:0] tap_memory [2][256];
    logic [31:0] ring_memory [6][512];
    logic [31:0] back_memory [16384];
    int          max_delay;
    int          front_accesses;
    int          back_accesses;

    function automatic logic [63:0] strobe_mask(input logic [3:0] strb, input logic upper);
        logic [63:0] mask;
        mask = '0;
        for (int b = 0; b < 4; b++) begin
            if (strb[b]) begin
                mask[32*upper + 8*b +: 8] = 8'hff;
            end
        end
        return mask;
    endfunction

    // front window: taps and rings
    int          front_wait;
    logic        front_busy;
    logic        front_write_seen;
    logic [15:0] front_addr_seen;
    logic [31:0] front_wdata_seen;
    logic [3:0]  front_strb_seen;

    always @(posedge clk_core or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            front_win_ack <= 1'b0;
            front_busy    <= 1'b0;
        end else begin
            front_win_ack <= 1'b0;
            if (front_busy) begin
                check(front_win_req, "front window request dropped before its acknowledge");
                check(front_win_addr == front_addr_seen && front_win_write == front_write_seen
                      && (!front_write_seen || (front_win_wdata == front_wdata_seen && front_win_strb == front_strb_seen)),
                      "front window payload moved while held");
                if (front_wait == 0) begin
                    front_busy    <= 1'b0;
                    front_win_ack <= 1'b1;
                    front_accesses++;
                    if (front_addr_seen[15:12] == 4'h1) begin
                        logic [63:0] word;
                        logic [63:0] mask;
                        word = tap_memory[front_addr_seen[11]][front_addr_seen[10:3]];
                        front_win_rdata <= front_addr_seen[2] ? word[63:32] : word[31:0];
                        if (front_write_seen) begin
                            mask = strobe_mask(front_strb_seen, front_addr_seen[2]);
                            tap_memory[front_addr_seen[11]][front_addr_seen[10:3]] <= (word & ~mask) | ({2{front_wdata_seen}} & mask);
                        end
                    end else begin
                        logic [2:0]  ring;
                        logic [31:0] word32;
                        logic [31:0] mask32;
                        ring   = 3'((front_addr_seen - 16'hA000) >> 11);
                        word32 = ring_memory[ring][front_addr_seen[10:2]];
                        mask32 = strobe_mask(front_strb_seen, 1'b0)[31:0];
                        front_win_rdata <= word32;
                        if (front_write_seen) begin
                            ring_memory[ring][front_addr_seen[10:2]] <= (word32 & ~mask32) | (front_wdata_seen & mask32);
                        end
                    end
                end else begin
                    front_wait <= front_wait - 1;
                end
            end else if (front_win_req && !front_win_ack) begin
                front_busy       <= 1'b1;
                front_wait       <= $urandom_range(max_delay, 0);
                front_write_seen <= front_win_write;
                front_addr_seen  <= front_win_addr;
                front_wdata_seen <= front_win_wdata;
                front_strb_seen  <= front_win_strb;
                check(front_win_addr[15:12] == 4'h1 || (front_win_addr >= 16'hA000 && front_win_addr < 16'hD000),
                      $sformatf("front window request outside its ranges at %h", front_win_addr));
            end
        end
    end

    // back window: a plain word memory
    int          back_wait;
    logic        back_busy;
    logic        back_write_seen;
    logic [15:0] back_addr_seen;
    logic [31:0] back_wdata_seen;
    logic [3:0]  back_strb_seen;

    always @(posedge clk_core or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            back_win_ack <= 1'b0;
            back_busy    <= 1'b0;
        end else begin
            back_win_ack <= 1'b0;
            if (back_busy) begin
                check(back_win_req, "back window request dropped before its acknowledge");
                check(back_win_addr == back_addr_seen && back_win_write == back_write_seen,
                      "back window payload moved while held");
                if (back_wait == 0) begin
                    logic [31:0] mask32;
                    back_busy      <= 1'b0;
                    back_win_ack   <= 1'b1;
                    back_accesses++;
                    back_win_rdata <= back_memory[back_addr_seen[15:2]];
                    mask32 = strobe_mask(back_strb_seen, 1'b0)[31:0];
                    if (back_write_seen) begin
                        back_memory[back_addr_seen[15:2]] <= (back_memory[back_addr_seen[15:2]] & ~mask32) | (back_wdata_seen & mask32);
                    end
                end else begin
                    back_wait <= back_wait - 1;
                end
            end else if (back_win_req && !back_win_ack) begin
                back_busy       <= 1'b1;
                back_wait       <= $urandom_range(max_delay, 0);
                back_write_seen <= back_win_write;
                back_addr_seen  <= back_win_addr;
                back_wdata_seen <= back_win_wdata;
                back_strb_seen  <= back_win_strb;
                check((back_win_addr >= 16'h2000 && back_win_addr < 16'h2400) || (back_win_addr >= 16'h4000 && back_win_addr < 16'h7000)
                      || (back_win_addr >= 16'h8000 && back_win_addr < 16'h9800),
                      $sformatf("back window request outside its ranges at %h", back_win_addr));
            end
        end
    end

    // round count: one round every round_cycles
    int   round_cycles;
    int   round_phase;
    logic rounds_running;

    always @(posedge clk_core) begin
        if (rounds_running) begin
            if (round_phase + 1 >= round_cycles) begin
                round_phase <= 0;
                round_count <= round_count + 16'd1;
            end else begin
                round_phase <= round_phase + 1;
            end
        end
    end

    // training samples: the blocks of the current case, elsewhere a pattern that spoils any misplaced read
    logic [15:0] case_samples [512];
    int          grid_start;
    int          grid_blocks;
    int          grid_line;
    int          ring_reads;

    function automatic logic [15:0] sample_value(input int line, input int n);
        if (line == grid_line && n >= grid_start && n < grid_start + 64 * grid_blocks) begin
            return case_samples[n - grid_start];
        end
        return 16'(n * 7919 + line * 104729 + 12345);
    endfunction

    int   ring_wait;
    logic ring_busy;
    logic [5:0] ring_word_seen;
    logic [5:0] ring_line_seen;

    always @(posedge clk_core or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            trn_ring_ack <= 1'b0;
            ring_busy    <= 1'b0;
        end else begin
            trn_ring_ack <= 1'b0;
            if (ring_busy) begin
                check(trn_ring_req && trn_ring_word == ring_word_seen && trn_ring_line == ring_line_seen,
                      "ring request moved while held");
                if (ring_wait == 0) begin
                    int newest;
                    int n;
                    ring_busy <= 1'b0;
                    trn_ring_ack <= 1'b1;
                    ring_reads++;
                    // the sample now held by the word is the latest even n below the round count
                    newest = int'(round_count) - 1;
                    n = newest - ((newest - 2 * int'(ring_word_seen)) % 128 + 128) % 128;
                    check(n + 1 < int'(round_count), $sformatf("ring word %0d read before round %0d completed", ring_word_seen, n + 1));
                    check(n + 128 > int'(round_count) + 1, $sformatf("ring word %0d read with sample %0d about to be overwritten", ring_word_seen, n));
                    trn_ring_data <= {sample_value(ring_line_seen, n + 1), sample_value(ring_line_seen, n)};
                end else begin
                    ring_wait <= ring_wait - 1;
                end
            end else if (trn_ring_req && !trn_ring_ack) begin
                ring_busy      <= 1'b1;
                ring_wait      <= 2 + $urandom_range(max_delay, 0);
                ring_word_seen <= trn_ring_word;
                ring_line_seen <= trn_ring_line;
            end
        end
    end

    // trainer tap port and commit grant
    int          tap_wait;
    logic        tap_busy;
    logic        tap_write_seen;
    logic [8:0]  tap_addr_seen;
    logic [63:0] tap_wdata_seen;
    int          grant_wait;
    int          commit_words;
    int          tap_accesses;
    logic        last_tap_read;
    logic [8:0]  last_tap_addr;

    always @(posedge clk_core or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            trn_tap_ack      <= 1'b0;
            tap_busy         <= 1'b0;
            trn_commit_grant <= 1'b0;
            grant_wait       <= 0;
            last_tap_read    <= 1'b0;
        end else begin
            trn_tap_ack <= 1'b0;
            if (trn_commit_req && !trn_commit_grant) begin
                if (grant_wait == 0) begin
                    grant_wait <= 1 + $urandom_range(40, 0);
                end else if (grant_wait == 1) begin
                    trn_commit_grant <= 1'b1;
                    commit_words     <= 0;
                end else begin
                    grant_wait <= grant_wait - 1;
                end
            end
            if (!trn_commit_req) begin
                trn_commit_grant <= 1'b0;
                grant_wait       <= 0;
            end
            if (tap_busy) begin
                check(trn_tap_req && trn_tap_addr == tap_addr_seen && trn_tap_write == tap_write_seen
                      && (!tap_write_seen || trn_tap_wdata == tap_wdata_seen),
                      "trainer tap request moved while held");
                if (tap_wait == 0) begin
                    tap_busy      <= 1'b0;
                    trn_tap_ack   <= 1'b1;
                    tap_accesses++;
                    trn_tap_rdata <= tap_memory[tap_addr_seen[8]][tap_addr_seen[7:0]];
                    if (tap_write_seen) begin
                        tap_memory[tap_addr_seen[8]][tap_addr_seen[7:0]] <= tap_wdata_seen;
                    end
                end else begin
                    tap_wait <= tap_wait - 1;
                end
            end else if (trn_tap_req && !trn_tap_ack) begin
                tap_busy       <= 1'b1;
                tap_wait       <= 2 + $urandom_range(max_delay, 0);
                tap_write_seen <= trn_tap_write;
                tap_addr_seen  <= trn_tap_addr;
                tap_wdata_seen <= trn_tap_wdata;
                // A word register keeps its word until its operand moves on, and the two operands of a
                // step lie in different arrays, so the word just read is never fetched again at once.
                check(!(last_tap_read && !trn_tap_write && trn_tap_addr == last_tap_addr),
                      $sformatf("trainer fetched word %h again while its register holds it", trn_tap_addr));
                last_tap_read  <= !trn_tap_write;
                last_tap_addr  <= trn_tap_addr;
                if (trn_tap_addr[7:0] < 8'd192) begin
                    check(trn_commit_req && trn_commit_grant, $sformatf("trainer reached line word %h outside a commit", trn_tap_addr));
                    commit_words <= commit_words + 1;
                end
            end
        end
    end

    // AXI4-Lite master

    // drive just after a rising edge, sample at the falling edge before the next one
    task automatic step_ctrl(input int count = 1);
        repeat (count) @(posedge clk_ctrl);
        #1;
    endtask

    task automatic step_core(input int count = 1);
        repeat (count) @(posedge clk_core);
        #1;
    endtask

    task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp, input int order = 0);
        int gap;
        gap = $urandom_range(3, 1);
        step_ctrl();
        if (order != 2) begin
            axi_awvalid = 1'b1;
            axi_awaddr  = addr;
        end
        if (order != 1) begin
            axi_wvalid = 1'b1;
            axi_wdata  = data;
            axi_wstrb  = strb;
        end
        fork
            begin
                if (order == 2) begin
                    step_ctrl(gap);
                    axi_awvalid = 1'b1;
                    axi_awaddr  = addr;
                end
                do @(negedge clk_ctrl); while (!(axi_awvalid && axi_awready));
                step_ctrl();
                axi_awvalid = 1'b0;
            end
            begin
                if (order == 1) begin
                    step_ctrl(gap);
                    axi_wvalid = 1'b1;
                    axi_wdata  = data;
                    axi_wstrb  = strb;
                end
                do @(negedge clk_ctrl); while (!(axi_wvalid && axi_wready));
                step_ctrl();
                axi_wvalid = 1'b0;
            end
        join
        axi_bready = 1'b1;
        do @(negedge clk_ctrl); while (!axi_bvalid);
        resp = axi_bresp;
        step_ctrl();
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
        step_ctrl();
        axi_arvalid = 1'b1;
        axi_araddr  = addr;
        do @(negedge clk_ctrl); while (!axi_arready);
        step_ctrl();
        axi_arvalid = 1'b0;
        axi_rready  = 1'b1;
        do @(negedge clk_ctrl); while (!axi_rvalid);
        data = axi_rdata;
        resp = axi_rresp;
        step_ctrl();
        axi_rready = 1'b0;
    endtask

    task automatic write_ok(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf);
        logic [1:0] resp;
        axi_write(addr, data, strb, resp, $urandom_range(2, 0));
        check(resp == OKAY, $sformatf("write %h answered %0d", addr, resp));
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp = OKAY);
        logic [31:0] data;
        logic [1:0]  resp;
        axi_read(addr, data, resp);
        check(resp == expected_resp, $sformatf("read %h answered %0d, expected %0d", addr, resp, expected_resp));
        if (expected_resp == OKAY) begin
            check(data == expected, $sformatf("read %h gave %h, expected %h", addr, data, expected));
        end
    endtask

    task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected_resp,
                                input logic [3:0] strb = 4'hf);
        logic [1:0] resp;
        axi_write(addr, data, strb, resp, $urandom_range(2, 0));
        check(resp == expected_resp, $sformatf("write %h answered %0d, expected %0d", addr, resp, expected_resp));
    endtask

    // resets and status pulses

    task automatic reset_all();
        rst_core_pin = 1'b0;
        rst_ctrl_pin = 1'b0;
        step_ctrl(20);
        rst_core_pin = 1'b1;
        rst_ctrl_pin = 1'b1;
        step_ctrl(8);
    endtask

    task automatic pulse(ref logic signal_to_pulse, input int count);
        for (int i = 0; i < count; i++) begin
            step_core();
            signal_to_pulse = 1'b1;
            step_core();
            signal_to_pulse = 1'b0;
            repeat ($urandom_range(3, 0)) step_core();
        end
    endtask

    logic [7:0] framing_binary;
    logic       framing_skewed;

    always @(posedge clk_adc) begin
        if (!framing_skewed) begin
            framing_count_gray <= framing_binary ^ (framing_binary >> 1);
        end
    end

    // each side of the crossings between clk_ctrl and clk_core changes only at an edge of its own clock
    realtime ctrl_edge_time;
    realtime core_edge_time;
    logic    watch_crossings;

    always @(posedge clk_ctrl) begin
        ctrl_edge_time = $realtime;
    end

    always @(posedge clk_core) begin
        core_edge_time = $realtime;
    end

    always @(cfg_run, cfg_cancel, cfg_adapt, cfg_mu_shift, cfg_tx_timeout, cfg_offsets, dut.bridge_req, dut.framing_count) begin
        realtime changed;
        changed = $realtime;
        #0.001;
        if (watch_crossings) begin
            check(changed == ctrl_edge_time, $sformatf("a clk_ctrl signal read in clk_core changed at %0.3f ns, not at a clk_ctrl edge", changed));
        end
    end

    always @(dut.status, dut.bridge_busy, dut.bridge_done, dut.bridge_rdata) begin
        realtime changed;
        changed = $realtime;
        #0.001;
        if (watch_crossings) begin
            check(changed == core_edge_time, $sformatf("a clk_core signal read in clk_ctrl changed at %0.3f ns, not at a clk_core edge", changed));
        end
    end

    // the configuration registers' load and the crossing payload change only at clk_ctrl edges
    always @(dut.reg_write_taken, dut.reg_write, dut.reg_addr, dut.reg_wdata, dut.reg_strb,
             dut.bridge_write, dut.bridge_target, dut.bridge_addr, dut.bridge_wdata, dut.bridge_strb) begin
        realtime changed;
        changed = $realtime;
        #0.001;
        if (watch_crossings) begin
            check(changed == ctrl_edge_time, $sformatf("a configuration write or request payload changed at %0.3f ns, not at a clk_ctrl edge", changed));
        end
    end

    // the framing count as both domains read it holds only values that the count held
    logic       watch_framing;
    logic [7:0] framing_before;

    always @(negedge clk_core) begin
        if (watch_framing) begin
            check(dut.framing_count == framing_before || dut.framing_count == 8'd0,
                  $sformatf("framing count read as %0d during a converter reset from %0d", dut.framing_count, framing_before));
        end
    end

    // tests

    localparam logic [15:0] ID_ADDR        = 16'h0000;
    localparam logic [15:0] CONTROL_ADDR   = 16'h0004;
    localparam logic [15:0] MU_ADDR        = 16'h0008;
    localparam logic [15:0] TIMEOUT_ADDR   = 16'h000C;
    localparam logic [15:0] ENABLE_ADDR    = 16'h0010;
    localparam logic [15:0] FRAMING_ADDR   = 16'h0014;
    localparam logic [15:0] OFFSET_ADDR    = 16'h0100;
    localparam logic [15:0] STATUS_ADDR    = 16'h0200;
    localparam logic [15:0] OVERRUN_ADDR   = 16'h0204;
    localparam logic [15:0] LINE_ADDR      = 16'h0208;
    localparam logic [15:0] TX_ERROR_ADDR  = 16'h020C;
    localparam logic [15:0] EQ_COUNT_ADDR  = 16'h0210;
    localparam logic [15:0] TONE_COUNT_ADDR = 16'h0214;
    localparam logic [15:0] CYCLES_ADDR    = 16'h0218;
    localparam logic [15:0] TRN_CONTROL_ADDR = 16'h0300;
    localparam logic [15:0] TRN_CONFIG_ADDR  = 16'h0304;
    localparam logic [15:0] TRN_STEP_ADDR    = 16'h0308;
    localparam logic [15:0] TRN_STATUS_ADDR  = 16'h030C;
    localparam logic [15:0] TRN_ENERGY_ADDR  = 16'h0310;

    task automatic test_registers();
        logic [31:0] data;
        logic [1:0]  resp;

        // reset values
        expect_read(ID_ADDR, 32'h5445_5131);
        expect_read(CONTROL_ADDR, 32'h7);
        expect_read(MU_ADDR, 32'd12);
        expect_read(TIMEOUT_ADDR, 32'd32);
        expect_read(ENABLE_ADDR, 32'd0);
        check(cfg_run && cfg_cancel && cfg_adapt && cfg_mu_shift == 5'd12 && cfg_tx_timeout == 8'd32, "configuration outputs after reset");
        for (int line = 0; line < 48; line++) begin
            expect_read(OFFSET_ADDR + 16'(4 * line), 32'((68 * line) / 48));
            check(cfg_offsets[7*line +: 7] == 7'((68 * line) / 48), $sformatf("cfg_offsets of line %0d after reset", line));
        end
        expect_read(STATUS_ADDR, 32'd0);
        expect_read(OVERRUN_ADDR, 32'd0);
        expect_read(LINE_ADDR, 32'd0);
        expect_read(TX_ERROR_ADDR, 32'd0);
        expect_read(EQ_COUNT_ADDR, 32'd0);
        expect_read(TONE_COUNT_ADDR, 32'd0);
        expect_read(CYCLES_ADDR, 32'd0);
        expect_read(TRN_CONTROL_ADDR, 32'd0);
        expect_read(TRN_CONFIG_ADDR, 32'd0);
        expect_read(TRN_STEP_ADDR, 32'd0);
        expect_read(TRN_STATUS_ADDR, 32'd0);
        expect_read(TRN_ENERGY_ADDR, 32'd0);

        // read and write, fields only
        write_ok(CONTROL_ADDR, 32'hffff_fffa);
        expect_read(CONTROL_ADDR, 32'h2);
        check(!cfg_run && cfg_cancel && !cfg_adapt, "CONTROL fields reach cfg_run, cfg_cancel and cfg_adapt");
        write_ok(CONTROL_ADDR, 32'h5);
        check(cfg_run && !cfg_cancel && cfg_adapt, "CONTROL fields reach the outputs");
        write_ok(MU_ADDR, 32'hffff_ff35);
        expect_read(MU_ADDR, 32'h15);
        check(cfg_mu_shift == 5'h15, "cfg_mu_shift follows MU_SHIFT");
        write_ok(TIMEOUT_ADDR, 32'h1234_56a7);
        expect_read(TIMEOUT_ADDR, 32'ha7);
        check(cfg_tx_timeout == 8'ha7, "cfg_tx_timeout follows TX_TIMEOUT");
        write_ok(ENABLE_ADDR, 32'hf9);
        expect_read(ENABLE_ADDR, 32'h9);

        // strobes: byte 0 holds every field
        write_ok(MU_ADDR, 32'h3, 4'b1110);
        expect_read(MU_ADDR, 32'h15);
        write_ok(MU_ADDR, 32'h3, 4'b0001);
        expect_read(MU_ADDR, 32'h3);

        // read-only registers ignore writes
        write_ok(ID_ADDR, 32'h0);
        expect_read(ID_ADDR, 32'h5445_5131);
        write_ok(FRAMING_ADDR, 32'hff);
        expect_read(FRAMING_ADDR, 32'h0);

        // offsets: every line, and values above 67 refused
        for (int line = 0; line < 48; line++) begin
            write_ok(OFFSET_ADDR + 16'(4 * line), 32'((line * 29 + 11) % 68));
        end
        for (int line = 0; line < 48; line++) begin
            expect_read(OFFSET_ADDR + 16'(4 * line), 32'((line * 29 + 11) % 68));
            check(cfg_offsets[7*line +: 7] == 7'((line * 29 + 11) % 68), $sformatf("cfg_offsets of line %0d", line));
        end
        expect_write(OFFSET_ADDR + 16'd12, 32'd68, SLVERR);
        expect_read(OFFSET_ADDR + 16'd12, 32'((3 * 29 + 11) % 68));
        expect_write(OFFSET_ADDR + 16'd12, 32'd127, SLVERR);
        expect_write(OFFSET_ADDR + 16'd12, 32'd67, OKAY);
        expect_read(OFFSET_ADDR + 16'd12, 32'd67);
        expect_write(OFFSET_ADDR + 16'd12, 32'h80, OKAY);
        expect_read(OFFSET_ADDR + 16'd12, 32'd0);
        expect_write(OFFSET_ADDR + 16'd12, 32'd100, OKAY, 4'b1110);
        expect_read(OFFSET_ADDR + 16'd12, 32'd0);

        // holes in the register page and in the map
        expect_read(16'h0018, 32'd0, DECERR);
        expect_read(16'h01C0, 32'd0, DECERR);
        expect_read(16'h00FC, 32'd0, DECERR);
        expect_read(16'h021C, 32'd0, DECERR);
        expect_read(16'h0314, 32'd0, DECERR);
        expect_read(16'h0400, 32'd0, DECERR);
        expect_read(16'h0F00, 32'd0, DECERR);
        expect_read(16'h2400, 32'd0, DECERR);
        expect_read(16'h3000, 32'd0, DECERR);
        expect_read(16'h7000, 32'd0, DECERR);
        expect_read(16'h9800, 32'd0, DECERR);
        expect_read(16'hD000, 32'd0, DECERR);
        expect_read(16'hF000, 32'd0, DECERR);
        expect_write(16'h7FFC, 32'd1, DECERR);
        expect_write(16'h0224, 32'd1, DECERR);
        check(front_accesses == 0 && back_accesses == 0, "no window access for an unmapped address");

        // bits 1 and 0 of the address are ignored
        expect_read(16'h0003, 32'h5445_5131);
        write_ok(16'h010E, 32'd44);
        expect_read(16'h010C, 32'd44);
    endtask

    task automatic test_transfers();
        logic [31:0] data;
        logic [1:0]  resp;

        // every order of address and data
        for (int order = 0; order < 3; order++) begin
            axi_write(MU_ADDR, 32'(order + 4), 4'hf, resp, order);
            check(resp == OKAY, "write in each order");
            expect_read(MU_ADDR, 32'(order + 4));
        end

        // ready outputs while no transfer is outstanding
        step_ctrl();
        check(axi_awready && axi_wready && axi_arready && !axi_bvalid && !axi_rvalid, "idle slave has its ready outputs high");

        // a read and a write of one address complete at the same edge: the write goes first
        for (int target = 0; target < 3; target++) begin
            logic [15:0] addr;
            logic [31:0] value;
            addr  = (target == 0) ? MU_ADDR : (target == 1 ? 16'h1800 : 16'h4010);
            value = (target == 0) ? 32'h1c : 32'hc0de_0000 + 32'(target);
            axi_awvalid = 1'b1;
            axi_awaddr  = addr;
            axi_wvalid  = 1'b1;
            axi_wdata   = value;
            axi_wstrb   = 4'hf;
            axi_arvalid = 1'b1;
            axi_araddr  = addr;
            @(negedge clk_ctrl);
            check(axi_awready && axi_wready && axi_arready, "all three handshakes in one cycle");
            step_ctrl();
            axi_awvalid = 1'b0;
            axi_wvalid  = 1'b0;
            axi_arvalid = 1'b0;
            axi_bready  = 1'b1;
            axi_rready  = 1'b1;
            fork
                begin
                    do @(negedge clk_ctrl); while (!axi_bvalid);
                    check(axi_bresp == OKAY, "write of the pair answered OKAY");
                end
                begin
                    do @(negedge clk_ctrl); while (!axi_rvalid);
                    check(axi_rresp == OKAY && axi_rdata == value, $sformatf("read of the pair gave %h, expected the written %h", axi_rdata, value));
                end
            join
            step_ctrl();
            axi_bready = 1'b0;
            axi_rready = 1'b0;
        end

        // a read complete before the write returns the old value
        write_ok(MU_ADDR, 32'h5);
        step_ctrl();
        axi_arvalid = 1'b1;
        axi_araddr  = MU_ADDR;
        step_ctrl();
        axi_arvalid = 1'b0;
        axi_awvalid = 1'b1;
        axi_awaddr  = MU_ADDR;
        axi_wvalid  = 1'b1;
        axi_wdata   = 32'h9;
        axi_wstrb   = 4'hf;
        step_ctrl();
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_rready  = 1'b1;
        axi_bready  = 1'b1;
        do @(negedge clk_ctrl); while (!axi_rvalid);
        check(axi_rdata == 32'h5, "a read complete first returns the old value");
        do @(negedge clk_ctrl); while (!axi_bvalid);
        step_ctrl();
        axi_rready = 1'b0;
        axi_bready = 1'b0;
        expect_read(MU_ADDR, 32'h9);

        // a response is held until taken, and no second write is accepted meanwhile
        step_ctrl();
        axi_awvalid = 1'b1;
        axi_awaddr  = TIMEOUT_ADDR;
        axi_wvalid  = 1'b1;
        axi_wdata   = 32'h11;
        axi_wstrb   = 4'hf;
        do @(negedge clk_ctrl); while (!(axi_awready && axi_wready));
        step_ctrl();
        axi_wdata = 32'h22;
        repeat (6) begin
            @(negedge clk_ctrl);
            check(!axi_awready && !axi_wready, "no write accepted while a response is pending");
        end
        check(axi_bvalid, "write response held");
        axi_bready = 1'b1;
        do @(negedge clk_ctrl); while (!(axi_awready && axi_wready));
        step_ctrl();
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        do @(negedge clk_ctrl); while (!axi_bvalid);
        step_ctrl();
        axi_bready = 1'b0;
        expect_read(TIMEOUT_ADDR, 32'h22);

        // read data held until taken
        step_ctrl();
        axi_arvalid = 1'b1;
        axi_araddr  = ID_ADDR;
        do @(negedge clk_ctrl); while (!axi_arready);
        step_ctrl();
        axi_arvalid = 1'b0;
        step_ctrl(5);
        check(axi_rvalid && axi_rdata == 32'h5445_5131 && !axi_arready, "read data held until taken");
        axi_rready = 1'b1;
        step_ctrl();
        axi_rready = 1'b0;
        check(!axi_rvalid, "read data taken");

        // control reset: ready outputs low at once and until after the release
        rst_ctrl_pin = 1'b0;
        #1;
        check(!axi_awready && !axi_wready && !axi_arready, "ready outputs fall with the control reset");
        repeat (12) begin
            step_ctrl();
            check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid, "no handshake during the control reset");
        end
        rst_ctrl_pin = 1'b1;
        repeat (2) begin
            step_ctrl();
            check(!axi_awready && !axi_arready, "ready outputs low until the reset is released inside");
        end
        step_ctrl(3);
        check(axi_awready && axi_wready && axi_arready, "ready outputs high after the control reset");
        expect_read(TIMEOUT_ADDR, 32'd32);
    endtask

    task automatic test_windows();
        logic [31:0] data;
        logic [1:0]  resp;

        // taps: 64-bit words, bit 2 selects the upper half, strobes mask bytes
        tap_memory[1][8'h42] = 64'h1111_2222_3333_4444;
        expect_read(16'h1000 + 16'h800 + 16'h42 * 8, 32'h3333_4444);
        expect_read(16'h1000 + 16'h800 + 16'h42 * 8 + 4, 32'h1111_2222);
        write_ok(16'h1000 + 16'h800 + 16'h42 * 8 + 4, 32'haabb_ccdd, 4'b0101);
        check(tap_memory[1][8'h42] == 64'h11bb_22dd_3333_4444, "tap window write with strobes");
        expect_read(16'h1000 + 16'h800 + 16'h42 * 8 + 4, 32'h11bb_22dd);
        for (int i = 0; i < 20; i++) begin
            logic [15:0] addr;
            logic [31:0] value;
            addr  = 16'h1000 + 16'($urandom_range(1023, 0) * 4);
            value = $urandom;
            write_ok(addr, value);
            expect_read(addr, value);
        end

        // rings, FFT buffers, weights and previous tones
        write_ok(16'hA000, 32'h0102_0304);
        check(ring_memory[0][0] == 32'h0102_0304, "ring window reaches ring 0 word 0");
        write_ok(16'hCFFC, 32'h0506_0708);
        check(ring_memory[5][511] == 32'h0506_0708, "ring window reaches ring 5 word 511");
        expect_read(16'hCFFC, 32'h0506_0708);
        foreach (back_memory[i]) begin
            back_memory[i] = 32'hdead_0000 + 32'(i);
        end
        expect_read(16'h2000, 32'hdead_0000 + 32'(16'h2000 >> 2));
        expect_read(16'h23FC, 32'hdead_0000 + 32'(16'h23FC >> 2));
        expect_read(16'h4000, 32'hdead_0000 + 32'(16'h4000 >> 2));
        expect_read(16'h6FFC, 32'hdead_0000 + 32'(16'h6FFC >> 2));
        expect_read(16'h8000, 32'hdead_0000 + 32'(16'h8000 >> 2));
        expect_read(16'h97FC, 32'hdead_0000 + 32'(16'h97FC >> 2));
        write_ok(16'h5554, 32'h1234_5678, 4'b0011);
        check(back_memory[16'h5554 >> 2] == 32'hdead_5678, "back window write with strobes");

        // core in reset: SLVERR at once, with no request to a unit
        front_accesses = 0;
        back_accesses = 0;
        rst_core_pin = 1'b0;
        step_ctrl(6);
        expect_read(16'h1000, 32'd0, SLVERR);
        expect_write(16'h4000, 32'd0, SLVERR);
        expect_read(STATUS_ADDR, 32'd0, SLVERR);
        expect_write(TRN_CONFIG_ADDR, 32'd1, SLVERR);
        expect_read(CONTROL_ADDR, 32'h7);
        expect_read(16'h7000, 32'd0, DECERR);
        check(front_accesses == 0 && back_accesses == 0, "no window access while the core is in reset");
        rst_core_pin = 1'b1;
        step_ctrl(6);
        expect_read(16'h4000, 32'hdead_0000 + 32'(16'h4000 >> 2));

        // core reset while a window access waits: SLVERR
        max_delay = 200;
        fork
            begin
                expect_read(16'h4004, 32'd0, SLVERR);
            end
            begin
                step_ctrl(6);
                rst_core_pin = 1'b0;
                step_ctrl(20);
                rst_core_pin = 1'b1;
            end
        join
        max_delay = 4;
        step_ctrl(6);
        expect_read(16'h4004, 32'hdead_0000 + 32'(16'h4004 >> 2));

        // control reset in each cycle of a window write: never a partial or late access
        for (int offset = 0; offset < 10; offset++) begin
            int accesses_before;
            accesses_before = back_accesses;
            back_memory[16'h8100 >> 2] = 32'h0;
            step_ctrl();
            fork
                begin
                    axi_awvalid = 1'b1;
                    axi_awaddr  = 16'h8100;
                    axi_wvalid  = 1'b1;
                    axi_wdata   = 32'h5a5a_0000 + 32'(offset);
                    axi_wstrb   = 4'hf;
                    do @(negedge clk_ctrl); while (!(axi_awready && axi_wready) && rst_ctrl_pin);
                    step_ctrl();
                    axi_awvalid = 1'b0;
                    axi_wvalid  = 1'b0;
                end
                begin
                    step_core(offset + 1);
                    rst_ctrl_pin = 1'b0;
                end
            join
            axi_awvalid = 1'b0;
            axi_wvalid  = 1'b0;
            step_ctrl(16);
            check(back_memory[16'h8100 >> 2] == 32'h0 || back_memory[16'h8100 >> 2] == 32'h5a5a_0000 + 32'(offset),
                  "a control reset leaves the word old or fully written");
            check(back_accesses - accesses_before <= 1, "at most one access for one write");
            rst_ctrl_pin = 1'b1;
            step_ctrl(6);
            check(back_accesses - accesses_before <= 1, "no access after the control reset for a dropped write");
            expect_read(16'h8104, 32'hdead_0000 + 32'(16'h8104 >> 2));
        end
    endtask

    task automatic test_counters();
        logic [31:0] data;

        pulse(overrun_pulse, 5);
        pulse(tx_error_pulse, 3);
        pulse(tone_symbol_pulse, 7);
        expect_read(OVERRUN_ADDR, 32'd5);
        expect_read(TX_ERROR_ADDR, 32'd3);
        expect_read(TONE_COUNT_ADDR, 32'd7);
        expect_read(STATUS_ADDR, 32'h5);
        check(!irq, "no interrupt while nothing is enabled");

        // line-symbols and the largest cycle count
        for (int i = 0; i < 6; i++) begin
            step_core();
            eq_symbol_cycles = 10'(300 + 37 * ((i * 3) % 5));
            eq_symbol_pulse  = 1'b1;
            step_core();
            eq_symbol_pulse  = 1'b0;
            eq_symbol_cycles = 10'd1023;
        end
        expect_read(EQ_COUNT_ADDR, 32'd6);
        expect_read(CYCLES_ADDR, 32'd448);

        // overrun line, W1C, interrupt
        step_core();
        overrun_line  = 6'd41;
        overrun_pulse = 1'b1;
        step_core();
        overrun_pulse = 1'b0;
        overrun_line  = 6'd3;
        expect_read(LINE_ADDR, 32'd41);
        write_ok(ENABLE_ADDR, 32'h4);
        step_ctrl(2);
        check(irq, "interrupt from TX_ERROR when enabled");
        write_ok(STATUS_ADDR, 32'h4);
        expect_read(STATUS_ADDR, 32'h1);
        check(!irq, "interrupt falls when the bit is cleared");
        write_ok(ENABLE_ADDR, 32'h1);
        step_ctrl(2);
        check(irq, "interrupt from OVERRUN");
        write_ok(STATUS_ADDR, 32'h1, 4'b1110);
        expect_read(STATUS_ADDR, 32'h1);
        write_ok(STATUS_ADDR, 32'hffff_ffff);
        expect_read(STATUS_ADDR, 32'h0);
        check(!irq, "interrupt low after the clear");

        // clears, and an event in the clearing cycle
        write_ok(OVERRUN_ADDR, 32'd0, 4'b1000);
        expect_read(OVERRUN_ADDR, 32'd0);
        write_ok(TX_ERROR_ADDR, 32'd0, 4'b0000);
        expect_read(TX_ERROR_ADDR, 32'd3);
        write_ok(TX_ERROR_ADDR, 32'd0);
        write_ok(TONE_COUNT_ADDR, 32'd0);
        write_ok(EQ_COUNT_ADDR, 32'd0);
        write_ok(CYCLES_ADDR, 32'd0);
        expect_read(TX_ERROR_ADDR, 32'd0);
        expect_read(TONE_COUNT_ADDR, 32'd0);
        expect_read(EQ_COUNT_ADDR, 32'd0);
        expect_read(CYCLES_ADDR, 32'd0);
        fork
            write_ok(OVERRUN_ADDR, 32'd0);
            begin
                // pulses are registered on entry, so a pulse in the cycle that starts the access
                // reaches the counters together with the clear
                while (!(dut.u_bridge.start && dut.bridge_target == 2'd0)) step_core();
                overrun_pulse  = 1'b1;
                tx_error_pulse = 1'b1;
                step_core();
                overrun_pulse  = 1'b0;
                tx_error_pulse = 1'b0;
            end
        join
        expect_read(OVERRUN_ADDR, 32'd1);
        expect_read(TX_ERROR_ADDR, 32'd1);
        fork
            write_ok(STATUS_ADDR, 32'h1);
            begin
                while (!(dut.u_bridge.start && dut.bridge_target == 2'd0)) step_core();
                overrun_pulse = 1'b1;
                step_core();
                overrun_pulse = 1'b0;
            end
        join
        expect_read(STATUS_ADDR, 32'h5);
        fork
            write_ok(CYCLES_ADDR, 32'd0);
            begin
                while (!(dut.u_bridge.start && dut.bridge_target == 2'd0)) step_core();
                eq_symbol_cycles = 10'd17;
                eq_symbol_pulse  = 1'b1;
                step_core();
                eq_symbol_pulse  = 1'b0;
            end
        join
        expect_read(CYCLES_ADDR, 32'd17);

        // framing count from the converter domain
        write_ok(STATUS_ADDR, 32'hf);
        for (int i = 1; i <= 5; i++) begin
            @(posedge clk_adc);
            framing_binary <= 8'(i);
            step_ctrl(6);
        end
        expect_read(FRAMING_ADDR, 32'd5);
        expect_read(STATUS_ADDR, 32'h2);
        write_ok(STATUS_ADDR, 32'h2);
        @(posedge clk_adc);
        framing_binary <= 8'd0;
        step_ctrl(8);
        expect_read(FRAMING_ADDR, 32'd0);
        expect_read(STATUS_ADDR, 32'h0);
        @(posedge clk_adc);
        framing_binary <= 8'd1;
        step_ctrl(8);
        expect_read(STATUS_ADDR, 32'h2);
        write_ok(ENABLE_ADDR, 32'h2);
        step_ctrl(2);
        check(irq, "interrupt from FRAMING");

        // a control reset clears counters and status, keeps the framing count, stops counting meanwhile
        pulse(tone_symbol_pulse, 2);
        rst_ctrl_pin = 1'b0;
        step_ctrl(4);
        check(!irq, "interrupt low in the control reset");
        pulse(tone_symbol_pulse, 3);
        pulse(overrun_pulse, 2);
        rst_ctrl_pin = 1'b1;
        step_ctrl(8);
        expect_read(TONE_COUNT_ADDR, 32'd0);
        expect_read(OVERRUN_ADDR, 32'd0);
        expect_read(STATUS_ADDR, 32'd0);
        expect_read(FRAMING_ADDR, 32'd1);
        pulse(tone_symbol_pulse, 2);
        expect_read(TONE_COUNT_ADDR, 32'd2);

        // a core reset clears them too, the control registers stay
        write_ok(ENABLE_ADDR, 32'hf);
        pulse(tx_error_pulse, 1);
        step_ctrl(2);
        check(irq, "interrupt before the core reset");
        rst_core_pin = 1'b0;
        step_ctrl(6);
        check(!irq, "interrupt low in the core reset");
        rst_core_pin = 1'b1;
        step_ctrl(6);
        expect_read(TONE_COUNT_ADDR, 32'd0);
        expect_read(TX_ERROR_ADDR, 32'd0);
        expect_read(ENABLE_ADDR, 32'hf);
    endtask

    // configuration away from its reset values, and back
    localparam int RESET_LINES [4] = '{0, 7, 30, 47};

    task automatic set_configuration();
        write_ok(CONTROL_ADDR, 32'h0);
        write_ok(MU_ADDR, 32'd3);
        write_ok(TIMEOUT_ADDR, 32'd200);
        write_ok(ENABLE_ADDR, 32'h5);
        foreach (RESET_LINES[i]) begin
            write_ok(OFFSET_ADDR + 16'(4 * RESET_LINES[i]), 32'(67 - (68 * RESET_LINES[i]) / 48));
        end
        check(!cfg_run && !cfg_cancel && !cfg_adapt && cfg_mu_shift == 5'd3 && cfg_tx_timeout == 8'd200,
              "configuration written");
    endtask

    task automatic expect_configuration_reset();
        check(cfg_run && cfg_cancel && cfg_adapt && cfg_mu_shift == 5'd12 && cfg_tx_timeout == 8'd32,
              "configuration outputs after the control reset");
        for (int line = 0; line < 48; line++) begin
            check(cfg_offsets[7*line +: 7] == 7'((68 * line) / 48), $sformatf("cfg_offsets of line %0d after the control reset", line));
        end
        expect_read(ENABLE_ADDR, 32'd0);
    endtask

    // resets alone at points of a cycle away from the edges of the other domain's clock
    task automatic test_reset_timing();
        realtime control_delays [6] = '{0.5, 4.0, 8.0, 8.9, 12.5, 16.5};
        realtime core_delays [5]    = '{0.3, 2.0, 4.3, 6.5, 8.2};

        for (int i = 0; i <= 6; i++) begin
            set_configuration();
            @(posedge clk_ctrl);
            if (i == 6) begin
                // on the clk_core edge between two clk_ctrl edges
                @(posedge clk_core);
            end else begin
                #(control_delays[i]);
            end
            rst_ctrl_pin = 1'b0;
            step_ctrl(30);
            rst_ctrl_pin = 1'b1;
            step_ctrl(8);
            expect_configuration_reset();
        end

        write_ok(ENABLE_ADDR, 32'hf);
        for (int i = 0; i < 5; i++) begin
            pulse(tx_error_pulse, 1);
            pulse(overrun_pulse, 1);
            step_ctrl(2);
            check(irq, "interrupt before the core reset");
            @(posedge clk_core);
            #(core_delays[i]);
            rst_core_pin = 1'b0;
            step_ctrl(30);
            check(!irq, "interrupt low in the core reset");
            rst_core_pin = 1'b1;
            step_ctrl(8);
            expect_read(STATUS_ADDR, 32'd0);
            expect_read(ENABLE_ADDR, 32'hf);
        end
    endtask

    // A write that executes as rst_ctrl_n falls, with the pin at points of the cycle in which the write
    // is taken. The ports refuse transfers from the fall until the release.
    task automatic test_write_at_reset();
        realtime fall_delays [6] = '{0.5, 4.0, 8.5, 12.5, 16.5, 0.0};
        logic [15:0] addresses [3] = '{CONTROL_ADDR, TIMEOUT_ADDR, OFFSET_ADDR + 16'(4 * 5)};
        logic [31:0] values [3]    = '{32'h7, 32'd99, 32'd3};

        foreach (addresses[target]) begin
            foreach (fall_delays[point]) begin
                set_configuration();
                write_ok(OFFSET_ADDR + 16'(4 * 5), 32'd60);
                step_ctrl();
                axi_awvalid = 1'b1;
                axi_awaddr  = addresses[target];
                axi_wvalid  = 1'b1;
                axi_wdata   = values[target];
                axi_wstrb   = 4'hf;
                @(posedge dut.reg_write_taken);
                if (fall_delays[point] == 0.0) begin
                    // on the edge that executes the write
                    @(posedge clk_ctrl);
                end else begin
                    #(fall_delays[point]);
                end
                rst_ctrl_pin = 1'b0;
                #0.001;
                check(!axi_awready && !axi_wready && !axi_arready,
                      $sformatf("a ready high at the fall of rst_ctrl_n (register %h, %0.1f ns)", addresses[target], fall_delays[point]));
                axi_awvalid = 1'b0;
                axi_wvalid  = 1'b0;
                repeat (30) begin
                    @(negedge clk_ctrl);
                    check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid,
                          "a port handshake signal high in the control reset");
                end
                step_ctrl();
                rst_ctrl_pin = 1'b1;
                step_ctrl(8);
                expect_configuration_reset();
            end
        end
    endtask

    // A core register or window read still pending as rst_ctrl_n falls. The reset clears its request and
    // no response is given for it, so after the release the read port is free and the next read answers for itself.
    task automatic test_read_at_reset();
        realtime fall_delays [7] = '{0.5, 4.0, 8.5, 12.5, 16.5, 21.0, 38.0};
        logic [15:0] addresses [2] = '{TRN_CONFIG_ADDR, 16'h1008};

        tap_memory[0][1] = 64'h0bad_f00d_1234_5678;
        foreach (addresses[target]) begin
            foreach (fall_delays[point]) begin
                write_ok(TRN_CONFIG_ADDR, 32'h0102_0003);
                write_ok(TRN_STEP_ADDR, 32'h0000_0201);

                // the read is taken at a clk_ctrl edge, the pin falls after it
                step_ctrl();
                axi_arvalid = 1'b1;
                axi_araddr  = addresses[target];
                do @(negedge clk_ctrl); while (!axi_arready);
                @(posedge clk_ctrl);
                #(fall_delays[point]);
                rst_ctrl_pin = 1'b0;
                axi_arvalid  = 1'b0;
                repeat (30) @(negedge clk_ctrl);
                step_ctrl();
                rst_ctrl_pin = 1'b1;

                // no late response, and the read port takes the next address
                axi_rready = 1'b1;
                for (int cycle = 0; cycle < 40; cycle++) begin
                    @(negedge clk_ctrl);
                    check(!axi_rvalid, $sformatf("read of %h answered %0d cycles after the control reset (fall %0.1f ns after its handshake)",
                                                 addresses[target], cycle, fall_delays[point]));
                    if (cycle >= 8) begin
                        check(axi_arready, $sformatf("axi_arready low %0d cycles after the control reset (read of %h, fall %0.1f ns)",
                                                     cycle, addresses[target], fall_delays[point]));
                    end
                end
                step_ctrl();
                axi_rready = 1'b0;
                expect_read(TRN_STEP_ADDR, 32'h0000_0201);
                expect_read(16'h100C, 32'h0bad_f00d);
                expect_read(addresses[target], (target == 0) ? 32'h0102_0003 : 32'h1234_5678);
            end
        end
    endtask

    // A converter reset clears every bit of the framing count's Gray code at one clk_adc edge. Each bit and
    // the reset state reach clk_ctrl apart, within one clk_ctrl period as the constraints bound them.
    function automatic realtime arrival(input int order, input int index, input int count);
        case (order)
            0: return (index % 2 == 0) ? 0.2 : 16.8;
            1: return (index % 2 == 0) ? 16.8 : 0.2;
            2: return 0.2 + 16.6 * index / ((count > 1) ? count - 1 : 1);
            default: return 16.8 - 16.6 * index / ((count > 1) ? count - 1 : 1);
        endcase
    endfunction

    task automatic framing_reset_case(input logic [7:0] count, input realtime phase, input int order, input realtime reset_arrival);
        logic [7:0] gray;
        int         set_bits;
        int         index;

        @(posedge clk_adc);
        framing_binary <= count;
        step_ctrl(8);
        write_ok(STATUS_ADDR, 32'h2);
        expect_read(FRAMING_ADDR, 32'(count));
        expect_read(STATUS_ADDR, 32'h0);
        check(!irq, "interrupt low before the converter reset");

        gray = count ^ (count >> 1);
        set_bits = $countones(gray);
        framing_before = count;
        watch_framing = 1'b1;
        @(posedge clk_ctrl);
        #(phase);
        framing_skewed = 1'b1;
        framing_binary = 8'd0;
        index = 0;
        for (int b = 0; b < 8; b++) begin
            if (gray[b]) begin
                fork
                    automatic int      bit_index = b;
                    automatic realtime delay = arrival(order, index, set_bits);
                    begin
                        #(delay);
                        framing_count_gray[bit_index] = 1'b0;
                    end
                join_none
                index++;
            end
        end
        fork
            begin
                #(reset_arrival);
                adc_reset_state = 1'b1;
            end
        join_none
        #600;
        adc_reset_state = 1'b0;
        step_ctrl(10);
        watch_framing = 1'b0;
        framing_skewed = 1'b0;

        // only a return from 255 is a step of one
        expect_read(FRAMING_ADDR, 32'd0);
        expect_read(STATUS_ADDR, (count == 8'd255) ? 32'h2 : 32'h0);
        check(irq == (count == 8'd255), $sformatf("interrupt %0d after a converter reset from %0d", irq, count));
        write_ok(STATUS_ADDR, 32'h2);
    endtask

    task automatic test_framing_reset();
        logic [7:0] counts [5]  = '{8'd2, 8'd5, 8'd6, 8'd131, 8'd255};
        realtime    phases [3]  = '{1.0, 8.0, 15.5};
        realtime    resets [2]  = '{0.1, 16.9};

        write_ok(ENABLE_ADDR, 32'h2);
        foreach (counts[c]) begin
            foreach (phases[p]) begin
                for (int order = 0; order < 4; order++) begin
                    foreach (resets[r]) begin
                        framing_reset_case(counts[c], phases[p], order, resets[r]);
                    end
                end
            end
        end
    endtask

    // trainer vectors
    localparam int X_AT       = 8;
    localparam int SAMPLES_AT = 72;
    localparam int Y_AT       = 584;
    localparam int R_AT       = 648;
    localparam int H_AT       = 712;
    localparam int C_AT       = 776;
    localparam int TAPS_AT    = 872;
    localparam int LOWER_AT   = 904;

    logic [31:0] vectors [936];

    function automatic logic [15:0] memory_element(input int memory, input int word, input int element);
        return tap_memory[memory][word][16*element +: 16];
    endfunction

    task automatic wait_rounds_to_middle();
        while (round_count % 64 < 20 || round_count % 64 > 40) @(posedge clk_core);
    endtask

    task automatic run_case(input int index);
        string       path;
        int          line;
        int          blocks;
        int          mismatches;
        logic [31:0] data;
        logic [31:0] status_word;
        int          start_cycle;
        int          cycles;

        path = $sformatf("tests/cases/control/trainer_%0d.hex", index);
        for (int i = 0; i < 936; i++) begin
            vectors[i] = 32'hx;
        end
        $readmemh(path, vectors);
        check(vectors[935] !== 32'hx, $sformatf("vector file %s read whole", path));
        line   = int'(vectors[0]);
        blocks = 1 << vectors[1];

        // training symbol through the tap window, two samples a write
        for (int i = 0; i < 64; i += 2) begin
            write_ok(16'h1600 + 16'(2 * i), {vectors[X_AT + i + 1][15:0], vectors[X_AT + i][15:0]});
        end
        write_ok(TRN_CONFIG_ADDR, {3'b0, vectors[3][4:0], 1'b0, vectors[2][6:0], 5'b0, vectors[1][2:0], 2'b0, vectors[0][5:0]});
        write_ok(TRN_STEP_ADDR, {20'b0, vectors[4][3:0], vectors[5][7:0]});
        expect_read(TRN_CONFIG_ADDR, {3'b0, vectors[3][4:0], 1'b0, vectors[2][6:0], 5'b0, vectors[1][2:0], 2'b0, vectors[0][5:0]});

        // the block grid follows the round count at the start
        for (int i = 0; i < 64 * blocks; i++) begin
            case_samples[i] = vectors[SAMPLES_AT + i][15:0];
        end
        grid_line   = line;
        grid_blocks = blocks;
        wait_rounds_to_middle();
        grid_start = 64 * (int'(round_count) / 64 + 2);
        write_ok(TRN_CONTROL_ADDR, 32'h1);
        expect_read(TRN_STATUS_ADDR, 32'h1);

        // a second start and parameter writes are ignored while busy
        write_ok(TRN_CONTROL_ADDR, 32'h1);
        write_ok(TRN_CONFIG_ADDR, 32'h0);
        write_ok(TRN_STEP_ADDR, 32'h0);
        expect_read(TRN_CONFIG_ADDR, {3'b0, vectors[3][4:0], 1'b0, vectors[2][6:0], 5'b0, vectors[1][2:0], 2'b0, vectors[0][5:0]});

        // wait for the last block, then count the trainer's own cycles
        while (int'(round_count) < grid_start + 64 * blocks) @(posedge clk_core);
        start_cycle = cycle_count;
        do begin
            repeat (200) @(posedge clk_ctrl);
            axi_read(TRN_STATUS_ADDR, status_word, data[1:0]);
        end while (status_word[0] && cycle_count - start_cycle < 600000);
        cycles = cycle_count - start_cycle;
        $display("trainer case %0d: %0d clk_core cycles after the last block", index, cycles);
        check(status_word == {16'b0, vectors[5][7:0], 8'h02}, $sformatf("TRN_STATUS %h at the end", status_word));
        expect_read(TRN_ENERGY_ADDR, vectors[6]);
        expect_read(STATUS_ADDR, 32'h8);
        write_ok(STATUS_ADDR, 32'h8);
        check(commit_words == 8, $sformatf("commit made %0d accesses", commit_words));

        // working memory against the model
        mismatches = 0;
        for (int i = 0; i < 64; i++) begin
            mismatches += int'(memory_element(0, 208 + i / 4, i % 4) != vectors[Y_AT + i][15:0]);
            mismatches += int'(tap_memory[1][192 + i / 2][32*(i%2) +: 32] != vectors[R_AT + i]);
            mismatches += int'(memory_element(0, 224 + i / 4, i % 4) != vectors[H_AT + i][15:0]);
        end
        check(mismatches == 0, $sformatf("%0d mismatches in y, r and h", mismatches));
        if (mismatches != 0) begin
            for (int i = 0; i < 8; i++) begin
                $display("  y[%0d] %h expected %h", i, memory_element(0, 208 + i / 4, i % 4), vectors[Y_AT + i][15:0]);
            end
        end
        mismatches = 0;
        for (int i = 0; i < 96; i++) begin
            mismatches += int'(memory_element(1, 224 + i / 4, i % 4) != vectors[C_AT + i][15:0]);
        end
        check(mismatches == 0, $sformatf("%0d mismatches in c", mismatches));
        mismatches = 0;
        for (int t = 0; t < 32; t++) begin
            mismatches += int'(memory_element(0, 240 + t / 4, t % 4) != vectors[TAPS_AT + t][15:0]);
            mismatches += int'(memory_element(0, 248 + t / 4, t % 4) != vectors[LOWER_AT + t][15:0]);
        end
        check(mismatches == 0, $sformatf("%0d mismatches in w and v", mismatches));

        // committed taps, read back through the tap window
        mismatches = 0;
        for (int t = 0; t < 32; t += 2) begin
            logic [15:0] addr;
            addr = 16'h1000 + 16'(line / 24) * 16'h800 + 16'(line % 24) * 16'd64 + 16'(2 * t);
            axi_read(addr, data, status_word[1:0]);
            mismatches += int'(data != {vectors[TAPS_AT + t + 1][15:0], vectors[TAPS_AT + t][15:0]});
        end
        check(mismatches == 0, $sformatf("%0d mismatches in the committed taps of line %0d", mismatches, line));
    endtask

    task automatic test_trainer();
        int neighbours;
        round_cycles = 24;
        rounds_running = 1'b1;
        // lines next to the trained ones keep their taps
        for (int w = 0; w < 192; w++) begin
            tap_memory[0][w] = {16'(w), 16'h5555, 16'(w), 16'haaaa};
            tap_memory[1][w] = {16'(w), 16'h6666, 16'(w), 16'hbbbb};
        end
        for (int index = 0; index < 5; index++) begin
            max_delay = (index % 2 == 0) ? 0 : 6;
            run_case(index);
        end
        neighbours = 0;
        for (int w = 0; w < 192; w++) begin
            if (w / 8 != 5 && w / 8 != 23) begin
                neighbours += int'(tap_memory[0][w] != {16'(w), 16'h5555, 16'(w), 16'haaaa});
            end
            if (w / 8 != 6 && w / 8 != 0 && w / 8 != 23) begin
                neighbours += int'(tap_memory[1][w] != {16'(w), 16'h6666, 16'(w), 16'hbbbb});
            end
        end
        check(neighbours == 0, $sformatf("%0d tap words of other lines changed", neighbours));

        // a line above 47 stops at once with ERROR
        write_ok(TRN_CONFIG_ADDR, 32'd48);
        write_ok(TRN_CONTROL_ADDR, 32'h1);
        expect_read(TRN_STATUS_ADDR, 32'h4);
        expect_read(STATUS_ADDR, 32'h8);
        write_ok(STATUS_ADDR, 32'h8);
    endtask

    task automatic test_trainer_error();
        logic [31:0] status_word;
        logic [1:0]  resp;
        round_cycles = 24;
        rounds_running = 1'b1;
        write_ok(ENABLE_ADDR, 32'h8);

        // the converter domain restarts while the trainer waits: the grid is lost
        write_ok(TRN_CONFIG_ADDR, 32'h0102_0003);
        write_ok(TRN_STEP_ADDR, 32'h0201);
        wait_rounds_to_middle();
        write_ok(TRN_CONTROL_ADDR, 32'h1);
        step_ctrl(200);
        expect_read(TRN_STATUS_ADDR, 32'h1);
        check(!irq, "no interrupt while the trainer waits");
        round_count_valid = 1'b0;
        rounds_running = 1'b0;
        step_ctrl(40);
        round_count = 16'd0;
        round_count_valid = 1'b1;
        rounds_running = 1'b1;
        step_ctrl(10);
        expect_read(TRN_STATUS_ADDR, 32'h4);
        check(irq, "interrupt from TRAINER_DONE after an error");
        write_ok(STATUS_ADDR, 32'h8);

        // the trainer waits for a valid round count before it sets its grid
        round_count_valid = 1'b0;
        write_ok(TRN_CONTROL_ADDR, 32'h1);
        step_ctrl(100);
        expect_read(TRN_STATUS_ADDR, 32'h1);
        round_count_valid = 1'b1;
        step_ctrl(100);
        expect_read(TRN_STATUS_ADDR, 32'h1);
        rst_core_pin = 1'b0;
        step_ctrl(10);
        rst_core_pin = 1'b1;
        step_ctrl(8);
        write_ok(TRN_CONFIG_ADDR, 32'h0102_0003);

        // slow answers push a block past its guard
        write_ok(TRN_CONTROL_ADDR, 32'h1);
        max_delay = 100;
        step_ctrl(5000);
        expect_read(TRN_STATUS_ADDR, 32'h4);
        max_delay = 4;

        // a core reset stops a run and clears the trainer's registers
        write_ok(TRN_CONFIG_ADDR, 32'h0102_0003);
        write_ok(TRN_CONTROL_ADDR, 32'h1);
        step_ctrl(50);
        rst_core_pin = 1'b0;
        step_ctrl(10);
        check(!trn_ring_req && !trn_tap_req && !trn_commit_req, "trainer requests low in the core reset");
        rst_core_pin = 1'b1;
        step_ctrl(8);
        expect_read(TRN_STATUS_ADDR, 32'h0);
        expect_read(TRN_CONFIG_ADDR, 32'h0);
    endtask


    initial begin
        errors = 0;
        checks = 0;
        max_delay = 4;
        front_accesses = 0;
        back_accesses = 0;
        ring_reads = 0;
        tap_accesses = 0;
        commit_words = 0;
        cycle_count = 0;
        round_count = 16'd100;
        round_count_valid = 1'b1;
        round_cycles = 24;
        round_phase = 0;
        rounds_running = 1'b0;
        grid_start = -100000;
        grid_blocks = 0;
        grid_line = -1;
        framing_binary = 8'd0;
        framing_count_gray = 8'd0;
        framing_skewed = 1'b0;
        framing_before = 8'd0;
        watch_framing = 1'b0;
        watch_crossings = 1'b0;
        adc_reset_state = 1'b0;
        overrun_pulse = 1'b0;
        overrun_line = 6'd0;
        eq_symbol_pulse = 1'b0;
        eq_symbol_cycles = 10'd0;
        tx_error_pulse = 1'b0;
        tone_symbol_pulse = 1'b0;
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b0;
        rst_core_pin = 1'b0;
        rst_ctrl_pin = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "registers";
        end
        reset_all();
        watch_crossings = 1'b1;
        case (test_name)
            "registers":     test_registers();
            "transfers":     test_transfers();
            "windows":       test_windows();
            "counters":      test_counters();
            "trainer":       test_trainer();
            "trainer_error": test_trainer_error();
            "reset_timing":  test_reset_timing();
            "framing_reset": test_framing_reset();
            "write_at_reset": test_write_at_reset();
            "read_at_reset": test_read_at_reset();
            default: check(1'b0, $sformatf("unknown test %s", test_name));
        endcase
        $display("%s: %0d checks, %0d errors", test_name, checks, errors);
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("ERROR watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
