module tx_intake (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ready_rst_n,
    input  logic [7:0]  cfg_tx_timeout,

    // oldest line-symbol whose transmit tones are still open
    input  logic        pending_valid,
    input  logic [5:0]  pending_line,
    input  logic [3:0]  pending_symbol,
    output logic        request_done,

    // transmit path
    input  logic        tx_valid,
    output logic        tx_ready,
    output logic [5:0]  tx_req_line,
    output logic [3:0]  tx_req_symbol,
    input  logic [5:0]  tx_line,
    input  logic [3:0]  tx_symbol,
    input  logic [4:0]  tx_tone,
    input  logic [15:0] tx_re,
    input  logic [15:0] tx_im,
    output logic        tx_error_pulse,

    // tone FIFO
    input  logic        fifo_room_next,
    output logic        push,
    output logic [37:0] push_data
);

    logic        open;
    logic        open_next;
    logic [4:0]  expected;
    logic [11:0] timer;
    logic        beat;
    logic        accept;
    logic        give_up;

    assign beat     = tx_valid && tx_ready;
    assign accept   = beat && tx_line == tx_req_line && tx_symbol == tx_req_symbol && tx_tone >= expected;
    assign give_up  = tx_ready && !accept && cfg_tx_timeout != 8'd0 && timer == {cfg_tx_timeout, 4'hf};

    assign request_done = (accept && tx_tone == 5'd31) || give_up;

    // entries: end mark, tone, imaginary, real
    assign push      = accept || give_up;
    assign push_data = {give_up, tx_tone, tx_im, tx_re};

    // tx_ready is a port, so it is registered from the next values of open and of the FIFO's room.
    // It takes the reset with the asynchronous assertion and falls with the pin, two edges before the rest.
    assign open_next = open ? !request_done : pending_valid;

    always_ff @(posedge clk or negedge ready_rst_n) begin
        if (!ready_rst_n) begin
            tx_ready <= 1'b0;
        end else begin
            tx_ready <= open_next && fifo_room_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open           <= 1'b0;
            expected       <= 5'd6;
            timer          <= '0;
            tx_req_line    <= '0;
            tx_req_symbol  <= '0;
            tx_error_pulse <= 1'b0;
        end else begin
            tx_error_pulse <= beat && !accept;
            if (!open) begin
                if (pending_valid) begin
                    open          <= 1'b1;
                    tx_req_line   <= pending_line;
                    tx_req_symbol <= pending_symbol;
                    expected      <= 5'd6;
                    timer         <= '0;
                end
            end else if (request_done) begin
                open <= 1'b0;
            end else if (accept) begin
                expected <= tx_tone + 1'b1;
                timer    <= '0;
            end else if (tx_ready) begin
                timer <= timer + 1'b1;
            end
        end
    end

endmodule
