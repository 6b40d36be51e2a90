// ============================================================================
// age_sync_reset.v : reset synchronizer, assertion and release both clocked
// ============================================================================
module age_sync_reset (
    input  wire clk,
    input  wire rst_async_n,
    output wire rst_sync_n
);

    // The scan flops have no asynchronous reset, so the raw reset is sampled
    // like data and every register downstream resets synchronously.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_async_n;
        stage2 <= stage1;
    end

    assign rst_sync_n = stage2;

endmodule
