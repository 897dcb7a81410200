module tone_fifo #(
    parameter int WIDTH = 38,
    parameter int DEPTH = 4,
    parameter int PBITS = $clog2(DEPTH)
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    output logic [PBITS:0]   count
);

    localparam logic [PBITS-1:0] LAST = PBITS'(DEPTH - 1);

    logic [WIDTH-1:0] entries [DEPTH];
    logic [PBITS-1:0] write_pointer;
    logic [PBITS-1:0] read_pointer;

    // payload needs no reset
    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= push_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
            end
            count <= count + (PBITS+1)'(push) - (PBITS+1)'(pop);
        end
    end

    assign head_valid = count != '0;
    assign head_data  = entries[read_pointer];

endmodule
