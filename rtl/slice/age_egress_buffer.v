// ============================================================================
// age_egress_buffer.v : egress beat buffer in even and odd lanes
// ============================================================================
module age_egress_buffer #(
    parameter DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,

    input  wire         even_valid,
    input  wire         even_remote,
    input  wire [255:0] even_data,
    input  wire         odd_valid,
    input  wire         odd_remote,
    input  wire         odd_last,
    input  wire [255:0] odd_data,

    input  wire         pop,
    output wire         not_empty,
    output wire [255:0] head_data,
    output wire         head_last,
    output wire         head_remote
);

    // Egress beats alternate between even and odd banks, because every
    // shard is read whole from beat 0, so each lane is a plain FIFO and the
    // output takes them in turn.
    localparam LANE_DEPTH = DEPTH / 2;

    reg          read_odd;
    wire         even_ready;
    wire         odd_ready;
    wire [256:0] even_head;
    wire [257:0] odd_head;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            read_odd <= 1'b0;
        end else if (pop) begin
            read_odd <= !read_odd;
        end
    end

    age_desc_queue #(
        .WIDTH (257),
        .DEPTH (LANE_DEPTH)
    ) u_even_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (clear),
        .push      (even_valid),
        .push_data ({even_remote, even_data}),
        .pop       (pop && !read_odd),
        .not_empty (even_ready),
        .head_data (even_head),
        .count     ()
    );

    age_desc_queue #(
        .WIDTH (258),
        .DEPTH (LANE_DEPTH)
    ) u_odd_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (clear),
        .push      (odd_valid),
        .push_data ({odd_last, odd_remote, odd_data}),
        .pop       (pop && read_odd),
        .not_empty (odd_ready),
        .head_data (odd_head),
        .count     ()
    );

    assign not_empty   = read_odd ? odd_ready : even_ready;
    assign head_data   = read_odd ? odd_head[255:0] : even_head[255:0];
    assign head_remote = read_odd ? odd_head[256]   : even_head[256];
    assign head_last   = read_odd && odd_head[257];

endmodule
