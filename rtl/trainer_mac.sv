module trainer_mac (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               issue,
    input  logic               to_energy,
    input  logic signed [15:0] operand_a,
    input  logic signed [15:0] operand_b,
    input  logic               clear_sum,
    input  logic               clear_energy,
    output logic signed [39:0] sum,
    output logic        [39:0] energy,
    output logic               busy
);

    // operands
    logic               operand_valid_q;
    logic               operand_energy_q;
    logic signed [15:0] operand_a_q;
    logic signed [15:0] operand_b_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid_q <= 1'b0;
        end else begin
            operand_valid_q <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            operand_energy_q <= to_energy;
            operand_a_q      <= operand_a;
            operand_b_q      <= operand_b;
        end
    end

    // product
    logic               product_valid_q;
    logic               product_energy_q;
    logic signed [31:0] product_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid_q <= 1'b0;
        end else begin
            product_valid_q <= operand_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid_q) begin
            product_energy_q <= operand_energy_q;
            product_q        <= operand_a_q * operand_b_q;
        end
    end

    // accumulate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum    <= '0;
            energy <= '0;
        end else begin
            if (clear_sum) begin
                sum <= '0;
            end else if (product_valid_q && !product_energy_q) begin
                sum <= sum + 40'(product_q);
            end
            if (clear_energy) begin
                energy <= '0;
            end else if (product_valid_q && product_energy_q) begin
                energy <= energy + 40'(unsigned'(product_q));
            end
        end
    end

    assign busy = operand_valid_q | product_valid_q;

endmodule
