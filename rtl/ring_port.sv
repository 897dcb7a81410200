module ring_port (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic [15:0]     round_count,
    input  logic            round_count_valid,

    // equalizer, never held off
    input  logic            eq_req,
    input  logic [2:0]      eq_ring,
    input  logic [8:0]      eq_addr,

    // trainer
    input  logic            trn_req,
    input  logic [5:0]      trn_line,
    input  logic [5:0]      trn_word,
    output logic            trn_ack,
    output logic [31:0]     trn_data,

    // memory window, rings at 0xA000 to 0xCFFF
    input  logic            win_req,
    input  logic            win_write,
    input  logic [15:0]     win_addr,
    input  logic [31:0]     win_wdata,
    output logic            win_ack,
    output logic [31:0]     win_rdata,

    // port B of the six rings
    output logic [5:0]      ring_data_select,
    output logic [5:0]      ring_req,
    output logic [5:0]      ring_write,
    output logic [6*9-1:0]  ring_addr,
    output logic [31:0]     ring_wdata,
    input  logic [5:0]      ring_rd_valid,
    input  logic [6*32-1:0] ring_rd_data,
    output logic [6*32-1:0] ring_stage
);

    // ring stage
    // A ring's output register changes only at a read, so its stage is clocked in the cycle after
    // one (rd_valid) and otherwise holds the same word.
    for (genvar ring = 0; ring < 6; ring++) begin : g_stage
        logic stage_clk;

        clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (ring_rd_valid[ring]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            ring_stage[32*ring +: 32] <= ring_rd_data[32*ring +: 32];
        end
    end

    // The window bridge sits far from the rings, so its request ends in registers here and reaches
    // the arbiter one cycle later. The copy of the request falls with win_ack, one cycle before the
    // bridge drops the held request, so an answered access is not issued again.
    logic        win_req_q;
    logic        win_write_q;
    logic [13:2] win_addr_q;
    logic [31:0] win_wdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_req_q <= 1'b0;
        end else begin
            win_req_q <= win_req & ~win_ack;
        end
    end

    always_ff @(posedge clk) begin
        if (win_req) begin
            win_write_q <= win_write;
            win_addr_q  <= win_addr[13:2];
            win_wdata_q <= win_wdata;
        end
    end

    // The ring hold-off lapses once round_count has stood still for 2,048 cycles, so that a converter
    // that sends no samples cannot hold an access, and every access behind it, for good. At the sample
    // rate round_count moves on within two rounds, or three after a framing error at line 0, wherever
    // the samples lie in their rounds. It steps by one, so bit 0 changes at every step, and a step
    // restores the hold-off in its own cycle.
    logic        count_bit_q;
    logic [11:0] count_age_q;
    logic        count_step;
    logic        count_moving;

    assign count_step = round_count[0] != count_bit_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_bit_q <= 1'b0;
            count_age_q <= '0;
        end else begin
            count_bit_q <= round_count[0];
            if (!round_count_valid || count_step) begin
                count_age_q <= '0;
            end else if (!count_age_q[11]) begin
                count_age_q <= count_age_q + 12'd1;
            end
        end
    end

    assign count_moving = round_count_valid & (~count_age_q[11] | count_step);

    // word that the intake may be writing in every line
    logic [2:0] win_ring;
    logic [8:0] win_word;
    logic [8:0] trn_addr;
    logic       win_held;
    logic       trn_held;

    // (win_addr[15:11] - 20) modulo 8, without an adder
    assign win_ring = {~win_addr_q[13], win_addr_q[12:11]};
    assign win_word = win_addr_q[10:2];
    assign trn_addr = {trn_line[2:0], trn_word};
    assign win_held = count_moving & (win_word[5:0] == round_count[6:1]);
    assign trn_held = count_moving & (trn_word == round_count[6:1]);

    // one access of each client at a time
    logic win_busy_q;
    logic trn_busy_q;
    logic win_pending;
    logic trn_pending;

    assign win_pending = win_req_q & ~win_busy_q & ~win_held;
    assign trn_pending = trn_req & ~trn_busy_q & ~trn_held;

    // equalizer first, then the window, then the trainer
    logic [5:0] eq_go;
    logic [5:0] win_here;
    logic [5:0] trn_here;
    logic [5:0] win_go;
    logic [5:0] trn_go;

    always_comb begin
        for (int ring = 0; ring < 6; ring++) begin
            eq_go[ring]    = eq_req & (eq_ring == 3'(ring));
            win_here[ring] = win_pending & (win_ring == 3'(ring));
            trn_here[ring] = trn_pending & (trn_line[5:3] == 3'(ring));
            win_go[ring]   = win_here[ring] & ~eq_go[ring];
            trn_go[ring]   = trn_here[ring] & ~eq_go[ring] & ~win_here[ring];
            ring_req[ring]   = eq_go[ring] | win_here[ring] | trn_here[ring];
            ring_write[ring] = win_go[ring] & win_write_q;
            ring_addr[9*ring +: 9] = eq_go[ring] ? eq_addr : (win_here[ring] ? win_word : trn_addr);
        end
    end

    assign ring_wdata = win_wdata_q;

    // window writes by ring, from registers, for the data gates of the ring wrappers
    logic win_open;

    assign win_open = win_req_q & ~win_busy_q;

    always_comb begin
        for (int ring = 0; ring < 6; ring++) begin
            ring_data_select[ring] = win_open & win_write_q & (win_ring == 3'(ring));
        end
    end

    // answers come from the ring stage five cycles after the request
    logic [4:1] win_tag_q;
    logic [4:1] trn_tag_q;
    logic [2:0] win_ring_q;
    logic [2:0] trn_ring_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_busy_q <= 1'b0;
            trn_busy_q <= 1'b0;
            win_tag_q  <= '0;
            trn_tag_q  <= '0;
            win_ack    <= 1'b0;
            trn_ack    <= 1'b0;
        end else begin
            win_tag_q <= {win_tag_q[3:1], |win_go};
            trn_tag_q <= {trn_tag_q[3:1], |trn_go};
            win_ack   <= win_tag_q[4];
            trn_ack   <= trn_tag_q[4];
            if (|win_go) begin
                win_busy_q <= 1'b1;
            end else if (win_ack) begin
                win_busy_q <= 1'b0;
            end
            if (|trn_go) begin
                trn_busy_q <= 1'b1;
            end else if (trn_ack) begin
                trn_busy_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (|trn_go) begin
            trn_ring_q <= trn_line[5:3];
        end
    end

    // answers, clocked from the issue of the access to its tag
    logic window_clk;
    logic trainer_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (win_open | win_tag_q[4]),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    clock_gate u_trainer_gate (
        .clk         (clk),
        .enable      (trn_tag_q[4]),
        .test_enable (scan_en),
        .gated_clk   (trainer_clk)
    );

    always_ff @(posedge window_clk) begin
        if (|win_go) begin
            win_ring_q <= win_ring;
        end
        if (win_tag_q[4]) begin
            win_rdata <= ring_stage[32*win_ring_q +: 32];
        end
    end

    always_ff @(posedge trainer_clk) begin
        trn_data <= ring_stage[32*trn_ring_q +: 32];
    end

endmodule
