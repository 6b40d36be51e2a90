// ============================================================================
// age_xb_egress_chain.v : crossbar read chain down the spine, one port
// ============================================================================
module age_xb_egress_chain (
    input  wire          clk_link,
    input  wire          rst_n,
    input  wire          send_enable,

    // Slice returns, slice j on row j mod 4
    input  wire [7:0]    select,
    input  wire [7:0]    last,
    input  wire [2047:0] data,

    // The south stage is the port's send register
    output reg           out_valid,
    output reg           out_last,
    output wire [255:0]  out_data
);

    // Each stage serves two slice rows. Both stages load every cycle, so an
    // idle stage holds zeros and the next one merges it by OR. The selects
    // are 0 in reset, which clears the data without a reset of its own.
    reg         north_valid;
    reg         north_last;
    reg [255:0] north_data;

    // North stage, rows 0 and 1
    wire [255:0] north_merge = ({256{select[0]}} & data[0 * 256 +: 256])
                             | ({256{select[4]}} & data[4 * 256 +: 256])
                             | ({256{select[1]}} & data[1 * 256 +: 256])
                             | ({256{select[5]}} & data[5 * 256 +: 256]);
    wire [3:0]   north_hits  = {select[5], select[1], select[4], select[0]};
    wire [3:0]   north_ends  = north_hits & {last[5], last[1], last[4], last[0]};

    always @(posedge clk_link) begin
        if (!rst_n) begin
            north_valid <= 1'b0;
            north_last  <= 1'b0;
        end else begin
            north_valid <= |north_hits;
            north_last  <= |north_ends;
        end
        north_data <= north_merge;
    end

    // South stage, rows 2 and 3, and the send register
    wire [255:0] south_merge = north_data
                             | ({256{select[2]}} & data[2 * 256 +: 256])
                             | ({256{select[6]}} & data[6 * 256 +: 256])
                             | ({256{select[3]}} & data[3 * 256 +: 256])
                             | ({256{select[7]}} & data[7 * 256 +: 256]);
    wire [3:0]   south_hits  = {select[7], select[3], select[6], select[2]};
    wire [3:0]   south_ends  = south_hits & {last[7], last[3], last[6], last[2]};

    // The send register holds the complement, so the kit's inverting flop
    // drives the pin without an inverter behind it.
    reg [255:0] send_data_n;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
        end else begin
            out_valid <= (north_valid | (|south_hits)) & send_enable;
            out_last  <= north_last | (|south_ends);
        end
        send_data_n <= ~south_merge;
    end

    assign out_data = ~send_data_n;

endmodule
