// ============================================================================
// age_seg_pool.v : staging segment free list and ownership state
// ============================================================================
module age_seg_pool (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       flush,

    output reg        offer_valid,
    output reg  [3:0] offer_segment,
    input  wire       take,
    input  wire       drop_valid,
    input  wire [3:0] drop_segment,

    input  wire       staged_valid,
    input  wire [3:0] staged_segment,
    input  wire       staged_forward,
    input  wire       staged_send,
    input  wire       forward_done,
    input  wire [3:0] forward_segment,
    input  wire       send_done,
    input  wire [3:0] send_segment,

    input  wire [1:0] remote_start,
    input  wire [1:0] remote_drop,
    input  wire [1:0] remote_staged,
    output reg  [1:0] remote_ready,
    output reg  [1:0] remote_free
);

    localparam            POOL     = 14;
    localparam [POOL-1:0] POOL_ONE = 1;

    // ------------------------------------------------------------------------
    // Phase-1 segments 0 to 13
    // ------------------------------------------------------------------------
    reg  [POOL-1:0] busy;
    reg  [POOL-1:0] staged;
    reg  [POOL-1:0] need_forward;
    reg  [POOL-1:0] need_send;

    // Reserved segments never reach the staged, send or drop inputs
    wire [POOL-1:0] staged_select  = staged_valid ? (POOL_ONE << staged_segment) : {POOL{1'b0}};
    wire [15:0]       forward_select = forward_done ? (16'd1 << forward_segment)     : 16'd0;
    wire [POOL-1:0] send_select    = send_done    ? (POOL_ONE << send_segment)   : {POOL{1'b0}};
    wire [POOL-1:0] drop_select    = drop_valid   ? (POOL_ONE << drop_segment)   : {POOL{1'b0}};

    wire [POOL-1:0] need_forward_next = (staged_select & {POOL{staged_forward}}) |
                                          (need_forward & ~staged_select & ~forward_select[POOL-1:0]);
    wire [POOL-1:0] need_send_next    = (staged_select & {POOL{staged_send}}) |
                                          (need_send & ~staged_select & ~send_select);
    wire [POOL-1:0] staged_now        = staged | staged_select;
    wire [POOL-1:0] release_now       = staged_now & ~need_forward_next & ~need_send_next;

    // Lowest free segment
    reg  [3:0] lowest_free;
    reg        any_free;
    integer    index;

    always @(*) begin
        lowest_free = 4'd0;
        any_free    = 1'b0;
        for (index = POOL - 1; index >= 0; index = index - 1) begin
            if (!busy[index]) begin
                lowest_free = index[3:0];
                any_free    = 1'b1;
            end
        end
    end

    wire              load_offer  = (!offer_valid || take) && any_free;
    wire [POOL-1:0] load_select = load_offer ? (POOL_ONE << lowest_free) : {POOL{1'b0}};

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            busy         <= {POOL{1'b0}};
            staged       <= {POOL{1'b0}};
            need_forward <= {POOL{1'b0}};
            need_send    <= {POOL{1'b0}};
            offer_valid  <= 1'b0;
        end else begin
            busy         <= (busy | load_select) & ~release_now & ~drop_select;
            staged       <= staged_now & ~release_now;
            need_forward <= need_forward_next;
            need_send    <= need_send_next;
            if (load_offer) begin
                offer_valid <= 1'b1;
            end else if (take) begin
                offer_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load_offer) begin
            offer_segment <= lowest_free;
        end
    end

    // ------------------------------------------------------------------------
    // Reserved segments 14 and 15
    // ------------------------------------------------------------------------
    reg  [1:0] remote_busy;
    wire [1:0] remote_forwarded = forward_select[15:14];

    // A dropped segment's token goes back at once. A shard end that the
    // skid buffer writes after the drop belongs to the dropped shard, so
    // only a busy segment becomes ready.
    always @(posedge clk) begin
        if (!rst_n) begin
            remote_busy  <= 2'b00;
            remote_ready <= 2'b00;
            remote_free  <= 2'b00;
        end else if (flush) begin
            remote_busy  <= 2'b00;
            remote_ready <= 2'b00;
            remote_free  <= remote_busy;
        end else begin
            remote_busy  <= (remote_busy | remote_start) & ~remote_forwarded & ~remote_drop;
            remote_ready <= (remote_ready | (remote_staged & remote_busy)) & ~remote_forwarded & ~remote_drop;
            remote_free  <= remote_forwarded | remote_drop;
        end
    end

endmodule
