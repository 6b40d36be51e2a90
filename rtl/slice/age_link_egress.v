// ============================================================================
// age_link_egress.v : link egress order, read issue and output stage
// ============================================================================
module age_link_egress #(
    parameter       BUFFER_DEPTH  = 8,
    parameter       SKID_DEPTH    = 4,
    parameter [2:0] SETTLE_CYCLES = 3'd7
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         flush,

    input  wire         staged_valid,
    input  wire         staged_forward,
    input  wire [3:0]   staged_segment,

    input  wire         inter_not_empty,
    input  wire [5:0]   inter_head,
    output wire         inter_pop,

    input  wire [1:0]   remote_ready,
    input  wire         end_read,
    input  wire [3:0]   end_segment,

    output wire         read_push,
    output wire [3:0]   read_segment,
    output wire [4:0]   read_beat,
    output wire         read_remote,
    input  wire [3:0]   read_skid_count,

    input  wire         return_even_valid,
    input  wire         return_even_remote,
    input  wire         return_odd_valid,
    input  wire         return_odd_remote,
    input  wire         return_odd_last,
    input  wire [255:0] return_even_data,
    input  wire [255:0] return_odd_data,

    input  wire         tx_ready,
    output reg          tx_valid,
    output reg          tx_last,
    output reg  [255:0] tx_data,

    output reg          forward_valid,
    output reg          forward_remote
);

    // ------------------------------------------------------------------------
    // Phase-1 forward queue, in staging order
    // ------------------------------------------------------------------------
    wire       forward_not_empty;
    wire [3:0] forward_head;
    wire       forward_pop;

    age_desc_queue #(
        .WIDTH (4),
        .DEPTH (14)
    ) u_forward_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (flush),
        .push      (staged_valid && staged_forward),
        .push_data (staged_segment),
        .pop       (forward_pop),
        .not_empty (forward_not_empty),
        .head_data (forward_head),
        .count     ()
    );

    // ------------------------------------------------------------------------
    // Shard selection
    // ------------------------------------------------------------------------
    reg        active;
    reg  [3:0] active_segment;
    reg  [4:0] active_beat;
    reg        active_remote;
    reg  [4:0] since_remote;
    reg  [1:0] remote_claimed;
    reg  [4:0] outstanding;

    // An egress that has run dry starts its next phase-1 shard seven cycles
    // after the shard is staged. The margin absorbs the jitter that bank
    // conflicts add to the staging latency, which would else cost a bubble
    // on link egress each time the latency grew. It also sets the egress
    // read about four banks away from the ingress write at full rate.
    reg  [2:0] settle;
    wire       settled          = (settle == SETTLE_CYCLES);

    always @(posedge clk) begin
        if (!rst_n || flush || active) begin
            settle <= 3'd0;
        end else if (forward_not_empty && !settled) begin
            settle <= settle + 1'b1;
        end
    end

    // The phase-2 test is registered. Two selections are at least a shard
    // apart, so only a descriptor pushed into an empty queue is seen a cycle
    // later, as if it had reached the pins a cycle later. The gap counts the
    // phase-1 shards that leave while a descriptor is held, so shards that
    // leave after the last phase-2 shard of an operation do not count
    // towards the first one of the next.
    reg        remote_due;
    reg        remote_port;
    reg        remote_held;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            remote_due  <= 1'b0;
            remote_port <= 1'b0;
            remote_held <= 1'b0;
        end else begin
            remote_held <= inter_not_empty && !inter_pop;
            remote_due  <= inter_not_empty && (since_remote >= inter_head[5:1]) && !inter_pop;
            if (inter_not_empty) begin
                remote_port <= inter_head[0];
            end
        end
    end

    wire [1:0] remote_available = remote_ready & ~remote_claimed;

    wire issue          = active && (outstanding < BUFFER_DEPTH) && (read_skid_count < SKID_DEPTH);
    wire issue_end      = issue && (active_beat == 5'd31);
    wire advance        = !active || issue_end;
    wire choose_remote  = advance && remote_due && remote_available[remote_port];
    wire choose_forward = advance && !remote_due && forward_not_empty && (active || settled);

    assign inter_pop   = choose_remote;
    assign forward_pop = choose_forward;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            active         <= 1'b0;
            active_beat    <= 5'd0;
            since_remote   <= 5'd0;
            remote_claimed <= 2'b00;
        end else begin
            if (choose_remote || choose_forward) begin
                active      <= 1'b1;
                active_beat <= 5'd0;
            end else if (advance) begin
                active      <= 1'b0;
            end else if (issue) begin
                active_beat <= active_beat + 1'b1;
            end

            if (choose_remote) begin
                since_remote <= 5'd0;
            end else if (choose_forward && remote_held && (since_remote != 5'd31)) begin
                since_remote <= since_remote + 1'b1;
            end

            remote_claimed <= (remote_claimed | (choose_remote ? (2'b01 << remote_port) : 2'b00)) &
                              ~((end_read && (end_segment[3:1] == 3'b111)) ? (2'b01 << end_segment[0]) : 2'b00);
        end
    end

    always @(posedge clk) begin
        if (choose_remote) begin
            active_segment <= {3'b111, remote_port};
            active_remote  <= 1'b1;
        end else if (choose_forward) begin
            active_segment <= forward_head;
            active_remote  <= 1'b0;
        end
    end

    assign read_push    = issue;
    assign read_segment = active_segment;
    assign read_beat    = active_beat;
    assign read_remote  = active_remote;

    // ------------------------------------------------------------------------
    // Beat buffer and output register
    // ------------------------------------------------------------------------
    // tx_ready is used as it arrives, without a pin register, because the
    // beat at the pins must hold in the same cycle that tx_ready is low.
    wire         buffer_not_empty;
    wire [255:0] buffer_data;
    wire         buffer_last;
    wire         buffer_remote;
    wire         load        = !tx_valid || tx_ready;
    wire         advance_out = load && buffer_not_empty && !flush;
    reg          tx_remote;

    age_egress_buffer #(
        .DEPTH (BUFFER_DEPTH)
    ) u_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .clear         (flush),
        .even_valid    (return_even_valid),
        .even_remote   (return_even_remote),
        .even_data     (return_even_data),
        .odd_valid     (return_odd_valid),
        .odd_remote    (return_odd_remote),
        .odd_last      (return_odd_last),
        .odd_data      (return_odd_data),
        .pop           (advance_out),
        .not_empty     (buffer_not_empty),
        .head_data     (buffer_data),
        .head_last     (buffer_last),
        .head_remote   (buffer_remote)
    );

    wire [4:0] outstanding_up   = outstanding + 5'd1;
    wire [4:0] outstanding_down = outstanding - 5'd1;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            outstanding <= 5'd0;
        end else begin
            if (issue && !advance_out) begin
                outstanding <= outstanding_up;
            end else if (advance_out && !issue) begin
                outstanding <= outstanding_down;
            end
        end
    end

    // A beat at the pins when the flush comes still waits for tx_ready
    always @(posedge clk) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
        end else if (load) begin
            tx_valid <= advance_out;
        end
    end

    wire tx_data_clk;

    age_clock_gate u_tx_data_gate (
        .clk         (clk),
        .enable      (advance_out),
        .test_enable (scan_en),
        .gated_clk   (tx_data_clk)
    );

    always @(posedge tx_data_clk) begin
        tx_data <= buffer_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_last   <= 1'b0;
            tx_remote <= 1'b0;
        end else if (advance_out) begin
            tx_last   <= buffer_last;
            tx_remote <= buffer_remote;
        end
    end

    // ------------------------------------------------------------------------
    // Forward report
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            forward_valid  <= 1'b0;
            forward_remote <= 1'b0;
        end else begin
            forward_valid  <= tx_valid && tx_ready && tx_last;
            forward_remote <= tx_remote;
        end
    end

endmodule
