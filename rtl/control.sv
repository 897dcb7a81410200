module control (
    // control domain
    input  logic            clk_ctrl,
    input  logic            ctrl_rst_n,
    input  logic            ctrl_rst_sync_n,
    input  logic            core_reset_seen,
    input  logic            adc_reset_seen,

    // core domain
    input  logic            clk_core,
    input  logic            core_rst_sync_n,
    input  logic            ctrl_reset_seen,
    input  logic            scan_en,

    // AXI4-Lite
    input  logic            axi_awvalid,
    output logic            axi_awready,
    input  logic [15:0]     axi_awaddr,
    input  logic [2:0]      axi_awprot,
    input  logic            axi_wvalid,
    output logic            axi_wready,
    input  logic [31:0]     axi_wdata,
    input  logic [3:0]      axi_wstrb,
    output logic            axi_bvalid,
    input  logic            axi_bready,
    output logic [1:0]      axi_bresp,
    input  logic            axi_arvalid,
    output logic            axi_arready,
    input  logic [15:0]     axi_araddr,
    input  logic [2:0]      axi_arprot,
    output logic            axi_rvalid,
    input  logic            axi_rready,
    output logic [31:0]     axi_rdata,
    output logic [1:0]      axi_rresp,
    output logic            irq,

    // configuration and status
    input  logic [7:0]      framing_count_gray,
    output logic            cfg_run,
    output logic [48*7-1:0] cfg_offsets,
    output logic            cfg_cancel,
    output logic            cfg_adapt,
    output logic [4:0]      cfg_mu_shift,
    output logic [7:0]      cfg_tx_timeout,
    input  logic            overrun_pulse,
    input  logic [5:0]      overrun_line,
    input  logic            eq_symbol_pulse,
    input  logic [9:0]      eq_symbol_cycles,
    input  logic            tx_error_pulse,
    input  logic            tone_symbol_pulse,

    // trainer
    output logic            trn_ring_req,
    output logic [5:0]      trn_ring_line,
    output logic [5:0]      trn_ring_word,
    input  logic            trn_ring_ack,
    input  logic [31:0]     trn_ring_data,
    input  logic [15:0]     round_count,
    input  logic            round_count_valid,
    output logic            trn_tap_req,
    output logic            trn_tap_write,
    output logic [8:0]      trn_tap_addr,
    output logic [63:0]     trn_tap_wdata,
    input  logic            trn_tap_ack,
    input  logic [63:0]     trn_tap_rdata,
    output logic            trn_commit_req,
    input  logic            trn_commit_grant,

    // memory windows
    output logic            front_win_req,
    output logic            front_win_write,
    output logic [15:0]     front_win_addr,
    output logic [31:0]     front_win_wdata,
    output logic [3:0]      front_win_strb,
    input  logic            front_win_ack,
    input  logic [31:0]     front_win_rdata,
    output logic            back_win_req,
    output logic            back_win_write,
    output logic [15:0]     back_win_addr,
    output logic [31:0]     back_win_wdata,
    output logic [3:0]      back_win_strb,
    input  logic            back_win_ack,
    input  logic [31:0]     back_win_rdata
);

    // slave and registers in clk_ctrl
    logic        reg_write_taken;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [3:0]  reg_strb;
    logic        reg_hit;
    logic        reg_reject;
    logic [31:0] reg_rdata;
    logic [7:0]  framing_count;
    logic [3:0]  status;

    logic        bridge_req;
    logic        bridge_write;
    logic [1:0]  bridge_target;
    logic [15:0] bridge_addr;
    logic [31:0] bridge_wdata;
    logic [3:0]  bridge_strb;
    logic        bridge_busy;
    logic        bridge_done;
    logic [31:0] bridge_rdata;

    axi_slave u_slave (
        .clk             (clk_ctrl),
        .rst_n           (ctrl_rst_n),
        .rst_sync_n      (ctrl_rst_sync_n),
        .core_reset_seen (core_reset_seen),
        .scan_en         (scan_en),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .reg_write_taken (reg_write_taken),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_strb        (reg_strb),
        .reg_hit         (reg_hit),
        .reg_reject      (reg_reject),
        .reg_rdata       (reg_rdata),
        .bridge_req      (bridge_req),
        .bridge_write    (bridge_write),
        .bridge_target   (bridge_target),
        .bridge_addr     (bridge_addr),
        .bridge_wdata    (bridge_wdata),
        .bridge_strb     (bridge_strb),
        .bridge_busy     (bridge_busy),
        .bridge_done     (bridge_done),
        .bridge_rdata    (bridge_rdata)
    );

    register_file u_registers (
        .clk                (clk_ctrl),
        .rst_n              (ctrl_rst_n),
        .rst_sync_n         (ctrl_rst_sync_n),
        .adc_reset_seen     (adc_reset_seen),
        .scan_en            (scan_en),
        .reg_write_taken    (reg_write_taken),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_strb           (reg_strb),
        .reg_hit            (reg_hit),
        .reg_reject         (reg_reject),
        .reg_rdata          (reg_rdata),
        .framing_count_gray (framing_count_gray),
        .framing_count      (framing_count),
        .status             (status),
        .irq                (irq),
        .cfg_run            (cfg_run),
        .cfg_cancel         (cfg_cancel),
        .cfg_adapt          (cfg_adapt),
        .cfg_mu_shift       (cfg_mu_shift),
        .cfg_tx_timeout     (cfg_tx_timeout),
        .cfg_offsets        (cfg_offsets)
    );

    // bridge and registers in clk_core
    logic        core_access;
    logic        core_write;
    logic [8:0]  core_addr;
    logic [31:0] core_wdata;
    logic [3:0]  core_strb;
    logic [31:0] core_rdata;
    logic [31:0] status_rdata;
    logic [31:0] trainer_rdata;
    logic        trainer_stop;

    window_bridge u_bridge (
        .clk             (clk_core),
        .rst_n           (core_rst_sync_n),
        .ctrl_reset_seen (ctrl_reset_seen),
        .scan_en         (scan_en),
        .bridge_req      (bridge_req),
        .bridge_write    (bridge_write),
        .bridge_target   (bridge_target),
        .bridge_addr     (bridge_addr),
        .bridge_wdata    (bridge_wdata),
        .bridge_strb     (bridge_strb),
        .bridge_busy     (bridge_busy),
        .bridge_done     (bridge_done),
        .bridge_rdata    (bridge_rdata),
        .reg_access      (core_access),
        .reg_write       (core_write),
        .reg_addr        (core_addr),
        .reg_wdata       (core_wdata),
        .reg_strb        (core_strb),
        .reg_rdata       (core_rdata),
        .front_win_req   (front_win_req),
        .front_win_write (front_win_write),
        .front_win_addr  (front_win_addr),
        .front_win_wdata (front_win_wdata),
        .front_win_strb  (front_win_strb),
        .front_win_ack   (front_win_ack),
        .front_win_rdata (front_win_rdata),
        .back_win_req    (back_win_req),
        .back_win_write  (back_win_write),
        .back_win_addr   (back_win_addr),
        .back_win_wdata  (back_win_wdata),
        .back_win_strb   (back_win_strb),
        .back_win_ack    (back_win_ack),
        .back_win_rdata  (back_win_rdata)
    );

    // 0x300 and up belong to the trainer
    assign core_rdata = core_addr[8] ? trainer_rdata : status_rdata;

    // STATUS is read on clk_ctrl edges, so the counters take the core reset whose assertion is synchronous
    status_counters u_counters (
        .clk               (clk_core),
        .rst_n             (core_rst_sync_n),
        .ctrl_reset_seen   (ctrl_reset_seen),
        .scan_en           (scan_en),
        .overrun_pulse     (overrun_pulse),
        .overrun_line      (overrun_line),
        .eq_symbol_pulse   (eq_symbol_pulse),
        .eq_symbol_cycles  (eq_symbol_cycles),
        .tx_error_pulse    (tx_error_pulse),
        .tone_symbol_pulse (tone_symbol_pulse),
        .trainer_stop      (trainer_stop),
        .framing_count     (framing_count),
        .reg_access        (core_access & ~core_addr[8]),
        .reg_write         (core_write),
        .reg_addr          (core_addr[7:0]),
        .reg_wdata         (core_wdata),
        .reg_strb          (core_strb),
        .reg_rdata         (status_rdata),
        .status            (status)
    );

    tap_trainer u_trainer (
        .clk               (clk_core),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .reg_access        (core_access & core_addr[8]),
        .reg_write         (core_write),
        .reg_addr          (core_addr[7:0]),
        .reg_wdata         (core_wdata),
        .reg_strb          (core_strb),
        .reg_rdata         (trainer_rdata),
        .stop_pulse        (trainer_stop),
        .trn_ring_req      (trn_ring_req),
        .trn_ring_line     (trn_ring_line),
        .trn_ring_word     (trn_ring_word),
        .trn_ring_ack      (trn_ring_ack),
        .trn_ring_data     (trn_ring_data),
        .round_count       (round_count),
        .round_count_valid (round_count_valid),
        .trn_tap_req       (trn_tap_req),
        .trn_tap_write     (trn_tap_write),
        .trn_tap_addr      (trn_tap_addr),
        .trn_tap_wdata     (trn_tap_wdata),
        .trn_tap_ack       (trn_tap_ack),
        .trn_tap_rdata     (trn_tap_rdata),
        .trn_commit_req    (trn_commit_req),
        .trn_commit_grant  (trn_commit_grant)
    );

endmodule
