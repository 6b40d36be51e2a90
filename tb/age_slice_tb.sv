// ============================================================================
// age_slice_tb.sv : directed testbench of one link slice
// ============================================================================
module age_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock and design under test
  // ==========================================================================
  localparam int SHARD_BEATS  = 32;
  localparam int READ_LATENCY = 5;
  localparam int WAIT_LIMIT   = 2000;

  logic   clk_link = 1'b0;
  real    half_ns  = 0.4706;
  longint cycle    = 0;

  initial begin
    real period;
    period = 0.9412;
    if ($value$plusargs("period_ns=%f", period)) half_ns = period / 2.0;
    forever #(half_ns) clk_link = ~clk_link;
  end

  always @(posedge clk_link) cycle <= cycle + 1;

  logic         rst_n          = 1'b0;
  logic         link_rx_valid  = 1'b0;
  logic         link_rx_last   = 1'b0;
  logic [255:0] link_rx_data   = '0;
  logic         link_tx_ready  = 1'b1;
  logic         xb_rd_req      = 1'b0;
  logic [3:0]   xb_rd_seg      = '0;
  logic [4:0]   xb_rd_beat     = '0;
  logic         xb_wr_valid    = 1'b0;
  logic         xb_wr_last     = 1'b0;
  logic         xb_wr_port     = 1'b0;
  logic [255:0] xb_wr_data     = '0;
  logic         dq_intra_valid = 1'b0;
  logic [13:0]  dq_intra_desc  = '0;
  logic         dq_inter_valid = 1'b0;
  logic [5:0]   dq_inter_desc  = '0;
  logic         cfg_rx_enable  = 1'b0;
  logic         cfg_flush      = 1'b0;
  logic [1:0]   cfg_drop       = '0;
  logic         scan_en        = 1'b0;
  logic [1:0]   scan_in        = '0;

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

  age_slice dut (
    .clk_link       (clk_link),
    .rst_n          (rst_n),
    .link_rx_valid  (link_rx_valid),
    .link_rx_ready  (link_rx_ready),
    .link_rx_last   (link_rx_last),
    .link_rx_data   (link_rx_data),
    .link_tx_valid  (link_tx_valid),
    .link_tx_ready  (link_tx_ready),
    .link_tx_last   (link_tx_last),
    .link_tx_data   (link_tx_data),
    .xb_rd_req      (xb_rd_req),
    .xb_rd_seg      (xb_rd_seg),
    .xb_rd_beat     (xb_rd_beat),
    .xb_rd_valid    (xb_rd_valid),
    .xb_rd_data     (xb_rd_data),
    .xb_wr_valid    (xb_wr_valid),
    .xb_wr_last     (xb_wr_last),
    .xb_wr_port     (xb_wr_port),
    .xb_wr_data     (xb_wr_data),
    .xb_wr_free     (xb_wr_free),
    .dq_intra_valid (dq_intra_valid),
    .dq_intra_ready (dq_intra_ready),
    .dq_intra_desc  (dq_intra_desc),
    .dq_inter_valid (dq_inter_valid),
    .dq_inter_ready (dq_inter_ready),
    .dq_inter_desc  (dq_inter_desc),
    .sb_stage_valid (sb_stage_valid),
    .sb_stage_tag   (sb_stage_tag),
    .sb_stage_shard (sb_stage_shard),
    .sb_stage_seg   (sb_stage_seg),
    .sb_fwd_valid   (sb_fwd_valid),
    .sb_fwd_remote  (sb_fwd_remote),
    .sb_error       (sb_error),
    .cfg_rx_enable  (cfg_rx_enable),
    .cfg_flush      (cfg_flush),
    .cfg_drop       (cfg_drop),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Errors and the end of the run
  // ==========================================================================
  int    error_count = 0;
  string test_name   = "crossbar_write";
  bit    random_mode = 1'b0;
  bit    full_rate   = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("[%0t] ERROR %s", $time, message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    real watchdog_us;
    watchdog_us = $test$plusargs("test=random") ? 400.0 : 100.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    finish_bench();
  end

  // Inputs change on the falling edge, so every rising edge samples them
  // at rest.
  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk_link);
  endtask

  // ==========================================================================
  // Staging memory as the ports see it
  // ==========================================================================
  logic [255:0] stored  [16][SHARD_BEATS];
  bit           written [16];

  function automatic logic [255:0] pattern(int shard, int beat);
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[lane * 32 +: 32] = {8'(shard), 8'(beat), 8'(lane), 8'h5A} ^ (32'h9E37_79B9 * (lane + 1));
    end
    return value;
  endfunction

  // ==========================================================================
  // Crossbar read port: data exactly READ_LATENCY cycles after the request
  // ==========================================================================
  bit           request_made  [$];
  logic [255:0] request_value [$];
  int           reads_checked = 0;

  always @(posedge clk_link) begin
    bit           expected;
    logic [255:0] value;
    if (rst_n === 1'b1) begin
      expected = 1'b0;
      value    = '0;
      if (request_made.size() == READ_LATENCY) begin
        expected = request_made.pop_front();
        value    = request_value.pop_front();
      end
      if (xb_rd_valid !== expected) begin
        fail($sformatf("xb_rd_valid %b, expected %b", xb_rd_valid, expected));
      end else if (expected && (xb_rd_data !== value)) begin
        fail($sformatf("crossbar read data %h, expected %h", xb_rd_data, value));
      end else if (expected) begin
        reads_checked++;
      end
      request_made.push_back(xb_rd_req === 1'b1);
      request_value.push_back((xb_rd_req === 1'b1) ? stored[xb_rd_seg][xb_rd_beat] : '0);
    end else begin
      request_made.delete();
      request_value.delete();
    end
  end

  task automatic read_back(int segment);
    for (int beat = 0; beat < SHARD_BEATS; beat++) begin
      xb_rd_req  = 1'b1;
      xb_rd_seg  = 4'(segment);
      xb_rd_beat = 5'(beat);
      step();
    end
    xb_rd_req = 1'b0;
    step(READ_LATENCY + 2);
  endtask

  // ==========================================================================
  // Reserved segment returns
  // ==========================================================================
  int free_pulses [2] = '{0, 0};

  always @(posedge clk_link) begin
    if (rst_n === 1'b1) begin
      for (int p = 0; p < 2; p++) begin
        if (xb_wr_free[p] === 1'b1) free_pulses[p]++;
        else if (xb_wr_free[p] !== 1'b0) fail($sformatf("xb_wr_free[%0d] is %b", p, xb_wr_free[p]));
      end
    end
  end

  task automatic expect_free(int port0, int port1, string when);
    if ((free_pulses[0] != port0) || (free_pulses[1] != port1)) begin
      fail($sformatf("%s: xb_wr_free pulsed %0d and %0d times on ports 0 and 1, expected %0d and %0d",
                     when, free_pulses[0], free_pulses[1], port0, port1));
    end
    free_pulses = '{0, 0};
  endtask

  // ==========================================================================
  // Link egress: phase-2 shards in descriptor order
  // ==========================================================================
  int egress_segment [$];
  int egress_beat    = 0;
  int forwards_seen  = 0;

  always @(posedge clk_link) begin
    if (!random_mode && (rst_n === 1'b1) && (link_tx_valid === 1'b1) && (link_tx_ready === 1'b1)) begin
      if (egress_segment.size() == 0) begin
        fail("link egress beat while no shard is expected");
      end else begin
        if ((link_tx_data !== stored[egress_segment[0]][egress_beat])
            || (link_tx_last !== (egress_beat == SHARD_BEATS - 1))) begin
          fail($sformatf("egress beat %0d of segment %0d: %h last %b", egress_beat, egress_segment[0],
                         link_tx_data, link_tx_last));
        end
        egress_beat++;
        if (egress_beat == SHARD_BEATS) begin
          egress_beat = 0;
          void'(egress_segment.pop_front());
        end
      end
    end
    if (!random_mode && (rst_n === 1'b1) && (sb_fwd_valid === 1'b1)) begin
      forwards_seen++;
      if (sb_fwd_remote !== 1'b1) fail("forward reported as phase 1");
    end
  end

  task automatic push_inter(bit port, int gap);
    int waited;
    dq_inter_valid = 1'b1;
    dq_inter_desc  = {5'(gap), port};
    waited = 0;
    @(posedge clk_link);
    while (dq_inter_ready !== 1'b1) begin
      @(posedge clk_link);
      if (++waited > WAIT_LIMIT) begin
        fail("dq_inter_ready never rose");
        break;
      end
    end
    step();
    dq_inter_valid = 1'b0;
  endtask

  // The forward of a reserved segment leaves, then the segment is returned
  task automatic forward(bit port);
    int waited;
    egress_segment.push_back(14 + port);
    push_inter(port, 0);
    waited = 0;
    while ((egress_segment.size() != 0) && (waited < WAIT_LIMIT)) begin
      step();
      waited++;
    end
    if (egress_segment.size() != 0) fail($sformatf("segment %0d never forwarded", 14 + port));
    step(8);
    written[14 + port] = 1'b0;
  endtask

  // ==========================================================================
  // Crossbar write: one phase-2 shard at full rate
  // ==========================================================================
  // While it is written, the crossbar reads bank `bank` of a staged segment
  // for `cycles` cycles, starting at write beat `start`. The reads always
  // win their bank, so the write's head waits behind them.
  task automatic write_shard(bit port, int shard, int block_start = -1, int block_bank = 0,
                             int block_cycles = 0, int read_segment = 14, int beats = SHARD_BEATS,
                             int settle = READ_LATENCY + 4);
    for (int beat = 0; beat < beats; beat++) begin
      xb_wr_valid = 1'b1;
      xb_wr_last  = (beat == SHARD_BEATS - 1);
      xb_wr_port  = port;
      xb_wr_data  = pattern(shard, beat);
      stored[14 + port][beat] = pattern(shard, beat);
      xb_rd_req = 1'b0;
      if ((block_start >= 0) && (beat >= block_start) && (beat < block_start + block_cycles)) begin
        xb_rd_req  = 1'b1;
        xb_rd_seg  = 4'(read_segment);
        xb_rd_beat = 5'(block_bank + 8 * ((beat - block_start) % 4));
      end
      step();
    end
    xb_wr_valid = 1'b0;
    xb_wr_last  = 1'b0;
    xb_rd_req   = 1'b0;
    if (beats == SHARD_BEATS) written[14 + port] = 1'b1;
    step(settle);
  endtask

  // ==========================================================================
  // Link ingress: whole blocks at full rate
  // ==========================================================================
  int  ingress_block   = 0;
  int  ingress_beat    = 0;
  int  ingress_total   = 0;
  int  ingress_stalls  = 0;
  int  staged_shard    = 0;
  bit  ingress_on      = 1'b0;
  longint last_beat_cycle [$];
  int  stage_latency_min = 0;
  int  stage_latency_max = 0;

  // Shards are numbered 8 * block + shard, so each staged segment can be
  // filled in from the ingress pattern when it is reported.
  always @(posedge clk_link) begin
    if ((rst_n === 1'b1) && ingress_on && (link_rx_valid === 1'b1)) begin
      if (link_rx_ready === 1'b1) begin
        if (link_rx_last === 1'b1) last_beat_cycle.push_back(cycle);
        ingress_beat++;
      end else if ((ingress_beat % 256 >= SHARD_BEATS) && (ingress_beat % 256 < 256 - SHARD_BEATS)) begin
        ingress_stalls++;
      end
    end
    if (!random_mode && (rst_n === 1'b1) && (sb_stage_valid === 1'b1)) begin
      if ((sb_stage_tag !== 5'(ingress_block)) || (sb_stage_shard !== 3'(staged_shard % 8))) begin
        fail($sformatf("staged tag %0d shard %0d, expected tag %0d shard %0d", sb_stage_tag, sb_stage_shard,
                       ingress_block, staged_shard % 8));
      end
      for (int beat = 0; beat < SHARD_BEATS; beat++) begin
        stored[sb_stage_seg][beat] = pattern(100 + 8 * ingress_block + staged_shard % 8, beat);
      end
      written[sb_stage_seg] = 1'b1;
      staged_shard++;
      if (last_beat_cycle.size() > 0) begin
        int latency;
        latency = int'(cycle - last_beat_cycle.pop_front());
        if ((staged_shard == 1) || (latency < stage_latency_min)) stage_latency_min = latency;
        if ((staged_shard == 1) || (latency > stage_latency_max)) stage_latency_max = latency;
      end
    end
    if (!random_mode && (rst_n === 1'b1) && (sb_error === 1'b1)) fail("ingress framing error");
  end

  always @(negedge clk_link) begin
    if (!random_mode) begin
      link_rx_valid = ingress_on && (ingress_beat < ingress_total);
      link_rx_last  = (ingress_beat % SHARD_BEATS == SHARD_BEATS - 1);
      link_rx_data  = pattern(100 + 8 * ingress_block + (ingress_beat / SHARD_BEATS) % 8,
                              ingress_beat % SHARD_BEATS);
    end
  end

  task automatic push_intra(int tag);
    int waited;
    dq_intra_valid = 1'b1;
    dq_intra_desc  = {1'b1, 8'h00, 5'(tag)};
    waited = 0;
    @(posedge clk_link);
    while (dq_intra_ready !== 1'b1) begin
      @(posedge clk_link);
      if (++waited > WAIT_LIMIT) begin
        fail("dq_intra_ready never rose");
        break;
      end
    end
    step();
    dq_intra_valid = 1'b0;
  endtask

  // ==========================================================================
  // Random traffic against a model of the slice
  // ==========================================================================
  localparam int DESC_ENTRIES      = 8;
  localparam int PHASE1_SEGMENTS   = 14;
  localparam int STAGE_LIMIT       = 40;
  localparam int REPORT_LIMIT      = 4;
  localparam int REMOTE_FREE       = 0;
  localparam int REMOTE_WRITING    = 1;
  localparam int REMOTE_WRITTEN    = 2;
  localparam int REMOTE_FORWARDING = 3;

  // The egress reads beat 31 of a shard only once beat 22 has left, since
  // its beat buffer holds 8. The model frees a forwarded segment there, so
  // it never holds a segment longer than the slice may.
  localparam int FORWARD_FREE_BEAT = 22;

  // Random streams, one per thread, so that the order in which the
  // simulator runs the threads does not change any choice
  localparam int STREAM_PLAN    = 0;
  localparam int STREAM_INTRA   = 1;
  localparam int STREAM_INTER   = 2;
  localparam int STREAM_INGRESS = 3;
  localparam int STREAM_WRITE   = 4;
  localparam int STREAM_READ    = 5;
  localparam int STREAM_READY   = 6;
  localparam int STREAM_ABORT   = 7;

  bit [63:0] random_state [8];

  function automatic int random_below(int stream, int limit);
    bit [63:0] next;
    int        chosen;
    next = random_state[stream];
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    random_state[stream] = next;
    chosen = int'((next[31:0] ^ next[63:32]) % 32'(limit));
    return chosen;
  endfunction

  function automatic logic [255:0] beat_value(int key, int beat);
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[lane * 32 +: 32] = {16'(key), 8'(beat), 8'(lane)} ^ (32'h85EB_CA6B * (lane + 3));
    end
    return value;
  endfunction

  // Round plan
  int plan_tag       [$];
  int plan_forward   [$];
  bit plan_send      [$];
  bit plan_port      [$];
  int plan_gap       [$];
  int plan_remote    [2];
  int rx_idle_percent;
  int write_gap_percent;
  int send_percent;
  int extra_percent;
  int ready_mode;

  // Round state
  bit     aborting;
  bit     flush_window;
  bit     intra_done;
  bit     inter_done;
  bit     ingress_done;
  bit     writer_done;
  bit     reader_done;
  bit     framing_done;
  int     framing_expected;
  longint framing_due;

  // Phase-1 segments as the model holds them
  bit segment_held    [PHASE1_SEGMENTS];
  bit segment_forward [PHASE1_SEGMENTS];
  bit segment_send    [PHASE1_SEGMENTS];
  bit segment_leaving [PHASE1_SEGMENTS];

  // Reserved segments
  int     remote_state   [2];
  int     remote_key     [2];
  longint remote_written [2];

  // Shards whose last beat has entered, oldest first
  int     expect_tag     [$];
  int     expect_shard   [$];
  int     expect_key     [$];
  bit     expect_forward [$];
  bit     expect_send    [$];
  longint expect_due     [$];

  // Egress order
  int  forward_segment_queue [$];
  int  forward_key_queue     [$];
  bit  inter_port_queue      [$];
  int  inter_gap_queue       [$];
  int  since_remote_model;
  bit  egress_active;
  bit  egress_remote;
  int  egress_key;
  int  egress_segment_now;
  int  egress_position;
  bit  report_remote_queue   [$];
  longint report_due_queue   [$];

  // Send reads of released blocks, in shard order
  int  send_queue     [$];
  int  send_beat;
  int  block_segments [$];

  int  intra_outstanding;
  int  inter_outstanding;
  int  read_hold;
  bit  writing;
  int  shard_serial;
  int  remote_serial;

  // Totals of the run
  int  total_staged;
  int  total_forwarded;
  int  total_remote;
  int  total_sent;
  int  total_extra_reads;
  int  total_flushes;
  int  total_framing;
  int  total_discarded;
  int  stage_latency_peak;

  function automatic int held_count();
    int count;
    count = 0;
    for (int s = 0; s < PHASE1_SEGMENTS; s++) count += segment_held[s];
    return count;
  endfunction

  function automatic void release_check(int segment);
    if (segment_held[segment] && !segment_forward[segment] && !segment_send[segment]) begin
      segment_held[segment] = 1'b0;
    end
  endfunction

  function automatic void model_reset();
    for (int p = 0; p < 2; p++) begin
      if (remote_state[p] != REMOTE_FREE) fail($sformatf("flush left reserved segment %0d without xb_wr_free", 14 + p));
      remote_state[p] = REMOTE_FREE;
    end
    framing_expected = 0;
    for (int s = 0; s < PHASE1_SEGMENTS; s++) begin
      segment_held[s]    = 1'b0;
      segment_forward[s] = 1'b0;
      segment_send[s]    = 1'b0;
      segment_leaving[s] = 1'b0;
    end
    expect_tag.delete();
    expect_shard.delete();
    expect_key.delete();
    expect_forward.delete();
    expect_send.delete();
    expect_due.delete();
    forward_segment_queue.delete();
    forward_key_queue.delete();
    inter_port_queue.delete();
    inter_gap_queue.delete();
    send_queue.delete();
    block_segments.delete();
    since_remote_model = 0;
    egress_active      = 1'b0;
    send_beat          = 0;
    intra_outstanding  = 0;
    inter_outstanding  = 0;
  endfunction

  function automatic bit model_quiet();
    bit quiet;
    quiet = (expect_tag.size() == 0) && (forward_key_queue.size() == 0) && (inter_port_queue.size() == 0)
            && !egress_active && (report_remote_queue.size() == 0) && (send_queue.size() == 0)
            && (remote_state[0] == REMOTE_FREE) && (remote_state[1] == REMOTE_FREE)
            && (held_count() == 0) && (framing_expected == 0);
    return quiet;
  endfunction

  // --------------------------------------------------------------------------
  // Staging reports
  // --------------------------------------------------------------------------
  function automatic void stage_seen();
    int     segment;
    int     key;
    bit     forward;
    bit     send;
    int     shard;
    if (expect_tag.size() == 0) begin
      fail($sformatf("staged tag %0d shard %0d segment %0d with no shard entered", sb_stage_tag, sb_stage_shard,
                     sb_stage_seg));
      return;
    end
    if ((sb_stage_tag !== 5'(expect_tag[0])) || (sb_stage_shard !== 3'(expect_shard[0]))) begin
      fail($sformatf("staged tag %0d shard %0d, expected tag %0d shard %0d", sb_stage_tag, sb_stage_shard,
                     expect_tag[0], expect_shard[0]));
    end
    stage_latency_peak = (int'(cycle - expect_due[0]) + STAGE_LIMIT > stage_latency_peak)
                         ? int'(cycle - expect_due[0]) + STAGE_LIMIT : stage_latency_peak;
    shard   = expect_shard.pop_front();
    key     = expect_key.pop_front();
    forward = expect_forward.pop_front();
    send    = expect_send.pop_front();
    void'(expect_tag.pop_front());
    void'(expect_due.pop_front());
    segment = int'(sb_stage_seg);
    total_staged++;
    if (segment >= PHASE1_SEGMENTS) begin
      fail($sformatf("phase-1 shard staged in reserved segment %0d", segment));
      return;
    end
    if (segment_held[segment]) begin
      fail($sformatf("shard staged in segment %0d, which still waits for its forward (%b) or send (%b)", segment,
                     segment_forward[segment], segment_send[segment]));
    end
    segment_held[segment]    = forward || send;
    segment_forward[segment] = forward;
    segment_send[segment]    = send;
    segment_leaving[segment] = 1'b0;
    for (int beat = 0; beat < SHARD_BEATS; beat++) stored[segment][beat] = beat_value(key, beat);
    if (forward) begin
      forward_segment_queue.push_back(segment);
      forward_key_queue.push_back(key);
    end
    if (shard == 0) block_segments.delete();
    block_segments.push_back(segment);
    if ((shard == 7) && send) begin
      foreach (block_segments[i]) send_queue.push_back(block_segments[i]);
    end
  endfunction

  always @(posedge clk_link) begin
    if (random_mode && (rst_n === 1'b1)) begin
      if (sb_stage_valid === 1'b1) stage_seen();
      if (!aborting && !flush_window && (expect_due.size() > 0) && (cycle > expect_due[0])) begin
        fail($sformatf("tag %0d shard %0d not staged within %0d cycles of its last beat", expect_tag[0],
                       expect_shard[0], STAGE_LIMIT));
        expect_due[0] = cycle + 1000000;
      end

      if (sb_error === 1'b1) begin
        if (framing_expected == 0) fail("sb_error with no framing error sent");
        else framing_expected--;
      end
      if ((framing_expected > 0) && (cycle > framing_due)) begin
        fail("no sb_error after a framing error");
        framing_expected = 0;
      end

      for (int p = 0; p < 2; p++) begin
        if (xb_wr_free[p] === 1'b1) begin
          if (flush_window ? (remote_state[p] == REMOTE_FREE) : (remote_state[p] != REMOTE_FORWARDING)) begin
            fail($sformatf("xb_wr_free[%0d] while the segment is in state %0d", p, remote_state[p]));
          end
          remote_state[p] = REMOTE_FREE;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link egress order, data and hold
  // --------------------------------------------------------------------------
  bit           tx_was_held = 1'b0;
  logic [255:0] tx_held_data;
  logic         tx_held_last;

  function automatic void egress_beat_seen();
    bit port;
    if (!egress_active) begin
      if ((inter_port_queue.size() > 0) && (since_remote_model >= inter_gap_queue[0])) begin
        port = inter_port_queue.pop_front();
        void'(inter_gap_queue.pop_front());
        inter_outstanding--;
        since_remote_model = 0;
        // A first beat held at the pins through a flush may leave after the
        // flush has already returned its segment.
        if (!flush_window && (remote_state[port] != REMOTE_WRITTEN)) begin
          fail($sformatf("phase-2 shard of port %0d forwarded in state %0d", port, remote_state[port]));
        end
        if (remote_state[port] != REMOTE_FREE) remote_state[port] = REMOTE_FORWARDING;
        egress_remote      = 1'b1;
        egress_key         = remote_key[port];
        egress_segment_now = 14 + port;
      end else if (forward_key_queue.size() > 0) begin
        egress_remote      = 1'b0;
        egress_key         = forward_key_queue.pop_front();
        egress_segment_now = forward_segment_queue.pop_front();
        segment_leaving[egress_segment_now] = 1'b1;
        if (inter_port_queue.size() > 0) since_remote_model++;
      end else begin
        fail($sformatf("link egress beat %h with no shard due", link_tx_data));
        return;
      end
      egress_active   = 1'b1;
      egress_position = 0;
    end
    if ((link_tx_data !== beat_value(egress_key, egress_position))
        || (link_tx_last !== (egress_position == SHARD_BEATS - 1))) begin
      fail($sformatf("egress beat %0d of %s shard %0d: %h last %b", egress_position,
                     egress_remote ? "phase-2" : "phase-1", egress_key, link_tx_data, link_tx_last));
    end
    if (!egress_remote && (egress_position == FORWARD_FREE_BEAT)) begin
      segment_forward[egress_segment_now] = 1'b0;
      release_check(egress_segment_now);
    end
    egress_position++;
    if (egress_position == SHARD_BEATS) begin
      egress_active = 1'b0;
      report_remote_queue.push_back(egress_remote);
      report_due_queue.push_back(cycle + REPORT_LIMIT);
      if (egress_remote) total_remote++;
      else total_forwarded++;
    end
  endfunction

  always @(posedge clk_link) begin
    if (random_mode && (rst_n === 1'b1)) begin
      if (tx_was_held && ((link_tx_valid !== 1'b1) || (link_tx_data !== tx_held_data)
                          || (link_tx_last !== tx_held_last))) begin
        fail("link egress beat changed while tx_ready was 0");
      end
      tx_was_held  = (link_tx_valid === 1'b1) && (link_tx_ready !== 1'b1);
      tx_held_data = link_tx_data;
      tx_held_last = link_tx_last;
      if ((link_tx_valid === 1'b1) && (link_tx_ready === 1'b1)) egress_beat_seen();

      if (sb_fwd_valid === 1'b1) begin
        if (report_remote_queue.size() == 0) begin
          fail("sb_fwd_valid with no shard left");
        end else begin
          if (sb_fwd_remote !== report_remote_queue[0]) begin
            fail($sformatf("sb_fwd_remote %b, expected %b", sb_fwd_remote, report_remote_queue[0]));
          end
          void'(report_remote_queue.pop_front());
          void'(report_due_queue.pop_front());
        end
      end
      if ((report_due_queue.size() > 0) && (cycle > report_due_queue[0])) begin
        fail("no sb_fwd_valid for a shard that left");
        void'(report_remote_queue.pop_front());
        void'(report_due_queue.pop_front());
      end
    end
  end

  // Egress back-pressure: always ready, 70% ready, long bursts, or stopped
  always @(negedge clk_link) begin
    if (random_mode) begin
      case (ready_mode)
        0:       link_tx_ready = 1'b1;
        1:       link_tx_ready = (random_below(STREAM_READY, 100) < 70);
        2:       if (random_below(STREAM_READY, 100) < 8) link_tx_ready = !link_tx_ready;
        default: link_tx_ready = 1'b0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus threads
  // --------------------------------------------------------------------------
  // Each starts and ends on a falling edge. A push is taken on the first
  // rising edge with ready 1, or given up once the round aborts.
  task automatic wait_push(bit inter, output bit taken);
    taken = 1'b0;
    forever begin
      @(posedge clk_link);
      if ((inter ? dq_inter_ready : dq_intra_ready) === 1'b1) begin
        taken = 1'b1;
        break;
      end
      if (aborting) break;
    end
    @(negedge clk_link);
  endtask

  task automatic random_intra();
    bit taken;
    foreach (plan_tag[b]) begin
      if (aborting) break;
      dq_intra_valid = 1'b1;
      dq_intra_desc  = {plan_send[b], 8'(plan_forward[b]), 5'(plan_tag[b])};
      wait_push(1'b0, taken);
      dq_intra_valid = 1'b0;
      if (!taken) break;
      intra_outstanding++;
      if (intra_outstanding > DESC_ENTRIES + 1) fail($sformatf("%0d intra descriptors taken", intra_outstanding));
      if (random_below(STREAM_INTRA, 4) == 0) step(1 + random_below(STREAM_INTRA, 3));
    end
    intra_done = 1'b1;
  endtask

  // Pushes follow each other with no gap, so that every push after the
  // first finds the queue holding a descriptor.
  task automatic random_inter();
    bit taken;
    foreach (plan_port[d]) begin
      if (aborting) break;
      dq_inter_valid = 1'b1;
      dq_inter_desc  = {5'(plan_gap[d]), plan_port[d]};
      wait_push(1'b1, taken);
      dq_inter_valid = 1'b0;
      if (!taken) break;
      inter_port_queue.push_back(plan_port[d]);
      inter_gap_queue.push_back(plan_gap[d]);
      inter_outstanding++;
      if (inter_outstanding > DESC_ENTRIES + 1) fail($sformatf("%0d inter descriptors taken", inter_outstanding));
      if (d + 1 < plan_port.size()) dq_inter_valid = 1'b1;
    end
    dq_inter_valid = 1'b0;
    inter_done = 1'b1;
  endtask

  // One beat offered until the link takes it; returns 0 if the round aborts
  // first or, with a limit, the link is slower than that.
  task automatic offer_beat(logic [255:0] data, bit last, int limit, output bit taken);
    int waited;
    link_rx_valid = 1'b1;
    link_rx_last  = last;
    link_rx_data  = data;
    taken  = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_link);
      if (link_rx_ready === 1'b1) begin
        taken = 1'b1;
        break;
      end
      waited++;
      if (aborting || ((limit > 0) && (waited >= limit))) break;
    end
  endtask

  task automatic discard_beats(int count);
    bit taken;
    for (int i = 0; i < count; i++) begin
      offer_beat({8{32'(random_below(STREAM_INGRESS, 1 << 30))}}, random_below(STREAM_INGRESS, 2), 8, taken);
      @(negedge clk_link);
      link_rx_valid = 1'b0;
      if (!taken) begin
        fail("disarmed ingress held a beat for 8 cycles");
        break;
      end
      total_discarded++;
    end
  endtask

  // A framing error ends the ingress of the round, or with rearm the rest
  // of its block is skipped and the ingress is armed again.
  task automatic random_ingress(int framing_block, int framing_shard, int framing_beat, bit rearm);
    bit taken;
    bit bad;
    bit cut;
    int key;
    foreach (plan_tag[b]) begin
      cut = 1'b0;
      for (int shard = 0; (shard < 8) && !cut; shard++) begin
        key = shard_serial++;
        for (int beat = 0; beat < SHARD_BEATS; beat++) begin
          if (aborting) break;
          if (random_below(STREAM_INGRESS, 100) < rx_idle_percent) step(1 + random_below(STREAM_INGRESS, 3));
          bad = (b == framing_block) && (shard == framing_shard) && (beat == framing_beat);
          offer_beat(beat_value(key, beat), bad ? (beat != SHARD_BEATS - 1) : (beat == SHARD_BEATS - 1), 0, taken);
          if (!taken) begin
            @(negedge clk_link);
            link_rx_valid = 1'b0;
            break;
          end

          // checks on the beat taken
          if ((beat == 0) && !bad) begin
            if (held_count() + expect_tag.size() + 1 > PHASE1_SEGMENTS) begin
              fail("ingress took a shard with every phase-1 segment in use");
            end
            if (shard == 0) begin
              if (intra_outstanding <= 0) fail("ingress took a block with no intra descriptor");
              intra_outstanding--;
            end
          end
          if (bad) begin
            framing_expected++;
            framing_due = cycle + 8;
            total_framing++;
            @(negedge clk_link);
            link_rx_valid = 1'b0;
            discard_beats(1 + random_below(STREAM_INGRESS, 6));
            framing_done = 1'b1;
            if (!rearm) begin
              ingress_done = 1'b1;
              return;
            end
            cfg_rx_enable = 1'b0;
            step(2 + random_below(STREAM_INGRESS, 4));
            cfg_rx_enable = 1'b1;
            step(4);
            cut = 1'b1;
            break;
          end
          if (beat == SHARD_BEATS - 1) begin
            expect_tag.push_back(plan_tag[b]);
            expect_shard.push_back(shard);
            expect_key.push_back(key);
            expect_forward.push_back(plan_forward[b][shard]);
            expect_send.push_back(plan_send[b]);
            expect_due.push_back(cycle + STAGE_LIMIT);
          end
          @(negedge clk_link);
          link_rx_valid = 1'b0;
        end
        if (aborting) break;
      end
      if (aborting) break;
    end
    link_rx_valid = 1'b0;
    ingress_done  = 1'b1;
  endtask

  // Phase-2 shards, one stream, each into its port's free reserved segment
  task automatic random_writer();
    int  port;
    int  key;
    int  beat;
    while (!aborting && (plan_remote[0] + plan_remote[1] > 0)) begin
      port = random_below(STREAM_WRITE, 2);
      if ((plan_remote[port] == 0) || (remote_state[port] != REMOTE_FREE)) port = 1 - port;
      if ((plan_remote[port] == 0) || (remote_state[port] != REMOTE_FREE) || (read_hold > 0)) begin
        step();
        continue;
      end
      writing = 1'b1;
      key = 40000 + remote_serial++;
      beat = 0;
      while ((beat < SHARD_BEATS) && !aborting) begin
        if (random_below(STREAM_WRITE, 100) < write_gap_percent) begin
          xb_wr_valid = 1'b0;
          step(1 + random_below(STREAM_WRITE, 2));
          continue;
        end
        xb_wr_valid = 1'b1;
        xb_wr_last  = (beat == SHARD_BEATS - 1);
        xb_wr_port  = 1'(port);
        xb_wr_data  = beat_value(key, beat);
        stored[14 + port][beat] = beat_value(key, beat);
        if (beat == 0) begin
          remote_state[port] = REMOTE_WRITING;
          remote_key[port]   = key;
        end
        step();
        beat++;
      end
      xb_wr_valid = 1'b0;
      xb_wr_last  = 1'b0;
      writing     = 1'b0;
      if (beat == SHARD_BEATS) begin
        remote_state[port]   = REMOTE_WRITTEN;
        remote_written[port] = cycle;
        plan_remote[port]--;
      end
    end
    writer_done = 1'b1;
  endtask

  // Send reads of released blocks, and reads of any segment that is sure
  // to stay staged until the read is done. Some of the latter stay on one
  // bank for two to four cycles, which fills the skid buffers of the
  // streams that want it. Such a hold never meets a crossbar write, whose
  // skid buffer has no back-pressure.
  task automatic random_reader();
    int choices [$];
    int segment;
    int hold_segment;
    int hold_bank;
    read_hold = 0;
    while (!aborting && !(ingress_done && (expect_tag.size() == 0) && (send_queue.size() == 0))) begin
      xb_rd_req = 1'b0;
      if ((send_queue.size() > 0) && (random_below(STREAM_READ, 100) < send_percent)) begin
        segment    = send_queue[0];
        xb_rd_req  = 1'b1;
        xb_rd_seg  = 4'(segment);
        xb_rd_beat = 5'(send_beat);
        if (send_beat == SHARD_BEATS - 1) begin
          segment_send[segment] = 1'b0;
          release_check(segment);
          void'(send_queue.pop_front());
          send_beat = 0;
          total_sent++;
        end else begin
          send_beat++;
        end
      end else if ((read_hold > 0) || (random_below(STREAM_READ, 100) < extra_percent)) begin
        choices.delete();
        for (int s = 0; s < PHASE1_SEGMENTS; s++) begin
          if (segment_held[s] && (segment_send[s] || (segment_forward[s] && !segment_leaving[s]))) begin
            choices.push_back(s);
          end
        end
        for (int p = 0; p < 2; p++) begin
          if ((remote_state[p] == REMOTE_WRITTEN) && (cycle >= remote_written[p] + 20)) choices.push_back(14 + p);
        end
        // Beat 31 of a phase-1 segment is left to the send, because any read
        // of it counts as the send's last.
        if ((read_hold > 0) && !(hold_segment inside {choices})) read_hold = 0;
        if ((read_hold == 0) && (choices.size() > 0) && !writing && (random_below(STREAM_READ, 4) == 0)) begin
          hold_segment = choices[random_below(STREAM_READ, choices.size())];
          hold_bank    = random_below(STREAM_READ, 8);
          read_hold    = 2 + random_below(STREAM_READ, 3);
        end
        if (read_hold > 0) begin
          xb_rd_req  = 1'b1;
          xb_rd_seg  = 4'(hold_segment);
          xb_rd_beat = 5'(hold_bank + 8 * random_below(STREAM_READ, ((hold_segment < PHASE1_SEGMENTS)
                                                                     && (hold_bank == 7)) ? 3 : 4));
          read_hold--;
          total_extra_reads++;
        end else if (choices.size() > 0) begin
          segment    = choices[random_below(STREAM_READ, choices.size())];
          xb_rd_req  = 1'b1;
          xb_rd_seg  = 4'(segment);
          xb_rd_beat = 5'(random_below(STREAM_READ, (segment < PHASE1_SEGMENTS) ? SHARD_BEATS - 1 : SHARD_BEATS));
          total_extra_reads++;
        end
      end
      step();
    end
    xb_rd_req   = 1'b0;
    read_hold   = 0;
    reader_done = 1'b1;
  endtask

  // Abort: the threads stop, reads in flight return, then a flush of one to
  // four cycles. The model is cleared once the flush has acted and any beat
  // held at the egress pins has left.
  task automatic abort_round(bit rearm);
    aborting = 1'b1;
    step(READ_LATENCY + 2);
    flush_window = 1'b1;
    cfg_flush    = 1'b1;
    step(1 + random_below(STREAM_ABORT, 4));
    cfg_flush = 1'b0;
    step(8);
    while (link_tx_valid === 1'b1) step();
    step(4);
    model_reset();
    flush_window = 1'b0;
    total_flushes++;
    if (rearm) begin
      cfg_rx_enable = 1'b0;
      step(2 + random_below(STREAM_ABORT, 4));
      cfg_rx_enable = 1'b1;
      step(4);
    end
  endtask

  task automatic random_abort(int kind, int delay);
    int waited;
    waited = 0;
    if (kind == 1) begin
      while ((waited < delay) && !(intra_done && inter_done && ingress_done && writer_done && reader_done)) begin
        step();
        waited++;
      end
      if (waited == delay) abort_round(1'b0);
    end else if (kind == 2) begin
      while (!framing_done && !ingress_done) step();
      abort_round(1'b1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Rounds
  // --------------------------------------------------------------------------
  task automatic drain(int index);
    int waited;
    waited = 0;
    while (!model_quiet() && (waited < 4 * WAIT_LIMIT)) begin
      step();
      waited++;
    end
    if (!model_quiet()) begin
      fail($sformatf("round %0d did not drain: %0d shards to stage, %0d to forward, %0d inter descriptors, %0d sends, %0d segments held, reserved states %0d %0d",
                     index, expect_tag.size(), forward_key_queue.size(), inter_port_queue.size(),
                     send_queue.size(), held_count(), remote_state[0], remote_state[1]));
      abort_round(1'b0);
    end
  endtask

  task automatic clear_plan();
    plan_tag.delete();
    plan_forward.delete();
    plan_send.delete();
    plan_port.delete();
    plan_gap.delete();
    plan_remote  = '{0, 0};
    aborting     = 1'b0;
    intra_done   = 1'b0;
    inter_done   = 1'b0;
    ingress_done = 1'b0;
    writer_done  = 1'b0;
    reader_done  = 1'b0;
    framing_done = 1'b0;
    writing      = 1'b0;
    read_hold    = 0;
  endtask

  // With the egress stopped and no send read, the ingress must fill every
  // phase-1 segment and then hold the next shard back. Segments are then
  // returned one at a time, in random order, by a read of beat 31 (which
  // counts as the send's last), and each must take the next shard. A
  // segment lost by an earlier drop, or one that the free list passes
  // over, shows here.
  task automatic pool_fill(int index);
    int staged_before;
    int waited;
    int pick;
    int segment;
    clear_plan();
    for (int b = 0; b < 3; b++) begin
      plan_tag.push_back(random_below(STREAM_PLAN, 32));
      plan_forward.push_back(8'h00);
      plan_send.push_back(1'b1);
    end
    rx_idle_percent = 0;
    send_percent    = 100;
    extra_percent   = 0;
    ready_mode      = 3;
    staged_before   = total_staged;
    fork
      random_intra();
      random_ingress(-1, 0, 0, 1'b0);
      begin
        waited = 0;
        while ((total_staged - staged_before < PHASE1_SEGMENTS) && (waited < WAIT_LIMIT)) begin
          step();
          waited++;
        end
        step(100);
        if (total_staged - staged_before != PHASE1_SEGMENTS) begin
          fail($sformatf("round %0d: with every segment held, %0d shards staged, expected %0d", index,
                         total_staged - staged_before, PHASE1_SEGMENTS));
        end

        // one segment at a time
        for (int i = 1; (i <= 8) && (send_queue.size() > 0); i++) begin
          pick    = random_below(STREAM_READ, send_queue.size());
          segment = send_queue[pick];
          send_queue.delete(pick);
          xb_rd_req  = 1'b1;
          xb_rd_seg  = 4'(segment);
          xb_rd_beat = 5'(SHARD_BEATS - 1);
          segment_send[segment] = 1'b0;
          release_check(segment);
          total_sent++;
          step();
          xb_rd_req = 1'b0;
          waited = 0;
          while ((total_staged - staged_before < PHASE1_SEGMENTS + i) && (waited < 200)) begin
            step();
            waited++;
          end
          if (total_staged - staged_before != PHASE1_SEGMENTS + i) begin
            fail($sformatf("round %0d: segment %0d was returned by its send, but the next shard was not staged",
                           index, segment));
          end
        end
        ready_mode = 0;
        random_reader();
      end
    join
    drain(index);
  endtask

  // A round starts with the slice quiet, so the first inter descriptor is
  // seen before any phase-1 shard of the round is staged, and the gaps never
  // ask for more phase-1 forwards than the round's blocks have. A round that
  // arms again after a framing error has no sends and no gaps, because the
  // cut block never completes.
  task automatic random_round(int index);
    int blocks;
    int descriptors;
    int budget;
    int kind;
    int delay;
    int framing_block;
    int framing_shard;
    int framing_beat;

    // kind: flush, framing error with flush, framing error and arming
    // again, pool fill, or plain traffic
    kind = random_below(STREAM_PLAN, 10);
    if (full_rate) kind = 4;
    if (kind == 3) begin
      pool_fill(index);
      return;
    end
    kind = (kind <= 2) ? kind + 1 : 0;

    // plan
    clear_plan();
    blocks = (random_below(STREAM_PLAN, 8) == 0) ? 9 + random_below(STREAM_PLAN, 3) : 1 + random_below(STREAM_PLAN, 3);
    if (full_rate) blocks = 24 + random_below(STREAM_PLAN, 8);
    budget = 0;
    for (int b = 0; b < blocks; b++) begin
      plan_tag.push_back(random_below(STREAM_PLAN, 32));
      plan_forward.push_back((random_below(STREAM_PLAN, 3) == 0) ? 8'hFF : random_below(STREAM_PLAN, 256));
      plan_send.push_back((random_below(STREAM_PLAN, 3) == 0) && (kind != 3));
      if (full_rate) begin
        plan_forward[b] = (b % 8 == 0) ? 8'h00 : 8'hFF;
        plan_send[b]    = (b % 8 == 0);
      end
      budget += $countones(8'(plan_forward[b]));
    end
    descriptors = (random_below(STREAM_PLAN, 8) == 0) ? 9 + random_below(STREAM_PLAN, 2) : random_below(STREAM_PLAN, 5);
    if (full_rate) descriptors = blocks;
    for (int d = 0; d < descriptors; d++) begin
      plan_port.push_back(random_below(STREAM_PLAN, 2));
      plan_gap.push_back(((descriptors > DESC_ENTRIES) || (kind == 3)) ? 0 : random_below(STREAM_PLAN, 4));
      if (plan_gap[d] > budget) plan_gap[d] = budget;
      budget -= plan_gap[d];
      plan_remote[plan_port[d]]++;
    end
    delay = 20 + random_below(STREAM_PLAN, 800);
    framing_block = ((kind == 2) || (kind == 3)) ? random_below(STREAM_PLAN, blocks) : -1;
    framing_shard = random_below(STREAM_PLAN, 8);
    framing_beat  = 1 + random_below(STREAM_PLAN, SHARD_BEATS - 1);
    rx_idle_percent   = 10 * random_below(STREAM_PLAN, 4);
    write_gap_percent = 10 * random_below(STREAM_PLAN, 3);
    send_percent      = 50 + random_below(STREAM_PLAN, 51);
    extra_percent     = random_below(STREAM_PLAN, 40);
    ready_mode        = random_below(STREAM_PLAN, 3);
    if (full_rate) begin
      // the workload: every stream at full rate, no abort
      rx_idle_percent   = 0;
      write_gap_percent = 0;
      send_percent      = 100;
      extra_percent     = 0;
      ready_mode        = 0;
    end

    // traffic
    fork
      random_intra();
      random_inter();
      random_ingress(framing_block, framing_shard, framing_beat, kind == 3);
      random_writer();
      random_reader();
      random_abort(kind, delay);
    join
    if (!aborting) drain(index);
    if (kind == 3) pool_fill(index);
  endtask

  task automatic test_random();
    int seed;
    int rounds;
    seed   = 1;
    rounds = full_rate ? 3 : 24;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    for (int i = 0; i < 8; i++) random_state[i] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 24) ^ (64'(i + 1) << 48);
    for (int i = 0; i < 8; i++) void'(random_below(i, 2));
    shard_serial  = 1;
    remote_serial = 0;
    remote_state  = '{REMOTE_FREE, REMOTE_FREE};
    model_reset();
    random_mode = 1'b1;

    // the disarmed ingress takes and drops every beat
    discard_beats(4 + random_below(STREAM_INGRESS, 40));
    step(8);
    cfg_rx_enable = 1'b1;
    step(4);

    for (int round = 0; round < rounds; round++) random_round(round);
    pool_fill(rounds);

    $display("random seed %0d: %0d shards staged, %0d forwarded, %0d phase-2 forwarded, %0d sent, %0d other reads",
             seed, total_staged, total_forwarded, total_remote, total_sent, total_extra_reads);
    $display("random seed %0d: %0d flushes, %0d framing errors, %0d beats discarded, staging latency up to %0d cycles",
             seed, total_flushes, total_framing, total_discarded, stage_latency_peak);
    $display("random seed %0d: %0d cycles, ingress beats staged in %0d%% of them",
             seed, cycle, (100 * total_staged * SHARD_BEATS) / cycle);
    if (total_forwarded == 0 || total_remote == 0 || total_sent == 0) fail("random run moved no traffic of some kind");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic reset_slice();
    rst_n = 1'b0;
    step(8);
    rst_n = 1'b1;
    step(8);
  endtask

  // Reads held on the bank of the write's head for three cycles fill the
  // crossbar write's skid to three waiting entries, so the next beat is
  // pushed with no pop. Every alignment of the reads is tried.
  task automatic test_crossbar_write();
    int shard;
    shard = 0;
    write_shard(1'b0, shard++);
    read_back(14);
    for (int start = 2; start < 10; start++) begin
      for (int held = 3; held <= 4; held++) begin
        write_shard(1'b1, shard++, start, start % 8, held);
        read_back(15);
        forward(1'b1);
        expect_free(0, 1, $sformatf("crossbar write with reads from beat %0d for %0d cycles", start, held));
      end
    end
    forward(1'b0);
    expect_free(1, 0, "forward of segment 14");
    if (forwards_seen != 17) fail($sformatf("%0d forwards reported, expected 17", forwards_seen));
  endtask

  // A flush with a phase-2 shard held returns exactly that reserved
  // segment, whether the shard is whole or cut.
  task automatic flush_slice();
    cfg_flush = 1'b1;
    step(4);
    cfg_flush = 1'b0;
    step(8);
  endtask

  task automatic test_flush_free();
    for (int p = 0; p < 2; p++) begin
      write_shard(1'(p), 10 + p);
      read_back(14 + p);
      expect_free(0, 0, $sformatf("shard of port %0d staged", p));
      flush_slice();
      expect_free(p == 0, p == 1, $sformatf("flush with a staged shard of port %0d", p));
      write_shard(1'(p), 20 + p, -1, 0, 0, 14, 12);
      flush_slice();
      expect_free(p == 0, p == 1, $sformatf("flush with 12 beats of a shard of port %0d", p));
    end

    // the segments are usable again after the flush
    for (int p = 0; p < 2; p++) begin
      write_shard(1'(p), 30 + p);
      read_back(14 + p);
      forward(1'(p));
    end
    expect_free(1, 1, "forwards after the flushes");
    flush_slice();
    expect_free(0, 0, "flush with no phase-2 shard held");

    // A flush that finds the last beats of a shard still waiting in the
    // crossbar write's skid drops them, so the shard is never staged: a
    // descriptor pushed after the flush waits for the next shard.
    for (int p = 0; p < 2; p++) begin
      for (int delay = 0; delay < 3; delay++) begin
        string when;
        int    waited;
        when = $sformatf("flush %0d cycles after a held-up last beat of port %0d", delay, p);
        write_shard(1'(1 - p), 40 + p);
        write_shard(1'(p), 50 + p, 28, 4, 4, 14 + (1 - p), SHARD_BEATS, delay);
        flush_slice();
        expect_free(1, 1, when);
        written[14] = 1'b0;
        written[15] = 1'b0;
        push_inter(1'(p), 0);
        step(100);
        write_shard(1'(p), 60 + 3 * p + delay);
        egress_segment.push_back(14 + p);
        waited = 0;
        while ((egress_segment.size() != 0) && (waited < WAIT_LIMIT)) begin
          step();
          waited++;
        end
        if (egress_segment.size() != 0) fail($sformatf("%s: the next shard was never forwarded", when));
        step(8);
        written[14 + p] = 1'b0;
        expect_free(p == 0, p == 1, {when, ", forward of the next shard"});
      end
    end
  endtask

  // A crossbar read in step with the ingress write keeps one ingress beat
  // waiting. Each time the read pauses, the ingress issues two beats in
  // one cycle and its skid buffer empties, so a block at full rate never
  // stalls. With the pause on bank 7 the two beats are the last of each
  // shard, which is then staged as early as a shard that met no read. A
  // block with no read gives that latency, then every offset of the read
  // is tried with the pause on bank 1 and on bank 7.
  task automatic run_ingress_block(int tag, int pause_bank, int offset, bit reads, int pause_beat = -1);
    int waited;
    int read_index;
    int bank;
    int position;
    ingress_block  = tag;
    ingress_beat   = 0;
    ingress_total  = 8 * SHARD_BEATS;
    ingress_stalls = 0;
    staged_shard   = 0;
    last_beat_cycle.delete();
    push_intra(tag);
    ingress_on = 1'b1;
    read_index = 0;
    while (ingress_beat < ingress_total) begin
      bank = (ingress_beat + offset) % 8;
      xb_rd_req  = reads && (bank != pause_bank);
      // A read that pauses at beat pause_beat + shard of each shard walks
      // one bank behind until two beats into the next shard, so that it
      // never meets the last beat of the shard before.
      if (pause_beat >= 0) begin
        position   = ingress_beat % SHARD_BEATS;
        bank       = (ingress_beat + offset + (((position > pause_beat + ingress_beat / SHARD_BEATS)
                                               || (position < 2)) ? 7 : 0)) % 8;
        xb_rd_req  = reads && (position != pause_beat + ingress_beat / SHARD_BEATS);
      end
      xb_rd_seg  = 4'd14;
      xb_rd_beat = 5'(bank + 8 * (read_index % 4));
      read_index++;
      step();
      if (read_index > 4 * ingress_total) break;
    end
    xb_rd_req  = 1'b0;
    ingress_on = 1'b0;
    waited = 0;
    while ((staged_shard < 8) && (waited < WAIT_LIMIT)) begin
      step();
      waited++;
    end
    if (ingress_beat != ingress_total) fail($sformatf("block %0d: ingress took %0d beats", tag, ingress_beat));
    if (staged_shard != 8) fail($sformatf("block %0d: %0d shards staged", tag, staged_shard));
    if (ingress_stalls != 0) begin
      fail($sformatf("block %0d: rx_ready fell in %0d cycles inside the block", tag, ingress_stalls));
    end
    for (int s = 0; s < 14; s++) begin
      if (written[s]) begin
        read_back(s);
        written[s] = 1'b0;
      end
    end
  endtask

  task automatic test_ingress_pairs();
    int unhindered;
    write_shard(1'b0, 0);
    step(4);
    cfg_rx_enable = 1'b1;
    step(4);

    run_ingress_block(0, 0, 0, 1'b0);
    unhindered = stage_latency_max;
    $display("staging latency with no crossbar read: %0d to %0d cycles", stage_latency_min, stage_latency_max);
    if (stage_latency_min != stage_latency_max) fail("staging latency varies with no crossbar read");

    for (int offset = 0; offset < 8; offset++) run_ingress_block(1 + offset, 1, offset, 1'b1);
    for (int offset = 0; offset < 8; offset++) begin
      run_ingress_block(9 + offset, 7, offset, 1'b1);
      if (stage_latency_max != unhindered) begin
        fail($sformatf("read offset %0d, pause on bank 7: staged %0d cycles after the last beat, expected %0d",
                       offset, stage_latency_max, unhindered));
      end
    end
  endtask

  // A read that walks the banks in step with the ingress write keeps one
  // write beat waiting. If the read then pauses for a cycle and walks on a
  // bank behind, the waiting beat leaves with the next one at the pause,
  // so the shard is staged as early as one that met no read. The offset
  // that is in step is found first, then each shard of a block pauses at
  // another beat, which tries every bank of the waiting beat.
  task automatic test_read_pause();
    int unhindered;
    int in_step;
    write_shard(1'b0, 0);
    step(4);
    cfg_rx_enable = 1'b1;
    step(4);

    run_ingress_block(0, 0, 0, 1'b0);
    unhindered = stage_latency_max;

    // pause bank 8: a read in every cycle
    in_step = -1;
    for (int offset = 0; offset < 8; offset++) begin
      run_ingress_block(1 + offset, 8, offset, 1'b1);
      if (stage_latency_max > unhindered + 1) begin
        fail($sformatf("read offset %0d: staged up to %0d cycles after the last beat, more than one beat late",
                       offset, stage_latency_max));
      end else if (stage_latency_max == unhindered + 1) begin
        in_step = offset;
      end
    end
    if (in_step < 0) fail("no read offset held an ingress beat back");

    run_ingress_block(10, 8, in_step, 1'b1, 8);
    if ((stage_latency_min != unhindered) || (stage_latency_max != unhindered)) begin
      fail($sformatf("read in step with a pause: staged %0d to %0d cycles after the last beat, expected %0d",
                     stage_latency_min, stage_latency_max, unhindered));
    end
  endtask

  // A one-cycle flush in each cycle around the write of a shard's last
  // beat, after which the next block is staged shard by shard as usual.
  // The top holds cfg_flush for four cycles, but the slice's port sets no
  // minimum length, so the shortest flush is tried here.
  task automatic test_flush_pulse();
    write_shard(1'b0, 0);
    step(4);
    cfg_rx_enable = 1'b1;
    step(4);

    for (int delay = 0; delay < 8; delay++) begin
      int waited;
      ingress_block  = 20 + delay;
      ingress_beat   = 0;
      ingress_total  = SHARD_BEATS;
      staged_shard   = 0;
      last_beat_cycle.delete();
      push_intra(20 + delay);
      ingress_on = 1'b1;
      waited = 0;
      while ((ingress_beat < ingress_total) && (waited < WAIT_LIMIT)) begin
        step();
        waited++;
      end
      ingress_on = 1'b0;
      step(delay);
      cfg_flush = 1'b1;
      step();
      cfg_flush = 1'b0;
      step(16);
      for (int s = 0; s < 14; s++) written[s] = 1'b0;
      run_ingress_block(30 + delay, 0, 0, 1'b0);
    end
  endtask

  // A flush drops crossbar-write beats that wait behind reads, so the cut
  // shard is never staged, and the write then counts as empty again: with
  // fewer than three beats waiting it yields to the ingress write. A write
  // at full rate that starts at each offset around a shard's end, in one
  // of them in step with the ingress, leaves every shard staged as early
  // as one that met no write.
  task automatic test_flush_priority();
    int unhindered;
    int waited;
    write_shard(1'b1, 0);

    // The last four beats wait behind reads of bank 4 that last as long as
    // the flush, so they would still be in the skid after it.
    for (int cycle_index = 0; cycle_index < SHARD_BEATS + 12; cycle_index++) begin
      xb_wr_valid = (cycle_index < SHARD_BEATS);
      xb_wr_last  = (cycle_index == SHARD_BEATS - 1);
      xb_wr_port  = 1'b0;
      xb_wr_data  = pattern(1, cycle_index % SHARD_BEATS);
      xb_rd_req   = (cycle_index >= 28) && (cycle_index < SHARD_BEATS + 6);
      xb_rd_seg   = 4'd15;
      xb_rd_beat  = 5'(4 + 8 * (cycle_index % 4));
      cfg_flush   = (cycle_index >= SHARD_BEATS + 2) && (cycle_index < SHARD_BEATS + 6);
      step();
    end
    xb_wr_valid = 1'b0;
    xb_wr_last  = 1'b0;
    xb_rd_req   = 1'b0;
    step(8);
    expect_free(1, 1, "flush with a crossbar write held up");
    written[14] = 1'b0;
    written[15] = 1'b0;

    // the cut shard is never staged, so a descriptor waits for the next
    push_inter(1'b0, 0);
    step(100);
    write_shard(1'b0, 2);
    egress_segment.push_back(14);
    waited = 0;
    while ((egress_segment.size() != 0) && (waited < WAIT_LIMIT)) begin
      step();
      waited++;
    end
    if (egress_segment.size() != 0) fail("the shard after the flush was never forwarded");
    step(8);
    written[14] = 1'b0;
    expect_free(1, 0, "forward of the shard after the flush");

    // The same with a flush of one cycle, in the cycle of the last read,
    // and the port's next shard written from the first cycle after it at
    // one beat in three, its descriptor pushed at once. The waiting beats
    // went with the flush, so the shard must leave only after its own last
    // beat, with its own data.
    write_shard(1'b1, 3);
    for (int beat = 0; beat < SHARD_BEATS; beat++) stored[14][beat] = pattern(5, beat);
    egress_segment.push_back(14);
    fork
      for (int cycle_index = 0; cycle_index < SHARD_BEATS + 3 + 3 * SHARD_BEATS; cycle_index++) begin
        int next_beat;
        next_beat   = (cycle_index - SHARD_BEATS - 3) / 3;
        xb_wr_valid = (cycle_index < SHARD_BEATS)
                      || ((cycle_index >= SHARD_BEATS + 3) && ((cycle_index - SHARD_BEATS - 3) % 3 == 0));
        xb_wr_last  = (cycle_index == SHARD_BEATS - 1) || (xb_wr_valid && (next_beat == SHARD_BEATS - 1));
        xb_wr_port  = 1'b0;
        xb_wr_data  = (cycle_index < SHARD_BEATS) ? pattern(4, cycle_index) : pattern(5, next_beat);
        xb_rd_req   = (cycle_index >= 28) && (cycle_index <= SHARD_BEATS + 2);
        xb_rd_seg   = 4'd15;
        xb_rd_beat  = 5'(4 + 8 * (cycle_index % 4));
        cfg_flush   = (cycle_index == SHARD_BEATS + 2);
        step();
      end
      begin
        step(SHARD_BEATS + 5);
        push_inter(1'b0, 0);
      end
    join
    xb_wr_valid = 1'b0;
    xb_wr_last  = 1'b0;
    xb_rd_req   = 1'b0;
    written[15] = 1'b0;
    waited = 0;
    while ((egress_segment.size() != 0) && (waited < WAIT_LIMIT)) begin
      step();
      waited++;
    end
    if (egress_segment.size() != 0) fail("the shard written after the one-cycle flush was never forwarded");
    step(8);
    written[14] = 1'b0;
    expect_free(2, 1, "one-cycle flush with a crossbar write held up, then the next shard's forward");

    cfg_rx_enable = 1'b1;
    step(4);

    run_ingress_block(0, 0, 0, 1'b0);
    unhindered = stage_latency_max;
    for (int offset = 0; offset < 8; offset++) begin
      fork
        run_ingress_block(1 + offset, 0, 0, 1'b0);
        begin
          step(SHARD_BEATS + 20 + offset);
          write_shard(1'b0, 10 + offset);
        end
      join
      if ((stage_latency_min != unhindered) || (stage_latency_max != unhindered)) begin
        fail($sformatf("crossbar write from ingress beat %0d: staged %0d to %0d cycles after the last beat, expected %0d",
                       SHARD_BEATS + 20 + offset, stage_latency_min, stage_latency_max, unhindered));
      end
      forward(1'b0);
    end
    expect_free(8, 0, "forwards of the crossbar writes after the flush");
  endtask

  // ==========================================================================
  // Reserved segment drop
  // ==========================================================================
  // A one-cycle pulse on cfg_drop[p] forgets port p's reserved segment,
  // whole or part written, and returns it with one pulse of xb_wr_free[p].
  localparam int DROP_FREE_CYCLES = 16;

  task automatic drop_reserved(bit port, string when);
    expect_free(0, 0, {when, ", before the drop"});
    cfg_drop = 2'b01 << port;
    step();
    cfg_drop = 2'b00;
    step(DROP_FREE_CYCLES);
    expect_free(port == 1'b0, port == 1'b1, when);
    written[14 + port] = 1'b0;
  endtask

  // The shard that egress_segment names leaves, then its segment returns
  task automatic await_forward(bit port, string when);
    int waited;
    waited = 0;
    while ((egress_segment.size() != 0) && (waited < WAIT_LIMIT)) begin
      step();
      waited++;
    end
    if (egress_segment.size() != 0) fail($sformatf("%s: segment %0d never forwarded", when, 14 + port));
    step(8);
    written[14 + port] = 1'b0;
    expect_free(port == 1'b0, port == 1'b1, {when, ", forward"});
  endtask

  // Each dropped shard must be forgotten and the next write of its port
  // must start at beat 0, which the data of the next forward shows. The
  // descriptor queue, the other port's segment, a shard held on egress and
  // the phase-1 segments of a block must come through a drop untouched.
  task automatic test_port_drop();
    int           waited;
    logic [255:0] held_data;

    // part-written shard of port 0, its descriptor already queued
    push_inter(1'b0, 0);
    write_shard(1'b0, 70, -1, 0, 0, 14, 12);
    drop_reserved(1'b0, "drop of 12 beats of port 0");
    egress_segment.push_back(14);
    write_shard(1'b0, 71);
    await_forward(1'b0, "port 0 shard after the drop, descriptor queued before it");

    // whole shard of port 1
    write_shard(1'b1, 72);
    drop_reserved(1'b1, "drop of a whole shard of port 1");
    egress_segment.push_back(15);
    write_shard(1'b1, 73);
    push_inter(1'b1, 0);
    await_forward(1'b1, "port 1 shard after the drop");

    // port 1's whole shard stays while port 0's part is dropped
    write_shard(1'b1, 74);
    write_shard(1'b0, 75, -1, 0, 0, 14, 20);
    drop_reserved(1'b0, "drop of 20 beats of port 0 beside a whole shard of port 1");
    egress_segment.push_back(15);
    push_inter(1'b1, 0);
    await_forward(1'b1, "port 1 shard kept through the drop of port 0");
    egress_segment.push_back(14);
    write_shard(1'b0, 76);
    push_inter(1'b0, 0);
    await_forward(1'b0, "port 0 shard after the drop beside port 1");

    // port 0's shard held at the egress pins while port 1's part is dropped
    write_shard(1'b0, 77);
    link_tx_ready = 1'b0;
    egress_segment.push_back(14);
    push_inter(1'b0, 0);
    waited = 0;
    while ((link_tx_valid !== 1'b1) && (waited < WAIT_LIMIT)) begin
      step();
      waited++;
    end
    held_data = link_tx_data;
    write_shard(1'b1, 78, -1, 0, 0, 14, 8);
    drop_reserved(1'b1, "drop of 8 beats of port 1 with a shard of port 0 held on egress");
    if ((link_tx_valid !== 1'b1) || (link_tx_data !== held_data)) begin
      fail("egress beat changed while tx_ready was 0 and port 1's segment was dropped");
    end
    link_tx_ready = 1'b1;
    await_forward(1'b0, "port 0 shard held on egress through the drop of port 1");

    // phase-1 segments of a block staged while a part of port 0 is dropped
    cfg_rx_enable = 1'b1;
    step(4);
    fork
      run_ingress_block(3, 0, 0, 1'b0);
      begin
        step(3 * SHARD_BEATS);
        write_shard(1'b0, 79, -1, 0, 0, 14, 10);
        drop_reserved(1'b0, "drop of 10 beats of port 0 during a phase-1 block");
      end
    join
    egress_segment.push_back(14);
    write_shard(1'b0, 80);
    push_inter(1'b0, 0);
    await_forward(1'b0, "port 0 shard after the drop during a phase-1 block");

    if (forwards_seen != 6) fail($sformatf("%0d phase-2 forwards reported, expected 6", forwards_seen));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    for (int s = 0; s < 16; s++) written[s] = 1'b0;
    reset_slice();
    case (test_name)
      "crossbar_write": test_crossbar_write();
      "flush_free":     test_flush_free();
      "ingress_pairs":  test_ingress_pairs();
      "read_pause":     test_read_pause();
      "flush_pulse":    test_flush_pulse();
      "flush_priority": test_flush_priority();
      "port_drop":      test_port_drop();
      "random":         test_random();
      "workload":       begin full_rate = 1'b1; test_random(); end
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    $display("crossbar reads checked: %0d", reads_checked);
    if (reads_checked == 0) fail("no crossbar read checked");
    finish_bench();
  end

endmodule
