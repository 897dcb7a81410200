module line_scheduler (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            adc_reset_seen,
    input  logic            cfg_run,
    input  logic [48*7-1:0] cfg_offsets,
    input  logic [15:0]     round_count,

    output logic            choice_valid,
    output logic [5:0]      choice_line,
    output logic [15:0]     choice_first,
    output logic [3:0]      choice_symbol,
    input  logic            start,

    input  logic            eq_overrun,
    input  logic [5:0]      eq_overrun_line,
    output logic            overrun_pulse,
    output logic [5:0]      overrun_line
);

    localparam int LINES = 48;

    // per line: 68k modulo 2^16 without its two zero bits, and the first-window flag
    logic [13:0] base_q    [LINES];
    logic        initial_q [LINES];

    logic [13:0] choice_base;

    // scan index
    logic       restart;
    logic [5:0] scan_line_q;

    assign restart = start | adc_reset_seen;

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

    // stage 2: window bounds
    logic        s2_valid;
    logic [5:0]  s2_line;
    logic [13:0] s2_base;
    logic [15:0] s2_first;
    logic [15:0] s2_due;
    logic        s2_before;
    logic        s2_initial;

    logic [15:0] s1_symbol_start;

    assign s1_symbol_start = {s1_base, 2'b00};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid & ~restart;
        end
    end

    always_ff @(posedge clk) begin
        s2_line   <= s1_line;
        s2_base   <= s1_base;
        s2_first  <= s1_symbol_start + 16'(s1_offset) - 16'd27;
        s2_due    <= s1_symbol_start + 16'(s1_offset) + 16'd68 + 16'(s1_offset[0]);
        s2_before  <= s1_initial & (s1_base == 14'd0) & (s1_offset < 7'd27);
        s2_initial <= s1_initial;
    end

    // stage 3: against the round count
    logic        s3_valid;
    logic [5:0]  s3_line;
    logic [13:0] s3_base;
    logic [15:0] s3_first;
    logic [15:0] s3_due;
    logic        s3_before;
    logic        s3_initial;
    logic        s3_complete;
    logic        s3_overrun;

    // one count for the whole pass keeps windows of the same round in line order
    logic [15:0] pass_count_q;

    always_ff @(posedge clk) begin
        if (s1_line == 6'd0) begin
            pass_count_q <= round_count;
        end
    end

    logic [15:0] s2_to_due;
    logic [15:0] s2_to_overrun;

    assign s2_to_due     = pass_count_q - s2_due;
    assign s2_to_overrun = pass_count_q - {s2_first[15:1], 1'b0} - 16'd128;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid & ~restart;
        end
    end

    always_ff @(posedge clk) begin
        s3_line     <= s2_line;
        s3_base     <= s2_base;
        s3_first    <= s2_first;
        s3_due      <= s2_due;
        s3_before   <= s2_before;
        s3_initial  <= s2_initial;
        s3_complete <= ~s2_to_due[15];
        s3_overrun  <= ~s2_to_overrun[15];
    end

    // stage 4: action
    logic skip;
    logic drop;
    logic candidate;
    logic advance;

    // windows lost while the core was in reset are passed over without a report
    logic stale;

    assign stale     = s3_initial & s3_overrun;
    assign skip      = s3_valid & ~restart & (s3_before | stale | (s3_complete & ~cfg_run));
    assign drop      = s3_valid & ~restart & ~s3_before & ~s3_initial & s3_overrun & cfg_run & ~eq_overrun;
    assign candidate = s3_valid & ~s3_before & s3_complete & ~s3_overrun & cfg_run;
    assign advance   = skip | drop;

    // best complete window of the pass
    logic        best_valid_q;
    logic [5:0]  best_line_q;
    logic [13:0] best_base_q;
    logic [15:0] best_first_q;
    logic [15:0] best_due_q;

    logic [15:0] due_difference;
    logic        better;
    logic        pass_end;

    assign due_difference = s3_due - best_due_q;
    assign better         = candidate & (~best_valid_q | due_difference[15]);
    assign pass_end       = s3_valid & (s3_line == 6'(LINES - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid_q <= 1'b0;
        end else if (restart || pass_end) begin
            best_valid_q <= 1'b0;
        end else if (better) begin
            best_valid_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (better) begin
            best_line_q  <= s3_line;
            best_base_q  <= s3_base;
            best_first_q <= s3_first;
            best_due_q   <= s3_due;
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
        end else if (advance && s3_line == choice_line) begin
            choice_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pass_end) begin
            choice_line  <= better ? s3_line : best_line_q;
            choice_base  <= better ? s3_base : best_base_q;
            choice_first <= better ? s3_first : best_first_q;
        end
    end

    assign choice_symbol = choice_base[3:0];

    // line state, one write a cycle
    logic        write;
    logic [5:0]  write_line;
    logic [13:0] write_base;

    // a line leaves its first-window state at its first pass without an overrun
    logic settle;

    assign settle     = s3_valid & ~restart & s3_initial & ~s3_overrun & ~s3_before & ~advance;
    assign write      = start | advance | settle;
    assign write_line = start ? choice_line : s3_line;

    always_comb begin
        if (start) begin
            write_base = choice_base + 14'd17;
        end else if (advance) begin
            write_base = s3_base + 14'd17;
        end else begin
            write_base = s3_base;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int line = 0; line < LINES; line++) begin
                base_q[line]    <= 14'd0;
                initial_q[line] <= 1'b1;
            end
        end else if (adc_reset_seen) begin
            for (int line = 0; line < LINES; line++) begin
                base_q[line]    <= 14'd0;
                initial_q[line] <= 1'b1;
            end
        end else if (write) begin
            base_q[write_line]    <= write_base;
            initial_q[write_line] <= ~start & advance & s3_initial & (s3_before | s3_overrun);
        end
    end

    // overrun report, the equalizer's first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_pulse <= 1'b0;
        end else begin
            overrun_pulse <= eq_overrun | drop;
        end
    end

    always_ff @(posedge clk) begin
        if (eq_overrun || drop) begin
            overrun_line <= eq_overrun ? eq_overrun_line : s3_line;
        end
    end

endmodule
