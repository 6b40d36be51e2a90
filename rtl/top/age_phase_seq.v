// ============================================================================
// age_phase_seq.v : operation sequencer and descriptor queue filler
// ============================================================================
module age_phase_seq (
    input  wire         clk_link,
    input  wire         rst_n,

    // Control and operation registers
    input  wire         start,
    input  wire         abort,
    input  wire         rx_enable,
    input  wire [15:0]  blocks,
    input  wire [7:0]   fwd_mask,
    input  wire [1:0]   period_log2,
    input  wire         send_enable,
    input  wire [7:0]   port_map,
    input  wire [15:0]  remote_count,
    input  wire [4:0]   remote_gap,
    input  wire         first_port,
    input  wire         alternate,

    // Descriptor queues of the slices
    output reg  [7:0]   dq_intra_valid,
    input  wire [7:0]   dq_intra_ready,
    output wire [111:0] dq_intra_desc,
    output reg  [7:0]   dq_inter_valid,
    input  wire [7:0]   dq_inter_ready,
    output wire [47:0]  dq_inter_desc,

    // Scoreboard allocation and progress
    output wire [7:0]   alloc_valid,
    output wire [15:0]  alloc_index,
    output wire [7:0]   alloc_send,
    output wire [7:0]   alloc_port,
    input  wire [31:0]  entry_valid,
    input  wire         entries_empty,
    input  wire         sends_drained,

    // Slice and port events
    input  wire [7:0]   sb_fwd_valid,
    input  wire [7:0]   sb_fwd_remote,
    input  wire [7:0]   sb_error,
    input  wire [1:0]   port_error,
    input  wire [1:0]   peer_down,

    // Slice configuration, one register per row
    output reg  [3:0]   cfg_flush_row,
    output reg  [3:0]   cfg_rx_enable_row,

    output wire         clear,
    output wire         flush,
    output reg          busy,
    output reg          done,
    output reg          aborted,
    output reg  [7:0]   link_errors,
    output reg  [1:0]   port_errors
);

    // Registered slice events
    reg [7:0] fwd_valid_q;
    reg [7:0] fwd_remote_q;
    reg [7:0] error_q;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            fwd_valid_q  <= 8'd0;
            fwd_remote_q <= 8'd0;
            error_q      <= 8'd0;
        end else begin
            fwd_valid_q  <= sb_fwd_valid;
            fwd_remote_q <= sb_fwd_remote;
            error_q      <= sb_error;
        end
    end

    // Operation copy taken at START
    reg [7:0]  op_fwd_mask;
    reg [1:0]  op_period_log2;
    reg        op_send_enable;
    reg [7:0]  op_port_map;
    reg [4:0]  op_gap;
    reg        op_first_port;
    reg        op_alternate;

    reg  [2:0] flush_count;
    reg        flushing;
    wire       running  = busy & ~flushing;
    wire       accept   = start & ~busy & ~flushing;

    assign clear = accept;
    assign flush = flushing;

    always @(posedge clk_link) begin
        if (accept) begin
            op_fwd_mask    <= fwd_mask;
            op_period_log2 <= period_log2;
            op_send_enable <= send_enable;
            op_port_map    <= port_map;
            op_gap         <= remote_gap;
            op_first_port  <= first_port;
            op_alternate   <= alternate;
        end
    end

    wire [2:0] period_mask = (op_period_log2 == 2'd0) ? 3'b000 :
                             (op_period_log2 == 2'd1) ? 3'b001 :
                             (op_period_log2 == 2'd2) ? 3'b011 : 3'b111;

    // Per-slice descriptor fill
    wire [7:0] slice_idle;

    genvar j;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_slice
            localparam [2:0] SLICE = j;

            // Intra-node queue, a tag only when it is free. The count's zero
            // flag is registered to keep the compare off the decrement.
            reg [15:0] intra_left;
            reg        intra_done;
            reg [2:0]  intra_block;
            reg [13:0] intra_desc;

            wire [4:0] tag     = {SLICE, intra_block[1:0]};
            wire       send    = op_send_enable & (((intra_block ^ SLICE) & period_mask) == 3'd0);
            wire       present = running & ~dq_intra_valid[j] & ~intra_done & ~entry_valid[tag];

            always @(posedge clk_link) begin
                if (!rst_n) begin
                    dq_intra_valid[j] <= 1'b0;
                    intra_left        <= 16'd0;
                    intra_done        <= 1'b1;
                    intra_block       <= 3'd0;
                end else if (accept) begin
                    dq_intra_valid[j] <= 1'b0;
                    intra_left        <= blocks;
                    intra_done        <= (blocks == 16'd0);
                    intra_block       <= 3'd0;
                end else if (flushing) begin
                    dq_intra_valid[j] <= 1'b0;
                end else if (present) begin
                    dq_intra_valid[j] <= 1'b1;
                    intra_left        <= intra_left - 16'd1;
                    intra_done        <= (intra_left == 16'd1);
                    intra_block       <= intra_block + 3'd1;
                end else if (dq_intra_ready[j]) begin
                    dq_intra_valid[j] <= 1'b0;
                end
            end

            always @(posedge clk_link) begin
                if (present) begin
                    intra_desc <= {send, op_fwd_mask, tag};
                end
            end

            assign dq_intra_desc[j * 14 +: 14] = intra_desc;
            assign alloc_valid[j]              = present;
            assign alloc_index[j * 2 +: 2]     = intra_block[1:0];
            assign alloc_send[j]               = send;
            assign alloc_port[j]               = op_port_map[j];

            // Inter-node queue, remote block order
            reg [15:0] inter_left;
            reg        inter_done;
            reg        inter_odd;
            reg [5:0]  inter_desc;

            wire inter_present = running & ~dq_inter_valid[j] & ~inter_done;

            always @(posedge clk_link) begin
                if (!rst_n) begin
                    dq_inter_valid[j] <= 1'b0;
                    inter_left        <= 16'd0;
                    inter_done        <= 1'b1;
                    inter_odd         <= 1'b0;
                end else if (accept) begin
                    dq_inter_valid[j] <= 1'b0;
                    inter_left        <= remote_count;
                    inter_done        <= (remote_count == 16'd0);
                    inter_odd         <= 1'b0;
                end else if (flushing) begin
                    dq_inter_valid[j] <= 1'b0;
                end else if (inter_present) begin
                    dq_inter_valid[j] <= 1'b1;
                    inter_left        <= inter_left - 16'd1;
                    inter_done        <= (inter_left == 16'd1);
                    inter_odd         <= ~inter_odd;
                end else if (dq_inter_ready[j]) begin
                    dq_inter_valid[j] <= 1'b0;
                end
            end

            always @(posedge clk_link) begin
                if (inter_present) begin
                    inter_desc <= {op_gap, op_first_port ^ (op_alternate & inter_odd)};
                end
            end

            assign dq_inter_desc[j * 6 +: 6] = inter_desc;

            // Phase-2 forwards owed for descriptors already pushed
            reg  [4:0] owed;
            wire       pushed    = dq_inter_valid[j] & dq_inter_ready[j];
            wire       forwarded = fwd_valid_q[j] & fwd_remote_q[j] & (owed != 5'd0);

            always @(posedge clk_link) begin
                if (!rst_n || accept) begin
                    owed <= 5'd0;
                end else if (running) begin
                    owed <= owed + {4'd0, pushed} - {4'd0, forwarded};
                end
            end

            assign slice_idle[j] = intra_done & ~dq_intra_valid[j]
                                 & inter_done & ~dq_inter_valid[j]
                                 & (owed == 5'd0);
        end
    endgenerate

    // Completion and abort
    wire finished  = running & (&slice_idle) & entries_empty & sends_drained;
    wire cut_short = running & (abort | (|error_q) | (|port_error) | (|peer_down));

    always @(posedge clk_link) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            done        <= 1'b0;
            aborted     <= 1'b0;
            flush_count <= 3'd0;
            flushing    <= 1'b0;
        end else begin
            if (accept) begin
                busy    <= 1'b1;
                done    <= 1'b0;
                aborted <= 1'b0;
            end else if (cut_short) begin
                aborted     <= 1'b1;
                flush_count <= 3'd4;
                flushing    <= 1'b1;
            end else if (finished) begin
                busy <= 1'b0;
                done <= 1'b1;
            end else if (flushing) begin
                flush_count <= flush_count - 3'd1;
                if (flush_count == 3'd1) begin
                    busy     <= 1'b0;
                    flushing <= 1'b0;
                end
            end
        end
    end

    // Framing errors, cleared at START
    always @(posedge clk_link) begin
        if (!rst_n) begin
            link_errors <= 8'd0;
            port_errors <= 2'd0;
        end else if (accept) begin
            link_errors <= error_q;
            port_errors <= port_error;
        end else begin
            link_errors <= link_errors | error_q;
            port_errors <= port_errors | port_error;
        end
    end

    // Slice configuration
    always @(posedge clk_link) begin
        if (!rst_n) begin
            cfg_flush_row     <= 4'd0;
            cfg_rx_enable_row <= 4'd0;
        end else begin
            cfg_flush_row     <= {4{cut_short | (flush_count > 3'd1)}};
            cfg_rx_enable_row <= {4{rx_enable}};
        end
    end

endmodule
