module fft_engine (
    input  logic        clk,
    input  logic        rst_n,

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
    localparam int QUEUE_DEPTH = 4;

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

    function automatic logic signed [17:0] scale_tone(input logic signed [24:0] value);
        logic signed [25:0] rounded;
        rounded = (26'(value) + 26'sd8) >>> 4;
        if (rounded > 26'sd131071) begin
            return 18'sd131071;
        end
        if (rounded < -26'sd131072) begin
            return -18'sd131072;
        end
        return rounded[17:0];
    endfunction

    // butterfly sequence: bf counts butterflies, phase counts the 5 cycles of each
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
    assign bf_issue  = state == BUTTERFLY && bf != 7'(BUTTERFLIES);
    assign bf_retire = state == BUTTERFLY && bf != 7'd0;

    // split sequence: one tone every 3 cycles while the queue has room
    logic [4:0] k;
    logic [1:0] slot;
    logic [2:0] outstanding;
    logic       split_issue;

    assign split_issue = state == SPLIT && slot == 2'd0 && outstanding != 3'(QUEUE_DEPTH) && !yield;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            bf    <= '0;
            phase <= '0;
            k     <= '0;
            slot  <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= BUTTERFLY;
                        bf    <= '0;
                        phase <= '0;
                    end
                end
                BUTTERFLY: begin
                    if (phase == 3'd4) begin
                        phase <= '0;
                        bf    <= bf + 1'b1;
                        if (bf == 7'(BUTTERFLIES)) begin
                            state <= SPLIT;
                            k     <= '0;
                            slot  <= '0;
                        end
                    end else begin
                        phase <= phase + 1'b1;
                    end
                end
                SPLIT: begin
                    if (split_issue || slot != 2'd0) begin
                        slot <= slot == 2'd2 ? 2'd0 : slot + 1'b1;
                    end
                    if (slot == 2'd2) begin
                        k <= k + 1'b1;
                        if (k == 5'd31) begin
                            state <= DRAIN;
                        end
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + 3'(split_issue) - 3'(tone_take);
        end
    end

    // split pipeline: valid and tone index per cycle after the first read
    logic [8:1] split_valid;
    logic [4:0] split_tone [8:1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            split_valid <= '0;
        end else begin
            split_valid <= {split_valid[7:1], split_issue};
        end
    end

    always_ff @(posedge clk) begin
        split_tone[1] <= k;
        for (int n = 2; n <= 8; n++) begin
            split_tone[n] <= split_tone[n-1];
        end
    end

    // results waiting to be written back
    logic [4:0]         write_top;
    logic [4:0]         write_bottom;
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
            mem_addr  = {1'b0, write_top};
        end
        if (bf_retire && phase == 3'd4) begin
            mem_valid = 1'b1;
            mem_write = 1'b1;
            mem_addr  = {1'b0, write_bottom};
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

    // operands
    logic signed [23:0] read_re;
    logic signed [23:0] read_im;
    logic signed [23:0] a_re;
    logic signed [23:0] a_im;
    logic signed [23:0] b_re;
    logic signed [23:0] b_im;
    logic signed [23:0] s_re;
    logic signed [23:0] s_im;
    logic               tone_zero;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;
    logic signed [15:0] factor_0;
    logic signed [15:0] factor_1;
    logic signed [15:0] rom_re;
    logic signed [15:0] rom_im;
    logic [4:0]         rom_index;

    assign read_re = mem_rdata[23:0];
    assign read_im = mem_rdata[55:32];

    assign rom_index = state == BUTTERFLY ? twiddle_index(stage, index) : split_tone[4];

    twiddle_rom u_twiddle (
        .index (rom_index),
        .w_re  (rom_re),
        .w_im  (rom_im)
    );

    logic capture_b;
    logic capture_a;
    logic capture_split;
    logic multiply_first;
    logic multiply_second;

    assign capture_b     = bf_issue && phase == 3'd3;
    assign capture_a     = bf_issue && phase == 3'd4;
    assign capture_split = split_valid[4];

    always_ff @(posedge clk) begin
        if (capture_b) begin
            b_re <= read_re;
            b_im <= read_im;
        end
        if (capture_a || split_valid[3]) begin
            a_re <= read_re;
            a_im <= read_im;
        end
        if (capture_split) begin
            s_re      <= a_re + read_re;
            s_im      <= a_im - read_im;
            b_re      <= a_im + read_im;
            b_im      <= read_re - a_re;
            tone_zero <= split_tone[4] == 5'd0;
        end
        if (capture_b || capture_split) begin
            w_re     <= rom_re;
            w_im     <= rom_im;
            factor_0 <= rom_re;
            factor_1 <= rom_im;
        end else if (multiply_first) begin
            factor_0 <= w_im;
            factor_1 <= w_re;
        end
        if (bf_issue && phase == 3'd4) begin
            write_top    <= top;
            write_bottom <= bottom;
        end
    end

    // two multipliers: real-part products, then imaginary-part products, factors swapped in between
    logic               product_subtract;
    logic signed [39:0] product_0;
    logic signed [39:0] product_1;
    logic signed [40:0] product_sum;
    logic signed [23:0] rotated;

    assign multiply_first  = (bf_issue && phase == 3'd4) || split_valid[5];
    assign multiply_second = (bf_retire && phase == 3'd0) || split_valid[6];

    always_ff @(posedge clk) begin
        if (multiply_first || multiply_second) begin
            product_0        <= b_re * factor_0;
            product_1        <= b_im * factor_1;
            product_subtract <= multiply_first;
        end
    end

    assign product_sum = product_subtract ? 41'(product_0) - 41'(product_1) : 41'(product_0) + 41'(product_1);

    always_ff @(posedge clk) begin
        rotated <= 24'((product_sum + 41'sd8192) >>> 14);
    end

    // butterfly sums
    always_ff @(posedge clk) begin
        if (bf_retire && phase == 3'd1) begin
            top_re    <= a_re + rotated;
            bottom_re <= a_re - rotated;
        end
        if (bf_retire && phase == 3'd2) begin
            top_im    <= a_im + rotated;
            bottom_im <= a_im - rotated;
        end
    end

    // split sums, scaled to tones; tone 0 takes the Nyquist value, which needs no product
    logic signed [17:0] split_re;
    logic signed [17:0] split_im;
    logic signed [24:0] late_base;
    logic               late_zero;

    always_ff @(posedge clk) begin
        if (split_valid[7]) begin
            split_re  <= scale_tone(25'(s_re) + 25'(rotated));
            late_base <= tone_zero ? 25'(s_re) - 25'(b_re) : 25'(s_im);
            late_zero <= tone_zero;
        end
    end

    assign split_im = scale_tone(late_zero ? late_base : late_base + 25'(rotated));

    // tone queue
    logic [40:0] queue_head;

    tone_fifo #(
        .WIDTH (41),
        .DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (split_valid[8]),
        .push_data  ({split_tone[8], split_re, split_im}),
        .pop        (tone_take),
        .head_valid (tone_valid),
        .head_data  (queue_head),
        .count      ()
    );

    assign tone_index = queue_head[40:36];
    assign tone_re    = queue_head[35:18];
    assign tone_im    = queue_head[17:0];

endmodule
