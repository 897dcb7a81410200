module axi_lite_master (
    input  logic        clk,
    output logic        axi_awvalid,
    input  logic        axi_awready,
    output logic [15:0] axi_awaddr,
    output logic [2:0]  axi_awprot,
    output logic        axi_wvalid,
    input  logic        axi_wready,
    output logic [31:0] axi_wdata,
    output logic [3:0]  axi_wstrb,
    input  logic        axi_bvalid,
    output logic        axi_bready,
    input  logic [1:0]  axi_bresp,
    output logic        axi_arvalid,
    input  logic        axi_arready,
    output logic [15:0] axi_araddr,
    output logic [2:0]  axi_arprot,
    input  logic        axi_rvalid,
    output logic        axi_rready,
    input  logic [31:0] axi_rdata,
    input  logic [1:0]  axi_rresp
);

    localparam int PATIENCE = 4000;

    // outputs change a little after the clock edge, so that the slave never sees them change at an edge
    localparam real SETTLE = 0.1;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    int writes;
    int reads;
    bit abandon;
    bit write_answered;
    bit read_answered;

    initial begin
        axi_awvalid = 0;
        axi_awaddr = 0;
        axi_awprot = 0;
        axi_wvalid = 0;
        axi_wdata = 0;
        axi_wstrb = 0;
        axi_bready = 0;
        axi_arvalid = 0;
        axi_araddr = 0;
        axi_arprot = 0;
        axi_rready = 0;
        writes = 0;
        reads = 0;
        abandon = 0;
        write_answered = 0;
        read_answered = 0;
    end

    // address and data together, the response taken lag cycles after it is offered
    task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response,
                         input int lag = 0);
        int waited = 0;
        int offered = 0;
        bit address_done = 0;
        bit data_done = 0;
        bit address_taken;
        bit data_taken;
        bit finished;
        #(SETTLE);
        axi_awvalid = 1;
        axi_awaddr = address;
        axi_awprot = 3'(writes);
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_bready = lag == 0;
        response = 2'bxx;
        write_answered = 0;
        forever begin
            @(posedge clk);
            address_taken = axi_awvalid && axi_awready;
            data_taken = axi_wvalid && axi_wready;
            address_done |= address_taken;
            data_done |= data_taken;
            finished = axi_bvalid && axi_bready && address_done && data_done;
            if (offered > 0 && (!axi_bvalid || axi_bresp !== response))
                $error("AXI write to 0x%04h: response not held until taken", address);
            response = axi_bresp;
            write_answered = finished;
            if (axi_bvalid && address_done && data_done)
                offered++;
            #(SETTLE);
            if (address_taken)
                axi_awvalid = 0;
            if (data_taken)
                axi_wvalid = 0;
            if (offered >= lag)
                axi_bready = 1;
            if (finished)
                break;
            waited++;
            if (abandon || waited > PATIENCE) begin
                response = 2'bxx;
                break;
            end
        end
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        writes++;
        if (waited > PATIENCE)
            $error("AXI write to 0x%04h got no response in %0d cycles", address, PATIENCE);
    endtask

    // data taken lag cycles after it is offered
    task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response, input int lag = 0);
        int waited = 0;
        int offered = 0;
        bit address_done = 0;
        bit address_taken;
        bit finished;
        #(SETTLE);
        axi_arvalid = 1;
        axi_araddr = address;
        axi_arprot = 3'(reads);
        axi_rready = lag == 0;
        data = 'x;
        response = 2'bxx;
        read_answered = 0;
        forever begin
            @(posedge clk);
            address_taken = axi_arvalid && axi_arready;
            address_done |= address_taken;
            finished = axi_rvalid && axi_rready && address_done;
            if (offered > 0 && (!axi_rvalid || axi_rdata !== data || axi_rresp !== response))
                $error("AXI read of 0x%04h: data not held until taken", address);
            data = axi_rdata;
            response = axi_rresp;
            read_answered = finished;
            if (axi_rvalid && address_done)
                offered++;
            #(SETTLE);
            if (address_taken)
                axi_arvalid = 0;
            if (offered >= lag)
                axi_rready = 1;
            if (finished)
                break;
            waited++;
            if (abandon || waited > PATIENCE) begin
                response = 2'bxx;
                data = 'x;
                break;
            end
        end
        axi_arvalid = 0;
        axi_rready = 0;
        reads++;
        if (waited > PATIENCE)
            $error("AXI read of 0x%04h got no response in %0d cycles", address, PATIENCE);
    endtask

    // a write whose address comes a few cycles after its data
    task automatic write_data_first(input logic [15:0] address, input logic [31:0] data, input int lag, output logic [1:0] response);
        int waited = 0;
        bit address_done = 0;
        bit data_done = 0;
        bit address_taken;
        bit data_taken;
        bit finished;
        #(SETTLE);
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = 4'hf;
        axi_bready = 1;
        response = 2'bxx;
        write_answered = 0;
        forever begin
            @(posedge clk);
            address_taken = axi_awvalid && axi_awready;
            data_taken = axi_wvalid && axi_wready;
            address_done |= address_taken;
            data_done |= data_taken;
            finished = axi_bvalid && axi_bready && address_done && data_done;
            response = axi_bresp;
            write_answered = finished;
            #(SETTLE);
            if (address_taken)
                axi_awvalid = 0;
            if (data_taken)
                axi_wvalid = 0;
            if (waited == lag) begin
                axi_awvalid = 1;
                axi_awaddr = address;
            end
            if (finished)
                break;
            waited++;
            if (abandon || waited > PATIENCE) begin
                response = 2'bxx;
                break;
            end
        end
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        writes++;
        if (waited > PATIENCE)
            $error("AXI write to 0x%04h got no response in %0d cycles", address, PATIENCE);
    endtask

endmodule
