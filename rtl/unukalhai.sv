module unukalhai #(
    parameter int LANES = 4
) (
    // clocks and resets
    input  logic        clk_core,
    input  logic        clk_ctrl,
    input  logic        clk_adc,
    input  logic        rst_core_n,
    input  logic        rst_ctrl_n,
    input  logic        rst_adc_n,

    // samples in
    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [5:0]  smp_line,
    input  logic [15:0] smp_data,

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

    // control
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [15:0] axi_awaddr,
    input  logic [2:0]  axi_awprot,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [15:0] axi_araddr,
    input  logic [2:0]  axi_arprot,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    output logic        irq,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // chains are stitched in the layout flow
    assign scan_out = '0;

    // reset synchronizers
    logic adc_rst_n;
    logic adc_rst_sync_n;
    logic core_rst_n;
    logic core_rst_sync_n;
    logic ctrl_rst_n;
    logic ctrl_rst_sync_n;

    reset_sync u_adc_reset (
        .clk         (clk_adc),
        .rst_in_n    (rst_adc_n),
        .test_mode   (test_mode),
        .rst_async_n (adc_rst_n),
        .rst_sync_n  (adc_rst_sync_n)
    );

    reset_sync u_core_reset (
        .clk         (clk_core),
        .rst_in_n    (rst_core_n),
        .test_mode   (test_mode),
        .rst_async_n (core_rst_n),
        .rst_sync_n  (core_rst_sync_n)
    );

    reset_sync u_ctrl_reset (
        .clk         (clk_ctrl),
        .rst_in_n    (rst_ctrl_n),
        .test_mode   (test_mode),
        .rst_async_n (ctrl_rst_n),
        .rst_sync_n  (ctrl_rst_sync_n)
    );

    // reset state of each domain as seen by the others
    logic adc_reset_seen_core;
    logic adc_reset_seen_ctrl;
    logic ctrl_reset_seen_core;
    logic core_reset_seen_ctrl;

    sync_bit #(.RESET_VALUE(1'b1)) u_adc_reset_to_core (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (~adc_rst_sync_n),
        .q     (adc_reset_seen_core)
    );

    // without reset, like the framing count's synchronizers that it guards
    sync_bit u_adc_reset_to_ctrl (
        .clk   (clk_ctrl),
        .rst_n (1'b1),
        .d     (~adc_rst_sync_n),
        .q     (adc_reset_seen_ctrl)
    );

    sync_bit #(.RESET_VALUE(1'b1)) u_ctrl_reset_to_core (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (~ctrl_rst_sync_n),
        .q     (ctrl_reset_seen_core)
    );

    sync_bit #(.RESET_VALUE(1'b1)) u_core_reset_to_ctrl (
        .clk   (clk_ctrl),
        .rst_n (ctrl_rst_n),
        .d     (~core_rst_sync_n),
        .q     (core_reset_seen_ctrl)
    );

    // configuration from the registers, in clk_core
    logic              cfg_run;
    logic [48*7-1:0]   cfg_offsets;
    logic              cfg_cancel;
    logic              cfg_adapt;
    logic [4:0]        cfg_mu_shift;
    logic [7:0]        cfg_tx_timeout;

    // status to the registers, in clk_core
    logic              overrun_pulse;
    logic [5:0]        overrun_line;
    logic              eq_symbol_pulse;
    logic [9:0]        eq_symbol_cycles;
    logic              tx_error_pulse;
    logic              tone_symbol_pulse;
    logic [7:0]        framing_count_gray;

    // equalizer to transform
    logic              eq_valid;
    logic [5:0]        eq_index;
    logic [15:0]       eq_data;
    logic              eq_done;
    logic [5:0]        eq_line;
    logic [3:0]        eq_symbol;
    logic              eq_follows;
    logic              eq_buffer_free;

    // trainer ports into the front end
    logic              trn_ring_req;
    logic [5:0]        trn_ring_line;
    logic [5:0]        trn_ring_word;
    logic              trn_ring_ack;
    logic [31:0]       trn_ring_data;
    logic [15:0]       round_count;
    logic              round_count_valid;
    logic              trn_tap_req;
    logic              trn_tap_write;
    logic [8:0]        trn_tap_addr;
    logic [63:0]       trn_tap_wdata;
    logic              trn_tap_ack;
    logic [63:0]       trn_tap_rdata;
    logic              trn_commit_req;
    logic              trn_commit_grant;

    // memory windows
    logic              front_win_req;
    logic              front_win_write;
    logic [15:0]       front_win_addr;
    logic [31:0]       front_win_wdata;
    logic [3:0]        front_win_strb;
    logic              front_win_ack;
    logic [31:0]       front_win_rdata;
    logic              back_win_req;
    logic              back_win_write;
    logic [15:0]       back_win_addr;
    logic [31:0]       back_win_wdata;
    logic [3:0]        back_win_strb;
    logic              back_win_ack;
    logic [31:0]       back_win_rdata;

    front_end #(
        .LANES(LANES)
    ) u_front (
        .clk_adc            (clk_adc),
        .adc_rst_n          (adc_rst_n),
        .adc_rst_sync_n     (adc_rst_sync_n),
        .clk_core           (clk_core),
        .core_rst_n         (core_rst_n),
        .core_rst_sync_n    (core_rst_sync_n),
        .adc_reset_seen     (adc_reset_seen_core),
        .scan_en            (scan_en),
        .smp_valid          (smp_valid),
        .smp_ready          (smp_ready),
        .smp_line           (smp_line),
        .smp_data           (smp_data),
        .framing_count_gray (framing_count_gray),
        .cfg_run            (cfg_run),
        .cfg_offsets        (cfg_offsets),
        .overrun_pulse      (overrun_pulse),
        .overrun_line       (overrun_line),
        .eq_symbol_pulse    (eq_symbol_pulse),
        .eq_symbol_cycles   (eq_symbol_cycles),
        .eq_valid           (eq_valid),
        .eq_index           (eq_index),
        .eq_data            (eq_data),
        .eq_done            (eq_done),
        .eq_line            (eq_line),
        .eq_symbol          (eq_symbol),
        .eq_follows         (eq_follows),
        .eq_buffer_free     (eq_buffer_free),
        .trn_ring_req       (trn_ring_req),
        .trn_ring_line      (trn_ring_line),
        .trn_ring_word      (trn_ring_word),
        .trn_ring_ack       (trn_ring_ack),
        .trn_ring_data      (trn_ring_data),
        .round_count        (round_count),
        .round_count_valid  (round_count_valid),
        .trn_tap_req        (trn_tap_req),
        .trn_tap_write      (trn_tap_write),
        .trn_tap_addr       (trn_tap_addr),
        .trn_tap_wdata      (trn_tap_wdata),
        .trn_tap_ack        (trn_tap_ack),
        .trn_tap_rdata      (trn_tap_rdata),
        .trn_commit_req     (trn_commit_req),
        .trn_commit_grant   (trn_commit_grant),
        .win_req            (front_win_req),
        .win_write          (front_win_write),
        .win_addr           (front_win_addr),
        .win_wdata          (front_win_wdata),
        .win_strb           (front_win_strb),
        .win_ack            (front_win_ack),
        .win_rdata          (front_win_rdata)
    );

    back_end u_back (
        .clk_core          (clk_core),
        .core_rst_n        (core_rst_n),
        .core_rst_sync_n   (core_rst_sync_n),
        .scan_en           (scan_en),
        .eq_valid          (eq_valid),
        .eq_index          (eq_index),
        .eq_data           (eq_data),
        .eq_done           (eq_done),
        .eq_line           (eq_line),
        .eq_symbol         (eq_symbol),
        .eq_follows        (eq_follows),
        .eq_buffer_free    (eq_buffer_free),
        .tx_valid          (tx_valid),
        .tx_ready          (tx_ready),
        .tx_req_line       (tx_req_line),
        .tx_req_symbol     (tx_req_symbol),
        .tx_line           (tx_line),
        .tx_symbol         (tx_symbol),
        .tx_tone           (tx_tone),
        .tx_re             (tx_re),
        .tx_im             (tx_im),
        .rx_valid          (rx_valid),
        .rx_ready          (rx_ready),
        .rx_line           (rx_line),
        .rx_tone           (rx_tone),
        .rx_re             (rx_re),
        .rx_im             (rx_im),
        .cfg_cancel        (cfg_cancel),
        .cfg_adapt         (cfg_adapt),
        .cfg_mu_shift      (cfg_mu_shift),
        .cfg_tx_timeout    (cfg_tx_timeout),
        .tx_error_pulse    (tx_error_pulse),
        .tone_symbol_pulse (tone_symbol_pulse),
        .win_req           (back_win_req),
        .win_write         (back_win_write),
        .win_addr          (back_win_addr),
        .win_wdata         (back_win_wdata),
        .win_strb          (back_win_strb),
        .win_ack           (back_win_ack),
        .win_rdata         (back_win_rdata)
    );

    control u_control (
        .clk_ctrl           (clk_ctrl),
        .ctrl_rst_n         (ctrl_rst_n),
        .ctrl_rst_sync_n    (ctrl_rst_sync_n),
        .core_reset_seen    (core_reset_seen_ctrl),
        .adc_reset_seen     (adc_reset_seen_ctrl),
        .clk_core           (clk_core),
        .core_rst_sync_n    (core_rst_sync_n),
        .ctrl_reset_seen    (ctrl_reset_seen_core),
        .scan_en            (scan_en),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_awaddr         (axi_awaddr),
        .axi_awprot         (axi_awprot),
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
        .axi_arprot         (axi_arprot),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .irq                (irq),
        .framing_count_gray (framing_count_gray),
        .cfg_run            (cfg_run),
        .cfg_offsets        (cfg_offsets),
        .cfg_cancel         (cfg_cancel),
        .cfg_adapt          (cfg_adapt),
        .cfg_mu_shift       (cfg_mu_shift),
        .cfg_tx_timeout     (cfg_tx_timeout),
        .overrun_pulse      (overrun_pulse),
        .overrun_line       (overrun_line),
        .eq_symbol_pulse    (eq_symbol_pulse),
        .eq_symbol_cycles   (eq_symbol_cycles),
        .tx_error_pulse     (tx_error_pulse),
        .tone_symbol_pulse  (tone_symbol_pulse),
        .trn_ring_req       (trn_ring_req),
        .trn_ring_line      (trn_ring_line),
        .trn_ring_word      (trn_ring_word),
        .trn_ring_ack       (trn_ring_ack),
        .trn_ring_data      (trn_ring_data),
        .round_count        (round_count),
        .round_count_valid  (round_count_valid),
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
        .front_win_rdata    (front_win_rdata),
        .back_win_req       (back_win_req),
        .back_win_write     (back_win_write),
        .back_win_addr      (back_win_addr),
        .back_win_wdata     (back_win_wdata),
        .back_win_strb      (back_win_strb),
        .back_win_ack       (back_win_ack),
        .back_win_rdata     (back_win_rdata)
    );

endmodule
