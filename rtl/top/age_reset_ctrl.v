// ============================================================================
// age_reset_ctrl.v : reset synchronizers and slice row fan-out
// ============================================================================
module age_reset_ctrl (
    input  wire       clk_link,
    input  wire       clk_fab,
    input  wire       rst_link_n,
    input  wire       ahb_hresetn,
    output reg        link_rst_n,
    output wire       link_ahb_rst_n,
    output wire       fab_link_rst_n,
    output reg  [3:0] row_rst_n
);

    wire link_sync_n;

    // Link reset into clk_link
    age_sync_reset u_sync_link (
        .clk         (clk_link),
        .rst_async_n (rst_link_n),
        .rst_sync_n  (link_sync_n)
    );

    // Link reset into clk_fab
    age_sync_reset u_sync_fab (
        .clk         (clk_fab),
        .rst_async_n (rst_link_n),
        .rst_sync_n  (fab_link_rst_n)
    );

    // Fabric reset into clk_link
    age_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_ahb (
        .clk   (clk_link),
        .rst_n (link_sync_n),
        .d     (ahb_hresetn),
        .q     (link_ahb_rst_n)
    );

    // Spine and slice row fan-out
    always @(posedge clk_link) begin
        link_rst_n <= link_sync_n;
        row_rst_n  <= {4{link_sync_n}};
    end

endmodule
