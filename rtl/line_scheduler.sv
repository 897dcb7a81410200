module line_scheduler (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            adc_reset_seen,
    input  logic            cfg_run,
    input  logic [48*7-1:0] cfg_offsets,
    input  logic [15:0]     round_count,

    output logic            choice_valid,
    output logic [5:0]      choice_line,
    output logic [15:0]     choice_first,
    output logic [3:0]      choice_symbol,
    output logic            choice_follows,
    input  logic            start,
    input  logic            eq_idle,
    input  logic            eq_done,
    input  logic [5:0]      eq_line,

    input  logic            eq_overrun,
    input  logic [5:0]      eq_overrun_line,
    output logic            overrun_pulse,
    output logic [5:0]      overrun_line
);

    localparam int LINES  = 48;
    localparam int GROUP  = 8;
    localparam int GROUPS = LINES / GROUP;

    // per line: 68k modulo 2^16 without its two zero bits, the first-window flag, and whether the
    // pending window follows a line-symbol that reached eq_done
    logic [13:0] base_q    [LINES];
    logic        initial_q [LINES];
    logic        follows_q [LINES];

    logic [13:0] choice_base;

    // A start reaches the line state a cycle later, from registers, and the scan restarts with it, so
    // the start logic does not drive the registers of all 48 lines. The scan's action in the start
    // cycle itself stands, which is why a drop of the started window is not reported below.
    logic        start_q;
    logic [5:0]  started_line_q;
    logic [13:0] started_next_q;
    logic        adc_reset_q;
    logic        restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q     <= 1'b0;
            adc_reset_q <= 1'b1;
        end else begin
            start_q     <= start;
            adc_reset_q <= adc_reset_seen;
        end
    end

    // The gate opens for a choice while the equalizer is idle, which every start needs, so the
    // enable leaves out the start's terms from the back end and the trainer.
    logic started_clk;

    clock_gate u_started_gate (
        .clk         (clk),
        .enable      (choice_valid & eq_idle),
        .test_enable (scan_en),
        .gated_clk   (started_clk)
    );

    always_ff @(posedge started_clk) begin
        if (start) begin
            started_line_q <= choice_line;
            started_next_q <= choice_base + 14'd17;
        end
    end

    assign restart = start_q | adc_reset_q;

    // A line's base returns to zero only 16,384 symbols after a reset, long after round_count has
    // reached 2^15, so until then a zero base marks symbol 0. Its window lies before the data whenever
    // the offset is below 27, also after a lower offset is written, and the first-window state cannot
    // mark that, because it ends at the line's first pass without an overrun.
    logic early_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_q <= 1'b1;
        end else if (adc_reset_q) begin
            early_q <= 1'b1;
        end else if (round_count[15]) begin
            early_q <= 1'b0;
        end
    end

    // scan index
    logic [5:0] scan_line_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_line_q <= 6'd0;
        end else if (restart || scan_line_q == 6'(LINES - 1)) begin
            scan_line_q <= 6'd0;
        end else begin
            scan_line_q <= scan_line_q + 6'd1;
        end
    end

    // stage 1: line state and offset
    logic        s1_valid;
    logic [5:0]  s1_line;
    logic [13:0] s1_base;
    logic        s1_initial;
    logic [6:0]  s1_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= ~restart;
        end
    end

    always_ff @(posedge clk) begin
        s1_line    <= scan_line_q;
        s1_base    <= base_q[scan_line_q];
        s1_initial <= initial_q[scan_line_q];
        s1_offset  <= cfg_offsets[7*scan_line_q +: 7];
    end

    // stage 2: window bounds relative to 68k
    logic        s2_valid;
    logic [5:0]  s2_line;
    logic [13:0] s2_base;
    logic        s2_initial;
    logic        s2_before;
    logic [7:0]  s2_first_offset;
    logic [7:0]  s2_due_offset;
    logic [7:0]  s2_limit_offset;

    logic [7:0] s1_first_offset;

    assign s1_first_offset = 8'(s1_offset) - 8'd27;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid & ~restart;
        end
    end

    always_ff @(posedge clk) begin
        s2_line         <= s1_line;
        s2_base         <= s1_base;
        s2_initial      <= s1_initial;
        s2_before       <= early_q & (s1_base == 14'd0) & (s1_offset < 7'd27);
        s2_first_offset <= s1_first_offset;
        s2_due_offset   <= 8'(s1_offset) + 8'd68 + 8'(s1_offset[0]);
        s2_limit_offset <= {s1_first_offset[7:1], 1'b0} + 8'd128;
    end

    // stage 3: window bounds
    logic        s3_valid;
    logic [5:0]  s3_line;
    logic [13:0] s3_base;
    logic [13:0] s3_next;
    logic        s3_initial;
    logic        s3_before;
    logic [15:0] s3_first;
    logic [15:0] s3_due;
    logic [15:0] s3_limit;

    logic [15:0] s2_symbol_start;

    assign s2_symbol_start = {s2_base, 2'b00};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid & ~restart;
        end
    end

    always_ff @(posedge clk) begin
        s3_line    <= s2_line;
        s3_base    <= s2_base;
        s3_next    <= s2_base + 14'd17;
        s3_initial <= s2_initial;
        s3_before  <= s2_before;
        s3_first   <= s2_symbol_start + 16'($signed(s2_first_offset));
        s3_due     <= s2_symbol_start + 16'(s2_due_offset);
        s3_limit   <= s2_symbol_start + 16'(s2_limit_offset);
    end

    // stage 4: against the round count
    logic        s4_valid;
    logic [5:0]  s4_line;
    logic [13:0] s4_base;
    logic [13:0] s4_next;
    logic        s4_initial;
    logic        s4_before;
    logic [15:0] s4_first;
    logic        s4_complete;
    logic        s4_overrun;
    logic [4:0]  s4_age;

    // one count for the whole pass keeps windows of the same round in line order
    logic [15:0] pass_count_q;
    logic        pass_first;
    logic        pass_clk;

    assign pass_first = s2_line == 6'd0;

    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (pass_first),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
        pass_count_q <= round_count;
    end

    logic [15:0] s3_to_due;
    logic [15:0] s3_to_limit;

    assign s3_to_due   = pass_count_q - s3_due;
    assign s3_to_limit = pass_count_q - s3_limit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid & ~restart;
        end
    end

    // a complete window that is not overrun is 0 to 31 rounds past its completion
    always_ff @(posedge clk) begin
        s4_line     <= s3_line;
        s4_base     <= s3_base;
        s4_next     <= s3_next;
        s4_initial  <= s3_initial;
        s4_before   <= s3_before;
        s4_first    <= s3_first;
        s4_complete <= ~s3_to_due[15];
        s4_overrun  <= ~s3_to_limit[15];
        s4_age      <= s3_to_due[4:0];
    end

    // action
    logic skip;
    logic drop;
    logic candidate;
    logic advance;

    // windows lost while the core was in reset are passed over without a report
    logic stale;

    assign stale     = s4_initial & s4_overrun;
    assign skip      = s4_valid & ~restart & (s4_before | stale | (s4_complete & ~cfg_run));
    assign drop      = s4_valid & ~restart & ~s4_before & ~s4_initial & s4_overrun & cfg_run & ~eq_overrun;
    assign candidate = s4_valid & ~s4_before & s4_complete & ~s4_overrun & cfg_run;
    assign advance   = skip | drop;

    // best complete window of the pass, the one longest complete
    logic        best_valid_q;
    logic [5:0]  best_line_q;
    logic [13:0] best_base_q;
    logic [15:0] best_first_q;
    logic [4:0]  best_age_q;

    logic better;
    logic pass_end;

    assign better   = candidate & (~best_valid_q | (s4_age > best_age_q));
    assign pass_end = s4_valid & (s4_line == 6'(LINES - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid_q <= 1'b0;
        end else if (restart || pass_end) begin
            best_valid_q <= 1'b0;
        end else if (better) begin
            best_valid_q <= 1'b1;
        end
    end

    // The gate opens for every candidate, so the age comparison stays out of the enable.
    logic best_clk;

    clock_gate u_best_gate (
        .clk         (clk),
        .enable      (candidate),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk) begin
        if (better) begin
            best_line_q  <= s4_line;
            best_base_q  <= s4_base;
            best_first_q <= s4_first;
            best_age_q   <= s4_age;
        end
    end

    // choice at the end of each pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choice_valid <= 1'b0;
        end else if (restart) begin
            choice_valid <= 1'b0;
        end else if (pass_end) begin
            choice_valid <= better | best_valid_q;
        end else if (advance && s4_line == choice_line) begin
            choice_valid <= 1'b0;
        end
    end

    logic choice_clk;

    clock_gate u_choice_gate (
        .clk         (clk),
        .enable      (pass_end),
        .test_enable (scan_en),
        .gated_clk   (choice_clk)
    );

    always_ff @(posedge choice_clk) begin
        choice_line  <= better ? s4_line : best_line_q;
        choice_base  <= better ? s4_base : best_base_q;
        choice_first <= better ? s4_first : best_first_q;
    end

    assign choice_symbol  = choice_base[3:0];
    assign choice_follows = follows_q[choice_line];

    // line state, one write a cycle
    logic        write;
    logic [5:0]  write_line;
    logic [13:0] write_base;
    logic        write_initial;

    // a line leaves its first-window state at its first pass without an overrun
    logic settle;

    assign settle        = s4_valid & ~restart & s4_initial & ~s4_overrun & ~s4_before & ~advance;
    assign write         = start_q | advance | settle;
    assign write_line    = start_q ? started_line_q : s4_line;
    assign write_initial = ~start_q & advance & s4_initial & (s4_before | s4_overrun);

    always_comb begin
        if (start_q) begin
            write_base = started_next_q;
        end else if (advance) begin
            write_base = s4_next;
        end else begin
            write_base = s4_base;
        end
    end

    // The line-symbol in service leaves its line's next window pending, which the start writes. The
    // equalizer serves one line-symbol at a time, so one flag tells whether that line's state is
    // still the start's when the line-symbol reaches eq_done: a skip or drop of the next window
    // writes the state before then when a lowered offset completes that window early.
    logic in_service_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_service_q <= 1'b0;
        end else if (adc_reset_q) begin
            in_service_q <= 1'b0;
        end else if (start_q) begin
            in_service_q <= 1'b1;
        end else if (eq_done || (write && write_line == started_line_q)) begin
            in_service_q <= 1'b0;
        end
    end

    // Every write of a line's state comes from a start or from a stage 4 entry with one of these
    // conditions, so the group enables need not decode skips, drops and settles.
    logic touch;

    assign touch = s4_valid & (s4_before | s4_initial | s4_overrun | (s4_complete & ~cfg_run));

    // each group of lines is cleared from its own copy of the converter reset state
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic clear_q;
        logic line_enable;
        logic line_clk;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                clear_q <= 1'b1;
            end else begin
                clear_q <= adc_reset_seen;
            end
        end

        assign line_enable = clear_q
                           | (start_q & (started_line_q[5:3] == 3'(group)))
                           | (touch & (s4_line[5:3] == 3'(group)))
                           | (eq_done & (eq_line[5:3] == 3'(group)));

        clock_gate u_line_gate (
            .clk         (clk),
            .enable      (line_enable),
            .test_enable (scan_en),
            .gated_clk   (line_clk)
        );

        for (genvar member = 0; member < GROUP; member++) begin : g_line
            localparam int LINE = GROUP * group + member;

            // eq_done sets the flag only while the line's state is still the one that the
            // line-symbol's start wrote, so the pending window is the symbol after it.
            always_ff @(posedge line_clk or negedge rst_n) begin
                if (!rst_n) begin
                    base_q[LINE]    <= 14'd0;
                    initial_q[LINE] <= 1'b1;
                    follows_q[LINE] <= 1'b0;
                end else if (clear_q) begin
                    base_q[LINE]    <= 14'd0;
                    initial_q[LINE] <= 1'b1;
                    follows_q[LINE] <= 1'b0;
                end else if (write && write_line == 6'(LINE)) begin
                    base_q[LINE]    <= write_base;
                    initial_q[LINE] <= write_initial;
                    follows_q[LINE] <= 1'b0;
                end else if (eq_done && in_service_q && eq_line == 6'(LINE)) begin
                    follows_q[LINE] <= 1'b1;
                end
            end
        end
    end

    // overrun report, the equalizer's first
    // A drop of the window that the equalizer starts in the same cycle is not reported, because the
    // equalizer's own check reports it.
    logic reported_drop;

    assign reported_drop = drop & ~(start & (s4_line == choice_line));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_pulse <= 1'b0;
        end else begin
            overrun_pulse <= eq_overrun | reported_drop;
        end
    end

    logic overrun_clk;

    clock_gate u_overrun_gate (
        .clk         (clk),
        .enable      (eq_overrun | (s4_valid & s4_overrun)),
        .test_enable (scan_en),
        .gated_clk   (overrun_clk)
    );

    always_ff @(posedge overrun_clk) begin
        if (eq_overrun || reported_drop) begin
            overrun_line <= eq_overrun ? eq_overrun_line : s4_line;
        end
    end

endmodule
