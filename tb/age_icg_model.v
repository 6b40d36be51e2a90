// ============================================================================
// age_icg_model.v : behavioural model of the kit clock-gate cell
// ============================================================================
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    // The kit's own model gates through a table latch with timing-check
    // nets, which let gated registers take their next data in simulation.
    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
