module transmit_source (
    input  logic        clk,
    input  logic        rst_n,
    output logic        tx_valid,
    input  logic        tx_ready,
    input  logic [5:0]  tx_req_line,
    input  logic [3:0]  tx_req_symbol,
    output logic [5:0]  tx_line,
    output logic [3:0]  tx_symbol,
    output logic [4:0]  tx_tone,
    output logic [15:0] tx_re,
    output logic [15:0] tx_im
);

    typedef enum int {
        FAULT_NONE,
        FAULT_SLOW,
        FAULT_LATE,
        FAULT_SKIP,
        FAULT_WRONG_LINE,
        FAULT_WRONG_SYMBOL,
        FAULT_WRONG_TONE,
        FAULT_SILENT,
        FAULT_STALE
    } fault_kind_t;

    localparam int FAULTS = 16;

    logic [31:0] tones [0:48*16*32-1];

    // set by the test
    int gap;
    fault_kind_t fault_kind [FAULTS];
    int fault_line [FAULTS];
    int fault_symbol [FAULTS];
    int fault_tone [FAULTS];

    // seen by the test
    longint cycle;
    int accepted;
    int wrong_accepted;
    int requests;

    // serving state
    bit serving;
    bit have_request;
    int line;
    int symbol;
    int tone;
    int wait_cycles;
    bit beat_real;
    bit beat_advances;
    bit delayed;
    // no request is taken before the first release of the core reset: until the reset has
    // acted, the request outputs may show anything
    bit released;

    initial begin
        $readmemh("tests/cases/transmit.hex", tones);
        gap = 5;
        for (int f = 0; f < FAULTS; f++) begin
            fault_kind[f] = FAULT_NONE;
            fault_line[f] = -1;
            fault_symbol[f] = -1;
            fault_tone[f] = -1;
        end
        cycle = 0;
        accepted = 0;
        wrong_accepted = 0;
        requests = 0;
        serving = 0;
        have_request = 0;
        line = -1;
        symbol = -1;
        tone = 6;
        wait_cycles = 0;
        beat_real = 0;
        beat_advances = 0;
        delayed = 0;
        released = 0;
        tx_valid = 0;
        tx_line = 0;
        tx_symbol = 0;
        tx_tone = 0;
        tx_re = 0;
        tx_im = 0;
    end

    task automatic add_fault(input fault_kind_t kind, input int at_line, input int at_symbol, input int at_tone);
        for (int f = 0; f < FAULTS; f++)
            if (fault_kind[f] == FAULT_NONE) begin
                fault_kind[f] = kind;
                fault_line[f] = at_line;
                fault_symbol[f] = at_symbol;
                fault_tone[f] = at_tone;
                return;
            end
        $fatal(1, "transmit fault table full");
    endtask

    // a fault with a tone acts once, at that tone, and one without acts on every tone
    function automatic fault_kind_t take_fault(int at_line, int at_symbol, int at_tone);
        for (int f = 0; f < FAULTS; f++)
            if (fault_kind[f] != FAULT_NONE && fault_line[f] == at_line && fault_symbol[f] == at_symbol) begin
                if (fault_tone[f] < 0)
                    return fault_kind[f];
                if (fault_tone[f] == at_tone) begin
                    automatic fault_kind_t kind = fault_kind[f];
                    fault_kind[f] = FAULT_NONE;
                    return kind;
                end
            end
        return FAULT_NONE;
    endfunction

    // the block was reset: wait for a new request, offering one beat that belongs to no line
    task automatic forget();
        have_request = 0;
        serving = 0;
        delayed = 0;
        beat_real = 0;
        beat_advances = 0;
        drive_beat(50, 0, 6);
    endtask

    task automatic drive_beat(int beat_line, int beat_symbol, int beat_tone);
        logic [31:0] word;
        word = tones[512 * beat_line + 32 * (beat_symbol % 16) + beat_tone];
        tx_valid <= 1;
        tx_line <= 6'(beat_line);
        tx_symbol <= 4'(beat_symbol);
        tx_tone <= 5'(beat_tone);
        tx_re <= word[15:0];
        tx_im <= word[31:16];
    endtask

    always @(posedge clk) begin
        automatic bit taken = tx_valid && tx_ready;
        automatic bit switched = 0;
        automatic fault_kind_t kind;
        cycle <= cycle + 1;
        if (rst_n)
            released = 1;

        if (!released) begin
            tx_valid <= 0;
        end else begin
            // beat taken at this edge
            if (taken) begin
                if (beat_real) begin
                    accepted <= accepted + 1;
                end else begin
                    wrong_accepted <= wrong_accepted + 1;
                end
                if (beat_advances)
                    tone = tone + 1;
                if (tone == 32)
                    serving = 0;
                wait_cycles = gap - 1;
                delayed = 0;
            end else if (wait_cycles > 0) begin
                wait_cycles = wait_cycles - 1;
            end

            // a changed request drops the rest of the old line
            if (tx_ready && (!have_request || int'(tx_req_line) != line || int'(tx_req_symbol) != symbol)) begin
                line = int'(tx_req_line);
                symbol = int'(tx_req_symbol);
                tone = 6;
                serving = 1;
                have_request = 1;
                switched = 1;
                wait_cycles = 0;
                requests <= requests + 1;
            end

            // next beat
            if (tx_valid && !taken && !switched) begin
                tx_valid <= 1;
            end else begin
                tx_valid <= 0;
                if (serving && wait_cycles == 0) begin
                    kind = delayed ? FAULT_NONE : take_fault(line, symbol, tone);
                    if (kind == FAULT_SLOW || kind == FAULT_LATE) begin
                        wait_cycles = kind == FAULT_SLOW ? 4 * gap : 50;
                        delayed = 1;
                    end else begin
                        delayed = 0;
                        beat_real = !(kind inside {FAULT_WRONG_LINE, FAULT_WRONG_SYMBOL, FAULT_WRONG_TONE, FAULT_STALE});
                        beat_advances = beat_real || kind == FAULT_STALE;
                        if (kind == FAULT_SKIP)
                            tone = tone + 1;
                        if (kind == FAULT_SILENT || tone == 32)
                            serving = 0;
                        if (serving) begin
                            case (kind)
                                FAULT_WRONG_LINE: drive_beat((line + 1) % 48, symbol, tone);
                                FAULT_WRONG_SYMBOL: drive_beat(line, (symbol + 1) % 16, tone);
                                FAULT_WRONG_TONE: drive_beat(line, symbol, tone - 1);
                                FAULT_STALE: drive_beat(line, (symbol + 15) % 16, tone);
                                default: drive_beat(line, symbol, tone);
                            endcase
                        end
                    end
                end
            end
        end
    end

endmodule
