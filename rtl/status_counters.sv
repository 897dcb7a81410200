module status_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ctrl_reset_seen,
    input  logic        scan_en,

    input  logic        overrun_pulse,
    input  logic [5:0]  overrun_line,
    input  logic        eq_symbol_pulse,
    input  logic [9:0]  eq_symbol_cycles,
    input  logic        tx_error_pulse,
    input  logic        tone_symbol_pulse,
    input  logic        trainer_stop,
    input  logic [7:0]  framing_count,

    input  logic        reg_access,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic [3:0]  reg_strb,
    output logic [31:0] reg_rdata,

    output logic [3:0]  status
);

    // pulses from across the die are registered on entry
    logic       overrun_q;
    logic [5:0] overrun_line_in_q;
    logic       eq_symbol_q;
    logic [9:0] eq_symbol_cycles_q;
    logic       tx_error_q;
    logic       tone_symbol_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_q     <= 1'b0;
            eq_symbol_q   <= 1'b0;
            tx_error_q    <= 1'b0;
            tone_symbol_q <= 1'b0;
        end else begin
            overrun_q     <= overrun_pulse;
            eq_symbol_q   <= eq_symbol_pulse;
            tx_error_q    <= tx_error_pulse;
            tone_symbol_q <= tone_symbol_pulse;
        end
    end

    always_ff @(posedge clk) begin
        overrun_line_in_q  <= overrun_line;
        eq_symbol_cycles_q <= eq_symbol_cycles;
    end

    // copy of the framing count one cycle older, without reset because it only tracks
    logic [7:0] framing_previous_q;
    logic       framing_step;

    always_ff @(posedge clk) begin
        framing_previous_q <= framing_count;
    end

    assign framing_step = framing_count == framing_previous_q + 8'd1;

    // register writes
    logic write;
    logic any_strobe;
    logic clear_status;
    logic clear_overrun;
    logic clear_tx_error;
    logic clear_eq_symbol;
    logic clear_tone_symbol;
    logic clear_cycles;

    assign write      = reg_access & reg_write;
    assign any_strobe = |reg_strb;

    assign clear_status      = write && reg_addr[7:2] == 6'd0 && reg_strb[0];
    assign clear_overrun     = write && reg_addr[7:2] == 6'd1 && any_strobe;
    assign clear_tx_error    = write && reg_addr[7:2] == 6'd3 && any_strobe;
    assign clear_eq_symbol   = write && reg_addr[7:2] == 6'd4 && any_strobe;
    assign clear_tone_symbol = write && reg_addr[7:2] == 6'd5 && any_strobe;
    assign clear_cycles      = write && reg_addr[7:2] == 6'd6 && any_strobe;

    logic [3:0] events;

    assign events = {trainer_stop, tx_error_q, framing_step, overrun_q};

    logic [15:0] overrun_count_q;
    logic [5:0]  overrun_line_q;
    logic [15:0] tx_error_count_q;
    logic [15:0] eq_symbol_count_q;
    logic [15:0] tone_symbol_count_q;
    logic [9:0]  cycles_max_q;
    logic [9:0]  cycles_base;

    // an event in the clearing cycle is kept
    assign cycles_base = clear_cycles ? 10'd0 : cycles_max_q;

    // A framing step needs an increment and a compare, so the gate opens whenever the framing count
    // differs from its copy. The clear while ctrl_reset_seen is high must open it, and the reset opens
    // it so that a simulation that starts in reset still resets the counters.
    logic count_enable;
    logic count_clk;

    assign count_enable = overrun_q | tx_error_q | eq_symbol_q | tone_symbol_q | trainer_stop
                        | (framing_count != framing_previous_q) | write | ctrl_reset_seen | ~rst_n;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            status              <= '0;
            overrun_count_q     <= '0;
            overrun_line_q      <= '0;
            tx_error_count_q    <= '0;
            eq_symbol_count_q   <= '0;
            tone_symbol_count_q <= '0;
            cycles_max_q        <= '0;
        end else if (ctrl_reset_seen) begin
            status              <= '0;
            overrun_count_q     <= '0;
            overrun_line_q      <= '0;
            tx_error_count_q    <= '0;
            eq_symbol_count_q   <= '0;
            tone_symbol_count_q <= '0;
            cycles_max_q        <= '0;
        end else begin
            status              <= (status & ~(clear_status ? reg_wdata[3:0] : 4'd0)) | events;
            overrun_count_q     <= clear_overrun ? 16'(overrun_q) : overrun_count_q + 16'(overrun_q);
            tx_error_count_q    <= clear_tx_error ? 16'(tx_error_q) : tx_error_count_q + 16'(tx_error_q);
            eq_symbol_count_q   <= clear_eq_symbol ? 16'(eq_symbol_q) : eq_symbol_count_q + 16'(eq_symbol_q);
            tone_symbol_count_q <= clear_tone_symbol ? 16'(tone_symbol_q) : tone_symbol_count_q + 16'(tone_symbol_q);
            if (overrun_q) begin
                overrun_line_q <= overrun_line_in_q;
            end
            if (eq_symbol_q && eq_symbol_cycles_q > cycles_base) begin
                cycles_max_q <= eq_symbol_cycles_q;
            end else begin
                cycles_max_q <= cycles_base;
            end
        end
    end

    always_comb begin
        reg_rdata = '0;
        case (reg_addr[7:2])
            6'd0: reg_rdata[3:0]  = status;
            6'd1: reg_rdata[15:0] = overrun_count_q;
            6'd2: reg_rdata[5:0]  = overrun_line_q;
            6'd3: reg_rdata[15:0] = tx_error_count_q;
            6'd4: reg_rdata[15:0] = eq_symbol_count_q;
            6'd5: reg_rdata[15:0] = tone_symbol_count_q;
            6'd6: reg_rdata[9:0]  = cycles_max_q;
            default: ;
        endcase
    end

endmodule
