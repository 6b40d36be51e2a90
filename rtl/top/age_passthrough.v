// ============================================================================
// age_passthrough.v : one 512-bit pass-through register bank
// ============================================================================
module age_passthrough #(
    parameter INVERT = 0
) (
    input  wire         clk_ft,
    input  wire [511:0] data_in,
    output wire [511:0] data_out
);

    // The kit's flops have only an inverting output, so the lower bank holds
    // the complement and the two banks together need no inverter at all.
    reg [511:0] bank;

    always @(posedge clk_ft) begin
        bank <= INVERT ? ~data_in : data_in;
    end

    assign data_out = INVERT ? ~bank : bank;

endmodule
