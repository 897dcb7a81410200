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
    input  logic [3:0]   start_symbol,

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
    output logic [5:0]   rx_line,
    output logic [4:0]   rx_tone,
    output logic [17:0]  rx_re,
    output logic [17:0]  rx_im,
    output logic         tone_symbol_pulse
);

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
    function automatic logic signed [35:0] half_step(input logic signed [34:0] value, input logic [4:0] shift);
        if (shift == 5'd0) begin
            return {value, 1'b0};
        end
        return 36'(value >>> (shift - 5'd1));
    endfunction

    // per-line tags of the stored previous tones
    logic       tag_clk;
    logic [3:0] tag [48];
    logic       tag_valid [48];
    logic       use_prev;
    logic [5:0] line;

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        for (int n = 0; n < 48; n++) begin
            if (start_line == 6'(n)) begin
                tag[n] <= start_symbol;
            end
        end
    end

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 48; n++) begin
                tag_valid[n] <= 1'b0;
            end
        end else begin
            for (int n = 0; n < 48; n++) begin
                if (start_line == 6'(n)) begin
                    tag_valid[n] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line     <= '0;
            use_prev <= 1'b0;
        end else if (start) begin
            line     <= start_line;
            use_prev <= tag_valid[start_line] && tag[start_line] == start_symbol - 4'd1;
        end
    end

    // reads two tones ahead into the operand queue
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

    assign fetch_issue = fetch_active && fetch_credit != 2'd2 && !weight_update && !prev_pending && !hold_reads;

    always_ff @(posedge clk or negedge rst_n) begin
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

    always_ff @(posedge clk) begin
        fetch_memory[1] <= line[5:4];
        fetch_memory[2] <= fetch_memory[1];
        fetch_memory[3] <= fetch_memory[2];
    end

    tone_fifo #(
        .WIDTH (96),
        .DEPTH (2)
    ) u_operands (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (fetch_valid[3]),
        .push_data  ({weight_rdata[64*fetch_memory[3] +: 64], prev_rdata[32*fetch_memory[3] +: 32]}),
        .pop        (operand_pop),
        .head_valid (operand_valid),
        .head_data  (operand),
        .count      ()
    );

    // entry into the output register when the transmit tone is known
    logic       advance;
    logic       stage_1;
    logic       stage_2;
    logic       stage_3;
    logic       needs_tx;
    logic       tx_mark;
    logic [4:0] tx_tone;
    logic       tx_known;
    logic       tx_present;
    logic       cancel;

    assign advance    = !rx_valid || rx_ready;
    assign needs_tx   = tone_index > 5'd5;
    assign tx_mark    = tx_head[37];
    assign tx_tone    = tx_head[36:32];
    assign tx_known   = tx_head_valid && (tx_mark || tx_tone >= tone_index);
    assign tx_present = tx_head_valid && !tx_mark && tx_tone == tone_index;
    assign cancel     = needs_tx && tx_present && cfg_cancel;

    assign tone_take   = tone_valid && advance && !stage_1 && !stage_2 && (!needs_tx || (operand_valid && tx_known));
    assign operand_pop = tone_take && needs_tx;
    assign tx_pop      = tone_take && needs_tx && (tx_present || (tx_mark && tone_index == 5'd31));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
            stage_3 <= 1'b0;
        end else if (advance) begin
            stage_1 <= tone_take;
            stage_2 <= stage_1;
            stage_3 <= stage_2;
        end
    end

    // operands of the tone, held until the next entry
    logic               entry_clk;
    logic signed [17:0] x_re;
    logic signed [17:0] x_im;
    logic signed [15:0] t_re;
    logic signed [15:0] t_im;
    logic signed [15:0] tp_re;
    logic signed [15:0] tp_im;
    logic signed [15:0] wc_re;
    logic signed [15:0] wc_im;
    logic signed [15:0] wp_re;
    logic signed [15:0] wp_im;
    logic [5:0]         entry_line;
    logic [4:0]         entry_tone;
    logic               entry_update;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (tone_take),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        x_re         <= tone_re;
        x_im         <= tone_im;
        t_re         <= cancel ? tx_head[15:0] : '0;
        t_im         <= cancel ? tx_head[31:16] : '0;
        tp_re        <= cancel && use_prev ? operand[15:0] : '0;
        tp_im        <= cancel && use_prev ? operand[31:16] : '0;
        wc_re        <= operand[47:32];
        wc_im        <= operand[63:48];
        wp_re        <= operand[79:64];
        wp_im        <= operand[95:80];
        entry_line   <= line;
        entry_tone   <= tone_index;
        entry_update <= cancel && cfg_adapt;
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

    always_ff @(posedge clk) begin
        if (tone_take) begin
            prev_store_memory <= line[5:4];
            prev_store_addr   <= {line[3:0], tone_index};
            prev_store_data   <= tx_present ? tx_head[31:0] : '0;
        end
    end

    // estimate: Wc*T in the first cycle, Wp*Tp in the second, factors straight from registers
    logic signed [15:0] multiply_w_re;
    logic signed [15:0] multiply_w_im;
    logic signed [15:0] multiply_t_re;
    logic signed [15:0] multiply_t_im;

    always_ff @(posedge clk) begin
        if (tone_take) begin
            multiply_w_re <= operand[47:32];
            multiply_w_im <= operand[63:48];
            multiply_t_re <= cancel ? tx_head[15:0] : '0;
            multiply_t_im <= cancel ? tx_head[31:16] : '0;
        end else if (stage_1 && advance) begin
            multiply_w_re <= wp_re;
            multiply_w_im <= wp_im;
            multiply_t_re <= tp_re;
            multiply_t_im <= tp_im;
        end
    end

    logic               current_clk;
    logic               previous_clk;
    logic signed [31:0] current_product [4];
    logic signed [31:0] previous_product [4];
    logic signed [33:0] current_sum_re;
    logic signed [33:0] current_sum_im;

    clock_gate u_current_gate (
        .clk         (clk),
        .enable      (stage_1 && advance),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (stage_2 && advance),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    always_ff @(posedge current_clk) begin
        current_product[0] <= multiply_w_re * multiply_t_re;
        current_product[1] <= multiply_w_im * multiply_t_im;
        current_product[2] <= multiply_w_re * multiply_t_im;
        current_product[3] <= multiply_w_im * multiply_t_re;
    end

    always_ff @(posedge previous_clk) begin
        previous_product[0] <= multiply_w_re * multiply_t_re;
        previous_product[1] <= multiply_w_im * multiply_t_im;
        previous_product[2] <= multiply_w_re * multiply_t_im;
        previous_product[3] <= multiply_w_im * multiply_t_re;
        current_sum_re      <= 34'(current_product[0]) - 34'(current_product[1]) + 34'sd2048;
        current_sum_im      <= 34'(current_product[2]) + 34'(current_product[3]) + 34'sd2048;
    end

    logic signed [33:0] echo_re;
    logic signed [33:0] echo_im;
    logic signed [17:0] error_re;
    logic signed [17:0] error_im;

    assign echo_re  = current_sum_re + 34'(previous_product[0]) - 34'(previous_product[1]);
    assign echo_im  = current_sum_im + 34'(previous_product[2]) + 34'(previous_product[3]);
    assign error_re = clip18(36'(x_re) - 36'(echo_re >>> 12));
    assign error_im = clip18(36'(x_im) - 36'(echo_im >>> 12));

    // output register
    logic output_load;

    assign output_load = stage_3 && advance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid          <= 1'b0;
            tone_symbol_pulse <= 1'b0;
        end else begin
            if (output_load) begin
                rx_valid <= 1'b1;
            end else if (rx_ready) begin
                rx_valid <= 1'b0;
            end
            tone_symbol_pulse <= rx_valid && rx_ready && rx_tone == 5'd31;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            rx_line <= entry_line;
            rx_tone <= entry_tone;
            rx_re   <= error_re;
            rx_im   <= error_im;
        end
    end

    // LMS update, one step per cycle after the output register
    logic [6:0]         update_valid;
    logic               update_clk;
    logic signed [17:0] e_re;
    logic signed [17:0] e_im;
    logic signed [15:0] utp_re;
    logic signed [15:0] utp_im;
    logic signed [15:0] uwc_re;
    logic signed [15:0] uwc_im;
    logic signed [15:0] uwp_re;
    logic signed [15:0] uwp_im;
    logic [1:0]         update_memory;
    logic [8:0]         update_addr;

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (output_load && entry_update),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        e_re          <= error_re;
        e_im          <= error_im;
        utp_re        <= tp_re;
        utp_im        <= tp_im;
        uwc_re        <= wc_re;
        uwc_im        <= wc_im;
        uwp_re        <= wp_re;
        uwp_im        <= wp_im;
        update_memory <= entry_line[5:4];
        update_addr   <= {entry_line[3:0], entry_tone};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= '0;
        end else begin
            update_valid <= {update_valid[5:0], output_load && entry_update};
        end
    end

    // e*conj(T) first, e*conj(Tp) one cycle later, each through sum, shift, step and weight
    logic signed [15:0] gradient_t_re;
    logic signed [15:0] gradient_t_im;
    logic signed [33:0] gradient [4];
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
    logic signed [15:0] late_wc_re;
    logic signed [15:0] late_wc_im;
    logic signed [15:0] late_wp_re;
    logic signed [15:0] late_wp_im;
    logic [1:0]         late_memory;
    logic [8:0]         late_addr;
    logic [1:0]         write_memory;
    logic [8:0]         write_addr;

    always_ff @(posedge clk) begin
        if (output_load && entry_update) begin
            gradient_t_re <= t_re;
            gradient_t_im <= t_im;
        end else if (update_valid[0]) begin
            gradient_t_re <= utp_re;
            gradient_t_im <= utp_im;
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid[0] || update_valid[1]) begin
            gradient[0] <= e_re * gradient_t_re;
            gradient[1] <= e_im * gradient_t_im;
            gradient[2] <= e_im * gradient_t_re;
            gradient[3] <= e_re * gradient_t_im;
        end
        if (update_valid[1] || update_valid[2]) begin
            sum_re <= 35'(gradient[0]) + 35'(gradient[1]);
            sum_im <= 35'(gradient[2]) - 35'(gradient[3]);
        end
        if (update_valid[2] || update_valid[3]) begin
            half_re <= half_step(sum_re, cfg_mu_shift);
            half_im <= half_step(sum_im, cfg_mu_shift);
        end
        if (update_valid[3] || update_valid[4]) begin
            step_re <= clip18((half_re + 36'sd1) >>> 1);
            step_im <= clip18((half_im + 36'sd1) >>> 1);
        end
        if (update_valid[2]) begin
            late_wc_re  <= uwc_re;
            late_wc_im  <= uwc_im;
            late_wp_re  <= uwp_re;
            late_wp_im  <= uwp_im;
            late_memory <= update_memory;
            late_addr   <= update_addr;
        end
        if (update_valid[4]) begin
            new_wc_re <= clip16(19'(late_wc_re) + 19'(step_re));
            new_wc_im <= clip16(19'(late_wc_im) + 19'(step_im));
        end
        if (update_valid[5]) begin
            new_wp_re    <= clip16(19'(late_wp_re) + 19'(step_re));
            new_wp_im    <= clip16(19'(late_wp_im) + 19'(step_im));
            write_memory <= late_memory;
            write_addr   <= late_addr;
        end
    end

    assign weight_update = update_valid[6];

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
