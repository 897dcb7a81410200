// release 1.1 logic beside release 1.0's next-state logic
// Each input named *_d is the next state that release 1.0 gives a register, taken at its
// flip-flop's D pin, and each output replaces it there. The patch matches the patched RTL
// in every state, reachable or not, so that the netlist proves equal to its synthesis.

// intake: after 65,407 the count continues at 128
// Bit 15 of the Gray code is bit 15 of the count, and synthesis keeps one flip-flop for both,
// so round_new[15] serves round_gray[15] too.
module eco_intake (
    input  logic [15:0] round_q,
    input  logic [15:0] round_d,
    input  logic        gray_7_d,
    output logic [15:8] round_new,
    output logic        gray_7_new
);

    // release 1.0 takes round_q + 1 exactly when bit 0 changes
    logic repeat_round;

    assign repeat_round = (round_q == 16'd65407) & (round_d[0] != round_q[0]);
    assign round_new    = repeat_round ? 8'd0 : round_d[15:8];
    assign gray_7_new   = gray_7_d | repeat_round;

endmodule

// round counter: the core's count steps by one, and its first value lies below 2,304
// Release 1.0 converts the synchronized code through a ripple of XOR gates, and its next
// states arrive late in the period. The patch forms its own selects from the registers, with
// the code compared in Gray, and passes each late next state through one gate at the end.
// It reads round_count and next_q at their flip-flops' inverted outputs (count_qn, next_qn),
// which release 1.0 leaves free but for two bits, since their true outputs already drive up
// to eight pins, the kit's fanout limit.
module eco_round_counter (
    input  logic [15:0] gray_seen,
    input  logic [15:0] count_qn,
    input  logic [15:0] count_d,
    input  logic [15:0] next_qn,
    input  logic [15:0] next_d,
    input  logic        fresh_q,
    input  logic        valid_d,
    output logic [15:0] count_new,
    output logic [15:8] next_new
);

    logic [15:0] count_q;
    logic [15:0] next_q;

    assign count_q = ~count_qn;
    assign next_q  = ~next_qn;

    // The synchronizer outputs also start release 1.0's conversion, so the patch takes them
    // through two buffers each, one for its own conversion and one for the comparison, and
    // loads each output with two inputs only.
    logic [15:0] gray;
    logic [15:0] gray_match;

    for (genvar index = 0; index < 16; index++) begin : g_gray
        sg13g2_buf_2 u_gray (
            .A (gray_seen[index]),
            .X (gray[index])
        );
        sg13g2_buf_2 u_gray_match (
            .A (gray_seen[index]),
            .X (gray_match[index])
        );
    end

    // binary code by halving steps
    logic [15:0] seen_1;
    logic [15:0] seen_2;
    logic [15:0] seen_4;
    logic [15:0] seen;

    assign seen_1 = gray ^ (gray >> 1);
    assign seen_2 = seen_1 ^ (seen_1 >> 2);
    assign seen_4 = seen_2 ^ (seen_2 >> 4);
    assign seen   = seen_4 ^ (seen_4 >> 8);

    // valid_d is low while the converter reset is seen, and release 1.0's next states are
    // then 0 and 1 already
    logic step;
    logic load;
    logic keep;
    logic repeat_code;

    assign step        = valid_d & ~fresh_q & (gray_match == (next_q ^ (next_q >> 1)));
    assign load        = valid_d & fresh_q;
    assign keep        = ~step & ~load;
    assign repeat_code = (load & (seen == 16'd65407)) | (step & (next_q == 16'd65407));

    logic [15:0] count_step;
    logic [15:0] count_first;
    logic [15:0] count_other;

    assign count_step  = count_q + 16'd1;
    // the count in its first 128 rounds, then 128 to 2,303: the count less a multiple of 2,176
    // The ring cycle seen[15:7] less one is reduced modulo 17 from its digits, since 256 is 1 and
    // 16 is -1 modulo 17, which is far shallower than a divider.
    logic [5:0] span_sum;
    logic [4:0] span_cycle;

    assign span_sum    = {2'd0, seen[10:7]} + {5'd0, seen[15]} - {2'd0, seen[14:11]};
    assign span_cycle  = $signed(span_sum) > 6'sd0 ? span_sum[4:0] : 5'(span_sum + 6'd17);
    assign count_first = (seen[15:7] == 9'd0) ? seen : {4'd0, span_cycle, seen[6:0]};
    assign count_other = ({16{step}} & count_step) | ({16{load}} & count_first);

    // count_d is release 1.0's hold or zero here
    for (genvar index = 0; index < 16; index++) begin : g_count
        sg13g2_a21o_2 u_count (
            .A1 (count_d[index]),
            .A2 (keep),
            .B1 (count_other[index]),
            .X  (count_new[index])
        );
    end

    for (genvar index = 8; index < 16; index++) begin : g_next
        sg13g2_nor2b_2 u_next (
            .A   (repeat_code),
            .B_N (next_d[index]),
            .Y   (next_new[index])
        );
    end

endmodule
