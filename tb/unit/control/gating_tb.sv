`timescale 1ns/1ps

module gating_tb;

    localparam real CORE_HALF = 8.5106 / 2.0;

    localparam logic [1:0] OKAY   = 2'b00;

    int errors;
    int checks;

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

    // ports
    logic            axi_awvalid;
    logic            axi_awready;
    logic [15:0]     axi_awaddr;
    logic            axi_wvalid;
    logic            axi_wready;
    logic [31:0]     axi_wdata;
    logic [3:0]      axi_wstrb;
    logic            axi_bvalid;
    logic            axi_bready;
    logic [1:0]      axi_bresp;
    logic            axi_arvalid;
    logic            axi_arready;
    logic [15:0]     axi_araddr;
    logic            axi_rvalid;
    logic            axi_rready;
    logic [31:0]     axi_rdata;
    logic [1:0]      axi_rresp;
    logic            irq;
    logic [48*7-1:0] cfg_offsets;
    logic            cfg_run;
    logic            cfg_cancel;
    logic            cfg_adapt;
    logic [4:0]      cfg_mu_shift;
    logic [7:0]      cfg_tx_timeout;
    logic            overrun_pulse;
    logic            eq_symbol_pulse;
    logic            tx_error_pulse;
    logic            tone_symbol_pulse;
    logic            trn_ring_req;
    logic [5:0]      trn_ring_line;
    logic [5:0]      trn_ring_word;
    logic            trn_ring_ack;
    logic [31:0]     trn_ring_data;
    logic [15:0]     round_count;
    logic            trn_tap_req;
    logic            trn_tap_write;
    logic [8:0]      trn_tap_addr;
    logic [63:0]     trn_tap_wdata;
    logic            trn_tap_ack;
    logic [63:0]     trn_tap_rdata;
    logic            trn_commit_req;
    logic            trn_commit_grant;
    logic            front_win_req;
    logic            front_win_write;
    logic [15:0]     front_win_addr;
    logic [31:0]     front_win_wdata;
    logic [3:0]      front_win_strb;
    logic            front_win_ack;
    logic            back_win_req;
    logic            back_win_write;
    logic [15:0]     back_win_addr;
    logic [31:0]     back_win_wdata;
    logic [3:0]      back_win_strb;
    logic            back_win_ack;

    control dut (
        .clk_ctrl           (clk_ctrl),
        .ctrl_rst_n         (ctrl_rst_n),
        .ctrl_rst_sync_n    (ctrl_rst_sync_n),
        .core_reset_seen    (core_reset_seen),
        .adc_reset_seen     (1'b0),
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
        .framing_count_gray (8'd0),
        .cfg_run            (cfg_run),
        .cfg_offsets        (cfg_offsets),
        .cfg_cancel         (cfg_cancel),
        .cfg_adapt          (cfg_adapt),
        .cfg_mu_shift       (cfg_mu_shift),
        .cfg_tx_timeout     (cfg_tx_timeout),
        .overrun_pulse      (overrun_pulse),
        .overrun_line       (6'd5),
        .eq_symbol_pulse    (eq_symbol_pulse),
        .eq_symbol_cycles   (10'd529),
        .tx_error_pulse     (tx_error_pulse),
        .tone_symbol_pulse  (tone_symbol_pulse),
        .trn_ring_req       (trn_ring_req),
        .trn_ring_line      (trn_ring_line),
        .trn_ring_word      (trn_ring_word),
        .trn_ring_ack       (trn_ring_ack),
        .trn_ring_data      (trn_ring_data),
        .round_count        (round_count),
        .round_count_valid  (1'b1),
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
        .front_win_rdata    (32'h1234_5678),
        .back_win_req       (back_win_req),
        .back_win_write     (back_win_write),
        .back_win_addr      (back_win_addr),
        .back_win_wdata     (back_win_wdata),
        .back_win_strb      (back_win_strb),
        .back_win_ack       (back_win_ack),
        .back_win_rdata     (32'h9abc_def0)
    );

    // windows answer three cycles after the request
    logic [2:0] front_delay;
    logic [2:0] back_delay;

    always @(posedge clk_core) begin
        front_win_ack <= front_win_req && !front_win_ack && front_delay == 3'd2;
        front_delay   <= (front_win_req && !front_win_ack) ? front_delay + 3'd1 : 3'd0;
        back_win_ack  <= back_win_req && !back_win_ack && back_delay == 3'd2;
        back_delay    <= (back_win_req && !back_win_ack) ? back_delay + 3'd1 : 3'd0;
    end

    // trainer ports: random words a cycle after each request, and a round every 24 cycles
    int round_cycle;

    initial begin
        round_count = '0;
        round_cycle = 0;
    end

    always @(posedge clk_core) begin
        trn_ring_ack     <= trn_ring_req && !trn_ring_ack;
        trn_ring_data    <= $urandom;
        trn_tap_ack      <= trn_tap_req && !trn_tap_ack;
        trn_tap_rdata    <= {$urandom, $urandom};
        trn_commit_grant <= trn_commit_req;
        round_cycle      <= (round_cycle == 23) ? 0 : round_cycle + 1;
        if (round_cycle == 23) begin
            round_count <= round_count + 16'd1;
        end
    end

    // the energy sum at the cycle TRN_ENERGY takes it
    logic [31:0] energy_taken;

    always @(posedge clk_core) begin
        if (dut.u_trainer.state_q == 5'd13 && !dut.u_trainer.mac_busy
            && dut.u_trainer.iteration_q == dut.u_trainer.iterations_q) begin
            energy_taken <= dut.u_trainer.energy[36:5];
        end
    end

    // open cycles of each gate, counted at its own clock
    localparam int GATES = 8;

    string names [GATES] = '{"slave read", "register write", "bridge payload", "bridge read", "counters",
                             "trainer parameters", "trainer run", "trainer multiplier"};
    logic [GATES-1:0] enables;
    int               opened [GATES];

    assign enables = {dut.u_trainer.u_mac_gate.u_cell.GATE,
                      dut.u_trainer.u_run_gate.u_cell.GATE,
                      dut.u_trainer.u_parameter_gate.u_cell.GATE,
                      dut.u_counters.u_count_gate.u_cell.GATE,
                      dut.u_bridge.u_read_gate.u_cell.GATE,
                      dut.u_bridge.u_payload_gate.u_cell.GATE,
                      dut.u_registers.u_write_gate.u_cell.GATE,
                      dut.u_slave.u_read_gate.u_cell.GATE};

    always @(posedge clk_ctrl) begin
        for (int gate = 0; gate < 2; gate++) begin
            opened[gate] += int'(enables[gate]);
        end
    end

    always @(posedge clk_core) begin
        for (int gate = 2; gate < GATES; gate++) begin
            opened[gate] += int'(enables[gate]);
        end
    end

    task automatic clear_counts();
        for (int gate = 0; gate < GATES; gate++) begin
            opened[gate] = 0;
        end
    endtask

    // each gate's open cycles against the expected range
    task automatic expect_open(input string step, input int low [GATES], input int high [GATES]);
        for (int gate = 0; gate < GATES; gate++) begin
            check(opened[gate] >= low[gate] && opened[gate] <= high[gate],
                  $sformatf("%s: %s gate open for %0d cycles, expected %0d to %0d", step, names[gate], opened[gate],
                            low[gate], high[gate]));
        end
        clear_counts();
    endtask

    // AXI4-Lite master, driving just after a rising edge
    task automatic step_ctrl(input int count = 1);
        repeat (count) @(posedge clk_ctrl);
        #1;
    endtask

    task automatic step_core(input int count = 1);
        repeat (count) @(posedge clk_core);
        #1;
    endtask

    task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
        step_ctrl();
        axi_awvalid = 1'b1;
        axi_awaddr  = addr;
        axi_wvalid  = 1'b1;
        axi_wdata   = data;
        axi_wstrb   = 4'hf;
        do @(negedge clk_ctrl); while (!(axi_awready && axi_wready));
        step_ctrl();
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b1;
        do @(negedge clk_ctrl); while (!axi_bvalid);
        check(axi_bresp == expected, $sformatf("write %h answered %0d, expected %0d", addr, axi_bresp, expected));
        step_ctrl();
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected);
        step_ctrl();
        axi_arvalid = 1'b1;
        axi_araddr  = addr;
        do @(negedge clk_ctrl); while (!axi_arready);
        step_ctrl();
        axi_arvalid = 1'b0;
        axi_rready  = 1'b1;
        do @(negedge clk_ctrl); while (!axi_rvalid);
        check(axi_rresp == OKAY && (axi_rdata & mask) == expected,
              $sformatf("read %h gave %h with %0d, expected %h", addr, axi_rdata, axi_rresp, expected));
        step_ctrl();
        axi_rready = 1'b0;
    endtask

    task automatic pulse(ref logic line);
        step_core();
        line = 1'b1;
        step_core();
        line = 1'b0;
    endtask

    initial begin
        errors = 0;
        checks = 0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
        axi_awaddr = '0;
        axi_araddr = '0;
        axi_wdata = '0;
        axi_wstrb = '0;
        overrun_pulse = 1'b0;
        eq_symbol_pulse = 1'b0;
        tx_error_pulse = 1'b0;
        tone_symbol_pulse = 1'b0;
        rst_core_pin = 1'b0;
        rst_ctrl_pin = 1'b0;
        clear_counts();

        // reset from the start, which must load the reset values through the gates
        step_ctrl(20);
        rst_core_pin = 1'b1;
        rst_ctrl_pin = 1'b1;
        step_ctrl(8);
        check(cfg_run && cfg_cancel && cfg_adapt && cfg_mu_shift == 5'd12 && cfg_tx_timeout == 8'd32,
              "configuration outputs after reset");
        for (int line = 0; line < 48; line++) begin
            check(cfg_offsets[7*line +: 7] == 7'((68 * line) / 48), $sformatf("offset of line %0d after reset", line));
        end
        clear_counts();

        // idle: every gate stays closed
        step_core(2000);
        expect_open("idle", '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0});

        // each status pulse opens the counters for one cycle
        pulse(eq_symbol_pulse);
        pulse(tone_symbol_pulse);
        pulse(overrun_pulse);
        pulse(tx_error_pulse);
        step_core(10);
        expect_open("status pulses", '{0, 0, 0, 0, 4, 0, 0, 0}, '{0, 0, 0, 0, 4, 0, 0, 0});

        // a clk_ctrl register write opens the register file for one cycle, its read the response
        axi_write(16'h0008, 32'd7, OKAY);
        step_ctrl(4);
        check(cfg_mu_shift == 5'd7, "MU_SHIFT not written");
        expect_open("register write", '{0, 1, 0, 0, 0, 0, 0, 0}, '{0, 1, 0, 0, 0, 0, 0, 0});
        axi_read(16'h0008, 32'h1f, 32'd7);
        step_ctrl(4);
        expect_open("register read", '{1, 0, 0, 0, 0, 0, 0, 0}, '{1, 0, 0, 0, 0, 0, 0, 0});

        // an offset write
        axi_write(16'h0114, 32'd40, OKAY);
        step_ctrl(4);
        check(cfg_offsets[7*5 +: 7] == 7'd40, "OFFSET5 not written");
        expect_open("offset write", '{0, 1, 0, 0, 0, 0, 0, 0}, '{0, 1, 0, 0, 0, 0, 0, 0});

        // window accesses open the bridge only, and a read also the response
        axi_write(16'h1008, 32'h55aa_0001, OKAY);
        step_ctrl(4);
        expect_open("front window write", '{0, 0, 1, 1, 0, 0, 0, 0}, '{0, 0, 1, 1, 0, 0, 0, 0});
        axi_read(16'h2010, 32'hffff_ffff, 32'h9abc_def0);
        step_ctrl(4);
        expect_open("back window read", '{2, 0, 1, 1, 0, 0, 0, 0}, '{8, 0, 1, 1, 0, 0, 0, 0});

        // a core register read and a clearing write
        axi_read(16'h0210, 32'hffff, 32'd1);
        step_ctrl(4);
        expect_open("core register read", '{2, 0, 1, 1, 0, 0, 0, 0}, '{8, 0, 1, 1, 0, 0, 0, 0});
        axi_write(16'h0210, 32'd0, OKAY);
        step_ctrl(4);
        expect_open("counter clear", '{0, 0, 1, 1, 1, 0, 0, 0}, '{0, 0, 1, 1, 1, 0, 0, 0});
        axi_read(16'h0210, 32'hffff, 32'd0);
        clear_counts();

        // trainer parameters, and a start on a bad line that stops at once
        axi_write(16'h0304, 32'h0000_0032, OKAY);
        step_ctrl(4);
        expect_open("trainer configuration", '{0, 0, 1, 1, 0, 1, 1, 0}, '{0, 0, 1, 1, 0, 1, 1, 0});
        axi_write(16'h0300, 32'd1, OKAY);
        step_ctrl(4);
        expect_open("trainer start", '{0, 0, 1, 1, 1, 1, 2, 0}, '{0, 0, 1, 1, 1, 1, 2, 0});
        axi_read(16'h030c, 32'h7, 32'h4);
        clear_counts();

        // a run holds its gates open until a core reset stops it
        axi_write(16'h0304, 32'h0000_0003, OKAY);
        axi_write(16'h0300, 32'd1, OKAY);
        step_core(500);
        check(dut.u_trainer.busy_q, "trainer not running");
        check(opened[6] > 400 && opened[7] > 400, "trainer gates closed while it runs");
        rst_core_pin = 1'b0;
        step_ctrl(4);
        rst_core_pin = 1'b1;
        step_ctrl(8);
        clear_counts();

        // idle again after the core reset
        step_core(2000);
        expect_open("idle after the core reset", '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0});

        // a whole run without iterations on random words, then the gates close again
        axi_write(16'h0304, 32'h040a_0003, OKAY);
        axi_write(16'h0308, 32'h0000_0300, OKAY);
        axi_write(16'h0300, 32'd1, OKAY);
        do begin
            step_core();
        end while (dut.u_trainer.busy_q);
        clear_counts();
        step_core(1000);
        expect_open("after a run", '{0, 0, 0, 0, 1, 0, 1, 0}, '{0, 0, 0, 0, 1, 0, 1, 0});
        axi_read(16'h030c, 32'hffff, 32'h0002);
        axi_read(16'h0310, 32'hffff_ffff, energy_taken);
        check(energy_taken[31:16] != 0, $sformatf("energy sum %h too small to show the upper bits", energy_taken));
        $display("run ended at %0t with TRN_ENERGY %h", $time, energy_taken);

        $display("%0d checks, %0d errors", checks, errors);
        $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
