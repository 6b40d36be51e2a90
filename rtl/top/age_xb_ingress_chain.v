// ============================================================================
// age_xb_ingress_chain.v : crossbar write chain up the spine, one port
// ============================================================================
module age_xb_ingress_chain (
    input  wire          clk_link,
    input  wire          rst_n,
    input  wire          scan_en,

    // From the writer in the south band
    input  wire          in_valid,
    input  wire          in_last,
    input  wire [2:0]    in_slice,
    input  wire [255:0]  in_data,
    input  wire [7:0]    in_drop,

    // South stage taps rows 2 and 3, north stage rows 0 and 1
    output reg           south_valid,
    output reg           south_last,
    output reg  [2:0]    south_slice,
    output reg  [255:0]  south_data,
    output reg  [7:0]    south_drop,
    output reg           north_valid,
    output reg           north_last,
    output reg  [2:0]    north_slice,
    output wire [255:0]  north_data,
    output reg  [7:0]    north_drop
);

    // Slices 0, 1, 4 and 5 sit in rows 0 and 1
    localparam [7:0] NORTH_SLICES = 8'b0011_0011;

    // South stage
    wire south_clk;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            south_valid <= 1'b0;
            south_drop  <= 8'd0;
        end else begin
            south_valid <= in_valid;
            south_drop  <= in_drop;
        end
        south_last  <= in_last;
        south_slice <= in_slice;
    end

    age_clock_gate u_south_gate (
        .clk         (clk_link),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (south_clk)
    );

    always @(posedge south_clk) begin
        south_data <= in_data;
    end

    // North stage, taken only by beats for rows 0 and 1
    wire climb = south_valid & ~south_slice[1];
    wire north_clk;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            north_valid <= 1'b0;
            north_drop  <= 8'd0;
        end else begin
            north_valid <= climb;
            north_drop  <= south_drop & NORTH_SLICES;
        end
        north_last  <= south_last;
        north_slice <= south_slice;
    end

    age_clock_gate u_north_gate (
        .clk         (clk_link),
        .enable      (climb),
        .test_enable (scan_en),
        .gated_clk   (north_clk)
    );

    // The north stage holds the complement, so the kit's inverting flops
    // need no inverter between the stages.
    reg [255:0] north_data_n;

    always @(posedge north_clk) begin
        north_data_n <= ~south_data;
    end

    assign north_data = ~north_data_n;

endmodule
