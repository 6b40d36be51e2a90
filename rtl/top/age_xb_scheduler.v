// ============================================================================
// age_xb_scheduler.v : scale-out send queues and crossbar read issue
// ============================================================================
module age_xb_scheduler #(
    parameter SENT_DELAY = 8
) (
    input  wire         clk_link,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         flush,

    // Releases from the scoreboard
    input  wire         release_valid,
    input  wire [4:0]   release_tag,
    input  wire         release_send,
    input  wire         release_port,

    // Segment look-up in the scoreboard
    output wire [4:0]   lookup_tag,
    input  wire [31:0]  lookup_segs,

    // Send credits of each port
    input  wire [1:0]   credit_ok,
    output wire [1:0]   credit_take,

    // Read issue, one beat a cycle per port
    output wire [1:0]   rd_valid,
    output wire [5:0]   rd_slice,
    output wire [7:0]   rd_seg,
    output wire [9:0]   rd_beat,

    // Send completion
    output reg  [1:0]   sent_valid,
    output reg  [9:0]   sent_tag,
    output reg  [15:0]  sent_count,
    output wire         drained
);

    localparam [1:0] ST_IDLE   = 2'd0;
    localparam [1:0] ST_CLAIM  = 2'd1;
    localparam [1:0] ST_LOAD   = 2'd2;
    localparam [1:0] ST_ACTIVE = 2'd3;

    genvar p;

    wire [1:0]  claim;
    wire [1:0]  owns;
    wire [5:0]  slices;
    wire [9:0]  tags;
    wire [1:0]  sent_now;
    wire [1:0]  sent_out;
    wire [1:0]  pipe_busy;
    reg         sent_held;

    // The segment look-up serves the ports on alternate cycles
    reg phase;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    assign lookup_tag = phase ? tags[9:5] : tags[4:0];

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_port

            // Send queue in release order. The pointers carry a wrap bit,
            // so the queue holds all 32 tags.
            reg [4:0] queue [0:31];
            reg [5:0] write_ptr;
            reg [5:0] read_ptr;
            reg [1:0] state;

            wire push = release_valid & release_send & (release_port == p);
            wire pop  = (state == ST_IDLE) & (write_ptr != read_ptr) & ~flush;

            always @(posedge clk_link) begin
                if (push) begin
                    queue[write_ptr[4:0]] <= release_tag;
                end
            end

            always @(posedge clk_link) begin
                if (!rst_n || flush) begin
                    write_ptr <= 6'd0;
                    read_ptr  <= 6'd0;
                end else begin
                    if (push) begin
                        write_ptr <= write_ptr + 6'd1;
                    end
                    if (pop) begin
                        read_ptr <= read_ptr + 6'd1;
                    end
                end
            end

            // Block in progress
            reg [4:0]  tag;
            reg [31:0] segs;
            reg [7:0]  beat_index;

            // A port takes a slice for a whole block, port 0 first on a tie
            wire other_holds;

            if (p == 0) begin : g_first
                assign other_holds = owns[1] & (slices[5:3] == tag[4:2]);
            end else begin : g_second
                assign other_holds = (owns[0] | claim[0]) & (slices[2:0] == tag[4:2]);
            end

            assign claim[p] = (state == ST_CLAIM) & ~other_holds & ~flush;

            wire load  = (state == ST_LOAD) & (phase == p);
            wire issue = (state == ST_ACTIVE) & credit_ok[p] & ~flush;

            assign credit_take[p]     = issue;
            assign owns[p]            = state[1];
            assign slices[p * 3 +: 3] = tag[4:2];
            assign tags[p * 5 +: 5]   = tag;
            assign sent_now[p]        = issue & (beat_index == 8'd255);

            always @(posedge clk_link) begin
                if (!rst_n || flush) begin
                    state <= ST_IDLE;
                end else begin
                    case (state)
                        ST_IDLE: begin
                            if (pop) begin
                                state <= ST_CLAIM;
                            end
                        end
                        ST_CLAIM: begin
                            if (claim[p]) begin
                                state <= ST_LOAD;
                            end
                        end
                        ST_LOAD: begin
                            if (load) begin
                                state <= ST_ACTIVE;
                            end
                        end
                        default: begin
                            if (sent_now[p]) begin
                                state <= ST_IDLE;
                            end
                        end
                    endcase
                end
            end

            always @(posedge clk_link) begin
                if (pop) begin
                    tag <= queue[read_ptr[4:0]];
                end
                if (load) begin
                    segs       <= lookup_segs;
                    beat_index <= 8'd0;
                end else if (issue) begin
                    beat_index <= beat_index + 8'd1;
                end
            end

            // Read issue, registered at each slice row
            assign rd_valid[p]          = issue;
            assign rd_slice[p * 3 +: 3] = tag[4:2];
            assign rd_seg[p * 4 +: 4]   = segs[beat_index[7:5] * 4 +: 4];
            assign rd_beat[p * 5 +: 5]  = beat_index[4:0];

            always @(posedge clk_link) begin
                if (!rst_n) begin
                    sent_valid[p] <= 1'b0;
                end else begin
                    sent_valid[p] <= sent_now[p];
                end
                sent_tag[p * 5 +: 5] <= tag;
            end

            // The last beat leaves the port a fixed time after its read is
            // issued, so SENT counts the block when that time has passed.
            reg [SENT_DELAY-1:0] sent_pipe;

            always @(posedge clk_link) begin
                if (!rst_n) begin
                    sent_pipe <= {SENT_DELAY{1'b0}};
                end else begin
                    sent_pipe <= {sent_pipe[SENT_DELAY-2:0], sent_now[p]};
                end
            end

            assign sent_out[p]  = sent_pipe[SENT_DELAY-1];
            assign pipe_busy[p] = |sent_pipe;
        end
    endgenerate

    assign drained = ~|pipe_busy & ~sent_held;

    // Two blocks that end together are counted on successive cycles
    always @(posedge clk_link) begin
        if (!rst_n || clear) begin
            sent_count <= 16'd0;
            sent_held  <= 1'b0;
        end else begin
            sent_held <= sent_out[0] & sent_out[1];
            if (sent_out[0] || sent_out[1] || sent_held) begin
                sent_count <= sent_count + 16'd1;
            end
        end
    end

endmodule
