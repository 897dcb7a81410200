`timescale 1ns/1ps

module trainer_mac_tb;

    logic               clk;
    logic               rst_n;
    logic               issue;
    logic               to_energy;
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;
    logic               clear_sum;
    logic               clear_energy;
    logic signed [39:0] sum;
    logic        [39:0] energy;
    logic               busy;

    trainer_mac dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .issue        (issue),
        .to_energy    (to_energy),
        .operand_a    (operand_a),
        .operand_b    (operand_b),
        .clear_sum    (clear_sum),
        .clear_energy (clear_energy),
        .sum          (sum),
        .energy       (energy),
        .busy         (busy)
    );

    initial begin
        clk = 1'b0;
        forever #4.2553 clk = ~clk;
    end

    int errors;
    int checks;

    // operands with the extremes of the booth digits mixed in
    function automatic logic signed [15:0] pick(input int choice);
        case (choice)
            0:       return 16'sh8000;
            1:       return 16'sh7fff;
            2:       return -16'sd1;
            3:       return 16'sd0;
            4:       return 16'sh5555;
            5:       return 16'shaaaa;
            default: return 16'($urandom);
        endcase
    endfunction

    initial begin
        longint expected_sum;
        longint expected_energy;
        int     count;

        errors       = 0;
        checks       = 0;
        rst_n        = 1'b0;
        issue        = 1'b0;
        to_energy    = 1'b0;
        operand_a    = '0;
        operand_b    = '0;
        clear_sum    = 1'b0;
        clear_energy = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        for (int round = 0; round < 500; round++) begin
            clear_sum    = 1'b1;
            clear_energy = 1'b1;
            @(posedge clk);
            #1;
            clear_sum       = 1'b0;
            clear_energy    = 1'b0;
            expected_sum    = 0;
            expected_energy = 0;

            // back-to-back and spaced issues, squares to the energy accumulator
            count = (round < 8) ? 1 + round : $urandom_range(300, 1);
            for (int i = 0; i < count; i++) begin
                logic signed [15:0] a;
                logic signed [15:0] b;

                a = pick($urandom_range(12, 0));
                b = pick($urandom_range(12, 0));
                issue = 1'b1;
                if ($urandom_range(3, 0) == 0) begin
                    to_energy       = 1'b1;
                    operand_a       = a;
                    operand_b       = a;
                    expected_energy += longint'(a) * longint'(a);
                end else begin
                    to_energy    = 1'b0;
                    operand_a    = a;
                    operand_b    = b;
                    expected_sum += longint'(a) * longint'(b);
                end
                @(posedge clk);
                #1;
                issue = 1'b0;
                repeat ($urandom_range(2, 0)) @(posedge clk);
                #1;
            end

            while (busy) begin
                @(posedge clk);
                #1;
            end
            checks++;
            if (sum !== 40'(expected_sum) || energy !== 40'(expected_energy)) begin
                errors++;
                $display("ERROR round %0d: sum %h expected %h, energy %h expected %h",
                         round, sum, 40'(expected_sum), energy, 40'(expected_energy));
            end
        end

        $display("mac: %0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
