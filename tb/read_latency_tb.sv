// ============================================================================
// read_latency_tb.sv : crossbar read latency of one slice
// ============================================================================
`timescale 1ns/1ps

module read_latency_tb;

    // Settings
    localparam real PERIOD_NS   = 10.0;
    localparam int  LIMIT       = 5;
    localparam int  BEATS       = 32;
    localparam int  WAIT_CYCLES = 2000;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         link_rx_valid = 1'b0;
    logic         link_rx_last = 1'b0;
    logic [255:0] link_rx_data = '0;
    logic         link_tx_ready = 1'b1;
    logic         xb_rd_req = 1'b0;
    logic [3:0]   xb_rd_seg = '0;
    logic [4:0]   xb_rd_beat = '0;
    logic         xb_wr_valid = 1'b0;
    logic         xb_wr_last = 1'b0;
    logic         xb_wr_port = 1'b0;
    logic [255:0] xb_wr_data = '0;
    logic         dq_intra_valid = 1'b0;
    logic [13:0]  dq_intra_desc = '0;
    logic         dq_inter_valid = 1'b0;
    logic [5:0]   dq_inter_desc = '0;
    logic         cfg_rx_enable = 1'b0;
    logic         cfg_flush = 1'b0;
    logic [1:0]   cfg_drop = 2'b00;
    logic         scan_en = 1'b0;
    logic [1:0]   scan_in = '0;

    wire          link_rx_ready;
    wire          link_tx_valid;
    wire          link_tx_last;
    wire  [255:0] link_tx_data;
    wire          xb_rd_valid;
    wire  [255:0] xb_rd_data;
    wire  [1:0]   xb_wr_free;
    wire          dq_intra_ready;
    wire          dq_inter_ready;
    wire          sb_stage_valid;
    wire  [4:0]   sb_stage_tag;
    wire  [2:0]   sb_stage_shard;
    wire  [3:0]   sb_stage_seg;
    wire          sb_fwd_valid;
    wire          sb_fwd_remote;
    wire          sb_error;
    wire  [1:0]   scan_out;

    age_slice dut (.*, .clk_link(clk));

    always #(PERIOD_NS / 2) clk = ~clk;

    function automatic logic [255:0] beat_data(int beat);
        logic [255:0] value;
        for (int word = 0; word < 8; word++) begin
            value[word * 32 +: 32] = 32'hA5C3_0000 ^ (beat << 8) ^ (word * 32'h0101_0101);
        end
        return value;
    endfunction

    task automatic fail(string text);
        $display("BENCH FAIL %s", text);
        $finish;
    endtask

    // Inputs change on the falling edge, outputs are sampled there too
    int           worst = 0;
    int           reads = 0;
    logic [3:0]   segment;

    initial begin
        int waited, latency;

        // Reset
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (10) @(negedge clk);
        cfg_rx_enable = 1'b1;

        // One intra descriptor: tag 3, no shard forwarded, sent on port 0,
        // so the shard's segment stays staged until the crossbar reads it.
        waited = 0;
        while (dq_intra_ready !== 1'b1) begin
            @(negedge clk);
            if (++waited > WAIT_CYCLES) fail("dq_intra_ready never rose");
        end
        dq_intra_valid = 1'b1;
        dq_intra_desc  = {1'b1, 8'h00, 5'd3};
        @(negedge clk);
        dq_intra_valid = 1'b0;

        // The ingress takes and drops beats until it is armed, so the shard
        // waits for the enable and the descriptor to pass the pin registers.
        repeat (10) @(negedge clk);

        // Shard 0 through the link ingress
        for (int beat = 0; beat < BEATS; beat++) begin
            link_rx_valid = 1'b1;
            link_rx_last  = beat == BEATS - 1;
            link_rx_data  = beat_data(beat);
            waited = 0;
            while (link_rx_ready !== 1'b1) begin
                @(negedge clk);
                if (++waited > WAIT_CYCLES) fail($sformatf("ingress took no beat %0d", beat));
            end
            @(negedge clk);
        end
        link_rx_valid = 1'b0;
        link_rx_last  = 1'b0;

        // Staging report
        waited = 0;
        while (sb_stage_valid !== 1'b1) begin
            @(negedge clk);
            if (++waited > WAIT_CYCLES) fail("the shard was never staged");
        end
        segment = sb_stage_seg;
        if ($isunknown(segment) || sb_stage_tag !== 5'd3 || sb_stage_shard !== 3'd0) begin
            fail($sformatf("staged tag %0d shard %0d segment %0d", sb_stage_tag, sb_stage_shard, segment));
        end
        repeat (4) @(negedge clk);

        // Crossbar reads, each timed from the edge that takes the request
        for (int beat = 0; beat < BEATS; beat++) begin
            xb_rd_req  = 1'b1;
            xb_rd_seg  = segment;
            xb_rd_beat = beat[4:0];
            @(negedge clk);
            xb_rd_req = 1'b0;
            latency = 1;
            while (xb_rd_valid !== 1'b1) begin
                if (xb_rd_valid !== 1'b0) fail($sformatf("xb_rd_valid is %b", xb_rd_valid));
                @(negedge clk);
                if (++latency > 4 * LIMIT) fail($sformatf("no read data for beat %0d", beat));
            end
            if (xb_rd_data !== beat_data(beat)) begin
                fail($sformatf("beat %0d read %h", beat, xb_rd_data));
            end
            if (latency > worst) worst = latency;
            reads++;
            @(negedge clk);
            if (xb_rd_valid !== 1'b0) fail("xb_rd_valid held for a second cycle");
        end

        $display("segment %0d, %0d beats read back", segment, reads);
        $display("FIGURE read_latency_cycles %0d", worst);
        if (worst > LIMIT) fail($sformatf("read latency %0d cycles, limit %0d", worst, LIMIT));
        $display("BENCH PASS");
        $finish;
    end

endmodule
