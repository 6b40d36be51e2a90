// ============================================================================
// age_slice.v : link slice partition top
// ============================================================================
module age_slice #(
    parameter DESC_ENTRIES = 8
) (
    input  wire         clk_link,
    input  wire         rst_n,

    input  wire         link_rx_valid,
    output wire         link_rx_ready,
    input  wire         link_rx_last,
    input  wire [255:0] link_rx_data,
    output wire         link_tx_valid,
    input  wire         link_tx_ready,
    output wire         link_tx_last,
    output wire [255:0] link_tx_data,

    input  wire         xb_rd_req,
    input  wire [3:0]   xb_rd_seg,
    input  wire [4:0]   xb_rd_beat,
    output wire         xb_rd_valid,
    output wire [255:0] xb_rd_data,
    input  wire         xb_wr_valid,
    input  wire         xb_wr_last,
    input  wire         xb_wr_port,
    input  wire [255:0] xb_wr_data,
    output wire [1:0]   xb_wr_free,

    input  wire         dq_intra_valid,
    output wire         dq_intra_ready,
    input  wire [13:0]  dq_intra_desc,
    input  wire         dq_inter_valid,
    output wire         dq_inter_ready,
    input  wire [5:0]   dq_inter_desc,

    output wire         sb_stage_valid,
    output wire [4:0]   sb_stage_tag,
    output wire [2:0]   sb_stage_shard,
    output wire [3:0]   sb_stage_seg,
    output wire         sb_fwd_valid,
    output wire         sb_fwd_remote,
    output wire         sb_error,

    input  wire         cfg_rx_enable,
    input  wire         cfg_flush,
    input  wire [1:0]   cfg_drop,

    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    localparam        INGRESS_SKID_DEPTH = 5;
    localparam        REMOTE_SKID_DEPTH  = 5;
    localparam        EGRESS_SKID_DEPTH  = 4;
    localparam        EGRESS_BUFFER      = 8;
    localparam [5:0]  QUEUE_LIMIT        = DESC_ENTRIES[5:0];

    wire clk = clk_link;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------
    reg          reset_n;
    reg          flush;
    reg          rx_enable;
    reg          rx_valid;
    reg          rx_last;
    reg  [255:0] rx_data;
    reg          read_request;
    reg  [3:0]   read_segment;
    reg  [4:0]   read_beat;
    reg          remote_valid;
    reg          remote_last;
    reg          remote_port;
    reg  [255:0] remote_data;
    reg  [1:0]   remote_drop;
    reg          intra_valid;
    reg  [13:0]  intra_desc;
    reg          inter_valid;
    reg  [5:0]   inter_desc;

    // Reset pipeline stage
    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            flush        <= 1'b0;
            rx_enable    <= 1'b1;
            rx_valid     <= 1'b0;
            read_request <= 1'b0;
            remote_valid <= 1'b0;
            remote_drop  <= 2'b00;
            intra_valid  <= 1'b0;
            inter_valid  <= 1'b0;
        end else begin
            flush        <= cfg_flush;
            rx_enable    <= cfg_rx_enable;
            rx_valid     <= link_rx_valid;
            read_request <= xb_rd_req;
            remote_valid <= xb_wr_valid;
            remote_drop  <= cfg_drop;
            intra_valid  <= dq_intra_valid;
            inter_valid  <= dq_inter_valid;
        end
    end

    always @(posedge clk) begin
        rx_last      <= link_rx_last;
        read_segment <= xb_rd_seg;
        read_beat    <= xb_rd_beat;
        remote_last  <= xb_wr_last;
        remote_port  <= xb_wr_port;
        intra_desc   <= dq_intra_desc;
        inter_desc   <= dq_inter_desc;
    end

    wire rx_data_clk;
    wire remote_data_clk;

    age_clock_gate u_rx_data_gate (
        .clk         (clk),
        .enable      (link_rx_valid),
        .test_enable (scan_en),
        .gated_clk   (rx_data_clk)
    );

    age_clock_gate u_remote_data_gate (
        .clk         (clk),
        .enable      (xb_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (remote_data_clk)
    );

    always @(posedge rx_data_clk) begin
        rx_data <= link_rx_data;
    end

    always @(posedge remote_data_clk) begin
        remote_data <= xb_wr_data;
    end

    // ------------------------------------------------------------------------
    // Descriptor queues
    // ------------------------------------------------------------------------
    // Each ready leaves a register, so room is kept for the push granted in
    // the current cycle as well as the one in the pin register.
    reg         intra_ready;
    reg         intra_granted;
    reg         inter_ready;
    reg         inter_granted;
    wire        intra_push = intra_valid && intra_granted && !flush;
    wire        inter_push = inter_valid && inter_granted && !flush;
    wire        intra_not_empty;
    wire [13:0] intra_head;
    wire        intra_pop;
    wire [4:0]  intra_count;
    wire        inter_not_empty;
    wire [5:0]  inter_head;
    wire        inter_pop;
    wire [4:0]  inter_count;

    assign dq_intra_ready = intra_ready;
    assign dq_inter_ready = inter_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            intra_ready   <= 1'b0;
            intra_granted <= 1'b0;
            inter_ready   <= 1'b0;
            inter_granted <= 1'b0;
        end else begin
            intra_ready   <= !flush && ({1'b0, intra_count} + {5'd0, intra_push} + {5'd0, intra_ready} < QUEUE_LIMIT);
            intra_granted <= intra_ready;
            inter_ready   <= !flush && ({1'b0, inter_count} + {5'd0, inter_push} + {5'd0, inter_ready} < QUEUE_LIMIT);
            inter_granted <= inter_ready;
        end
    end

    age_desc_queue #(
        .WIDTH (14),
        .DEPTH (DESC_ENTRIES)
    ) u_intra_queue (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .clear     (flush),
        .push      (intra_push),
        .push_data (intra_desc),
        .pop       (intra_pop),
        .not_empty (intra_not_empty),
        .head_data (intra_head),
        .count     (intra_count)
    );

    age_desc_queue #(
        .WIDTH (6),
        .DEPTH (DESC_ENTRIES)
    ) u_inter_queue (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .clear     (flush),
        .push      (inter_push),
        .push_data (inter_desc),
        .pop       (inter_pop),
        .not_empty (inter_not_empty),
        .head_data (inter_head),
        .count     (inter_count)
    );

    // ------------------------------------------------------------------------
    // Link ingress
    // ------------------------------------------------------------------------
    wire        offer_valid;
    wire [3:0]  offer_segment;
    wire        take;
    wire        drop_valid;
    wire [3:0]  drop_segment;
    wire        ingress_push;
    wire [3:0]  ingress_segment;
    wire [4:0]  ingress_beat;
    wire        ingress_end;
    wire [3:0]  ingress_count;
    wire [1:0]  ingress_pop_count;
    wire        ingress_end_written;
    wire        staged_forward;
    wire        staged_send;

    age_link_ingress #(
        .SKID_DEPTH (INGRESS_SKID_DEPTH)
    ) u_ingress (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .flush           (flush),
        .rx_enable       (rx_enable),
        .rx_valid        (rx_valid),
        .rx_last         (rx_last),
        .rx_ready        (link_rx_ready),
        .intra_not_empty (intra_not_empty),
        .intra_head      (intra_head),
        .intra_pop       (intra_pop),
        .offer_valid     (offer_valid),
        .offer_segment   (offer_segment),
        .take            (take),
        .drop_valid      (drop_valid),
        .drop_segment    (drop_segment),
        .write_push      (ingress_push),
        .write_segment   (ingress_segment),
        .write_beat      (ingress_beat),
        .write_end       (ingress_end),
        .skid_count      (ingress_count),
        .skid_pop_count  (ingress_pop_count),
        .end_written     (ingress_end_written),
        .stage_valid     (sb_stage_valid),
        .stage_tag       (sb_stage_tag),
        .stage_shard     (sb_stage_shard),
        .stage_segment   (sb_stage_seg),
        .stage_forward   (staged_forward),
        .stage_send      (staged_send),
        .error           (sb_error)
    );

    // ------------------------------------------------------------------------
    // Phase-2 write stream
    // ------------------------------------------------------------------------
    wire        remote_push;
    wire [3:0]  remote_segment;
    wire [4:0]  remote_beat;
    wire        remote_end;
    wire [1:0]  remote_start;
    wire [1:0]  remote_end_written;
    wire [1:0]  remote_ready;

    age_xb_write u_xb_write (
        .clk         (clk),
        .rst_n       (reset_n),
        .flush       (flush),
        .drop        (remote_drop),
        .write_valid (remote_valid),
        .write_last  (remote_last),
        .write_port  (remote_port),
        .push        (remote_push),
        .segment     (remote_segment),
        .beat        (remote_beat),
        .shard_end   (remote_end),
        .start       (remote_start)
    );

    // ------------------------------------------------------------------------
    // Segment pool
    // ------------------------------------------------------------------------
    wire        egress_end_read;
    wire [3:0]  egress_end_segment;

    age_seg_pool u_seg_pool (
        .clk             (clk),
        .rst_n           (reset_n),
        .flush           (flush),
        .offer_valid     (offer_valid),
        .offer_segment   (offer_segment),
        .take            (take),
        .drop_valid      (drop_valid),
        .drop_segment    (drop_segment),
        .staged_valid    (sb_stage_valid),
        .staged_segment  (sb_stage_seg),
        .staged_forward  (staged_forward),
        .staged_send     (staged_send),
        .forward_done    (egress_end_read),
        .forward_segment (egress_end_segment),
        .send_done       (read_request && (read_beat == 5'd31)),
        .send_segment    (read_segment),
        .remote_start    (remote_start),
        .remote_drop     (remote_drop),
        .remote_staged   (remote_end_written),
        .remote_ready    (remote_ready),
        .remote_free     (xb_wr_free)
    );

    // ------------------------------------------------------------------------
    // Staging bank
    // ------------------------------------------------------------------------
    wire         egress_push;
    wire [3:0]   egress_segment;
    wire [4:0]   egress_beat;
    wire         egress_remote;
    wire [3:0]   egress_count;
    wire         return_even_valid;
    wire         return_even_remote;
    wire         return_odd_valid;
    wire         return_odd_remote;
    wire         return_odd_last;
    wire [255:0] return_even_data;
    wire [255:0] return_odd_data;

    age_staging_bank #(
        .WRITE_SKID_DEPTH  (INGRESS_SKID_DEPTH),
        .REMOTE_SKID_DEPTH (REMOTE_SKID_DEPTH),
        .EGRESS_SKID_DEPTH (EGRESS_SKID_DEPTH)
    ) u_staging_bank (
        .clk                  (clk),
        .rst_n                (reset_n),
        .scan_en              (scan_en),
        .flush                (flush),
        .read_request         (read_request),
        .read_segment         (read_segment),
        .read_beat            (read_beat),
        .read_valid           (xb_rd_valid),
        .read_data            (xb_rd_data),
        .ingress_push         (ingress_push),
        .ingress_segment      (ingress_segment),
        .ingress_beat         (ingress_beat),
        .ingress_end          (ingress_end),
        .ingress_data         (rx_data),
        .ingress_count        (ingress_count),
        .ingress_pop_count    (ingress_pop_count),
        .ingress_end_written  (ingress_end_written),
        .remote_push          (remote_push),
        .remote_segment       (remote_segment),
        .remote_beat          (remote_beat),
        .remote_end           (remote_end),
        .remote_data          (remote_data),
        .remote_end_written   (remote_end_written),
        .egress_push          (egress_push),
        .egress_segment       (egress_segment),
        .egress_beat          (egress_beat),
        .egress_remote        (egress_remote),
        .egress_count         (egress_count),
        .egress_end_read      (egress_end_read),
        .egress_end_segment   (egress_end_segment),
        .egress_even_valid    (return_even_valid),
        .egress_even_remote   (return_even_remote),
        .egress_odd_valid     (return_odd_valid),
        .egress_odd_remote    (return_odd_remote),
        .egress_odd_last      (return_odd_last),
        .egress_even_data     (return_even_data),
        .egress_odd_data      (return_odd_data)
    );

    // ------------------------------------------------------------------------
    // Link egress
    // ------------------------------------------------------------------------
    age_link_egress #(
        .BUFFER_DEPTH (EGRESS_BUFFER),
        .SKID_DEPTH   (EGRESS_SKID_DEPTH)
    ) u_egress (
        .clk                  (clk),
        .rst_n                (reset_n),
        .scan_en              (scan_en),
        .flush                (flush),
        .staged_valid         (sb_stage_valid),
        .staged_forward       (staged_forward),
        .staged_segment       (sb_stage_seg),
        .inter_not_empty      (inter_not_empty),
        .inter_head           (inter_head),
        .inter_pop            (inter_pop),
        .remote_ready         (remote_ready),
        .end_read             (egress_end_read),
        .end_segment          (egress_end_segment),
        .read_push            (egress_push),
        .read_segment         (egress_segment),
        .read_beat            (egress_beat),
        .read_remote          (egress_remote),
        .read_skid_count      (egress_count),
        .return_even_valid    (return_even_valid),
        .return_even_remote   (return_even_remote),
        .return_odd_valid     (return_odd_valid),
        .return_odd_remote    (return_odd_remote),
        .return_odd_last      (return_odd_last),
        .return_even_data     (return_even_data),
        .return_odd_data      (return_odd_data),
        .tx_ready             (link_tx_ready),
        .tx_valid             (link_tx_valid),
        .tx_last              (link_tx_last),
        .tx_data              (link_tx_data),
        .forward_valid        (sb_fwd_valid),
        .forward_remote       (sb_fwd_remote)
    );

    // Scan chains are stitched after placement
    assign scan_out = 2'b00;

endmodule
