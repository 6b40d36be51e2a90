// ============================================================================
// age_xb_write_mux.v : phase-2 write port select for one slice
// ============================================================================
module age_xb_write_mux #(
    parameter SLICE = 0
) (
    // Row taps of both ingress chains
    input  wire         valid0,
    input  wire         last0,
    input  wire [2:0]   slice0,
    input  wire [255:0] data0,
    input  wire         valid1,
    input  wire         last1,
    input  wire [2:0]   slice1,
    input  wire [255:0] data1,

    // Slice write port
    output wire         xb_wr_valid,
    output wire         xb_wr_last,
    output wire         xb_wr_port,
    output wire [255:0] xb_wr_data
);

    // The writer never gives one slice to both ports at once
    wire hit0 = valid0 & (slice0 == SLICE);
    wire hit1 = valid1 & (slice1 == SLICE);

    assign xb_wr_valid = hit0 | hit1;
    assign xb_wr_last  = (hit0 & last0) | (hit1 & last1);
    assign xb_wr_port  = hit1;
    assign xb_wr_data  = ({256{hit0}} & data0) | ({256{hit1}} & data1);

endmodule
