module register_file (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            rst_sync_n,
    input  logic            adc_reset_seen,
    input  logic            scan_en,

    input  logic            reg_write_taken,
    input  logic            reg_write,
    input  logic [11:0]     reg_addr,
    input  logic [31:0]     reg_wdata,
    input  logic [3:0]      reg_strb,
    output logic            reg_hit,
    output logic            reg_reject,
    output logic [31:0]     reg_rdata,

    input  logic [7:0]      framing_count_gray,
    output logic [7:0]      framing_count,
    input  logic [3:0]      status,
    output logic            irq,

    output logic            cfg_run,
    output logic            cfg_cancel,
    output logic            cfg_adapt,
    output logic [4:0]      cfg_mu_shift,
    output logic [7:0]      cfg_tx_timeout,
    output logic [48*7-1:0] cfg_offsets
);

    localparam int LINES = 48;
    localparam logic [31:0] IDENTIFICATION = 32'h5445_5131;

    // framing count from clk_adc, without reset so that a control reset leaves it alone
    logic [7:0] framing_gray;
    logic [7:0] framing_binary;
    logic [7:0] framing_count_q;

    for (genvar b = 0; b < 8; b++) begin : g_framing_sync
        sync_bit u_sync (
            .clk   (clk),
            .rst_n (1'b1),
            .d     (framing_count_gray[b]),
            .q     (framing_gray[b])
        );
    end

    for (genvar b = 0; b < 8; b++) begin : g_framing_binary
        assign framing_binary[b] = ^framing_gray[7:b];
    end

    // A converter reset clears all bits of the code at one clk_adc edge and they arrive apart, so a
    // clk_ctrl edge can catch a code that the count never held. The count passes one more register and
    // reads as 0 while the converter reset is seen. The reset state leaves clk_adc at the clearing edge
    // and reaches clk_ctrl within one period, so that flag is high before such a code leaves the register.
    always_ff @(posedge clk) begin
        framing_count_q <= framing_binary;
    end

    assign framing_count = adc_reset_seen ? 8'd0 : framing_count_q;

    // decode
    logic       is_offset;
    logic [5:0] offset_index;

    assign offset_index = reg_addr[7:2];
    assign is_offset    = (reg_addr[11:8] == 4'h1) && (offset_index < 6'(LINES));

    always_comb begin
        reg_hit = is_offset;
        if (reg_addr[11:8] == 4'h0) begin
            reg_hit = reg_addr[7:2] <= 6'd5;
        end
    end

    // an offset above 67 is refused
    assign reg_reject = is_offset & reg_strb[0] & (reg_wdata[6:0] > 7'd67);

    // every field lies in byte 0
    logic write_byte;

    assign write_byte = reg_write & reg_strb[0];

    logic [2:0] control_q;
    logic [4:0] mu_shift_q;
    logic [7:0] tx_timeout_q;
    logic [3:0] int_enable_q;
    logic [6:0] offset_q [LINES];

    // The slave's early write opens the gate, because the decoded write is too deep for an enable.
    // The reset opens it as well, so that a simulation that starts in reset still resets the registers.
    // The registers take the control reset whose assertion is synchronous, because clk_core reads them
    // as synchronous paths, so they change only at a clk_ctrl edge.
    logic write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (reg_write_taken | ~rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            control_q    <= 3'b111;
            mu_shift_q   <= 5'd12;
            tx_timeout_q <= 8'd32;
            int_enable_q <= 4'd0;
        end else if (write_byte && reg_addr[11:8] == 4'h0) begin
            case (reg_addr[7:2])
                6'd1: control_q    <= reg_wdata[2:0];
                6'd2: mu_shift_q   <= reg_wdata[4:0];
                6'd3: tx_timeout_q <= reg_wdata[7:0];
                6'd4: int_enable_q <= reg_wdata[3:0];
                default: ;
            endcase
        end
    end

    for (genvar line = 0; line < LINES; line++) begin : g_offset
        always_ff @(posedge write_clk or negedge rst_sync_n) begin
            if (!rst_sync_n) begin
                offset_q[line] <= 7'((68 * line) / 48);
            end else if (write_byte && is_offset && offset_index == 6'(line)) begin
                offset_q[line] <= reg_wdata[6:0];
            end
        end
        assign cfg_offsets[7*line +: 7] = offset_q[line];
    end

    // read data
    always_comb begin
        reg_rdata = '0;
        if (is_offset) begin
            reg_rdata[6:0] = offset_q[offset_index];
        end else begin
            case (reg_addr[7:2])
                6'd0: reg_rdata       = IDENTIFICATION;
                6'd1: reg_rdata[2:0]  = control_q;
                6'd2: reg_rdata[4:0]  = mu_shift_q;
                6'd3: reg_rdata[7:0]  = tx_timeout_q;
                6'd4: reg_rdata[3:0]  = int_enable_q;
                6'd5: reg_rdata[7:0]  = framing_count;
                default: ;
            endcase
        end
    end

    assign cfg_run        = control_q[0];
    assign cfg_cancel     = control_q[1];
    assign cfg_adapt      = control_q[2];
    assign cfg_mu_shift   = mu_shift_q;
    assign cfg_tx_timeout = tx_timeout_q;

    // interrupt
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(status & int_enable_q);
        end
    end

endmodule
