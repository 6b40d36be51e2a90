// ============================================================================
// age_link_ingress.v : link ingress framing, arming and segment use
// ============================================================================
module age_link_ingress #(
    parameter SKID_DEPTH = 5
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,
    input  wire        rx_enable,

    input  wire        rx_valid,
    input  wire        rx_last,
    output reg         rx_ready,

    input  wire        intra_not_empty,
    input  wire [13:0] intra_head,
    output wire        intra_pop,

    input  wire        offer_valid,
    input  wire [3:0]  offer_segment,
    output wire        take,
    output reg         drop_valid,
    output reg  [3:0]  drop_segment,

    output wire        write_push,
    output wire [3:0]  write_segment,
    output wire [4:0]  write_beat,
    output wire        write_end,
    input  wire [3:0]  skid_count,
    input  wire [1:0]  skid_pop_count,
    input  wire        end_written,

    output reg         stage_valid,
    output reg  [4:0]  stage_tag,
    output reg  [2:0]  stage_shard,
    output reg  [3:0]  stage_segment,
    output reg         stage_forward,
    output reg         stage_send,
    output reg         error
);

    // ------------------------------------------------------------------------
    // Arming and grant tracking
    // ------------------------------------------------------------------------
    // rx_ready leaves a register, so a beat is seen one cycle after the grant
    // that took it. Each grant is marked as a store grant or a discard grant,
    // and the beat is handled as its grant said.
    reg        armed;
    reg        enable_previous;
    reg        store_grant;
    reg        ready_previous;
    reg        store_previous;
    reg  [4:0] position;
    reg  [2:0] shard;
    reg  [3:0] segment;
    reg  [4:0] block_tag;
    reg  [7:0] block_forward;
    reg        block_send;

    wire arm      = rx_enable && !enable_previous;
    wire accepted = rx_valid && ready_previous;
    wire store    = accepted && store_previous && armed && !flush;
    wire start    = store && (position == 5'd0);
    wire closing  = (position == 5'd31);
    wire framing  = store && (closing != rx_last);
    wire keep     = store && !framing;

    assign take          = start && !framing;
    assign intra_pop     = take && (shard == 3'd0);
    assign write_push    = keep;
    assign write_segment = start ? offer_segment : segment;
    assign write_beat    = position;
    assign write_end     = closing;

    // ------------------------------------------------------------------------
    // Shard and beat counters
    // ------------------------------------------------------------------------
    reg  [4:0] position_next;
    reg  [2:0] shard_next;
    reg        armed_next;

    always @(*) begin
        position_next = position;
        shard_next    = shard;
        armed_next    = armed;
        if (flush) begin
            position_next = 5'd0;
            shard_next    = 3'd0;
        end else if (framing) begin
            position_next = 5'd0;
            shard_next    = 3'd0;
            armed_next    = 1'b0;
        end else if (keep) begin
            position_next = position + 1'b1;
            if (closing) begin
                shard_next = shard + 1'b1;
            end
        end
        if (arm) begin
            position_next = 5'd0;
            shard_next    = 3'd0;
            armed_next    = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            armed           <= 1'b0;
            enable_previous <= 1'b1;
            position        <= 5'd0;
            shard           <= 3'd0;
        end else begin
            armed           <= armed_next;
            enable_previous <= rx_enable;
            position        <= position_next;
            shard           <= shard_next;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            segment <= offer_segment;
        end
        if (intra_pop) begin
            block_tag     <= intra_head[4:0];
            block_forward <= intra_head[12:5];
            block_send    <= intra_head[13];
        end
    end

    // ------------------------------------------------------------------------
    // Ready credit
    // ------------------------------------------------------------------------
    // A store grant is given only when every beat that may still arrive has
    // a segment and a skid entry: the beat in the pin register, the one
    // granted now and the one about to be granted. The test uses the state
    // before this cycle's beat, so it is a little early near a segment end.
    wire       pin_beat       = rx_valid && ready_previous && store_previous;
    wire       pending        = rx_ready && store_grant;
    wire [1:0] arriving       = {1'b0, pin_beat} + {1'b0, pending};
    wire       in_shard       = (position != 5'd0);
    wire [2:0] upcoming_shard = in_shard ? shard + 1'b1 : shard;
    wire       descriptor_ok  = (upcoming_shard != 3'd0) || intra_not_empty;
    wire       next_shard_ok  = offer_valid && descriptor_ok;
    wire       current_ok     = in_shard && ({1'b0, position} + {4'd0, arriving} <= 6'd31);
    wire       segment_ok     = next_shard_ok || current_ok;

    wire [4:0] skid_demand    = {1'b0, skid_count} + {3'd0, arriving} + 5'd1;
    wire       skid_ok0       = (skid_demand <= SKID_DEPTH);
    wire       skid_ok1       = (skid_demand <= SKID_DEPTH + 1);
    wire       skid_ok2       = (skid_demand <= SKID_DEPTH + 2);
    wire       skid_ok        = skid_pop_count[1] ? skid_ok2 :
                                skid_pop_count[0] ? skid_ok1 :
                                                    skid_ok0;

    wire       store_ready    = segment_ok && skid_ok && !flush;

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_ready       <= 1'b0;
            store_grant    <= 1'b0;
            ready_previous <= 1'b0;
            store_previous <= 1'b0;
        end else begin
            rx_ready       <= !armed_next || store_ready;
            store_grant    <= armed_next;
            ready_previous <= rx_ready;
            store_previous <= store_grant;
        end
    end

    // ------------------------------------------------------------------------
    // Dropped shard and error report
    // ------------------------------------------------------------------------
    // A shard cut by a framing error or by arming again returns its segment.
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            drop_valid <= 1'b0;
            error      <= 1'b0;
        end else begin
            drop_valid <= (framing || arm) && (position != 5'd0);
            error      <= framing;
        end
    end

    always @(posedge clk) begin
        drop_segment <= segment;
    end

    // ------------------------------------------------------------------------
    // Staged report, held until the shard's last beat is in its bank
    // ------------------------------------------------------------------------
    wire        report_push = keep && closing;
    wire [13:0] report_entry = {block_send, block_forward[shard], shard, block_tag, segment};
    wire        report_ready;
    wire [13:0] report_head;

    age_desc_queue #(
        .WIDTH (14),
        .DEPTH (2)
    ) u_report_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (flush),
        .push      (report_push),
        .push_data (report_entry),
        .pop       (end_written),
        .not_empty (report_ready),
        .head_data (report_head),
        .count     ()
    );

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= end_written && report_ready;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_segment <= 4'd0;
            stage_tag     <= 5'd0;
            stage_shard   <= 3'd0;
            stage_forward <= 1'b0;
            stage_send    <= 1'b0;
        end else if (end_written) begin
            stage_segment <= report_head[3:0];
            stage_tag     <= report_head[8:4];
            stage_shard   <= report_head[11:9];
            stage_forward <= report_head[12];
            stage_send    <= report_head[13];
        end
    end

endmodule
