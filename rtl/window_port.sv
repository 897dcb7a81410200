module window_port (
    input  logic         clk,
    input  logic         rst_n,

    // held request from the window bridge
    input  logic         win_req,
    input  logic         win_write,
    input  logic [15:0]  win_addr,
    input  logic [31:0]  win_wdata,
    input  logic [3:0]   win_strb,
    output logic         win_ack,
    output logic [31:0]  win_rdata,

    // memories 0-1 FFT buffers, 2-4 weights, 5-7 previous tones
    input  logic [7:0]   busy,
    output logic [7:0]   waiting,
    output logic [7:0]   grant,
    output logic         mem_write,
    output logic [8:0]   mem_addr,
    output logic [63:0]  mem_wdata,
    output logic [63:0]  mem_mask,
    input  logic [511:0] mem_rdata
);

    // address decode
    logic       hit;
    logic [2:0] target;
    logic       upper;

    always_comb begin
        hit      = 1'b1;
        target   = '0;
        upper    = win_addr[2];
        mem_addr = {3'b000, win_addr[8:3]};
        if (win_addr[15:10] == 6'b001000) begin
            target = {2'b00, win_addr[9]};
        end else if (win_addr[15:12] >= 4'h4 && win_addr[15:12] <= 4'h6) begin
            target   = 3'(win_addr[15:12] - 4'h2);
            mem_addr = win_addr[11:3];
        end else if (win_addr[15:11] >= 5'h10 && win_addr[15:11] <= 5'h12) begin
            target   = 3'(win_addr[15:11] - 5'h0b);
            upper    = 1'b0;
            mem_addr = win_addr[10:2];
        end else begin
            hit = 1'b0;
        end
    end

    // one access at a time, acknowledged 4 cycles after its grant
    logic       pending;
    logic [3:1] flight;
    logic       start;
    logic [3:0] byte_mask;

    assign pending = win_req && flight == '0 && !win_ack;
    assign start   = pending && (!hit || !busy[target]);

    always_comb begin
        waiting = '0;
        grant   = '0;
        if (pending && hit) begin
            waiting[target] = 1'b1;
            grant[target]   = start;
        end
    end

    assign byte_mask = win_write ? win_strb : 4'h0;
    assign mem_write = win_write;
    assign mem_wdata = {win_wdata, win_wdata};
    assign mem_mask  = upper ? {{8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}, 32'h0}
                             : {32'h0, {8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight  <= '0;
            win_ack <= 1'b0;
        end else begin
            flight  <= {flight[2:1], start};
            win_ack <= flight[3];
        end
    end

    // the request is held, so its address still selects the read data
    logic [63:0] word;

    assign word = mem_rdata[64*target +: 64];

    always_ff @(posedge clk) begin
        if (flight[3]) begin
            win_rdata <= !hit ? 32'h0 : upper ? word[63:32] : word[31:0];
        end
    end

endmodule
