module equalizer #(
    parameter int LANES = 4
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          adc_reset_seen,
    input  logic          cfg_run,
    input  logic [15:0]   round_count,

    // window from the scheduler
    input  logic          choice_valid,
    input  logic [5:0]    choice_line,
    input  logic [15:0]   choice_first,
    input  logic [3:0]    choice_symbol,
    input  logic          choice_follows,
    output logic          start,
    output logic          idle,
    output logic          overrun,
    output logic [5:0]    overrun_line,

    // ring reads
    output logic          ring_req,
    output logic [2:0]    ring_index,
    output logic [8:0]    ring_addr,
    input  logic [6*32-1:0] ring_stage,

    // tap reads
    output logic          tap_req,
    output logic          tap_memory,
    output logic [7:0]    tap_word,
    input  logic [63:0]   tap_data_0,
    input  logic [63:0]   tap_data_1,

    // trainer commit
    input  logic          trn_commit_req,
    output logic          trn_commit_grant,

    // to the transform
    output logic          eq_valid,
    output logic [5:0]    eq_index,
    output logic [15:0]   eq_data,
    output logic          eq_done,
    output logic [5:0]    eq_line,
    output logic [3:0]    eq_symbol,
    output logic          eq_follows,
    input  logic          eq_buffer_free,
    output logic          eq_symbol_pulse,
    output logic [9:0]    eq_symbol_cycles
);

    localparam int GROUPS = (64 + LANES - 1) / LANES;

    // converter reset state, one cycle later than at the top level
    logic adc_reset_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_reset_q <= 1'b1;
        end else begin
            adc_reset_q <= adc_reset_seen;
        end
    end

    // line-symbol in service
    logic        busy_q;
    logic [4:0]  tap_line_q;
    logic        drop;

    assign start = ~busy_q & choice_valid & eq_buffer_free & cfg_run & ~adc_reset_q & ~trn_commit_req & ~trn_commit_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else if (start) begin
            busy_q <= 1'b1;
        end else if (drop || eq_done) begin
            busy_q <= 1'b0;
        end
    end

    // window registers, clocked while a choice waits for the idle equalizer
    // The enable leaves out the back end's buffer state and the commit terms of the start, so it
    // comes from registers through one gate.
    logic start_clk;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (idle & choice_valid),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
        if (start) begin
            eq_line    <= choice_line;
            eq_symbol  <= choice_symbol;
            eq_follows <= choice_follows;
            tap_memory <= choice_line >= 6'd24;
            tap_line_q <= (choice_line >= 6'd24) ? 5'(choice_line - 6'd24) : choice_line[4:0];
        end
    end

    assign idle         = ~busy_q;
    assign ring_index   = eq_line[5:3];
    assign overrun_line = eq_line;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trn_commit_grant <= 1'b0;
        end else begin
            trn_commit_grant <= trn_commit_req & (trn_commit_grant | ~busy_q);
        end
    end

    // sequencer, one token a cycle, running six cycles ahead of the lanes
    logic        running_q;
    logic        setup_q;
    logic        tail_q;
    logic [2:0]  setup_count_q;
    logic [4:0]  step_q;
    logic [3:0]  group_q;
    logic [6:0]  sample_q;
    logic [6:0]  index_q;

    logic setup_token;
    logic group_token;
    logic tail_token;
    logic stream_token;
    logic restart_token;
    logic beyond;
    logic overrun_found;

    assign setup_token   = running_q & setup_q;
    assign group_token   = running_q & ~setup_q & ~tail_q;
    assign tail_token    = running_q & tail_q;
    assign stream_token  = setup_token | (group_token & (step_q != 5'd31));
    assign restart_token = (setup_token & (setup_count_q == 3'd0)) | (group_token & (step_q == 5'd0) & (group_q != 4'd0));
    assign beyond        = index_q > 7'd94;

    // One check, against the count in the cycle that issues the read of the window's first word. The
    // comparison is registered, so the drop follows a cycle later.
    logic [15:0] limit_q;
    logic [15:0] to_overrun;
    logic        late_q;
    logic        first_read_q;
    logic        checked_q;

    assign to_overrun = round_count - limit_q;

    always_ff @(posedge start_clk) begin
        if (start) begin
            limit_q <= {choice_first[15:1], 1'b0} + 16'd128;
        end
    end

    always_ff @(posedge clk) begin
        late_q <= ~to_overrun[15];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_read_q <= 1'b0;
            checked_q    <= 1'b0;
        end else if (drop) begin
            first_read_q <= 1'b0;
            checked_q    <= 1'b0;
        end else begin
            first_read_q <= setup_token & (setup_count_q == 3'd0);
            checked_q    <= first_read_q;
        end
    end

    assign overrun_found = checked_q & late_q;
    assign drop          = busy_q & (overrun_found | adc_reset_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
        end else begin
            overrun <= overrun_found & ~adc_reset_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q     <= 1'b0;
            setup_q       <= 1'b0;
            tail_q        <= 1'b0;
            setup_count_q <= 3'd0;
            step_q        <= 5'd0;
            group_q       <= 4'd0;
        end else if (start) begin
            running_q     <= 1'b1;
            setup_q       <= 1'b1;
            tail_q        <= 1'b0;
            setup_count_q <= 3'd0;
            step_q        <= 5'd0;
            group_q       <= 4'd0;
        end else if (drop || tail_token) begin
            running_q <= 1'b0;
            tail_q    <= 1'b0;
        end else if (setup_token) begin
            setup_count_q <= setup_count_q + 3'd1;
            if (setup_count_q == 3'(LANES - 1)) begin
                setup_q <= 1'b0;
            end
        end else if (group_token) begin
            step_q <= step_q + 5'd1;
            if (step_q == 5'd31) begin
                if (group_q == 4'(GROUPS - 1)) begin
                    tail_q <= 1'b1;
                end else begin
                    group_q <= group_q + 4'd1;
                end
            end
        end
    end

    // sample number modulo 128 and window index of the token, back to the next group's start after step 31
    always_ff @(posedge clk) begin
        if (start) begin
            sample_q <= choice_first[6:0];
            index_q  <= 7'd0;
        end else if (stream_token) begin
            sample_q <= sample_q + 7'd1;
            index_q  <= index_q + 7'd1;
        end else if (group_token) begin
            sample_q <= sample_q - 7'd31 + 7'(LANES);
            index_q  <= index_q - 7'd31 + 7'(LANES);
        end
    end

    // memory requests leave from registers, a cycle after their token
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_req <= 1'b0;
            tap_req  <= 1'b0;
        end else if (drop) begin
            ring_req <= 1'b0;
            tap_req  <= 1'b0;
        end else begin
            ring_req <= stream_token & ~beyond & (restart_token | ~sample_q[0]);
            tap_req  <= group_token & (step_q[1:0] == 2'd0);
        end
    end

    always_ff @(posedge clk) begin
        ring_addr <= {eq_line[2:0], sample_q[6:1]};
        tap_word  <= {tap_line_q, ~step_q[4:2]};
    end

    // token fields delayed to their users
    logic [4:1] ring_tag_q;
    logic [3:1] tap_tag_q;
    logic [1:0] slice_q  [1:5];
    logic [6:1] half_q;
    logic [6:1] zero_q;
    logic [5:1] load_q;
    logic [5:1] preload_q;
    logic [5:1] first_q;
    logic [7:1] capture_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_tag_q <= '0;
            tap_tag_q  <= '0;
            load_q     <= '0;
            preload_q  <= '0;
            first_q    <= '0;
            capture_q  <= '0;
        end else if (drop) begin
            ring_tag_q <= '0;
            tap_tag_q  <= '0;
            load_q     <= '0;
            preload_q  <= '0;
            first_q    <= '0;
            capture_q  <= '0;
        end else begin
            ring_tag_q <= {ring_tag_q[3:1], ring_req};
            tap_tag_q  <= {tap_tag_q[2:1], tap_req};
            load_q     <= {load_q[4:1], group_token & (step_q == 5'd31)};
            preload_q  <= {preload_q[4:1], group_token & (step_q == 5'(LANES))};
            first_q    <= {first_q[4:1], group_token & (step_q == 5'd0)};
            capture_q  <= {capture_q[6:1], (restart_token & group_token) | tail_token};
        end
    end

    always_ff @(posedge clk) begin
        half_q   <= {half_q[5:1], sample_q[0]};
        zero_q   <= {zero_q[5:1], beyond};
        slice_q[1] <= ~step_q[1:0];
        for (int stage = 2; stage <= 5; stage++) begin
            slice_q[stage] <= slice_q[stage - 1];
        end
    end

    // stream word from the line's ring
    logic [31:0] ring_word;
    logic [31:0] stream_q;

    assign ring_word = ring_stage[32*ring_index +: 32];

    logic stream_clk;

    clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (ring_tag_q[4]),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
        stream_q <= ring_word;
    end

    logic [15:0] lane_in;

    assign lane_in = zero_q[6] ? 16'd0 : (half_q[6] ? stream_q[31:16] : stream_q[15:0]);

    // tap word, then one tap a cycle in radix-4 digits
    logic [63:0] tap_word_q;
    logic [15:0] tap;
    logic [7:0]  tap_one;
    logic [7:0]  tap_two;
    logic [7:0]  tap_negative;

    assign tap = tap_word_q[16*slice_q[5] +: 16];

    always_comb begin
        for (int digit = 0; digit < 8; digit++) begin
            logic below;
            below               = (digit == 0) ? 1'b0 : tap[2*digit-1];
            tap_one[digit]      = tap[2*digit] ^ below;
            tap_two[digit]      = tap[2*digit+1] ? (~tap[2*digit] & ~below) : (tap[2*digit] & below);
            tap_negative[digit] = tap[2*digit+1] & ~(tap[2*digit] & below);
        end
    end

    logic tap_clk;

    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_tag_q[3]),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
        tap_word_q <= tap_memory ? tap_data_1 : tap_data_0;
    end

    // lanes, clocked only while a line-symbol is in service
    logic lane_clk;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (busy_q),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    logic [15:0] lane_sample [LANES];
    logic [15:0] lane_result [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        // Each lane has its own copy of the tap and of its controls, placed with the lane. The copies
        // are kept, so synthesis does not merge them back into one register for all lanes.
        logic       lane_load_q;
        logic       lane_capture_q;
        logic       lane_first_q;
        logic [7:0] lane_one_q;
        logic [7:0] lane_two_q;
        logic [7:0] lane_negative_q;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_load_q    <= 1'b0;
                lane_capture_q <= 1'b0;
                lane_first_q   <= 1'b0;
            end else if (drop) begin
                lane_load_q    <= 1'b0;
                lane_capture_q <= 1'b0;
                lane_first_q   <= 1'b0;
            end else begin
                lane_load_q    <= load_q[5];
                lane_capture_q <= preload_q[5];
                lane_first_q   <= first_q[5];
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            lane_one_q      <= tap_one;
            lane_two_q      <= tap_two;
            lane_negative_q <= tap_negative;
        end

        mac_lane u_lane (
            .clk          (lane_clk),
            .load         (lane_load_q),
            .capture      (lane_capture_q),
            .first        (lane_first_q),
            .shift_in     ((lane == LANES - 1) ? lane_in : lane_sample[(lane + 1) % LANES]),
            .tap_one      (lane_one_q),
            .tap_two      (lane_two_q),
            .tap_negative (lane_negative_q),
            .sample       (lane_sample[lane]),
            .result       (lane_result[lane])
        );
    end

    // outputs of a group, one a cycle
    logic [15:0] out_q [LANES];
    logic [2:0]  left_q;
    logic [5:0]  out_index_q;
    logic        last_out;

    assign eq_data  = out_q[0];
    assign eq_index = out_index_q;
    assign last_out = eq_valid & (out_index_q == 6'd63);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_valid <= 1'b0;
            eq_done  <= 1'b0;
        end else if (drop) begin
            eq_valid <= 1'b0;
            eq_done  <= 1'b0;
        end else begin
            eq_done <= last_out;
            if (capture_q[7]) begin
                eq_valid <= 1'b1;
            end else if (left_q == 3'd0 || last_out) begin
                eq_valid <= 1'b0;
            end
        end
    end

    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (capture_q[7] | eq_valid | (idle & choice_valid)),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (start) begin
            out_index_q <= 6'd0;
        end else if (eq_valid) begin
            out_index_q <= out_index_q + 6'd1;
        end
        if (capture_q[7]) begin
            left_q <= 3'(LANES - 1);
        end else if (eq_valid) begin
            left_q <= left_q - 3'd1;
        end
    end

    always_ff @(posedge output_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (capture_q[7]) begin
                out_q[lane] <= lane_result[lane];
            end else if (eq_valid) begin
                out_q[lane] <= (lane == LANES - 1) ? out_q[lane] : out_q[(lane + 1) % LANES];
            end
        end
    end

    // cycles from the start to eq_done
    logic [9:0] cycles_q;

    always_ff @(posedge clk) begin
        if (start) begin
            cycles_q <= 10'd2;
        end else begin
            cycles_q <= cycles_q + 10'd1;
        end
    end

    logic cycles_clk;

    clock_gate u_cycles_gate (
        .clk         (clk),
        .enable      (last_out),
        .test_enable (scan_en),
        .gated_clk   (cycles_clk)
    );

    always_ff @(posedge cycles_clk) begin
        eq_symbol_cycles <= cycles_q;
    end

    assign eq_symbol_pulse = eq_done;

endmodule
