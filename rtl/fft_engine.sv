module fft_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // buffer handed over by the buffer manager
    input  logic        start,
    output logic        idle,
    input  logic        yield,
    output logic        mem_valid,
    output logic        mem_write,
    output logic [5:0]  mem_addr,
    output logic [63:0] mem_wdata,
    input  logic [63:0] mem_rdata,

    // tones in order, head of the tone queue
    output logic        tone_valid,
    output logic [4:0]  tone_index,
    output logic [17:0] tone_re,
    output logic [17:0] tone_im,
    input  logic        tone_take
);

    localparam int BUTTERFLIES = 80;
    localparam int PERIODS = BUTTERFLIES + 2;
    localparam int QUEUE_DEPTH = 5;

    typedef enum logic [1:0] {
        IDLE,
        BUTTERFLY,
        SPLIT,
        DRAIN
    } state_t;

    state_t state;

    function automatic logic [4:0] low_mask(input logic [2:0] stage);
        return 5'((6'd1 << stage) - 6'd1);
    endfunction

    function automatic logic [4:0] top_word(input logic [2:0] stage, input logic [3:0] index);
        return ((5'(index) & ~low_mask(stage)) << 1) | (5'(index) & low_mask(stage));
    endfunction

    function automatic logic [4:0] twiddle_index(input logic [2:0] stage, input logic [3:0] index);
        return (5'(index) & low_mask(stage)) << (3'd5 - stage);
    endfunction

    // value holds twice the tone with the rounding constant 8 already added
    function automatic logic signed [17:0] scale_tone(input logic signed [25:0] value);
        logic signed [25:0] rounded;
        rounded = value >>> 4;
        if (rounded > 26'sd131071) begin
            return 18'sd131071;
        end
        if (rounded < -26'sd131072) begin
            return -18'sd131072;
        end
        return rounded[17:0];
    endfunction

    // butterfly rotation_step: one read pair per period, results written two periods later
    logic [6:0] bf;
    logic [2:0] phase;
    logic [2:0] stage;
    logic [3:0] index;
    logic [4:0] top;
    logic [4:0] bottom;
    logic       bf_issue;
    logic       bf_retire;

    assign stage     = bf[6:4];
    assign index     = bf[3:0];
    assign top       = top_word(stage, index);
    assign bottom    = top | (5'd1 << stage);
    assign bf_issue  = state == BUTTERFLY && bf < 7'(BUTTERFLIES);
    assign bf_retire = state == BUTTERFLY && bf >= 7'd2;

    // split rotation_step: one tone every 3 cycles while the queue has room
    logic [4:0] k;
    logic [1:0] slot;
    logic [2:0] outstanding;
    logic       split_issue;

    assign split_issue = state == SPLIT && slot == 2'd0 && outstanding != 3'(QUEUE_DEPTH) && !yield;

    // The sequence and the pipeline strobes run from start to the last tone taken, so in IDLE the
    // gate opens only at start. Every strobe is low again before the transform returns to IDLE.
    logic run_clk;

    clock_gate u_run_gate (
        .clk         (clk),
        .enable      (start || state != IDLE || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            bf    <= '0;
            phase <= '0;
        end else begin
            case (state)
                IDLE: begin
                    state <= BUTTERFLY;
                    bf    <= '0;
                    phase <= '0;
                end
                BUTTERFLY: begin
                    if (phase == 3'd4) begin
                        phase <= '0;
                        bf    <= bf + 1'b1;
                        if (bf == 7'(PERIODS - 1)) begin
                            state <= SPLIT;
                        end
                    end else begin
                        phase <= phase + 1'b1;
                    end
                end
                SPLIT: begin
                    if (slot == 2'd2 && k == 5'd31) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (tone_take && tone_index == 5'd31) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign idle = state == IDLE;

    // Split step from the last butterfly period to the last tone taken. Tones are issued, queued and
    // taken only in SPLIT and DRAIN, and the pipeline below is empty when DRAIN ends.
    logic split_clk;

    clock_gate u_split_gate (
        .clk         (clk),
        .enable      (state == SPLIT || state == DRAIN || bf == 7'(PERIODS - 1) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (split_clk)
    );

    always_ff @(posedge split_clk or negedge rst_n) begin
        if (!rst_n) begin
            k    <= '0;
            slot <= '0;
        end else begin
            if (state == BUTTERFLY && phase == 3'd4 && bf == 7'(PERIODS - 1)) begin
                k    <= '0;
                slot <= '0;
            end
            if (state == SPLIT) begin
                if (split_issue || slot != 2'd0) begin
                    slot <= slot == 2'd2 ? 2'd0 : slot + 1'b1;
                end
                if (slot == 2'd2) begin
                    k <= k + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge split_clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + 3'(split_issue) - 3'(tone_take);
        end
    end

    // split pipeline: valid and tone index per cycle after the first read
    logic [12:1] split_valid;
    logic [4:0]  split_tone [11:1];

    always_ff @(posedge split_clk or negedge rst_n) begin
        if (!rst_n) begin
            split_valid <= '0;
        end else begin
            split_valid <= {split_valid[11:1], split_issue};
        end
    end

    // Each operand group loads on its own strobe, decoded a cycle ahead. The copies of split_valid[5]
    // are kept, so synthesis does not merge them back into one register for all groups.
    logic load_a;
    logic load_b;
    logic form_b;
    logic form_sum;
    logic form_late;
    logic multiply_read;
    logic multiply_split;

    (* keep *)
    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_a         <= 1'b0;
            load_b         <= 1'b0;
            form_b         <= 1'b0;
            form_sum       <= 1'b0;
            form_late      <= 1'b0;
            multiply_read  <= 1'b0;
            multiply_split <= 1'b0;
        end else begin
            load_a         <= (bf_issue && phase == 3'd3) || split_valid[2];
            load_b         <= (bf_issue && phase == 3'd2) || split_valid[3];
            form_b         <= split_valid[4];
            form_sum       <= split_valid[4];
            form_late      <= split_valid[5];
            multiply_read  <= bf_issue && phase == 3'd2;
            multiply_split <= split_valid[4];
        end
    end

    // tone 0 flags beside the tone numbers: split_zero equals split_tone[5] == 0 and late_zero
    // equals split_tone[11] == 0 after every edge, since each loads from the stage that the
    // tone number itself loads from
    logic split_zero;
    logic late_zero;

    always_ff @(posedge split_clk) begin
        split_tone[1] <= k;
        for (int n = 2; n <= 11; n++) begin
            split_tone[n] <= split_tone[n-1];
        end
        split_zero <= split_tone[4] == 5'd0;
        late_zero  <= split_tone[10] == 5'd0;
    end

    // write addresses two periods behind the reads
    logic [9:0] write_words [2];

    logic write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (phase == 3'd4),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_words[0] <= {top, bottom};
        write_words[1] <= write_words[0];
    end

    // results waiting to be written back
    logic signed [23:0] top_re;
    logic signed [23:0] top_im;
    logic signed [23:0] bottom_re;
    logic signed [23:0] bottom_im;

    // buffer port
    always_comb begin
        mem_valid = 1'b0;
        mem_write = 1'b0;
        mem_addr  = '0;
        mem_wdata = {{8{top_im[23]}}, top_im, {8{top_re[23]}}, top_re};
        if (bf_issue && phase == 3'd0) begin
            mem_valid = 1'b1;
            mem_addr  = {1'b0, bottom};
        end
        if (bf_issue && phase == 3'd1) begin
            mem_valid = 1'b1;
            mem_addr  = {1'b0, top};
        end
        if (bf_retire && phase == 3'd3) begin
            mem_valid = 1'b1;
            mem_write = 1'b1;
            mem_addr  = {1'b0, write_words[1][9:5]};
        end
        if (bf_retire && phase == 3'd4) begin
            mem_valid = 1'b1;
            mem_write = 1'b1;
            mem_addr  = {1'b0, write_words[1][4:0]};
            mem_wdata = {{8{bottom_im[23]}}, bottom_im, {8{bottom_re[23]}}, bottom_re};
        end
        if (split_issue) begin
            mem_valid = 1'b1;
            mem_addr  = {1'b0, k};
        end
        if (state == SPLIT && slot == 2'd1) begin
            mem_valid = 1'b1;
            mem_addr  = {1'b0, 5'd0 - k};
        end
    end

    // operands: a is the top word or U, b the bottom word, V or B
    logic signed [23:0] read_re;
    logic signed [23:0] read_im;
    logic signed [23:0] a_re;
    logic signed [23:0] a_im;
    logic signed [23:0] b_re;
    logic signed [23:0] b_im;
    logic signed [23:0] v_minus_u;

    assign read_re   = mem_rdata[23:0];
    assign read_im   = mem_rdata[55:32];
    assign v_minus_u = b_re - a_re;

    // three products per rotation, first cycle of each: bottom word in, or B formed from U and V
    logic       first;
    logic [6:1] rotation_step;

    assign first = multiply_read || multiply_split;

    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotation_step <= '0;
        end else begin
            rotation_step <= {rotation_step[5:1], first};
        end
    end

    logic operand_a_clk;
    logic operand_b_clk;

    clock_gate u_operand_a_gate (
        .clk         (clk),
        .enable      (load_a),
        .test_enable (scan_en),
        .gated_clk   (operand_a_clk)
    );

    clock_gate u_operand_b_gate (
        .clk         (clk),
        .enable      (load_b || form_b),
        .test_enable (scan_en),
        .gated_clk   (operand_b_clk)
    );

    always_ff @(posedge operand_a_clk) begin
        a_re <= read_re;
        a_im <= read_im;
    end

    always_ff @(posedge operand_b_clk) begin
        if (load_b) begin
            b_re <= read_re;
            b_im <= read_im;
        end
        if (form_b) begin
            b_re <= a_im + b_im;
            b_im <= v_minus_u;
        end
    end

    // S of each split tone in two steps. With form_sum: U.re + V.re, and U.im - V.im (U.im + V.im
    // for tone 0). With form_late: S, or S.re - B.re for tone 0, plus the tone's rounding constant
    // 8, kept by tone parity until the rotation is done.
    logic signed [23:0] pair_re;
    logic signed [23:0] pair_im;
    logic               pair_zero;
    logic               pair_parity;
    logic signed [24:0] sum_re [2];
    logic signed [24:0] sum_im [2];
    logic signed [23:0] zero_im;

    logic sum_clk;
    logic late_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (form_sum),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    clock_gate u_late_gate (
        .clk         (clk),
        .enable      (form_late),
        .test_enable (scan_en),
        .gated_clk   (late_clk)
    );

    always_ff @(posedge sum_clk) begin
        pair_re     <= a_re + b_re;
        pair_im     <= split_zero ? a_im + b_im : a_im - b_im;
        pair_zero   <= split_zero;
        pair_parity <= split_tone[5][0];
    end

    assign zero_im = pair_re - pair_im;

    always_ff @(posedge late_clk) begin
        sum_re[pair_parity] <= 25'(pair_re) + 25'sd8;
        sum_im[pair_parity] <= (pair_zero ? 25'(zero_im) : 25'(pair_im)) + 25'sd8;
    end

    // twiddle W(r) for the butterflies, W(k) for the split step
    logic [4:0]         rom_index;
    logic signed [15:0] rom_re;
    logic signed [15:0] rom_sum;
    logic signed [15:0] rom_difference;
    logic signed [15:0] w_re;
    logic signed [15:0] w_difference;

    assign rom_index = state == BUTTERFLY ? twiddle_index(stage, index) : split_tone[5];

    twiddle_rom u_twiddle (
        .index        (rom_index),
        .w_re         (rom_re),
        .w_sum        (rom_sum),
        .w_difference (rom_difference)
    );

    logic twiddle_clk;

    clock_gate u_twiddle_gate (
        .clk         (clk),
        .enable      (first),
        .test_enable (scan_en),
        .gated_clk   (twiddle_clk)
    );

    always_ff @(posedge twiddle_clk) begin
        w_re         <= rom_re;
        w_difference <= rom_difference;
    end

    // One multiplier: x.im*(w.re+w.im), then x.re*(w.im-w.re), then w.re*(x.re+x.im). Each stage
    // below loads only in the steps of a rotation that reach the rotated result, so the stages
    // hold their last product between rotations. x.re + x.im is formed in the second step, since
    // the operand b loads only with the first step of a rotation.
    logic signed [23:0] multiplicand;
    logic signed [15:0] coefficient;
    logic signed [23:0] b_sum;
    logic               multiplier_clk;

    clock_gate u_multiplier_gate (
        .clk         (clk),
        .enable      (first || rotation_step[1] || rotation_step[2]),
        .test_enable (scan_en),
        .gated_clk   (multiplier_clk)
    );

    always_ff @(posedge multiplier_clk) begin
        if (multiply_read) begin
            multiplicand <= read_im;
            coefficient  <= rom_sum;
        end else if (multiply_split) begin
            multiplicand <= v_minus_u;
            coefficient  <= rom_sum;
        end else if (rotation_step[1]) begin
            multiplicand <= b_re;
            coefficient  <= w_difference;
            b_sum        <= b_re + b_im;
        end else begin
            multiplicand <= b_sum;
            coefficient  <= w_re;
        end
    end

    // 12 x 8 partial products, then their sum, one product per cycle
    logic signed [19:0] partial_hh;
    logic signed [20:0] partial_hl;
    logic signed [20:0] partial_lh;
    logic [19:0]        partial_ll;
    logic signed [39:0] product;
    logic signed [39:0] product_1;
    logic signed [39:0] product_2;
    logic               partial_clk;
    logic               product_clk;
    logic               product_1_clk;
    logic               product_2_clk;

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (rotation_step[1] || rotation_step[2] || rotation_step[3]),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (rotation_step[2] || rotation_step[3] || rotation_step[4]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_product_1_gate (
        .clk         (clk),
        .enable      (rotation_step[3] || rotation_step[4]),
        .test_enable (scan_en),
        .gated_clk   (product_1_clk)
    );

    clock_gate u_product_2_gate (
        .clk         (clk),
        .enable      (rotation_step[4]),
        .test_enable (scan_en),
        .gated_clk   (product_2_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_hh <= $signed(multiplicand[23:12]) * $signed(coefficient[15:8]);
        partial_hl <= $signed(multiplicand[23:12]) * $signed({1'b0, coefficient[7:0]});
        partial_lh <= $signed({1'b0, multiplicand[11:0]}) * $signed(coefficient[15:8]);
        partial_ll <= multiplicand[11:0] * coefficient[7:0];
    end

    always_ff @(posedge product_clk) begin
        product <= (40'(partial_hh) <<< 20) + (40'(partial_hl) <<< 12) + (40'(partial_lh) <<< 8) + 40'(partial_ll);
    end

    always_ff @(posedge product_1_clk) begin
        product_1 <= product;
    end

    always_ff @(posedge product_2_clk) begin
        product_2 <= product_1;
    end

    // rotation: re = k1 - k3, im = k1 + k2, each rounded half up from 14 fraction bits
    logic signed [23:0] rotated_re;
    logic signed [23:0] rotated_im;
    logic               rotated_clk;

    clock_gate u_rotated_gate (
        .clk         (clk),
        .enable      (rotation_step[5]),
        .test_enable (scan_en),
        .gated_clk   (rotated_clk)
    );

    always_ff @(posedge rotated_clk) begin
        rotated_re <= 24'((41'(product) - 41'(product_2) + 41'sd8192) >>> 14);
        rotated_im <= 24'((41'(product) + 41'(product_1) + 41'sd8192) >>> 14);
    end

    // butterfly sums
    logic result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (rotation_step[6] && state == BUTTERFLY),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        top_re    <= a_re + rotated_re;
        top_im    <= a_im + rotated_im;
        bottom_re <= a_re - rotated_re;
        bottom_im <= a_im - rotated_im;
    end

    // split sums scaled to tones; tone 0 takes the Nyquist value, which needs no product. The sums
    // carry the rounding constant, and tone 0 is even, so its pair is the one that the parity selects.
    logic signed [25:0] late_re;
    logic signed [25:0] late_im;
    logic signed [17:0] split_re;
    logic signed [17:0] split_im;

    assign late_re = 26'(sum_re[split_tone[11][0]]) + 26'(rotated_re);
    assign late_im = 26'(sum_im[split_tone[11][0]]) + (late_zero ? 26'sd0 : 26'(rotated_im));

    // loaded for the queue's push in the next cycle only
    logic tone_clk;

    clock_gate u_tone_gate (
        .clk         (clk),
        .enable      (split_valid[11]),
        .test_enable (scan_en),
        .gated_clk   (tone_clk)
    );

    always_ff @(posedge tone_clk) begin
        split_re <= scale_tone(late_re);
        split_im <= scale_tone(late_im);
    end

    // tone queue; tones leave in order, so the head's index is a count of the tones taken
    logic [35:0] queue_head;

    tone_fifo #(
        .WIDTH (36),
        .DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (split_valid[12]),
        .push_data  ({split_re, split_im}),
        .pop        (tone_take),
        .head_valid (tone_valid),
        .head_data  (queue_head),
        .count      ()
    );

    logic index_clk;

    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (tone_take || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_index <= '0;
        end else begin
            tone_index <= tone_index + 1'b1;
        end
    end

    assign tone_re = queue_head[35:18];
    assign tone_im = queue_head[17:0];

endmodule
