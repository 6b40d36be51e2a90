// ============================================================================
// age_xb_writer.v : phase-2 shard launch into the slices
// ============================================================================
module age_xb_writer (
    input  wire         clk_link,
    input  wire         rst_n,
    input  wire         flush,

    // Receive buffer heads of both ports
    input  wire [1:0]   head_valid,
    input  wire [1:0]   head_last,
    input  wire [5:0]   head_slice,
    input  wire [511:0] head_data,
    input  wire [1:0]   rx_drop,
    output wire [1:0]   pop,

    // Reserved segment returns, bit 2j+p for slice j and port p
    input  wire [15:0]  xb_wr_free,

    // Towards the ingress chains, registered at their first row
    output wire [1:0]   out_valid,
    output wire [1:0]   out_last,
    output wire [5:0]   out_slice,
    output wire [511:0] out_data,

    // Reserved segments to drop, bit 8p+j for slice j and port p
    output wire [15:0]  out_drop
);

    // Segment tokens, one per slice and port
    reg [15:0] free_q;
    reg [15:0] token;

    wire [1:0]  launch;
    wire [1:0]  writing;
    wire [5:0]  target;
    wire [15:0] taken;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            free_q <= 16'd0;
        end else begin
            free_q <= xb_wr_free;
        end
    end

    // Every slice drops its reserved segments in a flush, so the tokens are
    // all handed back while it lasts.
    always @(posedge clk_link) begin
        if (!rst_n || flush) begin
            token <= 16'hFFFF;
        end else begin
            token <= (token & ~taken) | free_q;
        end
    end

    genvar p;

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_port
            wire [2:0] slice = head_slice[p * 3 +: 3];

            reg       busy;
            reg [2:0] busy_slice;
            reg       discard;

            // Slice exclusion against the other port, port 0 first
            wire other_holds;

            if (p == 0) begin : g_first
                assign other_holds = writing[1] & (target[5:3] == slice);
            end else begin : g_second
                assign other_holds = (writing[0] & (target[2:0] == slice))
                                   | (launch[0] & (head_slice[2:0] == slice));
            end

            // A shard is launched a cycle before its first beat moves, so the
            // token and slice checks stay off the buffer's pop path.
            assign launch[p] = head_valid[p] & ~busy & ~discard & token[slice * 2 + p]
                             & ~other_holds & ~flush & ~rx_drop[p];

            // A drop empties the buffer at once, so the pop needs no term
            // for it, which keeps the drop off the buffer's counters.
            wire move  = busy & head_valid[p] & ~flush;
            wire write = move & ~rx_drop[p];
            wire drain = discard & head_valid[p] & ~rx_drop[p];

            assign pop[p]             = move | (discard & head_valid[p]);
            assign writing[p]         = busy;
            assign target[p * 3 +: 3] = busy_slice;

            genvar j;

            for (j = 0; j < 8; j = j + 1) begin : g_taken
                assign taken[j * 2 + p] = launch[p] & (slice == j);
            end

            // Slices given to the port's current block. A drop of the port
            // empties their reserved segments, because a block cut short
            // would leave its first shards waiting for the shards that the
            // peer sends again from slice 0. The drop rides the ingress
            // chain a cycle behind the port's last beat.
            reg [7:0] given;

            wire block_end = write & head_last[p] & (busy_slice == 3'd7);

            always @(posedge clk_link) begin
                if (!rst_n || flush || rx_drop[p] || block_end) begin
                    given <= 8'd0;
                end else if (launch[p]) begin
                    given <= given | (8'd1 << slice);
                end
            end

            assign out_drop[p * 8 +: 8] = {8{rx_drop[p]}} & given;

            always @(posedge clk_link) begin
                if (!rst_n) begin
                    busy    <= 1'b0;
                    discard <= 1'b0;
                end else begin
                    if (rx_drop[p]) begin
                        busy    <= 1'b0;
                        discard <= 1'b0;
                    end else if (busy && flush) begin
                        busy    <= 1'b0;
                        discard <= 1'b1;
                    end else begin
                        if (launch[p]) begin
                            busy <= 1'b1;
                        end else if (write && head_last[p]) begin
                            busy <= 1'b0;
                        end
                        if (drain && head_last[p]) begin
                            discard <= 1'b0;
                        end
                    end
                end
            end

            always @(posedge clk_link) begin
                if (launch[p]) begin
                    busy_slice <= slice;
                end
            end

            assign out_valid[p]           = write;
            assign out_last[p]            = head_last[p];
            assign out_slice[p * 3 +: 3]  = busy_slice;
            assign out_data[p * 256 +: 256] = head_data[p * 256 +: 256];
        end
    endgenerate

endmodule
