module axi_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_sync_n,
    input  logic        core_reset_seen,
    input  logic        scan_en,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [15:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [15:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    // registers in clk_ctrl
    output logic        reg_write_taken,
    output logic        reg_write,
    output logic [11:0] reg_addr,
    output logic [31:0] reg_wdata,
    output logic [3:0]  reg_strb,
    input  logic        reg_hit,
    input  logic        reg_reject,
    input  logic [31:0] reg_rdata,

    // crossing to clk_core
    output logic        bridge_req,
    output logic        bridge_write,
    output logic [1:0]  bridge_target,
    output logic [15:0] bridge_addr,
    output logic [31:0] bridge_wdata,
    output logic [3:0]  bridge_strb,
    input  logic        bridge_busy,
    input  logic        bridge_done,
    input  logic [31:0] bridge_rdata
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    localparam logic [1:0] TARGET_REG   = 2'd0;
    localparam logic [1:0] TARGET_FRONT = 2'd1;
    localparam logic [1:0] TARGET_BACK  = 2'd2;

    // capture registers and the access kind have no reset, so a control reset
    // cannot move the payload of a request that the core has already taken
    logic [15:0] aw_addr_q;
    logic [31:0] w_data_q;
    logic [3:0]  w_strb_q;
    logic [15:0] ar_addr_q;
    logic        current_write_q;
    logic [1:0]  current_target_q;

    logic aw_full_q;
    logic w_full_q;
    logic ar_full_q;
    logic waiting_q;

    logic aw_take;
    logic w_take;
    logic ar_take;

    assign aw_take = axi_awvalid & axi_awready;
    assign w_take  = axi_wvalid & axi_wready;
    assign ar_take = axi_arvalid & axi_arready;

    // a capture register follows its bus while its ready is high and holds from the
    // handshake on, so the enables come from flip-flops and not from the valid pins
    always_ff @(posedge clk) begin
        if (axi_awready) begin
            aw_addr_q <= axi_awaddr;
        end
        if (axi_wready) begin
            w_data_q <= axi_wdata;
            w_strb_q <= axi_wstrb;
        end
        if (axi_arready) begin
            ar_addr_q <= axi_araddr;
        end
    end

    // access selection, write first
    logic        take_write;
    logic        take_read;
    logic        access_write;
    logic [15:0] access_addr;

    assign take_write   = ~waiting_q & aw_full_q & w_full_q;
    assign take_read    = ~waiting_q & ~take_write & ar_full_q;
    assign access_write = waiting_q ? current_write_q : take_write;
    assign access_addr  = access_write ? aw_addr_q : ar_addr_q;

    // address decode
    logic [3:0] page;
    logic       core_register;
    logic       is_ctrl;
    logic       is_core;
    logic [1:0] target;

    assign page = access_addr[15:12];

    always_comb begin
        core_register = 1'b0;
        if (access_addr[11:8] == 4'h2) begin
            core_register = access_addr[7:2] <= 6'd6;
        end
        if (access_addr[11:8] == 4'h3) begin
            core_register = access_addr[7:2] <= 6'd4;
        end
    end

    always_comb begin
        is_ctrl = 1'b0;
        is_core = 1'b1;
        target  = TARGET_REG;
        case (page)
            4'h0: begin
                is_ctrl = reg_hit;
                is_core = core_register;
            end
            4'h1, 4'hA, 4'hB, 4'hC: begin
                target = TARGET_FRONT;
            end
            4'h2: begin
                target  = TARGET_BACK;
                is_core = access_addr[11:10] == 2'b00;
            end
            4'h4, 4'h5, 4'h6, 4'h8: begin
                target = TARGET_BACK;
            end
            4'h9: begin
                target  = TARGET_BACK;
                is_core = ~access_addr[11];
            end
            default: begin
                is_core = 1'b0;
            end
        endcase
    end

    assign reg_addr  = access_addr[11:0];
    assign reg_wdata = w_data_q;
    assign reg_strb  = w_strb_q;
    assign reg_write = take_write & is_ctrl & ~reg_reject;

    // every clk_ctrl register lies below 0x200, so this early write covers reg_write
    assign reg_write_taken = take_write & (aw_addr_q[15:9] == 7'd0);

    // engine
    logic       start_core;
    logic       finish;
    logic [1:0] finish_resp;
    logic [31:0] finish_data;

    always_comb begin
        start_core  = 1'b0;
        finish      = 1'b0;
        finish_resp = OKAY;
        finish_data = '0;
        if (waiting_q) begin
            if (bridge_done) begin
                finish      = 1'b1;
                finish_data = bridge_rdata;
            end else if (core_reset_seen) begin
                finish      = 1'b1;
                finish_resp = SLVERR;
            end
        end else if (take_write | take_read) begin
            if (is_ctrl) begin
                finish      = 1'b1;
                finish_data = reg_rdata;
                if (take_write & reg_reject) begin
                    finish_resp = SLVERR;
                end
            end else if (!is_core) begin
                finish      = 1'b1;
                finish_resp = DECERR;
            end else if (core_reset_seen) begin
                finish      = 1'b1;
                finish_resp = SLVERR;
            end else if (!bridge_busy) begin
                start_core = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_core) begin
            current_write_q  <= take_write;
            current_target_q <= target;
        end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            bridge_req <= 1'b0;
        end else if (start_core) begin
            bridge_req <= 1'b1;
        end else if (finish) begin
            bridge_req <= 1'b0;
        end
    end

    assign bridge_write  = current_write_q;
    assign bridge_target = current_target_q;
    assign bridge_addr   = current_write_q ? aw_addr_q : ar_addr_q;
    assign bridge_wdata  = w_data_q;
    assign bridge_strb   = w_strb_q;

    // channel state
    logic finish_write;
    logic finish_read;
    logic aw_full_next;
    logic w_full_next;
    logic ar_full_next;
    logic bvalid_next;
    logic rvalid_next;

    assign finish_write = finish & access_write;
    assign finish_read  = finish & ~access_write;

    assign aw_full_next = (aw_full_q | aw_take) & ~finish_write;
    assign w_full_next  = (w_full_q | w_take) & ~finish_write;
    assign ar_full_next = (ar_full_q | ar_take) & ~finish_read;
    assign bvalid_next  = finish_write | (axi_bvalid & ~axi_bready);
    assign rvalid_next  = finish_read | (axi_rvalid & ~axi_rready);

    // The captured-request flags and the engine state take the control reset whose assertion is
    // synchronous, since the configuration registers' write and the crossing request come from them,
    // so these change only at clk_ctrl edges. The readies and the response flags take the reset at
    // the pin's time, so no port accepts a transfer from the fall of rst_ctrl_n. A request captured
    // before the fall can still execute in the cycles before the synchronous reset, at a clk_ctrl
    // edge; its response is lost with the reset. The two resets release within one cycle of each
    // other and a ready rises a cycle after its reset's release, so no transfer meets a held flag.
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            aw_full_q   <= 1'b0;
            w_full_q    <= 1'b0;
            ar_full_q   <= 1'b0;
            waiting_q   <= 1'b0;
        end else begin
            aw_full_q   <= aw_full_next;
            w_full_q    <= w_full_next;
            ar_full_q   <= ar_full_next;
            waiting_q   <= start_core | (waiting_q & ~finish);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_awready <= 1'b0;
            axi_wready  <= 1'b0;
            axi_arready <= 1'b0;
            axi_bvalid  <= 1'b0;
            axi_rvalid  <= 1'b0;
        end else begin
            axi_awready <= ~aw_full_next & ~bvalid_next;
            axi_wready  <= ~w_full_next & ~bvalid_next;
            axi_arready <= ~ar_full_next & ~rvalid_next;
            axi_bvalid  <= bvalid_next;
            axi_rvalid  <= rvalid_next;
        end
    end

    // responses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_bresp <= OKAY;
        end else if (finish_write) begin
            axi_bresp <= finish_resp;
        end
    end

    // A read finishes only while its address is captured. The reset opens the gate as well, so that a
    // simulation that starts in reset still resets the response.
    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (ar_full_q | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_rresp <= OKAY;
            axi_rdata <= '0;
        end else if (finish_read) begin
            axi_rresp <= finish_resp;
            axi_rdata <= finish_data;
        end
    end

endmodule
