module front_end #(
    parameter int LANES = 4
) (
    input  logic            clk_adc,
    input  logic            adc_rst_n,
    input  logic            adc_rst_sync_n,
    input  logic            clk_core,
    input  logic            core_rst_n,
    input  logic            core_rst_sync_n,
    input  logic            adc_reset_seen,
    input  logic            scan_en,

    // samples
    input  logic            smp_valid,
    output logic            smp_ready,
    input  logic [5:0]      smp_line,
    input  logic [15:0]     smp_data,
    output logic [7:0]      framing_count_gray,

    // configuration and status
    input  logic            cfg_run,
    input  logic [48*7-1:0] cfg_offsets,
    output logic            overrun_pulse,
    output logic [5:0]      overrun_line,
    output logic            eq_symbol_pulse,
    output logic [9:0]      eq_symbol_cycles,

    // to the transform
    output logic            eq_valid,
    output logic [5:0]      eq_index,
    output logic [15:0]     eq_data,
    output logic            eq_done,
    output logic [5:0]      eq_line,
    output logic [3:0]      eq_symbol,
    output logic            eq_follows,
    input  logic            eq_buffer_free,

    // trainer
    input  logic            trn_ring_req,
    input  logic [5:0]      trn_ring_line,
    input  logic [5:0]      trn_ring_word,
    output logic            trn_ring_ack,
    output logic [31:0]     trn_ring_data,
    output logic [15:0]     round_count,
    output logic            round_count_valid,
    input  logic            trn_tap_req,
    input  logic            trn_tap_write,
    input  logic [8:0]      trn_tap_addr,
    input  logic [63:0]     trn_tap_wdata,
    output logic            trn_tap_ack,
    output logic [63:0]     trn_tap_rdata,
    input  logic            trn_commit_req,
    output logic            trn_commit_grant,

    // memory window
    input  logic            win_req,
    input  logic            win_write,
    input  logic [15:0]     win_addr,
    input  logic [31:0]     win_wdata,
    input  logic [3:0]      win_strb,
    output logic            win_ack,
    output logic [31:0]     win_rdata
);

    // adc_rst_n is not used: the intake drives the port A enables, so it takes adc_rst_sync_n

    // intake
    logic [5:0]  ring_write;
    logic [8:0]  ring_write_addr;
    logic [31:0] ring_write_data;
    logic [31:0] ring_write_mask;
    logic [15:0] round_gray;

    intake u_intake (
        .clk_adc            (clk_adc),
        .adc_rst_sync_n     (adc_rst_sync_n),
        .scan_en            (scan_en),
        .smp_valid          (smp_valid),
        .smp_ready          (smp_ready),
        .smp_line           (smp_line),
        .smp_data           (smp_data),
        .ring_write         (ring_write),
        .ring_addr          (ring_write_addr),
        .ring_data          (ring_write_data),
        .ring_mask          (ring_write_mask),
        .round_gray         (round_gray),
        .framing_count_gray (framing_count_gray)
    );

    round_counter u_round_counter (
        .clk_core          (clk_core),
        .core_rst_n        (core_rst_n),
        .core_rst_sync_n   (core_rst_sync_n),
        .adc_reset_seen    (adc_reset_seen),
        .round_gray        (round_gray),
        .round_count       (round_count),
        .round_count_valid (round_count_valid)
    );

    // scheduler
    logic        choice_valid;
    logic [5:0]  choice_line;
    logic [15:0] choice_first;
    logic [3:0]  choice_symbol;
    logic        choice_follows;
    logic        start;
    logic        eq_idle;
    logic        eq_overrun;
    logic [5:0]  eq_overrun_line;

    line_scheduler u_scheduler (
        .clk             (clk_core),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .adc_reset_seen  (adc_reset_seen),
        .cfg_run         (cfg_run),
        .cfg_offsets     (cfg_offsets),
        .round_count     (round_count),
        .choice_valid    (choice_valid),
        .choice_line     (choice_line),
        .choice_first    (choice_first),
        .choice_symbol   (choice_symbol),
        .choice_follows  (choice_follows),
        .start           (start),
        .eq_idle         (eq_idle),
        .eq_done         (eq_done),
        .eq_line         (eq_line),
        .eq_overrun      (eq_overrun),
        .eq_overrun_line (eq_overrun_line),
        .overrun_pulse   (overrun_pulse),
        .overrun_line    (overrun_line)
    );

    // equalizer
    logic            eq_ring_req;
    logic [2:0]      eq_ring;
    logic [8:0]      eq_ring_addr;
    logic [6*32-1:0] ring_stage;
    logic            eq_tap_req;
    logic            eq_tap_memory;
    logic [7:0]      eq_tap_word;
    logic [2*64-1:0] tap_rd_data;

    equalizer #(
        .LANES (LANES)
    ) u_equalizer (
        .clk              (clk_core),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .adc_reset_seen   (adc_reset_seen),
        .cfg_run          (cfg_run),
        .round_count      (round_count),
        .choice_valid     (choice_valid),
        .choice_line      (choice_line),
        .choice_first     (choice_first),
        .choice_symbol    (choice_symbol),
        .choice_follows   (choice_follows),
        .start            (start),
        .idle             (eq_idle),
        .overrun          (eq_overrun),
        .overrun_line     (eq_overrun_line),
        .ring_req         (eq_ring_req),
        .ring_index       (eq_ring),
        .ring_addr        (eq_ring_addr),
        .ring_stage       (ring_stage),
        .tap_req          (eq_tap_req),
        .tap_memory       (eq_tap_memory),
        .tap_word         (eq_tap_word),
        .tap_data_0       (tap_rd_data[63:0]),
        .tap_data_1       (tap_rd_data[127:64]),
        .trn_commit_req   (trn_commit_req),
        .trn_commit_grant (trn_commit_grant),
        .eq_valid         (eq_valid),
        .eq_index         (eq_index),
        .eq_data          (eq_data),
        .eq_done          (eq_done),
        .eq_line          (eq_line),
        .eq_symbol        (eq_symbol),
        .eq_follows       (eq_follows),
        .eq_buffer_free   (eq_buffer_free),
        .eq_symbol_pulse  (eq_symbol_pulse),
        .eq_symbol_cycles (eq_symbol_cycles)
    );

    // memory window, rings above 0x8000 and taps below
    logic        win_ring;
    logic        ring_win_ack;
    logic [31:0] ring_win_rdata;
    logic        tap_win_ack;
    logic [31:0] tap_win_rdata;

    assign win_ring  = win_addr[15];
    assign win_ack   = ring_win_ack | tap_win_ack;
    assign win_rdata = ring_win_ack ? ring_win_rdata : tap_win_rdata;

    // ring port B
    logic [5:0]      ring_data_select;
    logic [5:0]      ring_req;
    logic [5:0]      ring_req_write;
    logic [6*9-1:0]  ring_req_addr;
    logic [31:0]     ring_req_wdata;
    logic [5:0]      ring_rd_valid;
    logic [6*32-1:0] ring_rd_data;

    ring_port u_ring_port (
        .clk               (clk_core),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .round_count       (round_count),
        .round_count_valid (round_count_valid),
        .eq_req            (eq_ring_req),
        .eq_ring           (eq_ring),
        .eq_addr           (eq_ring_addr),
        .trn_req           (trn_ring_req),
        .trn_line          (trn_ring_line),
        .trn_word          (trn_ring_word),
        .trn_ack           (trn_ring_ack),
        .trn_data          (trn_ring_data),
        .win_req           (win_req & win_ring),
        .win_write         (win_write),
        .win_addr          (win_addr),
        .win_wdata         (win_wdata),
        .win_ack           (ring_win_ack),
        .win_rdata         (ring_win_rdata),
        .ring_data_select  (ring_data_select),
        .ring_req          (ring_req),
        .ring_write        (ring_req_write),
        .ring_addr         (ring_req_addr),
        .ring_wdata        (ring_req_wdata),
        .ring_rd_valid     (ring_rd_valid),
        .ring_rd_data      (ring_rd_data),
        .ring_stage        (ring_stage)
    );

    ring_ram u_ring_0 (
        .scan_en         (scan_en),
        .clk_write       (clk_adc),
        .rst_write_n     (adc_rst_sync_n),
        .write_valid     (ring_write[0]),
        .write_addr      (ring_write_addr),
        .write_data      (ring_write_data),
        .write_mask      (ring_write_mask),
        .clk_read        (clk_core),
        .rst_read_n      (core_rst_sync_n),
        .req_data_select (ring_data_select[0]),
        .req_valid       (ring_req[0]),
        .req_write       (ring_req_write[0]),
        .req_addr        (ring_req_addr[8:0]),
        .req_wdata       (ring_req_wdata),
        .rd_valid        (ring_rd_valid[0]),
        .rd_data         (ring_rd_data[31:0])
    );

    ring_ram u_ring_1 (
        .scan_en         (scan_en),
        .clk_write       (clk_adc),
        .rst_write_n     (adc_rst_sync_n),
        .write_valid     (ring_write[1]),
        .write_addr      (ring_write_addr),
        .write_data      (ring_write_data),
        .write_mask      (ring_write_mask),
        .clk_read        (clk_core),
        .rst_read_n      (core_rst_sync_n),
        .req_data_select (ring_data_select[1]),
        .req_valid       (ring_req[1]),
        .req_write       (ring_req_write[1]),
        .req_addr        (ring_req_addr[17:9]),
        .req_wdata       (ring_req_wdata),
        .rd_valid        (ring_rd_valid[1]),
        .rd_data         (ring_rd_data[63:32])
    );

    ring_ram u_ring_2 (
        .scan_en         (scan_en),
        .clk_write       (clk_adc),
        .rst_write_n     (adc_rst_sync_n),
        .write_valid     (ring_write[2]),
        .write_addr      (ring_write_addr),
        .write_data      (ring_write_data),
        .write_mask      (ring_write_mask),
        .clk_read        (clk_core),
        .rst_read_n      (core_rst_sync_n),
        .req_data_select (ring_data_select[2]),
        .req_valid       (ring_req[2]),
        .req_write       (ring_req_write[2]),
        .req_addr        (ring_req_addr[26:18]),
        .req_wdata       (ring_req_wdata),
        .rd_valid        (ring_rd_valid[2]),
        .rd_data         (ring_rd_data[95:64])
    );

    ring_ram u_ring_3 (
        .scan_en         (scan_en),
        .clk_write       (clk_adc),
        .rst_write_n     (adc_rst_sync_n),
        .write_valid     (ring_write[3]),
        .write_addr      (ring_write_addr),
        .write_data      (ring_write_data),
        .write_mask      (ring_write_mask),
        .clk_read        (clk_core),
        .rst_read_n      (core_rst_sync_n),
        .req_data_select (ring_data_select[3]),
        .req_valid       (ring_req[3]),
        .req_write       (ring_req_write[3]),
        .req_addr        (ring_req_addr[35:27]),
        .req_wdata       (ring_req_wdata),
        .rd_valid        (ring_rd_valid[3]),
        .rd_data         (ring_rd_data[127:96])
    );

    ring_ram u_ring_4 (
        .scan_en         (scan_en),
        .clk_write       (clk_adc),
        .rst_write_n     (adc_rst_sync_n),
        .write_valid     (ring_write[4]),
        .write_addr      (ring_write_addr),
        .write_data      (ring_write_data),
        .write_mask      (ring_write_mask),
        .clk_read        (clk_core),
        .rst_read_n      (core_rst_sync_n),
        .req_data_select (ring_data_select[4]),
        .req_valid       (ring_req[4]),
        .req_write       (ring_req_write[4]),
        .req_addr        (ring_req_addr[44:36]),
        .req_wdata       (ring_req_wdata),
        .rd_valid        (ring_rd_valid[4]),
        .rd_data         (ring_rd_data[159:128])
    );

    ring_ram u_ring_5 (
        .scan_en         (scan_en),
        .clk_write       (clk_adc),
        .rst_write_n     (adc_rst_sync_n),
        .write_valid     (ring_write[5]),
        .write_addr      (ring_write_addr),
        .write_data      (ring_write_data),
        .write_mask      (ring_write_mask),
        .clk_read        (clk_core),
        .rst_read_n      (core_rst_sync_n),
        .req_data_select (ring_data_select[5]),
        .req_valid       (ring_req[5]),
        .req_write       (ring_req_write[5]),
        .req_addr        (ring_req_addr[53:45]),
        .req_wdata       (ring_req_wdata),
        .rd_valid        (ring_rd_valid[5]),
        .rd_data         (ring_rd_data[191:160])
    );

    // tap memories
    logic [1:0]      tap_req;
    logic [1:0]      tap_req_write;
    logic [2*8-1:0]  tap_req_addr;
    logic [2*64-1:0] tap_req_wdata;
    logic [2*64-1:0] tap_req_mask;

    tap_arbiter u_tap_arbiter (
        .clk         (clk_core),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .eq_req      (eq_tap_req),
        .eq_memory   (eq_tap_memory),
        .eq_word     (eq_tap_word),
        .trn_req     (trn_tap_req),
        .trn_write   (trn_tap_write),
        .trn_addr    (trn_tap_addr),
        .trn_wdata   (trn_tap_wdata),
        .trn_ack     (trn_tap_ack),
        .trn_rdata   (trn_tap_rdata),
        .win_req     (win_req & ~win_ring),
        .win_write   (win_write),
        .win_addr    (win_addr[11:0]),
        .win_wdata   (win_wdata),
        .win_strb    (win_strb),
        .win_ack     (tap_win_ack),
        .win_rdata   (tap_win_rdata),
        .mem_req     (tap_req),
        .mem_write   (tap_req_write),
        .mem_addr    (tap_req_addr),
        .mem_wdata   (tap_req_wdata),
        .mem_mask    (tap_req_mask),
        .mem_rd_data (tap_rd_data)
    );

    sram_1p_ram #(
        .WORDS (256),
        .WIDTH (64)
    ) u_tap_0 (
        .clk       (clk_core),
        .rst_n     (core_rst_sync_n),
        .scan_en   (scan_en),
        .req_valid (tap_req[0]),
        .req_load  (tap_req[0]),
        .req_write (tap_req_write[0]),
        .req_addr  (tap_req_addr[7:0]),
        .req_wdata (tap_req_wdata[63:0]),
        .req_mask  (tap_req_mask[63:0]),
        .rd_valid  (),
        .rd_data   (tap_rd_data[63:0])
    );

    sram_1p_ram #(
        .WORDS (256),
        .WIDTH (64)
    ) u_tap_1 (
        .clk       (clk_core),
        .rst_n     (core_rst_sync_n),
        .scan_en   (scan_en),
        .req_valid (tap_req[1]),
        .req_load  (tap_req[1]),
        .req_write (tap_req_write[1]),
        .req_addr  (tap_req_addr[15:8]),
        .req_wdata (tap_req_wdata[127:64]),
        .req_mask  (tap_req_mask[127:64]),
        .rd_valid  (),
        .rd_data   (tap_rd_data[127:64])
    );

endmodule
