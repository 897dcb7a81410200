module echo_canceller (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         cfg_cancel,
    input  logic         cfg_adapt,
    input  logic [4:0]   cfg_mu_shift,

    // line-symbol entering the transform
    input  logic         start,
    input  logic [5:0]   start_line,
    input  logic         start_follows,

    // tones from the transform
    input  logic         tone_valid,
    input  logic [4:0]   tone_index,
    input  logic [17:0]  tone_re,
    input  logic [17:0]  tone_im,
    output logic         tone_take,

    // head of the tone FIFO
    input  logic         tx_head_valid,
    input  logic [37:0]  tx_head,
    output logic         tx_pop,

    // weight and previous-tone memories
    input  logic         hold_reads,
    output logic         weight_valid,
    output logic         weight_write,
    output logic [1:0]   weight_memory,
    output logic [8:0]   weight_addr,
    output logic [63:0]  weight_wdata,
    input  logic [191:0] weight_rdata,
    output logic         prev_valid,
    output logic         prev_write,
    output logic [1:0]   prev_memory,
    output logic [8:0]   prev_addr,
    output logic [31:0]  prev_wdata,
    input  logic [95:0]  prev_rdata,

    // tones out
    output logic         rx_valid,
    input  logic         rx_ready,
    input  logic         port_rst_n,
    output logic         rx_valid_port,
    output logic [5:0]   rx_line,
    output logic [4:0]   rx_tone,
    output logic [17:0]  rx_re,
    output logic [17:0]  rx_im,
    output logic         tone_symbol_pulse
);

    localparam int OUTPUT_PLACES = 3;

    function automatic logic signed [17:0] clip18(input logic signed [35:0] value);
        if (value > 36'sd131071) begin
            return 18'sd131071;
        end
        if (value < -36'sd131072) begin
            return -18'sd131072;
        end
        return value[17:0];
    endfunction

    function automatic logic signed [15:0] clip16(input logic signed [18:0] value);
        if (value > 19'sd32767) begin
            return 16'sd32767;
        end
        if (value < -19'sd32768) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

    // weight step in two cycles: shift to one bit below the result, then round half up
    function automatic logic signed [35:0] half_step(input logic signed [34:0] value, input logic [4:0] shift_less);
        if (shift_less == 5'd31) begin
            return {value, 1'b0};
        end
        return 36'(value >>> shift_less);
    endfunction

    // (half + 1) >>> 1 clipped to 18 bits; the clip is decided before the increment
    function automatic logic signed [17:0] round_step(input logic signed [35:0] half);
        logic signed [34:0] whole;
        whole = half[35:1];
        if (whole > 35'sd131070) begin
            return 18'sd131071;
        end
        if (whole < -35'sd131072) begin
            return -18'sd131072;
        end
        return whole[17:0] + 18'(half[0]);
    endfunction

    // products are summed as radix-4 booth rows in carry-save form, modulo 2^35
    localparam int ROW_BITS = 35;

    typedef logic [ROW_BITS-1:0] row_t;

    function automatic row_t carry_of(input row_t x, input row_t y, input row_t z);
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    function automatic logic [2*ROW_BITS-1:0] compress(input row_t x, input row_t y, input row_t z);
        return {carry_of(x, y, z), x ^ y ^ z};
    endfunction

    // one, two and negative flags of the eight digits
    function automatic logic [23:0] booth_digits(input logic [15:0] b);
        logic [23:0] digits;
        logic [2:0]  bits;
        for (int i = 0; i < 8; i++) begin
            bits           = {b[2*i+1], b[2*i], (i == 0) ? 1'b0 : b[2*i-1]};
            digits[i]      = bits[1] ^ bits[0];
            digits[8 + i]  = bits == 3'b011 || bits == 3'b100;
            digits[16 + i] = bits[2] & ~(bits[1] & bits[0]);
        end
        return digits;
    endfunction

    // the digits of -b
    function automatic logic [23:0] booth_negated(input logic [23:0] digits);
        return digits ^ {8'hff, 16'h0};
    endfunction

    // Digit i times a, without the +1 of a negative row. Each row is kept 2^18 above its signed value
    // with its top bit inverted, so it needs no sign extension, and the offsets of the 16 rows of a
    // sum are taken off in one constant.
    function automatic row_t booth_row(input logic signed [17:0] a, input logic [23:0] digits, input int i);
        logic [18:0] multiple;
        multiple = '0;
        if (digits[i]) begin
            multiple = 19'(a);
        end
        if (digits[8 + i]) begin
            multiple = {a, 1'b0};
        end
        if (digits[16 + i]) begin
            multiple = ~multiple;
        end
        return row_t'({~multiple[18], multiple[17:0]}) << (2 * i);
    endfunction

    function automatic row_t row_offsets();
        row_t value;
        value = '0;
        for (int i = 0; i < 8; i++) begin
            value = value - (row_t'(2) << (18 + 2 * i));
        end
        return value;
    endfunction

    // line-symbol in the transform, and whether the stored tones of its line are its previous tones
    logic       start_clk;
    logic       use_prev;
    logic [5:0] line;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            line     <= '0;
            use_prev <= 1'b0;
        end else begin
            line     <= start_line;
            use_prev <= start_follows;
        end
    end

    // reads three tones ahead into the operand queue, so that Wp*Tp of the next tone is ready
    logic        fetch_active;
    logic [4:0]  fetch_tone;
    logic [1:0]  fetch_credit;
    logic        fetch_issue;
    logic [3:1]  fetch_valid;
    logic [1:0]  fetch_memory [3:1];
    logic        weight_update;
    logic        prev_pending;
    logic        operand_valid;
    logic [95:0] operand;
    logic        operand_pop;

    assign fetch_issue = fetch_active && fetch_credit != 2'd3 && !weight_update && !prev_pending && !hold_reads;

    // The reads ahead change state only at a start, an issue or a pop, and while reads are in
    // flight. The memory numbers are needed only for the reads in flight.
    logic fetch_clk;

    clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (start || fetch_issue || operand_pop || fetch_valid != '0 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_tone   <= 5'd6;
            fetch_credit <= '0;
            fetch_valid  <= '0;
        end else begin
            if (start) begin
                fetch_active <= 1'b1;
                fetch_tone   <= 5'd6;
            end else if (fetch_issue) begin
                fetch_tone <= fetch_tone + 1'b1;
                if (fetch_tone == 5'd31) begin
                    fetch_active <= 1'b0;
                end
            end
            fetch_credit <= fetch_credit + 2'(fetch_issue) - 2'(operand_pop);
            fetch_valid  <= {fetch_valid[2:1], fetch_issue};
        end
    end

    always_ff @(posedge fetch_clk) begin
        fetch_memory[1] <= line[5:4];
        fetch_memory[2] <= fetch_memory[1];
        fetch_memory[3] <= fetch_memory[2];
    end

    tone_fifo #(
        .WIDTH (96),
        .DEPTH (3)
    ) u_operands (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (fetch_valid[3]),
        .push_data  ({weight_rdata[64*fetch_memory[3] +: 64], prev_rdata[32*fetch_memory[3] +: 32]}),
        .pop        (operand_pop),
        .head_valid (operand_valid),
        .head_data  (operand),
        .count      ()
    );

    // entry: a tone is taken when its transmit tone is known, at most one every 3 cycles,
    // and only while the output register and its queue have a place for it
    logic        prepared;
    logic [12:1] entry_valid;
    logic [1:0]  placed;
    logic        needs_tx;
    logic        tx_mark;
    logic [4:0]  tx_tone;
    logic        tx_known;
    logic        tx_present;
    logic        cancel;

    assign needs_tx   = tone_index > 5'd5;
    assign tx_mark    = tx_head[37];
    assign tx_tone    = tx_head[36:32];
    assign tx_known   = tx_head_valid && (tx_mark || tx_tone >= tone_index);
    assign tx_present = tx_head_valid && !tx_mark && tx_tone == tone_index;
    assign cancel     = needs_tx && tx_present && cfg_cancel;

    assign tone_take   = tone_valid && !entry_valid[1] && !entry_valid[2] && placed != 2'(OUTPUT_PLACES)
                         && (!needs_tx || (operand_valid && prepared && tx_known));
    assign operand_pop = tone_take && needs_tx;
    assign tx_pop      = tone_take && needs_tx && (tx_present || (tx_mark && tone_index == 5'd31));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= {entry_valid[11:1], tone_take};
        end
    end

    // tone, transmit tones and weights, copied forward every 3 cycles until the weights are written
    logic               entry_clk;
    logic               second_clk;
    logic               third_clk;
    logic               fourth_clk;
    logic signed [17:0] entry_x_re;
    logic signed [17:0] entry_x_im;
    logic signed [15:0] entry_t_re;
    logic signed [15:0] entry_t_im;
    logic signed [15:0] entry_tp_re;
    logic signed [15:0] entry_tp_im;
    logic [63:0]        entry_weights;
    logic [5:0]         entry_line;
    logic [4:0]         entry_tone;
    logic               entry_cancel;
    logic               entry_update;
    logic signed [17:0] x_re;
    logic signed [17:0] x_im;
    logic signed [15:0] t_re;
    logic signed [15:0] t_im;
    logic signed [15:0] tp_re;
    logic signed [15:0] tp_im;
    logic [63:0]        held_weights;
    logic [5:0]         held_line;
    logic [4:0]         held_tone;
    logic               held_cancel;
    logic               held_update;
    logic [63:0]        late_weights;
    logic [5:0]         late_line;
    logic [4:0]         late_tone;
    logic               late_update;
    logic [31:0]        late_wc;
    logic [31:0]        late_wp;
    logic [8:0]         write_addr;
    logic [1:0]         write_memory;
    logic               write_update;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (tone_take),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (entry_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    clock_gate u_third_gate (
        .clk         (clk),
        .enable      (entry_valid[6]),
        .test_enable (scan_en),
        .gated_clk   (third_clk)
    );

    clock_gate u_fourth_gate (
        .clk         (clk),
        .enable      (entry_valid[9]),
        .test_enable (scan_en),
        .gated_clk   (fourth_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_x_re    <= tone_re;
        entry_x_im    <= tone_im;
        entry_t_re    <= cancel ? tx_head[15:0] : '0;
        entry_t_im    <= cancel ? tx_head[31:16] : '0;
        entry_tp_re   <= cancel && use_prev ? operand[15:0] : '0;
        entry_tp_im   <= cancel && use_prev ? operand[31:16] : '0;
        entry_weights <= operand[95:32];
        entry_line    <= line;
        entry_tone    <= tone_index;
        entry_cancel  <= cancel;
        entry_update  <= cancel && cfg_adapt;
    end

    always_ff @(posedge second_clk) begin
        x_re         <= entry_x_re;
        x_im         <= entry_x_im;
        t_re         <= entry_t_re;
        t_im         <= entry_t_im;
        tp_re        <= entry_tp_re;
        tp_im        <= entry_tp_im;
        held_weights <= entry_weights;
        held_line    <= entry_line;
        held_tone    <= entry_tone;
        held_cancel  <= entry_cancel;
        held_update  <= entry_update;
    end

    always_ff @(posedge third_clk) begin
        late_weights <= held_weights;
        late_line    <= held_line;
        late_tone    <= held_tone;
        late_update  <= held_update;
    end

    always_ff @(posedge fourth_clk) begin
        late_wc      <= late_weights[31:0];
        late_wp      <= late_weights[63:32];
        write_memory <= late_line[5:4];
        write_addr   <= {late_line[3:0], late_tone};
        write_update <= late_update;
    end

    // the transmit tone becomes the previous tone, zero when missing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_pending <= 1'b0;
        end else begin
            prev_pending <= tone_take && needs_tx;
        end
    end

    logic [8:0]  prev_store_addr;
    logic [1:0]  prev_store_memory;
    logic [31:0] prev_store_data;

    always_ff @(posedge entry_clk) begin
        prev_store_memory <= line[5:4];
        prev_store_addr   <= {line[3:0], tone_index};
        prev_store_data   <= tx_present ? tx_head[31:0] : '0;
    end

    // estimate operands: Wc and T of a tone taken, Wp and Tp' of the next operand in any other cycle
    logic               prepare;
    logic [2:1]         prepare_valid;
    logic [15:0]        estimate_t_re;
    logic [15:0]        estimate_t_im;
    logic signed [15:0] multiply_w_re;
    logic signed [15:0] multiply_w_im;
    logic [23:0]        estimate_re_digits_a;
    logic [23:0]        estimate_re_digits_b;
    logic [23:0]        estimate_im_digits_a;
    logic [23:0]        estimate_im_digits_b;

    assign prepare = operand_valid && !prepared && !tone_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prepared      <= 1'b0;
            prepare_valid <= '0;
        end else begin
            prepared      <= (prepared || prepare) && !operand_pop;
            prepare_valid <= {prepare_valid[1], prepare};
        end
    end

    // A needs_tx tone is taken only once prepared, and Wp*Tp' is started only before that, so prepared
    // selects the operands. The gate keeps tone_take off the enables of the 128 operand flip-flops.
    logic multiply_clk;

    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (tone_take || prepare),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    always_comb begin
        estimate_t_re = use_prev ? operand[15:0] : '0;
        estimate_t_im = use_prev ? operand[31:16] : '0;
        if (prepared) begin
            estimate_t_re = cancel ? tx_head[15:0] : '0;
            estimate_t_im = cancel ? tx_head[31:16] : '0;
        end
    end

    // Each sum has its own copy of the booth digits, with the sign of a subtracted product folded in.
    // The copies are kept, so synthesis does not merge the equal ones.
    (* keep *)
    always_ff @(posedge multiply_clk) begin
        multiply_w_re        <= prepared ? operand[47:32] : operand[79:64];
        multiply_w_im        <= prepared ? operand[63:48] : operand[95:80];
        estimate_re_digits_a <= booth_digits(estimate_t_re);
        estimate_re_digits_b <= booth_negated(booth_digits(estimate_t_im));
        estimate_im_digits_a <= booth_digits(estimate_t_im);
        estimate_im_digits_b <= booth_digits(estimate_t_re);
    end

    // update operands, loaded in the LMS update below
    logic signed [17:0] e_re;
    logic signed [17:0] e_im;
    logic [23:0]        update_re_digits_a;
    logic [23:0]        update_re_digits_b;
    logic [23:0]        update_im_digits_a;
    logic [23:0]        update_im_digits_b;

    // four sums of two products: estimate re and im, then update re and im
    logic signed [17:0] operand_a [4];
    logic [23:0]        digits_a [4];
    logic signed [17:0] operand_b [4];
    logic [23:0]        digits_b [4];

    always_comb begin
        operand_a[0] = multiply_w_re;
        operand_b[0] = multiply_w_im;
        operand_a[1] = multiply_w_re;
        operand_b[1] = multiply_w_im;
        operand_a[2] = e_re;
        operand_b[2] = e_im;
        operand_a[3] = e_im;
        operand_b[3] = e_re;
        digits_a[0]  = estimate_re_digits_a;
        digits_b[0]  = estimate_re_digits_b;
        digits_a[1]  = estimate_im_digits_a;
        digits_b[1]  = estimate_im_digits_b;
        digits_a[2]  = update_re_digits_a;
        digits_b[2]  = update_re_digits_b;
        digits_a[3]  = update_im_digits_a;
        digits_b[3]  = update_im_digits_b;
    end

    // 16 booth rows, the +1 of every negative row with the offsets, and the rounding constant with Wp*Tp'
    row_t product_rows [4][18];

    always_comb begin
        for (int unit = 0; unit < 4; unit++) begin
            row_t ones;
            ones = '0;
            for (int i = 0; i < 8; i++) begin
                product_rows[unit][i]     = booth_row(operand_a[unit], digits_a[unit], i);
                product_rows[unit][8 + i] = booth_row(operand_b[unit], digits_b[unit], i);
                ones[2 * i]               = digits_a[unit][16 + i] ^ digits_b[unit][16 + i];
                ones[2 * i + 1]           = digits_a[unit][16 + i] & digits_b[unit][16 + i];
            end
            product_rows[unit][16] = ones | row_offsets();
            product_rows[unit][17] = unit < 2 && prepare_valid[1] ? row_t'(2048) : '0;
        end
    end

    // 18 rows to 6 in three levels
    row_t product_first [4][12];
    row_t product_second [4][8];
    row_t product_third [4][6];
    row_t [3:0][5:0] product_saved;

    always_comb begin
        for (int unit = 0; unit < 4; unit++) begin
            for (int g = 0; g < 6; g++) begin
                {product_first[unit][2 * g + 1], product_first[unit][2 * g]} =
                    compress(product_rows[unit][3 * g], product_rows[unit][3 * g + 1], product_rows[unit][3 * g + 2]);
            end
            for (int g = 0; g < 4; g++) begin
                {product_second[unit][2 * g + 1], product_second[unit][2 * g]} =
                    compress(product_first[unit][3 * g], product_first[unit][3 * g + 1], product_first[unit][3 * g + 2]);
            end
            for (int g = 0; g < 2; g++) begin
                {product_third[unit][2 * g + 1], product_third[unit][2 * g]} =
                    compress(product_second[unit][3 * g], product_second[unit][3 * g + 1], product_second[unit][3 * g + 2]);
            end
            product_third[unit][4] = product_second[unit][6];
            product_third[unit][5] = product_second[unit][7];
        end
    end

    // Rows are saved in the cycle after their operands load: Wp*Tp' after a prepare and Wc*T after an
    // entry for the estimate, e*conj(T) and e*conj(Tp') of a tone that adapts for the update.
    // Each stage of the update path below loads only in the two cycles of such a tone. The saved rows
    // are packed, so that synthesis keeps the two halves as registers rather than a memory with two clocks.
    logic estimate_rows_clk;
    logic update_rows_clk;

    clock_gate u_estimate_rows_gate (
        .clk         (clk),
        .enable      (prepare_valid[1] || entry_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (estimate_rows_clk)
    );

    clock_gate u_update_rows_gate (
        .clk         (clk),
        .enable      ((entry_valid[5] || entry_valid[6]) && held_update),
        .test_enable (scan_en),
        .gated_clk   (update_rows_clk)
    );

    always_ff @(posedge estimate_rows_clk) begin
        for (int unit = 0; unit < 2; unit++) begin
            for (int n = 0; n < 6; n++) begin
                product_saved[unit][n] <= product_third[unit][n];
            end
        end
    end

    always_ff @(posedge update_rows_clk) begin
        for (int unit = 2; unit < 4; unit++) begin
            for (int n = 0; n < 6; n++) begin
                product_saved[unit][n] <= product_third[unit][n];
            end
        end
    end

    // 6 rows and the prepared pair of a tone taken to 2 in four levels. The pair is gated by a kept
    // copy of entry_valid[2], so that its 140 gates do not load the entry control.
    logic add_prepared;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_prepared <= 1'b0;
        end else begin
            add_prepared <= entry_valid[1];
        end
    end

    row_t product_fourth [4][8];
    row_t product_fifth [4][6];
    row_t product_sixth [4][4];
    row_t product_seventh [4][3];
    row_t product_pair [4][2];

    // Keep these registers packed. As unpacked arrays they became small memories in synthesis, whose
    // constant lanes were dropped and words widened, so their flip-flops lost the names of the RTL.
    // Bits 1 and 0 of the last carry row are always zero and are not stored.
    row_t [1:0]               prepared_sum;
    logic [1:0][ROW_BITS-1:2] prepared_carry;
    logic [3:0][12:0]         product_low;
    logic [3:0][34:12]        product_sum;
    logic [3:0][34:12]        product_carry;

    always_comb begin
        for (int unit = 0; unit < 4; unit++) begin
            for (int n = 0; n < 6; n++) begin
                product_fourth[unit][n] = product_saved[unit][n];
            end
            product_fourth[unit][6] = '0;
            product_fourth[unit][7] = '0;
            if (unit < 2 && add_prepared) begin
                product_fourth[unit][6] = prepared_sum[unit % 2];
                product_fourth[unit][7] = {prepared_carry[unit % 2], 2'b00};
            end
            for (int g = 0; g < 2; g++) begin
                {product_fifth[unit][2 * g + 1], product_fifth[unit][2 * g]} =
                    compress(product_fourth[unit][3 * g], product_fourth[unit][3 * g + 1], product_fourth[unit][3 * g + 2]);
            end
            product_fifth[unit][4] = product_fourth[unit][6];
            product_fifth[unit][5] = product_fourth[unit][7];
            for (int g = 0; g < 2; g++) begin
                {product_sixth[unit][2 * g + 1], product_sixth[unit][2 * g]} =
                    compress(product_fifth[unit][3 * g], product_fifth[unit][3 * g + 1], product_fifth[unit][3 * g + 2]);
            end
            {product_seventh[unit][1], product_seventh[unit][0]} =
                compress(product_sixth[unit][0], product_sixth[unit][1], product_sixth[unit][2]);
            product_seventh[unit][2] = product_sixth[unit][3];
            {product_pair[unit][1], product_pair[unit][0]} =
                compress(product_seventh[unit][0], product_seventh[unit][1], product_seventh[unit][2]);
        end
    end

    logic estimate_pair_clk;
    logic update_pair_clk;

    clock_gate u_estimate_pair_gate (
        .clk         (clk),
        .enable      (entry_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (estimate_pair_clk)
    );

    clock_gate u_update_pair_gate (
        .clk         (clk),
        .enable      ((entry_valid[6] && held_update) || (entry_valid[7] && late_update)),
        .test_enable (scan_en),
        .gated_clk   (update_pair_clk)
    );

    always_ff @(posedge estimate_pair_clk) begin
        for (int unit = 0; unit < 2; unit++) begin
            product_low[unit]   <= 13'(product_pair[unit][0][11:0]) + 13'(product_pair[unit][1][11:0]);
            product_sum[unit]   <= product_pair[unit][0][34:12];
            product_carry[unit] <= product_pair[unit][1][34:12];
        end
    end

    always_ff @(posedge update_pair_clk) begin
        for (int unit = 2; unit < 4; unit++) begin
            product_low[unit]   <= 13'(product_pair[unit][0][11:0]) + 13'(product_pair[unit][1][11:0]);
            product_sum[unit]   <= product_pair[unit][0][34:12];
            product_carry[unit] <= product_pair[unit][1][34:12];
        end
    end

    // Wp*Tp' with the rounding constant waits for its tone in carry-save form; the tone adds Wc*T.
    // Only bits 34:12 of the sum are resolved, and they are taken off the tone in the same addition:
    // x + ~sum + ~carry + 2 - (carry out of bit 11), with x and the inverted rows in one 3:2 level.
    function automatic logic [22:0] subtract_estimate(input logic signed [17:0] x, input logic [34:12] sum,
                                                      input logic [34:12] carry, input logic low_carry);
        row_t x_row;
        row_t sum_row;
        row_t carry_row;
        row_t second;
        x_row     = row_t'(x);
        sum_row   = ~row_t'(sum);
        carry_row = ~row_t'(carry);
        second    = carry_of(x_row, sum_row, carry_row);
        second[0] = !low_carry;
        return 23'((x_row ^ sum_row ^ carry_row) + second + row_t'(1));
    endfunction

    logic signed [22:0] difference_re;
    logic signed [22:0] difference_im;

    logic prepared_clk;

    clock_gate u_prepared_gate (
        .clk         (clk),
        .enable      (prepare_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (prepared_clk)
    );

    always_ff @(posedge prepared_clk) begin
        prepared_sum   <= {product_pair[1][0], product_pair[0][0]};
        prepared_carry <= {product_pair[1][1][ROW_BITS-1:2], product_pair[0][1][ROW_BITS-1:2]};
    end

    always_ff @(posedge second_clk) begin
        difference_re <= subtract_estimate(entry_x_re, product_sum[0], product_carry[0], product_low[0][12]);
        difference_im <= subtract_estimate(entry_x_im, product_sum[1], product_carry[1], product_low[1][12]);
    end

    logic signed [17:0] error_re;
    logic signed [17:0] error_im;

    assign error_re = held_cancel ? clip18(36'(difference_re)) : x_re;
    assign error_im = held_cancel ? clip18(36'(difference_im)) : x_im;

    // output register, with a queue behind it for tones that arrive while it is held;
    // every error is written into the queue's free entry and kept only if the register is busy
    logic [46:0] queue [OUTPUT_PLACES-1];
    logic        queue_write_pointer;
    logic        queue_read_pointer;
    logic [1:0]  queue_count;
    logic        queue_valid;
    logic        queue_push;
    logic        queue_pop;
    logic        output_free;
    logic        output_load;

    assign output_free = !rx_valid || rx_ready;
    assign queue_valid = queue_count != '0;
    assign queue_pop   = output_free && queue_valid;
    assign queue_push  = entry_valid[4] && (queue_valid || !output_free);
    assign output_load = output_free && (queue_valid || entry_valid[4]);

    // the error, into the queue's free entry and into the update operands
    logic error_clk;

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      (entry_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
        queue[queue_write_pointer] <= {held_line, held_tone, error_re, error_im};
    end

    logic pointer_clk;

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (queue_push || queue_pop || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_pointer <= 1'b0;
            queue_read_pointer  <= 1'b0;
            queue_count         <= '0;
        end else begin
            if (queue_push) begin
                queue_write_pointer <= !queue_write_pointer;
            end
            if (queue_pop) begin
                queue_read_pointer <= !queue_read_pointer;
            end
            queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid          <= 1'b0;
            tone_symbol_pulse <= 1'b0;
            placed            <= '0;
        end else begin
            if (output_free) begin
                rx_valid <= queue_valid || entry_valid[4];
            end
            tone_symbol_pulse <= rx_valid && rx_ready && rx_tone == 5'd31;
            placed            <= placed + 2'(tone_take) - 2'(rx_valid && rx_ready);
        end
    end

    // the port's copy of rx_valid drops with the reset's asynchronous assertion, two edges
    // before the rest of the canceller is cleared, so the port needs no gate after its register
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            rx_valid_port <= 1'b0;
        end else if (output_free) begin
            rx_valid_port <= queue_valid || entry_valid[4];
        end
    end

    // The output register drives the ports, so its gate takes exactly the register's own load
    // condition, and the ports hold their value in every cycle in which no tone loads.
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        {rx_line, rx_tone, rx_re, rx_im} <= queue_valid ? queue[queue_read_pointer]
                                                        : {held_line, held_tone, error_re, error_im};
    end

    // LMS update: e*conj(T) from the cycle after the error, e*conj(Tp') one cycle later
    logic [15:0] update_t_re;
    logic [15:0] update_t_im;

    assign update_t_re = entry_valid[4] ? t_re : tp_re;
    assign update_t_im = entry_valid[4] ? t_im : tp_im;

    always_ff @(posedge error_clk) begin
        e_re <= error_re;
        e_im <= error_im;
    end

    logic update_clk;

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (entry_valid[4] || entry_valid[5]),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    (* keep *)
    always_ff @(posedge update_clk) begin
        update_re_digits_a <= booth_digits(update_t_re);
        update_re_digits_b <= booth_digits(update_t_im);
        update_im_digits_a <= booth_digits(update_t_re);
        update_im_digits_b <= booth_negated(booth_digits(update_t_im));
    end

    // sum, shift, step, weight, for T and then for Tp
    logic signed [34:0] sum_re;
    logic signed [34:0] sum_im;
    logic signed [35:0] half_re;
    logic signed [35:0] half_im;
    logic signed [17:0] step_re;
    logic signed [17:0] step_im;
    logic signed [15:0] new_wc_re;
    logic signed [15:0] new_wc_im;
    logic signed [15:0] new_wp_re;
    logic signed [15:0] new_wp_im;
    logic [4:0]         shift_less;
    logic               sum_clk;
    logic               half_clk;
    logic               step_clk;
    logic               weight_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      ((entry_valid[7] || entry_valid[8]) && late_update),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    clock_gate u_half_gate (
        .clk         (clk),
        .enable      ((entry_valid[8] || entry_valid[9]) && late_update),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      ((entry_valid[9] && late_update) || (entry_valid[10] && write_update)),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      ((entry_valid[10] || entry_valid[11]) && write_update),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    // the shift is loaded with the sum, a cycle before the half step reads it
    always_ff @(posedge sum_clk) begin
        sum_re     <= {product_sum[2] + product_carry[2] + 23'(product_low[2][12]), product_low[2][11:0]};
        sum_im     <= {product_sum[3] + product_carry[3] + 23'(product_low[3][12]), product_low[3][11:0]};
        shift_less <= cfg_mu_shift - 5'd1;
    end

    always_ff @(posedge half_clk) begin
        half_re <= half_step(sum_re, shift_less);
        half_im <= half_step(sum_im, shift_less);
    end

    always_ff @(posedge step_clk) begin
        step_re <= round_step(half_re);
        step_im <= round_step(half_im);
    end

    // new weights, read only by the write of a tone that adapts
    always_ff @(posedge weight_clk) begin
        if (entry_valid[10]) begin
            new_wc_re <= clip16(19'($signed(late_wc[15:0])) + 19'(step_re));
            new_wc_im <= clip16(19'($signed(late_wc[31:16])) + 19'(step_im));
        end
        if (entry_valid[11]) begin
            new_wp_re <= clip16(19'($signed(late_wp[15:0])) + 19'(step_re));
            new_wp_im <= clip16(19'($signed(late_wp[31:16])) + 19'(step_im));
        end
    end

    assign weight_update = entry_valid[12] && write_update;

    // memory ports, writes first
    always_comb begin
        weight_valid  = weight_update || fetch_issue;
        weight_write  = weight_update;
        weight_memory = weight_update ? write_memory : line[5:4];
        weight_addr   = weight_update ? write_addr : {line[3:0], fetch_tone};
        weight_wdata  = {new_wp_im, new_wp_re, new_wc_im, new_wc_re};
        prev_valid    = prev_pending || fetch_issue;
        prev_write    = prev_pending;
        prev_memory   = prev_pending ? prev_store_memory : line[5:4];
        prev_addr     = prev_pending ? prev_store_addr : {line[3:0], fetch_tone};
        prev_wdata    = prev_store_data;
    end

endmodule
