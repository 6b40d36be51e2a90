// ============================================================================
// age_scoreboard.v : block dependency scoreboard, 32 tags
// ============================================================================
module age_scoreboard (
    input  wire         clk_link,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         flush,
    input  wire         scan_en,

    // Allocation by the sequencer, one lane per slice
    input  wire [7:0]   alloc_valid,
    input  wire [15:0]  alloc_index,
    input  wire [7:0]   alloc_send,
    input  wire [7:0]   alloc_port,

    // Shard staging reports from the slices
    input  wire [7:0]   stage_valid,
    input  wire [39:0]  stage_tag,
    input  wire [31:0]  stage_seg,

    // Send completion from the scheduler
    input  wire [1:0]   sent_valid,
    input  wire [9:0]   sent_tag,

    // Segment look-up for the scheduler
    input  wire [4:0]   lookup_tag,
    output wire [31:0]  lookup_segs,

    output wire [31:0]  entry_valid,
    output reg          empty,
    output reg          release_valid,
    output reg  [4:0]   release_tag,
    output reg          release_send,
    output reg          release_port,
    output reg  [15:0]  released_count
);

    integer t;

    // Registered staging reports
    reg [7:0]  stage_valid_q;
    reg [39:0] stage_tag_q;
    reg [31:0] stage_seg_q;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            stage_valid_q <= 8'd0;
        end else begin
            stage_valid_q <= stage_valid;
        end
        stage_tag_q <= stage_tag;
        stage_seg_q <= stage_seg;
    end

    // Entry state, flattened for look-up
    wire [31:0]   ready;
    wire [31:0]   entry_send;
    wire [31:0]   entry_port;
    wire [1023:0] entry_segs;

    // Ready to release, lowest tag first. The ready flags are registered to
    // keep the pick off the entry logic, and a picked entry is masked at once.
    reg [31:0] ready_q;
    reg [31:0] pick;
    reg        pick_valid;
    reg [4:0]  pick_tag;

    always @(*) begin
        pick_valid = 1'b0;
        pick_tag   = 5'd0;
        pick       = 32'd0;
        for (t = 31; t >= 0; t = t - 1) begin
            if (ready_q[t]) begin
                pick_valid = 1'b1;
                pick_tag   = t[4:0];
                pick       = 32'd1 << t;
            end
        end
    end

    always @(posedge clk_link) begin
        if (!rst_n || flush) begin
            ready_q <= 32'd0;
        end else begin
            ready_q <= ready & ~pick;
        end
    end

    // Entries
    genvar g;

    generate
        for (g = 0; g < 32; g = g + 1) begin : g_entry
            localparam integer SLICE = g / 4;
            localparam [4:0]   TAG   = g;

            reg        valid_q;
            reg        released_q;
            reg        send_q;
            reg        port_q;
            reg [3:0]  count_q;
            reg [31:0] segs_q;

            wire       hit       = stage_valid_q[SLICE] & (stage_tag_q[SLICE * 5 +: 5] == TAG);
            wire [3:0] hit_seg   = stage_seg_q[SLICE * 4 +: 4];
            wire       alloc     = alloc_valid[SLICE] & (alloc_index[SLICE * 2 +: 2] == TAG[1:0]);
            wire       picked    = pick[g];
            wire       sent      = (sent_valid[0] & (sent_tag[4:0] == TAG)) | (sent_valid[1] & (sent_tag[9:5] == TAG));

            always @(posedge clk_link) begin
                if (!rst_n || flush) begin
                    valid_q    <= 1'b0;
                    released_q <= 1'b0;
                    count_q    <= 4'd0;
                end else if (alloc) begin
                    valid_q    <= 1'b1;
                    released_q <= 1'b0;
                    count_q    <= 4'd0;
                end else begin
                    if (valid_q && hit && !count_q[3]) begin
                        count_q <= count_q + 4'd1;
                    end
                    if (picked) begin
                        released_q <= 1'b1;
                    end
                    if ((picked && !send_q) || sent) begin
                        valid_q <= 1'b0;
                    end
                end
            end

            always @(posedge clk_link) begin
                if (alloc) begin
                    send_q <= alloc_send[SLICE];
                    port_q <= alloc_port[SLICE];
                end
            end

            // Shards are staged in shard order, so the segment numbers shift
            // in from the top and shard k ends in bits 4k+3 to 4k. Each shift
            // inverts, so the odd nibbles hold the complement and the kit's
            // inverting flops need no inverter between nibbles.
            wire seg_clk;

            age_clock_gate u_gate (
                .clk         (clk_link),
                .enable      (hit),
                .test_enable (scan_en),
                .gated_clk   (seg_clk)
            );

            always @(posedge seg_clk) begin
                segs_q <= ~{hit_seg, segs_q[31:4]};
            end

            assign entry_valid[g]          = valid_q;
            assign ready[g]                = valid_q & ~released_q & count_q[3];
            assign entry_send[g]           = send_q;
            assign entry_port[g]           = port_q;
            assign entry_segs[g * 32 +: 32] = segs_q ^ 32'hF0F0F0F0;
        end
    endgenerate

    // Release
    always @(posedge clk_link) begin
        if (!rst_n || flush) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= pick_valid;
        end
        release_tag  <= pick_tag;
        release_send <= |(pick & entry_send);
        release_port <= |(pick & entry_port);
    end

    always @(posedge clk_link) begin
        if (!rst_n || clear) begin
            released_count <= 16'd0;
        end else if (pick_valid && !flush) begin
            released_count <= released_count + 16'd1;
        end
    end

    always @(posedge clk_link) begin
        if (!rst_n) begin
            empty <= 1'b1;
        end else begin
            empty <= ~|entry_valid;
        end
    end

    assign lookup_segs = entry_segs[lookup_tag * 32 +: 32];

endmodule
