module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_async_n,
    output logic rst_sync_n
);

    // asynchronous assert, synchronous release
    logic release_meta;
    logic release_q;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            release_meta <= 1'b0;
            release_q    <= 1'b0;
        end else begin
            release_meta <= 1'b1;
            release_q    <= release_meta;
        end
    end

    // synchronous assert and release, for macro enables and crossing requests
    logic hold_meta;
    logic hold_q;

    always_ff @(posedge clk) begin
        hold_meta <= rst_in_n;
        hold_q    <= hold_meta;
    end

    // resets come straight from the pin in test mode
    assign rst_async_n = test_mode ? rst_in_n : release_q;
    assign rst_sync_n  = test_mode ? rst_in_n : hold_q;

endmodule
