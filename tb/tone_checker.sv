module tone_checker #(
    parameter int ENTRIES = 1024
) (
    input  logic        clk,
    input  logic        rst_core_n,
    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [5:0]  rx_line,
    input  logic [4:0]  rx_tone,
    input  logic [17:0] rx_re,
    input  logic [17:0] rx_im,
    input  logic        tx_valid,
    input  logic        tx_ready,
    input  logic [5:0]  tx_req_line,
    input  logic [3:0]  tx_req_symbol,
    input  logic [5:0]  tx_line,
    input  logic [3:0]  tx_symbol,
    input  logic [4:0]  tx_tone
);

    localparam int WORDS = 64 + 65 * ENTRIES;
    localparam int SEARCH = 200;

    logic [63:0] expected [0:WORDS-1];

    // set by the test
    bit allow_skip;
    int pass_limit;
    int ready_percent;
    longint ready_low_from;
    longint ready_low_until;
    bit adapting;

    // results
    longint cycle;
    int entries;
    int position;
    int request_position;
    int current;
    int next_tone;
    int checked_symbols;
    int checked_tones;
    int mismatches;
    int skipped;
    int passed_over;
    int last_skipped_line;
    int last_entry;
    int unchecked;
    int requests;
    int tone_latency;
    int tone_latency_any;
    longint last_ready_low;
    longint beat_cycle [48][32];
    int served_entry [48];
    int old_served_entry [48];
    bit old_last_partial [48];
    bit current_old;
    int current_choice;
    int requested_entry [48];
    bit last_partial [48];
    bit tainted [48];
    bit taint_open;
    int predicted_tx_errors;
    int expected_tone;
    int old_position;
    int old_request_position;
    longint old_until;
    int symbol_latency;
    int latency_symbols;

    // output handshake rules
    bit held;
    bit reset_low;
    int beyond;
    logic [5:0] held_line;
    logic [4:0] held_tone;
    logic [17:0] held_re;
    logic [17:0] held_im;
    bit have_request;
    logic [5:0] request_line;
    logic [3:0] request_symbol;

    bit trace;

    initial begin
        trace = $test$plusargs("trace");
        allow_skip = 0;
        pass_limit = -1;
        ready_percent = 100;
        ready_low_from = -1;
        ready_low_until = -1;
        adapting = 1;
        cycle = 0;
        entries = 0;
        position = 0;
        request_position = 0;
        current = -1;
        next_tone = 0;
        checked_symbols = 0;
        checked_tones = 0;
        mismatches = 0;
        skipped = 0;
        passed_over = 0;
        last_skipped_line = -1;
        unchecked = 0;
        requests = 0;
        tone_latency = 0;
        tone_latency_any = 0;
        last_ready_low = 0;
        held = 0;
        reset_low = 0;
        beyond = 0;
        have_request = 0;
        rx_ready = 0;
        taint_open = 0;
        predicted_tx_errors = 0;
        expected_tone = 6;
        old_position = 0;
        old_request_position = 0;
        old_until = -1;
        symbol_latency = 1 << 30;
        latency_symbols = 0;
        for (int line = 0; line < 48; line++) begin
            tainted[line] = 0;
            requested_entry[line] = -1;
            served_entry[line] = -1;
            old_served_entry[line] = -1;
            last_partial[line] = 0;
            old_last_partial[line] = 0;
            for (int tone = 0; tone < 32; tone++)
                beat_cycle[line][tone] = -1;
        end
    end

    task automatic load(input string name);
        for (int word = 0; word < WORDS; word++)
            expected[word] = 0;
        $readmemh(name, expected);
        entries = int'(expected[0]);
        if (entries <= 0 || entries > ENTRIES)
            $fatal(1, "expected tones in %s: bad count %0d", name, entries);
        position = 0;
        request_position = 0;
        current = -1;
        old_until = -1;
        have_request = 0;
        beyond = 0;
        // entries of the file before are no line-symbols of this one
        for (int line = 0; line < 48; line++) begin
            requested_entry[line] = -1;
            served_entry[line] = -1;
            old_served_entry[line] = -1;
        end
    endtask

    function automatic int entry_line(int entry);
        return int'(expected[64 + 65 * entry][5:0]);
    endfunction

    function automatic int entry_symbol(int entry);
        return int'(expected[64 + 65 * entry][15:8]);
    endfunction

    // count at which the window of the entry is complete
    function automatic int entry_due(int entry);
        automatic int offset = int'(expected[16 + entry_line(entry)]);
        return ((68 * entry_symbol(entry) + offset + 67) | 1) + 1;
    endfunction

    function automatic bit entry_unchecked(int entry);
        return expected[64 + 65 * entry][16];
    endfunction

    function automatic logic [35:0] entry_tone(int entry, int tone, bit alternative);
        return expected[65 + 65 * entry + (alternative ? 32 : 0) + tone][35:0];
    endfunction

    // entries that may be passed over, those due by pass_limit
    function automatic bit passable(int from, int to);
        for (int entry = from; entry < to; entry++)
            if (entry_due(entry) > pass_limit)
                return 0;
        return 1;
    endfunction

    function automatic bit done();
        return position >= entries && current < 0;
    endfunction

    // The stored tones are the previous tones of symbol s only if symbol s-1 of the line was served since
    // the last reset of either domain: the line's last whole line-symbol out of the same epoch is the
    // line's entry just before this one, with the symbol number before. The previous tone of a line is
    // known only after a whole line-symbol of the one before.
    function automatic int variant(int line, int entry, bit old);
        automatic int last = old ? old_served_entry[line] : served_entry[line];
        if (old ? old_last_partial[line] : last_partial[line])
            return 2;
        if (last < 0 || last >= entry || (entry_symbol(last) + 1) % 256 != entry_symbol(entry))
            return 1;
        for (int between = last + 1; between < entry; between++)
            if (entry_line(between) == line)
                return 1;
        return 0;
    endfunction

    function automatic int stream_start(int at);
        automatic int second = int'(expected[4]);
        return (second > 0 && at >= second) ? second : 0;
    endfunction

    // the core restarts every line at k = 0, and no line has a served symbol before its next one
    // Given the round count at the first scan after the release, the windows lost in the reset
    // (overrun from that count on, 32 rounds after they are due) are not served again.
    task automatic core_reset_seen(input int round = -1);
        current = -1;
        held = 0;
        have_request = 0;
        position = stream_start(position);
        while (round >= 0 && position < entries && entry_due(position) + 32 <= round)
            position++;
        request_position = position;
        old_until = -1;
        beyond = 0;
        for (int line = 0; line < 48; line++) begin
            served_entry[line] = -1;
            last_partial[line] = 0;
            old_served_entry[line] = -1;
            old_last_partial[line] = 0;
            requested_entry[line] = -1;
        end
    endtask

    // a converter reset: line-symbols past the equalizer still come out, then the next epoch, whose
    // line-symbols follow none of the epoch before
    task automatic converter_reset_seen(input bit next_stream);
        automatic int second = int'(expected[4]);
        for (int line = 0; line < 48; line++) begin
            requested_entry[line] = -1;
            old_served_entry[line] = served_entry[line];
            old_last_partial[line] = last_partial[line];
            served_entry[line] = -1;
            last_partial[line] = 0;
        end
        old_position = position;
        old_request_position = request_position;
        old_until = cycle + 3000;
        position = (next_stream && second > 0) ? second : stream_start(position);
        request_position = position;
        beyond = 0;
    endtask

    // line-symbols out past the end of a stream are not followed, so the next one of each line may or may
    // not have them as its symbol before
    task automatic forget_tags();
        for (int line = 0; line < 48; line++)
            last_partial[line] = 1;
    endtask

    // a line whose weights may have adapted outside the model is no longer compared
    task automatic taint(input int line);
        tainted[line] = 1;
    endtask

    // next block's readiness, requests, beats and output tones, in one process so that they see one another in order
    always @(posedge clk) begin
        automatic bit ready = 1;
        if (cycle >= ready_low_from && cycle < ready_low_until)
            ready = 0;
        else if (ready_percent < 100)
            ready = ($urandom % 100) < ready_percent;
        if (!rx_ready)
            last_ready_low = cycle;

        // the edge at which the reset pin falls is a race, so the port rules start one edge later
        if (!rst_core_n && reset_low && rx_valid) begin
            $error("rx_valid high during the core reset");
            mismatches++;
        end
        if (!rst_core_n && reset_low && tx_ready) begin
            $error("tx_ready high during the core reset");
            mismatches++;
        end
        if (held && rst_core_n && !(rx_valid && rx_line == held_line && rx_tone == held_tone && rx_re == held_re && rx_im == held_im)) begin
            $error("rx_valid or the tone changed while rx_ready was low (line %0d tone %0d)", held_line, held_tone);
            mismatches++;
        end
        held = rx_valid && !rx_ready && rst_core_n;
        held_line = rx_line;
        held_tone = rx_tone;
        held_re = rx_re;
        held_im = rx_im;

        if (rst_core_n) begin
            if (tx_ready && (!have_request || tx_req_line != request_line || tx_req_symbol != request_symbol))
                take_request();
            if (tx_valid && tx_ready) begin
                if (tx_line == request_line && tx_symbol == request_symbol && int'(tx_tone) >= expected_tone) begin
                    beat_cycle[tx_line][tx_tone] = cycle;
                    expected_tone = int'(tx_tone) + 1;
                end else begin
                    predicted_tx_errors++;
                end
            end
            if (rx_valid && rx_ready)
                take_tone();
        end
        reset_low = !rst_core_n;

        rx_ready <= ready;
        cycle++;
    end

    // transmit requests follow the order of the line-symbols
    task automatic take_request();
        automatic int found = -1;
        if (trace)
            $display("%t transmit request: line %0d symbol %0d", $realtime, tx_req_line, tx_req_symbol);
        have_request = 1;
        request_line = tx_req_line;
        request_symbol = tx_req_symbol;
        expected_tone = 6;
        requests++;
        for (int tone = 0; tone < 32; tone++)
            beat_cycle[tx_req_line][tone] = -1;
        if (request_position >= entries && cycle >= old_until)
            return;
        if (cycle < old_until && old_request_position < entries && entry_line(old_request_position) == int'(tx_req_line)) begin
            if (entry_symbol(old_request_position) % 16 != int'(tx_req_symbol)) begin
                $error("transmit request for line %0d symbol %0d, expected symbol %0d", tx_req_line, tx_req_symbol, entry_symbol(old_request_position) % 16);
                mismatches++;
            end
            old_request_position++;
            return;
        end
        for (int entry = request_position; entry < entries && entry < request_position + SEARCH; entry++)
            if (entry_line(entry) == int'(tx_req_line) && entry_symbol(entry) % 16 == int'(tx_req_symbol)) begin
                found = entry;
                break;
            end
        if (found < 0) begin
            $error("transmit request for line %0d symbol %0d matches no expected line-symbol", tx_req_line, tx_req_symbol);
            mismatches++;
            return;
        end
        if (found != request_position && !allow_skip && !passable(request_position, found)) begin
            $error("transmit request for line %0d passes over line %0d", tx_req_line, entry_line(request_position));
            mismatches++;
        end
        requested_entry[tx_req_line] = found;
        request_position = found + 1;
    endtask

    task automatic take_tone();
        automatic int line = int'(rx_line);
        automatic int tone = int'(rx_tone);
        if (tone == 0 && position >= entries && cycle >= old_until)
            beyond++;
        if (beyond > 0)
            return;
        if (tone == 0) begin
            automatic int found = -1;
            symbol_latency = 1 << 30;
            if (current >= 0) begin
                $error("line %0d symbol %0d ended after tone %0d", entry_line(current), entry_symbol(current), next_tone - 1);
                mismatches++;
                if (current_old)
                    old_last_partial[entry_line(current)] = 1;
                else
                    last_partial[entry_line(current)] = 1;
            end
            current_old = 0;
            if (cycle < old_until && old_position < entries && entry_line(old_position) == line) begin
                current = old_position;
                old_position++;
                next_tone = 0;
                found = -2;
                current_old = 1;
            end
            // the transmit request names the symbol, so a dropped line-symbol of the same line is passed over
            if (found == -1 && requested_entry[line] >= position)
                found = requested_entry[line];
            for (int entry = position; found == -1 && entry < entries && entry < position + SEARCH; entry++)
                if (entry_line(entry) == line) begin
                    found = entry;
                    break;
                end
            if (found == -2) begin
                // a line-symbol of the epoch before the converter reset
            end else if (found < 0) begin
                $error("tones of line %0d match no expected line-symbol", line);
                mismatches++;
                current = -1;
                return;
            end else begin
                if (found != position && !allow_skip && !passable(position, found)) begin
                    $error("line %0d comes before line %0d symbol %0d", line, entry_line(position), entry_symbol(position));
                    mismatches++;
                end else if (!allow_skip) begin
                    passed_over += found - position;
                end
                skipped += found - position;
                last_skipped_line = found > position ? entry_line(found - 1) : last_skipped_line;
                current = found;
                position = found + 1;
                next_tone = 0;
            end
        end
        if (tone == 0 && current >= 0)
            current_choice = variant(line, current, current_old);
        if (trace && tone == 0)
            $display("%t line-symbol out: line %0d entry %0d symbol %0d", $realtime, line, current, current >= 0 ? entry_symbol(current) : -1);
        if (current < 0) begin
            $error("tone %0d of line %0d outside a line-symbol", tone, line);
            mismatches++;
            return;
        end
        if (line != entry_line(current) || tone != next_tone) begin
            $error("line %0d tone %0d out of order, expected line %0d tone %0d", line, tone, entry_line(current), next_tone);
            mismatches++;
            current = -1;
            return;
        end
        if (taint_open)
            tainted[line] = 1;
        if (entry_unchecked(current) || tainted[line]) begin
            unchecked++;
        end else begin
            automatic logic [35:0] value = {rx_re, rx_im};
            automatic int choice = adapting ? 0 : current_choice;
            automatic bit good;
            if (choice == 2)
                good = value == entry_tone(current, tone, 0) || value == entry_tone(current, tone, 1);
            else
                good = value == entry_tone(current, tone, choice == 1);
            if (!good) begin
                automatic logic [35:0] want = entry_tone(current, tone, choice == 1);
                $error("line %0d symbol %0d tone %0d: got (%0d, %0d), expected (%0d, %0d)", line, entry_symbol(current), tone,
                       $signed(rx_re), $signed(rx_im), $signed(want[35:18]), $signed(want[17:0]));
                mismatches++;
            end
            checked_tones++;
        end

        // a tone cannot leave sooner after its beat than the path allows, and the tones
        // that waited for their beat leave exactly that soon
        if (tone >= 6 && beat_cycle[line][tone] >= 0 && last_ready_low < beat_cycle[line][tone]) begin
            automatic int latency = int'(cycle - beat_cycle[line][tone]);
            if (latency > tone_latency_any)
                tone_latency_any = latency;
            if (latency < symbol_latency)
                symbol_latency = latency;
        end

        next_tone++;
        if (next_tone == 32) begin
            last_entry = current;
            if (symbol_latency < (1 << 30)) begin
                latency_symbols++;
                if (symbol_latency > tone_latency)
                    tone_latency = symbol_latency;
            end
            symbol_latency = 1 << 30;
            if (current_old) begin
                old_served_entry[line] = current;
                old_last_partial[line] = 0;
            end else begin
                served_entry[line] = current;
                last_partial[line] = 0;
            end
            checked_symbols++;
            current = -1;
        end
    endtask

endmodule
