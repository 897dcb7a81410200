module back_end (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        core_rst_sync_n,
    input  logic        scan_en,

    // equalizer outputs
    input  logic        eq_valid,
    input  logic [5:0]  eq_index,
    input  logic [15:0] eq_data,
    input  logic        eq_done,
    input  logic [5:0]  eq_line,
    input  logic [3:0]  eq_symbol,
    input  logic        eq_follows,
    output logic        eq_buffer_free,

    // transmit tones in
    input  logic        tx_valid,
    output logic        tx_ready,
    output logic [5:0]  tx_req_line,
    output logic [3:0]  tx_req_symbol,
    input  logic [5:0]  tx_line,
    input  logic [3:0]  tx_symbol,
    input  logic [4:0]  tx_tone,
    input  logic [15:0] tx_re,
    input  logic [15:0] tx_im,

    // tones out
    output logic        rx_valid,
    input  logic        rx_ready,
    output logic [5:0]  rx_line,
    output logic [4:0]  rx_tone,
    output logic [17:0] rx_re,
    output logic [17:0] rx_im,

    // configuration and status
    input  logic        cfg_cancel,
    input  logic        cfg_adapt,
    input  logic [4:0]  cfg_mu_shift,
    input  logic [7:0]  cfg_tx_timeout,
    output logic        tx_error_pulse,
    output logic        tone_symbol_pulse,

    // memory windows
    input  logic        win_req,
    input  logic        win_write,
    input  logic [15:0] win_addr,
    input  logic [31:0] win_wdata,
    input  logic [3:0]  win_strb,
    output logic        win_ack,
    output logic [31:0] win_rdata
);

    // every flip-flop that reaches a macro request takes the reset with a synchronous assertion
    logic rst_n;

    assign rst_n = core_rst_sync_n;

    // The equalizer sits far from the buffers, so its writes end in registers here, a copy for each
    // buffer. A buffer turns full one cycle after eq_done, when its last write is already in the
    // wrapper, so the transform never reads a word before it is written.
    logic             fill_buffer;
    logic             fill_valid_q [2];
    logic [1:0][5:0]  fill_index_q;
    logic [1:0][15:0] fill_data_q;
    logic             full_q;
    logic             full_buffer_q;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            fill_valid_q[0] <= 1'b0;
            fill_valid_q[1] <= 1'b0;
            full_q          <= 1'b0;
        end else begin
            fill_valid_q[0] <= eq_valid && !fill_buffer;
            fill_valid_q[1] <= eq_valid && fill_buffer;
            full_q          <= eq_done;
        end
    end

    // Each copy loads only for its own buffer, through its own gate. The copies are packed, so that
    // synthesis keeps them as registers rather than a memory with two clocks.
    for (genvar b = 0; b < 2; b++) begin : g_fill
        logic fill_clk;

        clock_gate u_fill_gate (
            .clk         (clk_core),
            .enable      (eq_valid && fill_buffer == 1'(b)),
            .test_enable (scan_en),
            .gated_clk   (fill_clk)
        );

        always_ff @(posedge fill_clk) begin
            fill_index_q[b] <= eq_index;
            fill_data_q[b]  <= eq_data;
        end
    end

    always_ff @(posedge clk_core) begin
        full_buffer_q <= fill_buffer;
    end

    localparam logic [1:0] FREE      = 2'd0;
    localparam logic [1:0] FULL      = 2'd1;
    localparam logic [1:0] TRANSFORM = 2'd2;

    // buffer manager
    logic [1:0] buffer_state [2];
    logic [5:0] buffer_line [2];
    logic [3:0] buffer_symbol [2];
    logic       buffer_follows [2];
    logic       buffer_requested [2];
    logic       transform_buffer;
    logic       request_buffer;
    logic       engine_idle;
    logic       engine_start;
    logic       release_buffer;
    logic       request_done;
    logic       tone_take;
    logic [4:0] tone_index;

    assign eq_buffer_free = buffer_state[fill_buffer] == FREE;
    assign engine_start   = engine_idle && buffer_state[transform_buffer] == FULL;
    assign release_buffer = tone_take && tone_index == 5'd31;

    // the manager's state changes only at these events
    logic manager_clk;

    clock_gate u_manager_gate (
        .clk         (clk_core),
        .enable      (eq_done || full_q || engine_start || release_buffer || request_done || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (manager_clk)
    );

    always_ff @(posedge manager_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_state[0]     <= FREE;
            buffer_state[1]     <= FREE;
            buffer_requested[0] <= 1'b0;
            buffer_requested[1] <= 1'b0;
            fill_buffer         <= 1'b0;
            transform_buffer    <= 1'b0;
            request_buffer      <= 1'b0;
        end else begin
            if (eq_done) begin
                fill_buffer <= !fill_buffer;
            end
            if (full_q) begin
                buffer_state[full_buffer_q]     <= FULL;
                buffer_requested[full_buffer_q] <= 1'b0;
            end
            if (engine_start) begin
                buffer_state[transform_buffer] <= TRANSFORM;
            end
            if (release_buffer) begin
                buffer_state[transform_buffer] <= FREE;
                transform_buffer               <= !transform_buffer;
            end
            if (request_done) begin
                buffer_requested[request_buffer] <= 1'b1;
                request_buffer                   <= !request_buffer;
            end
        end
    end

    // line, symbol and follows flag of each buffer
    logic label_clk;

    clock_gate u_label_gate (
        .clk         (clk_core),
        .enable      (eq_done),
        .test_enable (scan_en),
        .gated_clk   (label_clk)
    );

    always_ff @(posedge label_clk) begin
        buffer_line[fill_buffer]    <= eq_line;
        buffer_symbol[fill_buffer]  <= eq_symbol;
        buffer_follows[fill_buffer] <= eq_follows;
    end

    // memory windows
    logic [7:0]   window_busy;
    logic [7:0]   window_waiting;
    logic [7:0]   window_grant;
    logic         window_write;
    logic [8:0]   window_addr;
    logic [63:0]  window_wdata;
    logic [63:0]  window_mask;
    logic [511:0] window_rdata;

    window_port u_window (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .win_req   (win_req),
        .win_write (win_write),
        .win_addr  (win_addr),
        .win_wdata (win_wdata),
        .win_strb  (win_strb),
        .win_ack   (win_ack),
        .win_rdata (win_rdata),
        .busy      (window_busy),
        .waiting   (window_waiting),
        .grant     (window_grant),
        .mem_write (window_write),
        .mem_addr  (window_addr),
        .mem_wdata (window_wdata),
        .mem_mask  (window_mask),
        .mem_rdata (window_rdata)
    );

    // transform
    logic        engine_valid;
    logic        engine_write;
    logic [5:0]  engine_addr;
    logic [63:0] engine_wdata;
    logic [63:0] buffer_rdata [2];
    logic        tone_valid;
    logic [17:0] tone_re;
    logic [17:0] tone_im;

    fft_engine u_fft (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (engine_start),
        .idle       (engine_idle),
        .yield      (window_waiting[{2'b00, transform_buffer}]),
        .mem_valid  (engine_valid),
        .mem_write  (engine_write),
        .mem_addr   (engine_addr),
        .mem_wdata  (engine_wdata),
        .mem_rdata  (buffer_rdata[transform_buffer]),
        .tone_valid (tone_valid),
        .tone_index (tone_index),
        .tone_re    (tone_re),
        .tone_im    (tone_im),
        .tone_take  (tone_take)
    );

    // FFT buffers: equalizer writes, transform, window
    logic [4:0]  fill_word [2];
    logic [31:0] fill_value [2];
    logic [1:0]  buffer_busy;
    logic        buffer_fill [2];
    logic        buffer_engine [2];
    logic        buffer_req [2];
    logic        buffer_load [2];
    logic        buffer_write [2];
    logic [5:0]  buffer_addr [2];
    logic [63:0] buffer_wdata [2];
    logic [63:0] buffer_mask [2];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            fill_word[b]     = {fill_index_q[b][1], fill_index_q[b][2], fill_index_q[b][3], fill_index_q[b][4], fill_index_q[b][5]};
            fill_value[b]    = {{16{fill_data_q[b][15]}}, fill_data_q[b]};
            buffer_fill[b]   = fill_valid_q[b];
            buffer_engine[b] = engine_valid && transform_buffer == 1'(b);
            buffer_busy[b]   = buffer_fill[b] || buffer_engine[b];
        end
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            buffer_req[b]    = buffer_busy[b] || window_grant[b];
            buffer_load[b]   = buffer_busy[b] || window_waiting[b];
            buffer_write[b]  = window_write;
            buffer_addr[b]   = window_addr[5:0];
            buffer_wdata[b]  = window_wdata;
            buffer_mask[b]   = window_mask;
            if (buffer_engine[b]) begin
                buffer_write[b] = engine_write;
                buffer_addr[b]  = engine_addr;
                buffer_wdata[b] = engine_wdata;
                buffer_mask[b]  = '1;
            end
            if (buffer_fill[b]) begin
                buffer_write[b] = 1'b1;
                buffer_addr[b]  = {1'b0, fill_word[b]};
                buffer_wdata[b] = {fill_value[b], fill_value[b]};
                buffer_mask[b]  = fill_index_q[b][0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
            end
        end
    end

    sram_1p_ram #(
        .WORDS (64),
        .WIDTH (64)
    ) u_fftbuf_0 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .req_valid (buffer_req[0]),
        .req_load  (buffer_load[0]),
        .req_write (buffer_write[0]),
        .req_addr  (buffer_addr[0]),
        .req_wdata (buffer_wdata[0]),
        .req_mask  (buffer_mask[0]),
        .rd_valid  (),
        .rd_data   (buffer_rdata[0])
    );

    sram_1p_ram #(
        .WORDS (64),
        .WIDTH (64)
    ) u_fftbuf_1 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .req_valid (buffer_req[1]),
        .req_load  (buffer_load[1]),
        .req_write (buffer_write[1]),
        .req_addr  (buffer_addr[1]),
        .req_wdata (buffer_wdata[1]),
        .req_mask  (buffer_mask[1]),
        .rd_valid  (),
        .rd_data   (buffer_rdata[1])
    );

    // transmit intake and tone FIFO
    logic        request_pending;
    logic        fifo_push;
    logic [37:0] fifo_push_data;
    logic        fifo_pop;
    logic        fifo_valid;
    logic [37:0] fifo_head;
    logic [2:0]  fifo_count;

    assign request_pending = buffer_state[request_buffer] != FREE && !buffer_requested[request_buffer];

    logic output_valid;
    logic fifo_room_next;

    assign fifo_room_next = !(fifo_count == 3'd4 || (fifo_count == 3'd3 && fifo_push)) || fifo_pop;

    tx_intake u_intake (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .ready_rst_n    (core_rst_n),
        .scan_en        (scan_en),
        .cfg_tx_timeout (cfg_tx_timeout),
        .pending_valid  (request_pending),
        .pending_line   (buffer_line[request_buffer]),
        .pending_symbol (buffer_symbol[request_buffer]),
        .request_done   (request_done),
        .tx_valid       (tx_valid),
        .tx_ready       (tx_ready),
        .tx_req_line    (tx_req_line),
        .tx_req_symbol  (tx_req_symbol),
        .tx_line        (tx_line),
        .tx_symbol      (tx_symbol),
        .tx_tone        (tx_tone),
        .tx_re          (tx_re),
        .tx_im          (tx_im),
        .tx_error_pulse (tx_error_pulse),
        .fifo_room_next (fifo_room_next),
        .push           (fifo_push),
        .push_data      (fifo_push_data)
    );

    tone_fifo #(
        .WIDTH (38),
        .DEPTH (4)
    ) u_tx_fifo (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (fifo_push),
        .push_data  (fifo_push_data),
        .pop        (fifo_pop),
        .head_valid (fifo_valid),
        .head_data  (fifo_head),
        .count      (fifo_count)
    );

    // echo canceller
    logic         weight_valid;
    logic         weight_write;
    logic [1:0]   weight_memory;
    logic [8:0]   weight_addr;
    logic [63:0]  weight_wdata;
    logic [191:0] weight_rdata;
    logic         prev_valid;
    logic         prev_write;
    logic [1:0]   prev_memory;
    logic [8:0]   prev_addr;
    logic [31:0]  prev_wdata;
    logic [95:0]  prev_rdata;

    echo_canceller u_echo (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .cfg_cancel        (cfg_cancel),
        .cfg_adapt         (cfg_adapt),
        .cfg_mu_shift      (cfg_mu_shift),
        .start             (engine_start),
        .start_line        (buffer_line[transform_buffer]),
        .start_follows     (buffer_follows[transform_buffer]),
        .tone_valid        (tone_valid),
        .tone_index        (tone_index),
        .tone_re           (tone_re),
        .tone_im           (tone_im),
        .tone_take         (tone_take),
        .tx_head_valid     (fifo_valid),
        .tx_head           (fifo_head),
        .tx_pop            (fifo_pop),
        .hold_reads        (|window_waiting[7:2]),
        .weight_valid      (weight_valid),
        .weight_write      (weight_write),
        .weight_memory     (weight_memory),
        .weight_addr       (weight_addr),
        .weight_wdata      (weight_wdata),
        .weight_rdata      (weight_rdata),
        .prev_valid        (prev_valid),
        .prev_write        (prev_write),
        .prev_memory       (prev_memory),
        .prev_addr         (prev_addr),
        .prev_wdata        (prev_wdata),
        .prev_rdata        (prev_rdata),
        .rx_valid          (output_valid),
        .port_rst_n        (core_rst_n),
        .rx_valid_port     (rx_valid),
        .rx_ready          (rx_ready),
        .rx_line           (rx_line),
        .rx_tone           (rx_tone),
        .rx_re             (rx_re),
        .rx_im             (rx_im),
        .tone_symbol_pulse (tone_symbol_pulse)
    );

    // weight and previous-tone memories: datapath first, then the window
    logic [2:0]  weight_busy;
    logic [2:0]  prev_busy;
    logic        weight_req [3];
    logic        weight_load [3];
    logic        weight_port_write [3];
    logic [8:0]  weight_port_addr [3];
    logic [63:0] weight_port_wdata [3];
    logic [63:0] weight_port_mask [3];
    logic        prev_req [3];
    logic        prev_load [3];
    logic        prev_port_write [3];
    logic [8:0]  prev_port_addr [3];
    logic [31:0] prev_port_wdata [3];
    logic [31:0] prev_port_mask [3];

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            weight_busy[m] = weight_valid && weight_memory == 2'(m);
            prev_busy[m]   = prev_valid && prev_memory == 2'(m);
        end
    end

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            weight_req[m]        = weight_busy[m] || window_grant[2+m];
            weight_load[m]       = weight_busy[m] || window_waiting[2+m];
            weight_port_write[m] = weight_busy[m] ? weight_write : window_write;
            weight_port_addr[m]  = weight_busy[m] ? weight_addr : window_addr;
            weight_port_wdata[m] = weight_busy[m] ? weight_wdata : window_wdata;
            weight_port_mask[m]  = weight_busy[m] ? '1 : window_mask;
            prev_req[m]          = prev_busy[m] || window_grant[5+m];
            prev_load[m]         = prev_busy[m] || window_waiting[5+m];
            prev_port_write[m]   = prev_busy[m] ? prev_write : window_write;
            prev_port_addr[m]    = prev_busy[m] ? prev_addr : window_addr;
            prev_port_wdata[m]   = prev_busy[m] ? prev_wdata : window_wdata[31:0];
            prev_port_mask[m]    = prev_busy[m] ? '1 : window_mask[31:0];
        end
    end

    assign window_busy = {prev_busy, weight_busy, buffer_busy};

    assign window_rdata[127:0] = {buffer_rdata[1], buffer_rdata[0]};
    assign window_rdata[319:128] = weight_rdata;
    assign window_rdata[511:320] = {32'h0, prev_rdata[95:64], 32'h0, prev_rdata[63:32], 32'h0, prev_rdata[31:0]};

    sram_1p_ram #(
        .WORDS (512),
        .WIDTH (64)
    ) u_weight_0 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .req_valid (weight_req[0]),
        .req_load  (weight_load[0]),
        .req_write (weight_port_write[0]),
        .req_addr  (weight_port_addr[0]),
        .req_wdata (weight_port_wdata[0]),
        .req_mask  (weight_port_mask[0]),
        .rd_valid  (),
        .rd_data   (weight_rdata[63:0])
    );

    sram_1p_ram #(
        .WORDS (512),
        .WIDTH (64)
    ) u_weight_1 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .req_valid (weight_req[1]),
        .req_load  (weight_load[1]),
        .req_write (weight_port_write[1]),
        .req_addr  (weight_port_addr[1]),
        .req_wdata (weight_port_wdata[1]),
        .req_mask  (weight_port_mask[1]),
        .rd_valid  (),
        .rd_data   (weight_rdata[127:64])
    );

    sram_1p_ram #(
        .WORDS (512),
        .WIDTH (64)
    ) u_weight_2 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .req_valid (weight_req[2]),
        .req_load  (weight_load[2]),
        .req_write (weight_port_write[2]),
        .req_addr  (weight_port_addr[2]),
        .req_wdata (weight_port_wdata[2]),
        .req_mask  (weight_port_mask[2]),
        .rd_valid  (),
        .rd_data   (weight_rdata[191:128])
    );

    sram_1p_ram #(
        .WORDS (512),
        .WIDTH (32)
    ) u_prev_0 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .req_valid (prev_req[0]),
        .req_load  (prev_load[0]),
        .req_write (prev_port_write[0]),
        .req_addr  (prev_port_addr[0]),
        .req_wdata (prev_port_wdata[0]),
        .req_mask  (prev_port_mask[0]),
        .rd_valid  (),
        .rd_data   (prev_rdata[31:0])
    );

    sram_1p_ram #(
        .WORDS (512),
        .WIDTH (32)
    ) u_prev_1 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .req_valid (prev_req[1]),
        .req_load  (prev_load[1]),
        .req_write (prev_port_write[1]),
        .req_addr  (prev_port_addr[1]),
        .req_wdata (prev_port_wdata[1]),
        .req_mask  (prev_port_mask[1]),
        .rd_valid  (),
        .rd_data   (prev_rdata[63:32])
    );

    sram_1p_ram #(
        .WORDS (512),
        .WIDTH (32)
    ) u_prev_2 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .req_valid (prev_req[2]),
        .req_load  (prev_load[2]),
        .req_write (prev_port_write[2]),
        .req_addr  (prev_port_addr[2]),
        .req_wdata (prev_port_wdata[2]),
        .req_mask  (prev_port_mask[2]),
        .rd_valid  (),
        .rd_data   (prev_rdata[95:64])
    );

endmodule
