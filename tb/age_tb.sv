// ============================================================================
// age_tb.sv : self-checking top-level testbench of age_top
// ============================================================================
module age_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import age_ref_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic   clk_link = 1'b0;
  logic   clk_ft   = 1'b0;
  logic   clk_fab  = 1'b0;
  real    link_half_ns = 0.4706;
  longint link_cycle = 0;
  longint fab_cycle  = 0;

  // A test moves clk_link against clk_fab by setting link_delay_ns, which
  // lengthens the next half period of clk_link once.
  real    link_delay_ns = 0.0;
  real    link_rise_ns  = 0.0;

  initial begin
    real period;
    period = 0.9412;
    if ($value$plusargs("period_ns=%f", period)) begin
      link_half_ns = period / 2.0;
    end
    #0.211;
    forever begin
      real extra;
      extra         = link_delay_ns;
      link_delay_ns = 0.0;
      #(link_half_ns + extra);
      clk_link = ~clk_link;
    end
  end

  initial begin
    #0.137;
    forever #0.5 clk_ft = ~clk_ft;
  end

  initial begin
    #0.373;
    forever #1.0 clk_fab = ~clk_fab;
  end

  always @(posedge clk_link) link_cycle <= link_cycle + 1;
  always @(posedge clk_link) link_rise_ns = $realtime;
  always @(posedge clk_fab)  fab_cycle  <= fab_cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic          rst_link_n  = 1'b0;
  logic          ahb_hresetn = 1'b0;

  logic          link_rx_valid [RINGS];
  wire           link_rx_ready [RINGS];
  logic          link_rx_last  [RINGS];
  logic [255:0]  link_rx_data  [RINGS];
  wire           link_tx_valid [RINGS];
  logic          link_tx_ready [RINGS];
  wire           link_tx_last  [RINGS];
  wire  [255:0]  link_tx_data  [RINGS];

  wire           so_tx_valid   [PORTS];
  wire           so_tx_last    [PORTS];
  wire  [255:0]  so_tx_data    [PORTS];
  logic          so_tx_credit  [PORTS];
  logic          so_rx_valid   [PORTS];
  logic          so_rx_last    [PORTS];
  logic [255:0]  so_rx_data    [PORTS];
  wire           so_rx_credit  [PORTS];
  wire           so_up         [PORTS];
  logic          so_peer_up    [PORTS];

  logic [511:0]  ft_in;
  wire  [511:0]  ft_out;

  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  wire           ahb_hready;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;

  logic          scan_en = 1'b0;
  logic [25:0]   scan_in = 26'd0;
  wire  [25:0]   scan_out;

  // The engine is the only subordinate on its bus
  assign ahb_hready = ahb_hreadyout;

  // Every run here is functional: the scan enable stays low throughout, so
  // no chain's scan input is ever selected. The functional constraints rest
  // on this (no setup check on the scan ports in that mode). The bench holds
  // scan_en at 0 itself, so this check cannot fire in these runs.
  always @(posedge clk_link) begin
    if (scan_en !== 1'b0) fail("scan_en left 0 in a functional run");
  end

  age_top dut (
    .clk_link       (clk_link),
    .clk_ft         (clk_ft),
    .clk_fab        (clk_fab),
    .rst_link_n     (rst_link_n),
    .link0_rx_valid (link_rx_valid[0]),
    .link0_rx_ready (link_rx_ready[0]),
    .link0_rx_last  (link_rx_last[0]),
    .link0_rx_data  (link_rx_data[0]),
    .link0_tx_valid (link_tx_valid[0]),
    .link0_tx_ready (link_tx_ready[0]),
    .link0_tx_last  (link_tx_last[0]),
    .link0_tx_data  (link_tx_data[0]),
    .link1_rx_valid (link_rx_valid[1]),
    .link1_rx_ready (link_rx_ready[1]),
    .link1_rx_last  (link_rx_last[1]),
    .link1_rx_data  (link_rx_data[1]),
    .link1_tx_valid (link_tx_valid[1]),
    .link1_tx_ready (link_tx_ready[1]),
    .link1_tx_last  (link_tx_last[1]),
    .link1_tx_data  (link_tx_data[1]),
    .link2_rx_valid (link_rx_valid[2]),
    .link2_rx_ready (link_rx_ready[2]),
    .link2_rx_last  (link_rx_last[2]),
    .link2_rx_data  (link_rx_data[2]),
    .link2_tx_valid (link_tx_valid[2]),
    .link2_tx_ready (link_tx_ready[2]),
    .link2_tx_last  (link_tx_last[2]),
    .link2_tx_data  (link_tx_data[2]),
    .link3_rx_valid (link_rx_valid[3]),
    .link3_rx_ready (link_rx_ready[3]),
    .link3_rx_last  (link_rx_last[3]),
    .link3_rx_data  (link_rx_data[3]),
    .link3_tx_valid (link_tx_valid[3]),
    .link3_tx_ready (link_tx_ready[3]),
    .link3_tx_last  (link_tx_last[3]),
    .link3_tx_data  (link_tx_data[3]),
    .link4_rx_valid (link_rx_valid[4]),
    .link4_rx_ready (link_rx_ready[4]),
    .link4_rx_last  (link_rx_last[4]),
    .link4_rx_data  (link_rx_data[4]),
    .link4_tx_valid (link_tx_valid[4]),
    .link4_tx_ready (link_tx_ready[4]),
    .link4_tx_last  (link_tx_last[4]),
    .link4_tx_data  (link_tx_data[4]),
    .link5_rx_valid (link_rx_valid[5]),
    .link5_rx_ready (link_rx_ready[5]),
    .link5_rx_last  (link_rx_last[5]),
    .link5_rx_data  (link_rx_data[5]),
    .link5_tx_valid (link_tx_valid[5]),
    .link5_tx_ready (link_tx_ready[5]),
    .link5_tx_last  (link_tx_last[5]),
    .link5_tx_data  (link_tx_data[5]),
    .link6_rx_valid (link_rx_valid[6]),
    .link6_rx_ready (link_rx_ready[6]),
    .link6_rx_last  (link_rx_last[6]),
    .link6_rx_data  (link_rx_data[6]),
    .link6_tx_valid (link_tx_valid[6]),
    .link6_tx_ready (link_tx_ready[6]),
    .link6_tx_last  (link_tx_last[6]),
    .link6_tx_data  (link_tx_data[6]),
    .link7_rx_valid (link_rx_valid[7]),
    .link7_rx_ready (link_rx_ready[7]),
    .link7_rx_last  (link_rx_last[7]),
    .link7_rx_data  (link_rx_data[7]),
    .link7_tx_valid (link_tx_valid[7]),
    .link7_tx_ready (link_tx_ready[7]),
    .link7_tx_last  (link_tx_last[7]),
    .link7_tx_data  (link_tx_data[7]),
    .so0_tx_valid   (so_tx_valid[0]),
    .so0_tx_last    (so_tx_last[0]),
    .so0_tx_data    (so_tx_data[0]),
    .so0_tx_credit  (so_tx_credit[0]),
    .so0_rx_valid   (so_rx_valid[0]),
    .so0_rx_last    (so_rx_last[0]),
    .so0_rx_data    (so_rx_data[0]),
    .so0_rx_credit  (so_rx_credit[0]),
    .so0_up         (so_up[0]),
    .so0_peer_up    (so_peer_up[0]),
    .so1_tx_valid   (so_tx_valid[1]),
    .so1_tx_last    (so_tx_last[1]),
    .so1_tx_data    (so_tx_data[1]),
    .so1_tx_credit  (so_tx_credit[1]),
    .so1_rx_valid   (so_rx_valid[1]),
    .so1_rx_last    (so_rx_last[1]),
    .so1_rx_data    (so_rx_data[1]),
    .so1_rx_credit  (so_rx_credit[1]),
    .so1_up         (so_up[1]),
    .so1_peer_up    (so_peer_up[1]),
    .ft_in          (ft_in),
    .ft_out         (ft_out),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Skid buffer occupancy
  // ==========================================================================
  // This monitor reads the bank skid counts inside the slices, so it is
  // compiled only with AGE_SKID_MONITOR defined. The bench that the sign-off
  // runs, on the RTL and on netlists, must keep to the ports.
`ifdef AGE_SKID_MONITOR
  wire [3:0] ingress_skid_count  [RINGS];
  wire [3:0] crossbar_skid_count [RINGS];
  wire [3:0] egress_skid_count   [RINGS];

  assign ingress_skid_count[0]  = dut.u_slice0.u_staging_bank.u_ingress_skid.count;
  assign crossbar_skid_count[0] = dut.u_slice0.u_staging_bank.u_remote_skid.count;
  assign egress_skid_count[0]   = dut.u_slice0.u_staging_bank.u_egress_skid.count;
  assign ingress_skid_count[1]  = dut.u_slice1.u_staging_bank.u_ingress_skid.count;
  assign crossbar_skid_count[1] = dut.u_slice1.u_staging_bank.u_remote_skid.count;
  assign egress_skid_count[1]   = dut.u_slice1.u_staging_bank.u_egress_skid.count;
  assign ingress_skid_count[2]  = dut.u_slice2.u_staging_bank.u_ingress_skid.count;
  assign crossbar_skid_count[2] = dut.u_slice2.u_staging_bank.u_remote_skid.count;
  assign egress_skid_count[2]   = dut.u_slice2.u_staging_bank.u_egress_skid.count;
  assign ingress_skid_count[3]  = dut.u_slice3.u_staging_bank.u_ingress_skid.count;
  assign crossbar_skid_count[3] = dut.u_slice3.u_staging_bank.u_remote_skid.count;
  assign egress_skid_count[3]   = dut.u_slice3.u_staging_bank.u_egress_skid.count;
  assign ingress_skid_count[4]  = dut.u_slice4.u_staging_bank.u_ingress_skid.count;
  assign crossbar_skid_count[4] = dut.u_slice4.u_staging_bank.u_remote_skid.count;
  assign egress_skid_count[4]   = dut.u_slice4.u_staging_bank.u_egress_skid.count;
  assign ingress_skid_count[5]  = dut.u_slice5.u_staging_bank.u_ingress_skid.count;
  assign crossbar_skid_count[5] = dut.u_slice5.u_staging_bank.u_remote_skid.count;
  assign egress_skid_count[5]   = dut.u_slice5.u_staging_bank.u_egress_skid.count;
  assign ingress_skid_count[6]  = dut.u_slice6.u_staging_bank.u_ingress_skid.count;
  assign crossbar_skid_count[6] = dut.u_slice6.u_staging_bank.u_remote_skid.count;
  assign egress_skid_count[6]   = dut.u_slice6.u_staging_bank.u_egress_skid.count;
  assign ingress_skid_count[7]  = dut.u_slice7.u_staging_bank.u_ingress_skid.count;
  assign crossbar_skid_count[7] = dut.u_slice7.u_staging_bank.u_remote_skid.count;
  assign egress_skid_count[7]   = dut.u_slice7.u_staging_bank.u_egress_skid.count;

  int ingress_skid_peak  = 0;
  int crossbar_skid_peak = 0;
  int egress_skid_peak   = 0;

  // Counts are taken only while the link reset is released. The minimum
  // reset length clears them, and a random start state is no peak.
  always @(posedge clk_link) begin
    if (rst_link_n === 1'b1) begin
      for (int j = 0; j < RINGS; j++) begin
        if (ingress_skid_count[j] > ingress_skid_peak)   ingress_skid_peak  = ingress_skid_count[j];
        if (crossbar_skid_count[j] > crossbar_skid_peak) crossbar_skid_peak = crossbar_skid_count[j];
        if (egress_skid_count[j] > egress_skid_peak)     egress_skid_peak   = egress_skid_count[j];
      end
    end
  end
`endif

  // ==========================================================================
  // Errors, random numbers and the end of the run
  // ==========================================================================
  int          error_count = 0;
  string       test_name = "workload";
  bit [63:0]   seed = 64'd1;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endfunction

  // Each function ends in one return of a local result. Verilator 5.046
  // returned 0 from these functions when they were called in a loop and
  // returned early or returned an expression of the inout state, which
  // left every random choice of the two-state runs at its first value.
  function automatic bit [63:0] random_step(bit [63:0] state);
    bit [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic int unsigned random_next(inout bit [63:0] state);
    int unsigned value;
    state = random_step(state);
    value = state[31:0] ^ state[63:32];
    return value;
  endfunction

  function automatic bit random_percent(inout bit [63:0] state, input int percent);
    bit          chosen;
    int unsigned value;
    state  = random_step(state);
    value  = state[31:0] ^ state[63:32];
    chosen = (value % 100) < percent;
    if (percent >= 100) chosen = 1'b1;
    if (percent <= 0) chosen = 1'b0;
    return chosen;
  endfunction

  function automatic int random_range(inout bit [63:0] state, input int low, input int high);
    int          chosen;
    int unsigned value;
    state  = random_step(state);
    value  = state[31:0] ^ state[63:32];
    chosen = low + int'(value % (high - low + 1));
    return chosen;
  endfunction

  task automatic finish_bench();
`ifdef AGE_SKID_MONITOR
    $display("SKID PEAK ingress_write %0d crossbar_write %0d egress_read %0d",
             ingress_skid_peak, crossbar_skid_peak, egress_skid_peak);
`endif
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  always @(posedge clk_link) begin
    if (error_count > 200) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  end

  // Watchdog
  real watchdog_us = 400.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    finish_bench();
  end

  // ==========================================================================
  // Reference model and checking state
  // ==========================================================================
  age_ref_model model = new();
  int           operation_number = 0;

  bit           checks_on = 1'b0;
  bit           op_cut_expected = 1'b0;
  bit           op_cut_either = 1'b0;
  longint       progress_cycle = 0;
  bit           xcheck_on = 1'b0;
  bit           ahb_checks_on = 1'b0;
  bit           hold_check_on = 1'b1;
  bit           egress_active = 1'b0;
  bit           sends_active = 1'b0;

  localparam int MODE_QUIET     = 0;
  localparam int MODE_OPERATION = 1;
  localparam int MODE_JUNK      = 2;
  localparam int MODE_FINISH    = 3;

  localparam int FAULT_NONE      = 0;
  localparam int FAULT_EARLY     = 1;
  localparam int FAULT_MISSING   = 2;
  localparam int FAULT_NO_CREDIT = 3;

  // Synchronize the test thread to a falling clk_link edge before it
  // changes state that the link-side drivers read on the rising edge.
  task automatic sync_link();
    @(negedge clk_link);
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge clk_link);
    @(negedge clk_link);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  // ==========================================================================
  // Link ingress: the upstream station of every ring
  // ==========================================================================
  int          ingress_mode        [RINGS];
  int          ingress_index       [RINGS];
  int          ingress_limit       [RINGS];
  int          ingress_fault_index [RINGS];
  int          ingress_fault_kind  [RINGS];
  int          junk_left           [RINGS];
  int          junk_index          [RINGS];
  longint      ingress_block_time  [RINGS][$];
  longint      ingress_block_end   [RINGS][$];
  bit [63:0]   ingress_random      [RINGS];
  int          ingress_valid_percent = 100;
  bit          ingress_stall_watch   = 1'b0;
  int          ingress_stalls        [RINGS];

  function automatic logic [255:0] junk_beat(int ring, int index);
    beat_tag_t tag;
    tag.remote    = 1'b0;
    tag.source    = 4'(ring);
    tag.block     = 16'hFFFF;
    tag.shard     = 3'((index / SHARD_BEATS) % BLOCK_SHARDS);
    tag.beat      = 5'(index % SHARD_BEATS);
    tag.operation = 8'hEE;
    return beat_data(tag);
  endfunction

  initial begin
    for (int j = 0; j < RINGS; j++) begin
      link_rx_valid[j]       = 1'b0;
      link_rx_last[j]        = 1'b0;
      link_rx_data[j]        = '0;
      ingress_mode[j]        = MODE_QUIET;
      ingress_index[j]       = 0;
      ingress_limit[j]       = 0;
      ingress_fault_index[j] = -1;
      ingress_fault_kind[j]  = FAULT_NONE;
      junk_left[j]           = 0;
      junk_index[j]          = 0;
      ingress_random[j]      = 64'h9E37_79B9_7F4A_7C15 ^ (64'(j + 1) << 32);
    end
  end

  always @(posedge clk_link) begin
    for (int j = 0; j < RINGS; j++) begin
      bit           offer;
      logic [255:0] data;
      bit           last;

      // stalls inside a block while the watch is on
      if (ingress_stall_watch && (ingress_mode[j] == MODE_OPERATION) && link_rx_valid[j]
          && (link_rx_ready[j] !== 1'b1) && (ingress_index[j] % BLOCK_BEATS >= SHARD_BEATS)
          && (ingress_index[j] % BLOCK_BEATS < BLOCK_BEATS - SHARD_BEATS)) begin
        ingress_stalls[j]++;
      end

      // accepted beat
      if (link_rx_valid[j] && (link_rx_ready[j] === 1'b1)) begin
        progress_cycle = link_cycle;
        case (ingress_mode[j])
          MODE_OPERATION, MODE_FINISH: begin
            if (ingress_index[j] % BLOCK_BEATS == 0) ingress_block_time[j].push_back(link_cycle);
            if (ingress_index[j] % BLOCK_BEATS == BLOCK_BEATS - 1) ingress_block_end[j].push_back(link_cycle);
            pool_accept(j, ingress_index[j]);
            // After an early last the neighbour's next beats end exactly
            // where the shard would have ended, so an engine that missed
            // the early last sees a well-formed shard and no error.
            if (ingress_index[j] == ingress_fault_index[j]) begin
              ingress_mode[j]        = MODE_JUNK;
              junk_index[j]          = 0;
              if (ingress_fault_kind[j] == FAULT_EARLY) junk_index[j] = ingress_index[j] % SHARD_BEATS + 1;
              junk_left[j]           = 2 * SHARD_BEATS - junk_index[j];
              ingress_fault_index[j] = -1;
            end
            ingress_index[j]++;
            if ((ingress_mode[j] == MODE_FINISH) && (ingress_index[j] % SHARD_BEATS == 0)) begin
              ingress_mode[j] = MODE_QUIET;
            end
          end
          MODE_JUNK: begin
            junk_index[j]++;
            if (junk_left[j] > 0) junk_left[j]--;
            if (junk_left[j] == 0) ingress_mode[j] = MODE_QUIET;
          end
          default: begin
          end
        endcase
      end

      // next beat; a quiet station withdraws a beat it was offering, as a
      // neighbour does when it is flushed with the rest of the ring
      if (!link_rx_valid[j] || (link_rx_ready[j] === 1'b1) || (ingress_mode[j] == MODE_QUIET)) begin
        offer = 1'b0;
        data  = link_rx_data[j];
        last  = 1'b0;
        case (ingress_mode[j])
          MODE_OPERATION: begin
            if ((ingress_index[j] < ingress_limit[j])
                && random_percent(ingress_random[j], ingress_valid_percent)) begin
              offer = 1'b1;
              data  = model.ingress_beat(j, ingress_index[j]);
              last  = (ingress_index[j] % SHARD_BEATS == SHARD_BEATS - 1);
              if (ingress_index[j] == ingress_fault_index[j]) begin
                last = (ingress_fault_kind[j] == FAULT_EARLY);
              end
            end
          end
          MODE_FINISH: begin
            offer = 1'b1;
            data  = model.ingress_beat(j, ingress_index[j]);
            last  = (ingress_index[j] % SHARD_BEATS == SHARD_BEATS - 1);
          end
          MODE_JUNK: begin
            if (random_percent(ingress_random[j], ingress_valid_percent)) begin
              offer = 1'b1;
              data  = junk_beat(j, junk_index[j]);
              last  = (junk_index[j] % SHARD_BEATS == SHARD_BEATS - 1);
            end
          end
          default: begin
          end
        endcase
        link_rx_valid[j] <= offer;
        link_rx_data[j]  <= data;
        link_rx_last[j]  <= last;
      end
    end
  end

  function automatic bit ingress_quiet();
    for (int j = 0; j < RINGS; j++) begin
      if (link_rx_valid[j]) return 1'b0;
      if ((ingress_mode[j] == MODE_OPERATION) && (ingress_index[j] >= ingress_limit[j])) continue;
      if (ingress_mode[j] != MODE_QUIET) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Segment pool as seen from the ports
  // ==========================================================================
  // A phase-1 shard holds a segment from its first ingress beat until its
  // forward has left and its send has passed beat 31, whichever is needed.
  int          pool_need [RINGS][int];
  longint      ingress_shard_end [RINGS][int];
  int          pool_used [RINGS];
  int          pool_used_max = 0;

  function automatic void pool_release(int ring, int shard_number);
    if (pool_need[ring].exists(shard_number)) begin
      pool_need[ring][shard_number]--;
      if (pool_need[ring][shard_number] <= 0) begin
        pool_need[ring].delete(shard_number);
        pool_used[ring]--;
      end
    end
  endfunction

  function automatic void pool_accept(int ring, int index);
    int shard_number;
    int block;
    int shard;
    int need;
    shard_number = index / SHARD_BEATS;
    block        = shard_number / BLOCK_SHARDS;
    shard        = shard_number % BLOCK_SHARDS;
    if (index % SHARD_BEATS == 0) begin
      need = int'(model.cfg.fwd_mask[shard]) + int'(model.cfg.block_sent(ring, block));
      pool_need[ring][shard_number] = need + 1;
      pool_used[ring]++;
      if (pool_used[ring] > pool_used_max) pool_used_max = pool_used[ring];
    end
    if (index % SHARD_BEATS == SHARD_BEATS - 1) begin
      pool_release(ring, shard_number);
      ingress_shard_end[ring][shard_number] = link_cycle;
    end
  endfunction

  // ==========================================================================
  // Link egress: the downstream station of every ring
  // ==========================================================================
  int           egress_shard        [RINGS];
  int           egress_beat         [RINGS];
  int           egress_count        [RINGS];
  int           egress_remote       [RINGS];
  int           egress_errors       [RINGS];
  longint       egress_block_time   [RINGS][$];
  longint       egress_hold_until   [RINGS];
  bit           egress_stalled      [RINGS];
  logic [256:0] egress_stalled_beat [RINGS];
  bit [63:0]    egress_random       [RINGS];
  int           egress_ready_percent = 100;
  bit           egress_started      [RINGS];
  bit           egress_valid_before [RINGS];
  longint       egress_rise         [RINGS][int];

  // A forwarded shard that finds its egress empty can leave 18 cycles after
  // its last ingress beat, or later where other bank accesses meet it
  // (interface specification, section 7.3). The first shard of an
  // operation always finds the egress empty, but the next shard's ingress
  // write may hold its egress read back, so there the figure is a lower
  // bound.
  localparam int EGRESS_START_CYCLES = 18;

  initial begin
    for (int j = 0; j < RINGS; j++) begin
      link_tx_ready[j]       = 1'b0;
      egress_shard[j]        = 0;
      egress_beat[j]         = 0;
      egress_count[j]        = 0;
      egress_remote[j]       = 0;
      egress_errors[j]       = 0;
      egress_hold_until[j]   = 0;
      egress_stalled[j]      = 1'b0;
      egress_stalled_beat[j] = '0;
      egress_started[j]      = 1'b0;
      egress_valid_before[j] = 1'b0;
      egress_random[j]       = 64'hD1B5_4A32_D192_ED03 ^ (64'(j + 1) << 40);
    end
  end

  function automatic void egress_take(int ring, logic last, logic [255:0] data);
    logic [255:0] expected;
    shard_id_t    id;
    int           shard_number;

    if (!egress_active) begin
      if (egress_errors[ring] < 3) begin
        fail($sformatf("link %0d egress beat while none is expected: %s", ring, beat_text(data)));
      end
      egress_errors[ring]++;
      return;
    end
    if (egress_shard[ring] >= model.egress[ring].size()) begin
      if (egress_errors[ring] < 3) begin
        fail($sformatf("link %0d egress beat after the last expected shard: %s", ring, beat_text(data)));
      end
      egress_errors[ring]++;
      return;
    end

    expected = model.egress_beat(ring, egress_shard[ring], egress_beat[ring]);
    if ((data !== expected) || (last !== (egress_beat[ring] == SHARD_BEATS - 1))) begin
      if (egress_errors[ring] < 3) begin
        fail($sformatf("link %0d egress shard %0d beat %0d: got %s last %0b, expected %s",
                       ring, egress_shard[ring], egress_beat[ring], beat_text(data), last,
                       beat_text(expected)));
      end
      egress_errors[ring]++;
    end

    if (egress_count[ring] % BLOCK_BEATS == 0) egress_block_time[ring].push_back(link_cycle);
    egress_count[ring]++;
    egress_beat[ring]++;
    if (egress_beat[ring] == SHARD_BEATS) begin
      id = model.egress[ring][egress_shard[ring]];
      egress_beat[ring] = 0;
      egress_shard[ring]++;
      if (id.remote) begin
        egress_remote[ring]++;
      end else begin
        shard_number = int'(id.block) * BLOCK_SHARDS + int'(id.shard);
        pool_release(ring, shard_number);
      end
    end
  endfunction

  function automatic void egress_check_start(int ring);
    shard_id_t id;
    int        shard_number;
    longint    delay;
    egress_started[ring] = 1'b1;
    if ((egress_shard[ring] == 0) && (egress_beat[ring] == 0) && (model.egress[ring].size() > 0)) begin
      id           = model.egress[ring][0];
      shard_number = int'(id.block) * BLOCK_SHARDS + int'(id.shard);
      if (!id.remote && ingress_shard_end[ring].exists(shard_number)) begin
        delay = link_cycle - ingress_shard_end[ring][shard_number];
        $display("[%0t] link %0d first egress %0d cycles after its last ingress beat", $time, ring, delay);
        if (delay < EGRESS_START_CYCLES) begin
          fail($sformatf("link %0d started its first shard %0d cycles after its last ingress beat, expected %0d or more",
                         ring, delay, EGRESS_START_CYCLES));
        end
      end
    end
  endfunction

  always @(posedge clk_link) begin
    for (int j = 0; j < RINGS; j++) begin
      if (checks_on && egress_active && !egress_started[j] && (link_tx_valid[j] === 1'b1)
          && !egress_valid_before[j]) begin
        egress_check_start(j);
      end
      // cycle in which a shard's first beat reached an empty egress
      if ((link_tx_valid[j] === 1'b1) && !egress_valid_before[j] && (egress_beat[j] == 0)) begin
        egress_rise[j][egress_shard[j]] = link_cycle;
      end
      egress_valid_before[j] = (link_tx_valid[j] === 1'b1);
      if (checks_on && hold_check_on && egress_stalled[j] && (rst_link_n === 1'b1)) begin
        if ((link_tx_valid[j] !== 1'b1) || ({link_tx_last[j], link_tx_data[j]} !== egress_stalled_beat[j])) begin
          fail($sformatf("link %0d egress changed while tx_ready was 0", j));
        end
      end
      if (checks_on && (link_tx_valid[j] === 1'b1) && link_tx_ready[j]) begin
        progress_cycle = link_cycle;
        egress_take(j, link_tx_last[j], link_tx_data[j]);
      end
      egress_stalled[j]      = (link_tx_valid[j] === 1'b1) && !link_tx_ready[j];
      egress_stalled_beat[j] = {link_tx_last[j], link_tx_data[j]};
      link_tx_ready[j] <= (link_cycle >= egress_hold_until[j])
                          && random_percent(egress_random[j], egress_ready_percent);
    end
  end

  function automatic bit egress_complete();
    for (int j = 0; j < RINGS; j++) begin
      if ((egress_shard[j] != model.egress[j].size()) || (egress_beat[j] != 0)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Scale-out peer: a second engine on each port
  // ==========================================================================
  // receive side, beats that the engine sends
  int          peer_rx_alive        [PORTS];
  int          peer_rx_outstanding  [PORTS];
  int          peer_rx_buffer       [PORTS];
  int          peer_rx_pending      [PORTS];
  longint      peer_rx_stall_until  [PORTS];
  int          peer_rx_beat         [PORTS];
  int          peer_rx_ring         [PORTS];
  int          peer_rx_block        [PORTS];
  int          peer_rx_errors       [PORTS];
  int          peer_blocks_received [PORTS];
  int          peer_send_next       [RINGS];
  int          peer_down_age        [PORTS];
  int          peer_rx_drain_percent = 100;
  bit          peer_credit_script   [PORTS];
  bit          peer_script_bits     [PORTS][$];
  int          peer_credit_delay    [PORTS];
  longint      peer_credit_due      [PORTS][$];

  // send side, remote blocks that the engine receives
  int          peer_tx_credit       [PORTS];
  int          peer_tx_position     [PORTS];
  int          peer_tx_beat         [PORTS];
  bit          peer_tx_enable       [PORTS];
  longint      peer_tx_delay        [PORTS];
  int          peer_tx_fault        [PORTS];
  int          peer_tx_stop_after   [PORTS];
  int          peer_tx_beats_up     [PORTS];
  int          peer_tx_credits_up   [PORTS];
  int          peer_tx_percent = 100;
  longint      peer_tx_start = 0;
  int          peer_tx_interval = 256;
  int          so_buffer_max = 0;
  bit [63:0]   peer_random          [PORTS];

  // send side, a block that no operation expects
  int          peer_loose_left      [PORTS];
  int          peer_loose_beat      [PORTS];
  int          peer_loose_block     [PORTS];
  int          peer_loose_every     [PORTS];
  int          peer_loose_early     [PORTS];
  int          peer_loose_sent      [PORTS];
  longint      peer_loose_fault_cycle [PORTS];

  // credits granted by the engine after a framing error of the peer
  int          credit_settle_cycles = 6;
  int          late_credits         [PORTS];

  // beat times of both directions, for rates
  bit          rate_watch = 1'b0;
  longint      send_times           [PORTS][$];
  longint      receive_times        [PORTS][$];

  localparam int RELEASE_ORDER_MARGIN = 24;

  // The peer sees the engine come up through its own input registers, so
  // its first credit follows both ups by a few cycles, as from a second
  // engine; a credit in the first cycle is not covered by the specification.
  localparam int PEER_GRANT_DELAY = 4;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      so_tx_credit[p]         = 1'b0;
      so_rx_valid[p]          = 1'b0;
      so_rx_last[p]           = 1'b0;
      so_rx_data[p]           = '0;
      so_peer_up[p]           = 1'b0;
      peer_rx_alive[p]        = 0;
      peer_rx_outstanding[p]  = 0;
      peer_rx_buffer[p]       = 0;
      peer_rx_pending[p]      = 0;
      peer_rx_stall_until[p]  = 0;
      peer_rx_beat[p]         = 0;
      peer_rx_ring[p]         = 0;
      peer_rx_block[p]        = 0;
      peer_rx_errors[p]       = 0;
      peer_blocks_received[p] = 0;
      peer_down_age[p]        = 0;
      peer_credit_script[p]   = 1'b0;
      peer_tx_credit[p]       = 0;
      peer_tx_position[p]     = 0;
      peer_tx_beat[p]         = 0;
      peer_tx_enable[p]       = 1'b0;
      peer_tx_delay[p]        = 0;
      peer_tx_fault[p]        = FAULT_NONE;
      peer_tx_stop_after[p]   = -1;
      peer_tx_beats_up[p]     = 0;
      peer_tx_credits_up[p]   = 0;
      peer_random[p]          = 64'hBF58_476D_1CE4_E5B9 ^ (64'(p + 1) << 48);
      peer_credit_delay[p]    = 0;
      peer_loose_left[p]      = 0;
      peer_loose_beat[p]      = 0;
      peer_loose_block[p]     = 0;
      peer_loose_every[p]     = 1;
      peer_loose_early[p]     = -1;
      peer_loose_sent[p]      = 0;
      peer_loose_fault_cycle[p] = -1;
      late_credits[p]         = 0;
    end
    for (int j = 0; j < RINGS; j++) peer_send_next[j] = 0;
  end

  // Beats of a block that no operation expects carry operation number 0xDD
  // and block numbers from 0xF000, so one that reaches an egress is named
  // in the error.
  function automatic logic [255:0] loose_beat(int port, int block, int index);
    beat_tag_t tag;
    tag.remote    = 1'b1;
    tag.source    = 4'(port);
    tag.block     = 16'hF000 | 16'(block);
    tag.shard     = 3'((index / SHARD_BEATS) % BLOCK_SHARDS);
    tag.beat      = 5'(index % SHARD_BEATS);
    tag.operation = 8'hDD;
    return beat_data(tag);
  endfunction

  function automatic void peer_error(int port, string message);
    if (peer_rx_errors[port] < 3) fail(message);
    peer_rx_errors[port]++;
  endfunction

  // Blocks of one ring leave in block order, and blocks of different rings
  // in the order in which their last ingress beats arrived.
  function automatic void peer_check_block_start(int port, logic [255:0] data);
    beat_tag_t tag;
    int        ring;
    int        block;
    longint    finished;
    tag  = beat_tag_of(data);
    ring = int'(tag.source);
    if (!sends_active || tag.remote || (ring >= RINGS)
        || (beat_data(tag) !== data) || (model.cfg.send_port(ring) != port)
        || (peer_send_next[ring] >= model.sends[ring].size())) begin
      peer_error(port, $sformatf("port %0d sent an unexpected block: %s", port, beat_text(data)));
      peer_rx_ring[port]  = ring % RINGS;
      peer_rx_block[port] = int'(tag.block);
      return;
    end
    block = model.sends[ring][peer_send_next[ring]];
    if (int'(tag.block) != block) begin
      peer_error(port, $sformatf("port %0d sent ring %0d block %0d, expected block %0d",
                                 port, ring, tag.block, block));
    end
    if (block < ingress_block_end[ring].size()) begin
      finished = ingress_block_end[ring][block];
      for (int i = 0; i < RINGS; i++) begin
        if ((i != ring) && (model.cfg.send_port(i) == port) && (peer_send_next[i] < model.sends[i].size())) begin
          int other;
          other = model.sends[i][peer_send_next[i]];
          if ((other < ingress_block_end[i].size())
              && (ingress_block_end[i][other] + RELEASE_ORDER_MARGIN < finished)) begin
            peer_error(port, $sformatf("port %0d sent ring %0d block %0d ahead of ring %0d block %0d, staged %0d cycles earlier",
                                       port, ring, block, i, other, finished - ingress_block_end[i][other]));
          end
        end
      end
    end
    peer_rx_ring[port]  = ring;
    peer_rx_block[port] = block;
  endfunction

  function automatic void peer_take(int port, logic last, logic [255:0] data);
    logic [255:0] expected;
    int           ring;
    if (peer_rx_beat[port] == 0) peer_check_block_start(port, data);
    ring     = peer_rx_ring[port];
    expected = model.send_beat(ring, peer_rx_block[port], peer_rx_beat[port]);
    if ((data !== expected) || (last !== (peer_rx_beat[port] % SHARD_BEATS == SHARD_BEATS - 1))) begin
      peer_error(port, $sformatf("port %0d send beat %0d: got %s last %0b, expected %s",
                                 port, peer_rx_beat[port], beat_text(data), last, beat_text(expected)));
    end
    if (peer_rx_beat[port] % SHARD_BEATS == SHARD_BEATS - 1) begin
      pool_release(ring, peer_rx_block[port] * BLOCK_SHARDS + peer_rx_beat[port] / SHARD_BEATS);
    end
    peer_rx_beat[port]++;
    if (peer_rx_beat[port] == BLOCK_BEATS) begin
      peer_rx_beat[port] = 0;
      peer_blocks_received[port]++;
      if (peer_send_next[ring] < model.sends[ring].size()) peer_send_next[ring]++;
    end
  endfunction

  always @(posedge clk_link) begin
    for (int p = 0; p < PORTS; p++) begin
      bit           alive;
      bit           send;
      logic [255:0] data;
      bit           last;
      bit           due;
      int           remote;
      int           estimate;

      alive = (so_up[p] === 1'b1) && so_peer_up[p];
      peer_down_age[p] = so_peer_up[p] ? 0 : peer_down_age[p] + 1;

      // receive side
      if (!alive) begin
        peer_rx_outstanding[p] = 0;
        peer_rx_pending[p]     = 0;
        peer_rx_buffer[p]      = 0;
        peer_rx_beat[p]        = 0;
        peer_rx_alive[p]       = 0;
        peer_credit_due[p].delete();
        so_tx_credit[p]       <= 1'b0;
        if (checks_on && (so_tx_valid[p] === 1'b1) && (peer_down_age[p] > 4)) begin
          fail($sformatf("port %0d sends while peer_up is 0", p));
        end
      end else begin
        if (peer_rx_alive[p] < PEER_GRANT_DELAY) begin
          peer_rx_alive[p]++;
          if (peer_rx_alive[p] == PEER_GRANT_DELAY) peer_rx_pending[p] += RECEIVE_BUFFER_BEATS;
        end
        if ((peer_rx_buffer[p] > 0) && (link_cycle >= peer_rx_stall_until[p])
            && random_percent(peer_random[p], peer_rx_drain_percent)) begin
          peer_rx_buffer[p]--;
          peer_rx_pending[p]++;
        end
        if (checks_on && (so_tx_valid[p] === 1'b1)) begin
          if (peer_rx_outstanding[p] <= 0) begin
            peer_error(p, $sformatf("port %0d sent a beat without a credit", p));
          end else begin
            peer_rx_outstanding[p]--;
          end
          if (peer_credit_delay[p] > 0) begin
            peer_credit_due[p].push_back(link_cycle + peer_credit_delay[p] - 1);
          end else if (!peer_credit_script[p]) begin
            peer_rx_buffer[p]++;
          end
          if (rate_watch) send_times[p].push_back(link_cycle);
          progress_cycle = link_cycle;
          peer_take(p, so_tx_last[p], so_tx_data[p]);
        end
        // A peer with a credit delay returns the credit of a beat that was
        // at tx_data in cycle c in cycle c + delay.
        while ((peer_credit_due[p].size() > 0) && (peer_credit_due[p][0] <= link_cycle)) begin
          void'(peer_credit_due[p].pop_front());
          peer_rx_pending[p]++;
        end
        // A scripted peer grants one credit in each cycle that its script
        // asks for, and takes the beats at once. Its usual credits wait
        // until the script ends.
        if (peer_credit_script[p]) begin
          bit grant;
          grant = (peer_script_bits[p].size() > 0) ? peer_script_bits[p].pop_front() : 1'b0;
          so_tx_credit[p] <= grant;
          if (grant) peer_rx_outstanding[p]++;
        end else if (peer_rx_pending[p] > 0) begin
          so_tx_credit[p]       <= 1'b1;
          peer_rx_pending[p]--;
          peer_rx_outstanding[p]++;
        end else begin
          so_tx_credit[p] <= 1'b0;
        end
      end

      // send side
      if (!alive) begin
        peer_tx_credit[p]     = 0;
        peer_tx_beats_up[p]   = 0;
        peer_tx_credits_up[p] = 0;
      end else if (so_rx_credit[p] === 1'b1) begin
        peer_tx_credit[p]++;
        peer_tx_credits_up[p]++;
        if (checks_on && (peer_tx_credit[p] > RECEIVE_BUFFER_BEATS)) begin
          fail($sformatf("port %0d holds %0d credits granted by the engine, more than its buffer",
                         p, peer_tx_credit[p]));
        end
        if ((peer_loose_fault_cycle[p] >= 0) && (link_cycle > peer_loose_fault_cycle[p] + credit_settle_cycles)) begin
          late_credits[p]++;
        end
      end

      send = 1'b0;
      data = so_rx_data[p];
      last = 1'b0;
      if (alive && peer_tx_enable[p] && (peer_tx_position[p] < model.remotes[p].size())
          && (peer_tx_stop_after[p] != 0)) begin
        remote = model.remotes[p][peer_tx_position[p]];
        due    = (peer_tx_beat[p] > 0)
                 || (link_cycle >= peer_tx_start + longint'(remote) * peer_tx_interval + peer_tx_delay[p]);
        if (due && ((peer_tx_credit[p] > 0) || (peer_tx_fault[p] == FAULT_NO_CREDIT))
            && random_percent(peer_random[p], peer_tx_percent)) begin
          send           = 1'b1;
          progress_cycle = link_cycle;
          data           = model.remote_beat(remote, peer_tx_beat[p]);
          last = (peer_tx_beat[p] % SHARD_BEATS == SHARD_BEATS - 1);
          if ((peer_tx_fault[p] == FAULT_EARLY) && (peer_tx_beat[p] == 10)) last = 1'b1;
          peer_tx_credit[p]--;
          peer_tx_beats_up[p]++;
          peer_tx_beat[p]++;
          if (peer_tx_beat[p] == BLOCK_BEATS) begin
            peer_tx_beat[p] = 0;
            peer_tx_position[p]++;
          end
          if (peer_tx_stop_after[p] > 0) peer_tx_stop_after[p]--;
        end
      end
      if (!send && alive && (peer_loose_left[p] > 0) && (peer_tx_credit[p] > 0)
          && (link_cycle % peer_loose_every[p] == 0)) begin
        send           = 1'b1;
        progress_cycle = link_cycle;
        data           = loose_beat(p, peer_loose_block[p], peer_loose_beat[p]);
        last           = (peer_loose_beat[p] % SHARD_BEATS == SHARD_BEATS - 1);
        if (peer_loose_beat[p] == peer_loose_early[p]) begin
          last = 1'b1;
          peer_loose_fault_cycle[p] = link_cycle;
        end
        peer_tx_credit[p]--;
        peer_tx_beats_up[p]++;
        peer_loose_beat[p]++;
        peer_loose_left[p]--;
        peer_loose_sent[p]++;
      end
      if (send && rate_watch) receive_times[p].push_back(link_cycle);
      so_rx_valid[p] <= send;
      so_rx_data[p]  <= data;
      so_rx_last[p]  <= last;

      // receive buffer of the engine, bounded from the credit count
      estimate = peer_tx_beats_up[p] - ((peer_tx_credits_up[p] > RECEIVE_BUFFER_BEATS)
                                        ? peer_tx_credits_up[p] - RECEIVE_BUFFER_BEATS : 0);
      if (alive && (estimate > so_buffer_max)) so_buffer_max = estimate;
    end
  end

  // ==========================================================================
  // Pass-through
  // ==========================================================================
  logic [511:0] ft_history [3];
  int           ft_filled = 0;
  bit [63:0]    ft_random;
  int           ft_checked = 0;
  int           ft_words = 0;
  logic [511:0] ft_seen_one = '0;
  logic [511:0] ft_seen_zero = '0;

  initial begin
    ft_in     = '0;
    ft_random = 64'h2545_F491_4F6C_DD1D;
  end

  // Walking one, walking zero, then random words
  always @(posedge clk_ft) begin
    logic [511:0] next;
    if (checks_on && (ft_filled >= 3)) begin
      if (ft_out !== ft_history[1]) begin
        fail($sformatf("ft_out differs from ft_in two edges earlier in bits %h", ft_out ^ ft_history[1]));
      end
      ft_seen_one  = ft_seen_one | ft_history[1];
      ft_seen_zero = ft_seen_zero | ~ft_history[1];
      ft_checked++;
    end
    ft_history[1] = ft_history[0];
    ft_history[0] = ft_in;
    if (ft_filled < 3) ft_filled++;
    if (!checks_on) begin
      next = '0;
    end else if (ft_words < 512) begin
      next = 512'(1) << ft_words;
    end else if (ft_words < 1024) begin
      next = ~(512'(1) << (ft_words - 512));
    end else begin
      for (int w = 0; w < 16; w++) begin
        ft_random         = random_step(ft_random);
        next[w*32 +: 32] = ft_random[31:0] ^ ft_random[63:32];
      end
    end
    if (checks_on) ft_words++;
    ft_in <= next;
  end

  // ==========================================================================
  // Link-domain reset: every transfer port must be closed
  // ==========================================================================
  // The bench keeps its own copy of the clk_link reset pipeline: two
  // synchronizer stages and the fan-out register for the top units, and the
  // pin register of each slice after them. A port is checked in every cycle
  // that follows an edge at which the logic driving it took the reset, from
  // the first such edge to the last, so the window follows the synchronized
  // reset and not the pin.
  localparam int TOP_RESET_DEPTH   = 3;
  localparam int SLICE_RESET_DEPTH = 4;

  logic [7:0] link_reset_history = '1;
  int         link_reset_edges   = 0;
  int         closed_cycles      = 0;
  int         closed_errors      = 0;

  always @(posedge clk_link) begin
    bit slice_in_reset;
    bit top_in_reset;
    slice_in_reset = (link_reset_edges >= 8) && !link_reset_history[SLICE_RESET_DEPTH];
    top_in_reset   = (link_reset_edges >= 8) && !link_reset_history[TOP_RESET_DEPTH];
    if (slice_in_reset || top_in_reset) closed_cycles++;
    if (slice_in_reset) begin
      for (int j = 0; j < RINGS; j++) begin
        if ((link_rx_ready[j] !== 1'b0) || (link_tx_valid[j] !== 1'b0)) begin
          if (closed_errors < 8) begin
            fail($sformatf("link %0d rx_ready %b tx_valid %b while its slice is in reset", j,
                           link_rx_ready[j], link_tx_valid[j]));
          end
          closed_errors++;
        end
      end
    end
    if (top_in_reset) begin
      for (int p = 0; p < PORTS; p++) begin
        if ((so_rx_credit[p] !== 1'b0) || (so_up[p] !== 1'b0) || (so_tx_valid[p] !== 1'b0)) begin
          if (closed_errors < 8) begin
            fail($sformatf("port %0d rx_credit %b up %b tx_valid %b while the link domain is in reset", p,
                           so_rx_credit[p], so_up[p], so_tx_valid[p]));
          end
          closed_errors++;
        end
      end
    end
    link_reset_history = {link_reset_history[6:0], (rst_link_n !== 1'b0)};
    if (link_reset_edges < 8) link_reset_edges++;
  end

  // ==========================================================================
  // Four-state check of the control outputs
  // ==========================================================================
  int xcheck_samples = 0;

  always @(posedge clk_link) begin
    if (xcheck_on) begin
      xcheck_samples++;
      for (int j = 0; j < RINGS; j++) begin
        if ($isunknown({link_rx_ready[j], link_tx_valid[j], link_tx_last[j]})) begin
          fail($sformatf("link %0d control output unknown: rx_ready %b tx_valid %b tx_last %b",
                         j, link_rx_ready[j], link_tx_valid[j], link_tx_last[j]));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown({so_tx_valid[p], so_tx_last[p], so_rx_credit[p], so_up[p]})) begin
          fail($sformatf("port %0d control output unknown: tx_valid %b tx_last %b rx_credit %b up %b",
                         p, so_tx_valid[p], so_tx_last[p], so_rx_credit[p], so_up[p]));
        end
      end
      if ($isunknown(scan_out)) fail($sformatf("scan_out unknown: %b", scan_out));
    end
  end

  always @(posedge clk_fab) begin
    if (xcheck_on && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      fail($sformatf("register port output unknown: hreadyout %b hresp %b hrdata %h",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  end

  // ==========================================================================
  // Register port: AHB-Lite manager
  // ==========================================================================
  typedef struct packed {
    bit          select;
    bit          write;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_request_t;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_CUT     = 2;
  localparam int RESP_TIMEOUT = 3;
  localparam int AHB_WAIT_LIMIT = 100;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  ahb_request_t ahb_requests [$];
  logic [31:0]  ahb_result_data [$];
  int           ahb_result_resp [$];
  int           ahb_result_waits [$];

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = SIZE_WORD;
    ahb_hwdata = '0;
  end

  function automatic string response_text(int response);
    case (response)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_CUT:   return "cut by reset";
      default:    return "timeout";
    endcase
  endfunction

  task automatic ahb_drive_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
    ahb_hwrite <= 1'b0;
  endtask

  task automatic ahb_drive_address(ahb_request_t request);
    ahb_hsel   <= request.select;
    ahb_htrans <= request.trans;
    ahb_hwrite <= request.write;
    ahb_hsize  <= request.size;
    ahb_haddr  <= request.address;
  endtask

  // The manager is one clocked process that also drives the fabric reset,
  // so a transfer and a reset edge never race. Callers post their requests
  // on a falling clk_fab edge and wait for the manager to finish them.
  int  ahb_jobs_posted   = 0;
  int  ahb_jobs_done     = 0;
  bit  ahb_active        = 1'b0;
  int  ahb_count         = 0;
  int  ahb_issued        = 0;
  int  ahb_data_index    = 0;
  int  ahb_waits         = 0;
  bit  ahb_data_phase    = 1'b0;
  bit  ahb_address_phase = 1'b0;
  bit  fab_reset_request = 1'b0;
  int  fab_reset_length  = FAB_RESET_FAB_CYCLES;
  int  fab_reset_left    = 0;

  // Each caller waits for its own job, and copies the results on the edge
  // that ends it, before the next job may start.
  task automatic ahb_run();
    int job;
    @(negedge clk_fab);
    ahb_jobs_posted++;
    job = ahb_jobs_posted;
    wait (ahb_jobs_done >= job);
  endtask

  task automatic ahb_finish_job();
    ahb_active        = 1'b0;
    ahb_data_phase    = 1'b0;
    ahb_address_phase = 1'b0;
    ahb_jobs_done++;
  endtask

  always @(posedge clk_fab) begin
    bit in_reset;
    bit release_now;
    bit ready;
    bit was_active;

    // fabric reset, asserted and released on a clk_fab edge
    in_reset    = (ahb_hresetn !== 1'b1);
    release_now = 1'b0;
    if (fab_reset_request) begin
      fab_reset_request = 1'b0;
      fab_reset_left    = fab_reset_length;
      ahb_hresetn      <= 1'b0;
    end else if (fab_reset_left > 0) begin
      fab_reset_left--;
      if (fab_reset_left == 0) begin
        ahb_hresetn <= 1'b1;
        release_now  = 1'b1;
      end
    end

    // a transfer in progress ends when the reset is sampled
    was_active = ahb_active;
    if (ahb_active && in_reset) begin
      ahb_drive_idle();
      ahb_finish_job();
    end else if (ahb_active) begin
      ready = (ahb_hreadyout === 1'b1);
      if (ahb_data_phase) begin
        if (ready) begin
          ahb_result_data[ahb_data_index]  = ahb_hrdata;
          ahb_result_resp[ahb_data_index]  = (ahb_hresp === 1'b0) ? RESP_OKAY : RESP_ERROR;
          ahb_result_waits[ahb_data_index] = ahb_waits;
          ahb_data_phase = 1'b0;
          ahb_waits      = 0;
        end else begin
          ahb_waits++;
          if (ahb_waits > AHB_WAIT_LIMIT) begin
            ahb_result_resp[ahb_data_index] = RESP_TIMEOUT;
            fail($sformatf("register access to 0x%03h not answered in %0d cycles",
                           ahb_requests[ahb_data_index].address, AHB_WAIT_LIMIT));
            ahb_drive_idle();
            ahb_finish_job();
          end
        end
      end
      if (ahb_active && ready) begin
        if (ahb_address_phase) begin
          ahb_data_phase    = 1'b1;
          ahb_data_index    = ahb_issued - 1;
          ahb_address_phase = 1'b0;
          ahb_hwdata       <= ahb_requests[ahb_data_index].data;
        end
        if (ahb_issued < ahb_count) begin
          ahb_drive_address(ahb_requests[ahb_issued]);
          ahb_issued++;
          ahb_address_phase = 1'b1;
        end else begin
          ahb_drive_idle();
        end
      end
      if (ahb_active && !ahb_data_phase && !ahb_address_phase && (ahb_issued == ahb_count)) begin
        ahb_finish_job();
      end
    end

    // A job posted during the reset starts at the release edge, so its
    // address phase is in the first cycle after the reset.
    if (!was_active && (ahb_jobs_posted != ahb_jobs_done) && (!in_reset || release_now)) begin
      ahb_count = ahb_requests.size();
      ahb_result_data.delete();
      ahb_result_resp.delete();
      ahb_result_waits.delete();
      for (int i = 0; i < ahb_count; i++) begin
        ahb_result_data.push_back('0);
        ahb_result_resp.push_back(RESP_CUT);
        ahb_result_waits.push_back(0);
      end
      ahb_drive_address(ahb_requests[0]);
      ahb_issued        = 1;
      ahb_address_phase = 1'b1;
      ahb_data_phase    = 1'b0;
      ahb_waits         = 0;
      ahb_active        = 1'b1;
    end
  end

  // Protocol of the subordinate: zero-wait OKAY with no transfer, and an
  // ERROR response over two cycles.
  bit ahb_monitor_pending = 1'b0;
  bit ahb_monitor_error   = 1'b0;

  always @(posedge clk_fab) begin
    if (ahb_hresetn !== 1'b1) begin
      ahb_monitor_pending = 1'b0;
      ahb_monitor_error   = 1'b0;
    end else if (ahb_checks_on) begin
      if (ahb_monitor_error) begin
        if ((ahb_hreadyout !== 1'b1) || (ahb_hresp !== 1'b1)) begin
          fail("ERROR response of the register port not held for its second cycle");
        end
        ahb_monitor_error = 1'b0;
      end else if (!ahb_monitor_pending) begin
        if ((ahb_hreadyout !== 1'b1) || (ahb_hresp !== 1'b0)) begin
          fail($sformatf("register port hreadyout %b hresp %b with no transfer", ahb_hreadyout, ahb_hresp));
        end
      end else if ((ahb_hreadyout === 1'b0) && (ahb_hresp === 1'b1)) begin
        ahb_monitor_error = 1'b1;
      end
      if (ahb_hreadyout === 1'b1) begin
        ahb_monitor_pending = ahb_hsel && ahb_htrans[1];
      end
    end
  end

`ifdef AGE_CROSSING_MONITOR
  // ==========================================================================
  // Register handshake fields across the clock crossing
  // ==========================================================================
  // This part reads and forces nets inside the design. Only the project's
  // own runs build it, because the bench that sign-off runs must keep to
  // the ports.
  localparam bit CROSSING_MONITOR = 1'b1;

  bit          crossing_watch     = 1'b0;
  int          crossing_faults    = 0;
  int          field_faults       = 0;
  int          answer_faults      = 0;
  int          requests_seen      = 0;
  real         request_time       = -1.0;
  bit          request_open       = 1'b0;
  logic [36:0] request_held;
  bit          answer_open        = 1'b0;
  real         answer_time        = 0.0;
  logic [31:0] answer_held;
  bit          fab_side_reset     = 1'b0;
  bit          link_side_reset    = 1'b0;
  int          link_reset_fab_age = 100;

  function automatic logic [36:0] request_fields();
    return {dut.u_ahb.req_write, dut.u_ahb.req_index, dut.u_ahb.req_wdata};
  endfunction

  // the first three of each kind are printed, and all are counted
  function automatic void crossing_fault(bit answer, string message);
    if ((answer ? answer_faults : field_faults) < 3) fail(message);
    if (answer) answer_faults++;
    else field_faults++;
    crossing_faults++;
  endfunction

  // A toggle that falls while either reset holds the fabric side is
  // cleared, not flipped by a request. The fabric side holds the link reset
  // for two synchronizer stages after the pin rises, counted here with one
  // edge of margin.
  always @(posedge clk_fab) begin
    link_reset_fab_age = (rst_link_n !== 1'b1) ? 0 : link_reset_fab_age + 1;
    fab_side_reset     = (ahb_hresetn !== 1'b1) || (link_reset_fab_age <= 3);
  end

  always @(posedge clk_link) begin
    link_side_reset = (dut.u_regs.rst_n !== 1'b1) || (dut.u_regs.ahb_rst_n !== 1'b1);
    if (request_open && link_side_reset) request_open = 1'b0;
  end

  // request: the fields are taken 10 ps after the flip, so that a field
  // loaded on the flip's own edge counts as held
  always @(dut.u_ahb.req_toggle) begin
    if (crossing_watch && !((dut.u_ahb.req_toggle === 1'b0) && fab_side_reset)) begin
      answer_open  = 1'b0;
      request_open = 1'b1;
      request_time = $realtime;
      requests_seen++;
      #0.01;
      request_held = request_fields();
    end
  end

  always @(dut.u_ahb.req_index or dut.u_ahb.req_write or dut.u_ahb.req_wdata) begin
    if (crossing_watch && request_open && ($realtime > request_time + 0.005)
        && (request_fields() !== request_held)) begin
      crossing_fault(1'b0, $sformatf("request fields changed from %h to %h %0.3f ns after the request toggle, before the link side took the request",
                                     request_held, request_fields(), $realtime - request_time));
      request_open = 1'b0;
    end
  end

  // acknowledge: the read data must hold until the next request
  always @(dut.u_regs.ack_toggle) begin
    if (crossing_watch) begin
      request_open = 1'b0;
      if (!link_side_reset) begin
        answer_open = 1'b1;
        answer_time = $realtime;
        #0.01;
        answer_held = dut.u_regs.rdata;
      end
    end
  end

  always @(dut.u_regs.rdata) begin
    if (crossing_watch && answer_open && ($realtime > answer_time + 0.005) && (dut.u_regs.rdata !== answer_held)) begin
      crossing_fault(1'b1, $sformatf("u_regs.rdata changed from %h to %h %0.3f ns after the acknowledge, before the next request",
                                     answer_held, dut.u_regs.rdata, $realtime - answer_time));
      answer_open = 1'b0;
    end
  end

  // Wire delay between the domains: the link side sees req_write,
  // req_index[2] and req_wdata 900 ps after their clk_fab edge and the
  // other index bits 50 ps after it.
  wire        late_write;
  wire        late_index_slow;
  wire [3:0]  late_index_fast;
  wire [31:0] late_wdata;

  assign #0.9  late_write      = dut.u_ahb.req_write;
  assign #0.9  late_index_slow = dut.u_ahb.req_index[2];
  assign #0.05 late_index_fast = dut.u_ahb.req_index;
  assign #0.9  late_wdata      = dut.u_ahb.req_wdata;

  task automatic skew_request_fields(bit on);
    if (on) begin
      force dut.u_regs.req_write = late_write;
      force dut.u_regs.req_index = {late_index_fast[3], late_index_slow, late_index_fast[1:0]};
      force dut.u_regs.req_wdata = late_wdata;
    end else begin
      release dut.u_regs.req_write;
      release dut.u_regs.req_index;
      release dut.u_regs.req_wdata;
    end
  endtask
`else
  localparam bit CROSSING_MONITOR = 1'b0;

  bit          crossing_watch  = 1'b0;
  int          crossing_faults = 0;
  int          requests_seen   = 0;
  real         request_time    = -1.0;

  task automatic skew_request_fields(bit on);
  endtask
`endif

  // ==========================================================================
  // Register access tasks
  // ==========================================================================
  function automatic ahb_request_t request_of(bit write, logic [11:0] address, logic [31:0] data,
                                              logic [2:0] size = SIZE_WORD, logic [1:0] trans = TRANS_NONSEQ,
                                              bit select = 1'b1);
    ahb_request_t request;
    request.select  = select;
    request.write   = write;
    request.trans   = trans;
    request.size    = size;
    request.address = address;
    request.data    = data;
    return request;
  endfunction

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output int response, input logic [2:0] size = SIZE_WORD);
    ahb_requests.delete();
    ahb_requests.push_back(request_of(write, address, data, size));
    ahb_run();
    read_data = ahb_result_data[0];
    response  = ahb_result_resp[0];
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, output int response);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, response);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output int response);
    reg_access(1'b0, address, 32'h0, data, response);
  endtask

  task automatic reg_write_ok(logic [11:0] address, logic [31:0] data);
    int response;
    reg_write(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("write 0x%08h to 0x%03h: %s", data, address, response_text(response)));
    end
  endtask

  task automatic reg_read_ok(logic [11:0] address, output logic [31:0] data);
    int response;
    reg_read(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("read of 0x%03h: %s", address, response_text(response)));
    end
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_ok(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic wait_link_ready(int limit = 400);
    logic [31:0] data;
    int          response;
    for (int i = 0; i < limit; i += 4) begin
      reg_read(REG_FAB_STATUS, data, response);
      if ((response == RESP_OKAY) && (data[0] === 1'b1)) return;
      wait_fab(2);
    end
    fail($sformatf("FAB_STATUS.LINK_READY not set within %0d clk_fab cycles", limit));
  endtask

  // The first link-domain access after a reset is made in the cycle that
  // follows the FAB_STATUS read that first returns LINK_READY: an idle
  // transfer fills the read's data phase, and the access comes next. It
  // must be answered OKAY with the value given, and an access answered OKAY
  // before it must hold that value too. The reads go back to back in groups
  // of four such triples. Posted as the pin of the link reset rises, the
  // first read must not show LINK_READY, which returns only through both
  // synchronizers.
  localparam int POLL_GROUP = 4;

  task automatic first_access_after_ready(string when, logic [11:0] address, logic [31:0] expected,
                                          bit at_release = 1'b0, int limit = 50);
    for (int i = 0; i < limit; i++) begin
      ahb_requests.delete();
      for (int k = 0; k < POLL_GROUP; k++) begin
        ahb_requests.push_back(request_of(1'b0, REG_FAB_STATUS, 32'h0));
        ahb_requests.push_back(request_of(1'b0, REG_ID, 32'h0, SIZE_WORD, TRANS_IDLE));
        ahb_requests.push_back(request_of(1'b0, address, 32'h0));
      end
      ahb_run();
      for (int k = 0; k < POLL_GROUP; k++) begin
        if ((ahb_result_resp[3 * k] == RESP_OKAY) && (ahb_result_data[3 * k][0] === 1'b1)) begin
          if ((i == 0) && (k == 0) && at_release) begin
            fail($sformatf("%s: FAB_STATUS shows LINK_READY as rst_link_n rises", when));
          end
          if ((ahb_result_resp[3 * k + 2] != RESP_OKAY) || (ahb_result_data[3 * k + 2] !== expected)) begin
            fail($sformatf("%s: first access after LINK_READY, 0x%03h: %s 0x%08h, expected OKAY 0x%08h", when,
                           address, response_text(ahb_result_resp[3 * k + 2]), ahb_result_data[3 * k + 2],
                           expected));
          end
          return;
        end
        if ((ahb_result_resp[3 * k + 2] == RESP_OKAY) && (ahb_result_data[3 * k + 2] !== expected)) begin
          fail($sformatf("%s: access as LINK_READY rose, 0x%03h: OKAY 0x%08h, expected 0x%08h", when, address,
                         ahb_result_data[3 * k + 2], expected));
        end
      end
    end
    fail($sformatf("%s: FAB_STATUS.LINK_READY not set within %0d reads", when, limit * POLL_GROUP));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_ok(REG_STATUS, status);
  endtask

  // ==========================================================================
  // Operations
  // ==========================================================================
  task automatic program_operation(age_config c);
    reg_write_ok(REG_BLOCKS, 32'(c.blocks));
    reg_write_ok(REG_FWD_MASK, {24'h0, c.fwd_mask});
    reg_write_ok(REG_SEND, c.send_word());
    reg_write_ok(REG_REMOTE, c.remote_word());
  endtask

  // Clear every stream position for a new expected operation
  task automatic reset_streams();
    sync_link();
    for (int j = 0; j < RINGS; j++) begin
      egress_shard[j]   = 0;
      egress_beat[j]    = 0;
      egress_count[j]   = 0;
      egress_remote[j]  = 0;
      egress_errors[j]  = 0;
      peer_send_next[j] = 0;
      ingress_index[j]  = 0;
      ingress_limit[j]  = 0;
      ingress_fault_index[j] = -1;
      ingress_fault_kind[j]  = FAULT_NONE;
      ingress_block_time[j].delete();
      ingress_block_end[j].delete();
      egress_block_time[j].delete();
      pool_need[j].delete();
      pool_used[j] = 0;
      ingress_shard_end[j].delete();
      egress_rise[j].delete();
      egress_started[j] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      peer_rx_beat[p]         = 0;
      peer_blocks_received[p] = 0;
      peer_rx_errors[p]       = 0;
      peer_tx_position[p]     = 0;
      peer_tx_beat[p]         = 0;
      peer_tx_enable[p]       = 1'b0;
      peer_tx_fault[p]        = FAULT_NONE;
      peer_tx_stop_after[p]   = -1;
    end
  endtask

  task automatic begin_operation_body(age_config c, bit write_registers = 1'b1, bit start_ingress = 1'b1);
    if (!c.feasible()) fail($sformatf("bench chose an infeasible operation: %s", c.text()));
    if (write_registers) program_operation(c);
    operation_number++;
    $display("[%0t] operation %0d: %s", $time, operation_number, c.text());
    reset_streams();
    model.start(c, operation_number);
    egress_active = 1'b1;
    sends_active  = 1'b1;

    // arm on a rising edge of RX_ENABLE while the ring is quiet
    reg_write_ok(REG_CTRL, 32'h0);
    reg_write_ok(REG_CTRL, CTRL_RX_ENABLE);
    sync_link();
    if (start_ingress) begin
      for (int j = 0; j < RINGS; j++) begin
        ingress_limit[j] = model.ingress_total();
        ingress_mode[j]  = MODE_OPERATION;
      end
    end
    reg_write_ok(REG_CTRL, CTRL_RX_ENABLE | CTRL_START);
    sync_link();
    peer_tx_start = link_cycle;
    for (int p = 0; p < PORTS; p++) peer_tx_enable[p] = 1'b1;
  endtask

  function automatic string progress_text();
    string text;
    text = "";
    for (int j = 0; j < RINGS; j++) begin
      text = {text, $sformatf(" | link %0d in %0d/%0d out %0d/%0d shards", j, ingress_index[j],
                              ingress_limit[j], egress_shard[j], model.egress[j].size())};
    end
    for (int p = 0; p < PORTS; p++) begin
      text = {text, $sformatf(" | port %0d sent %0d/%0d remote %0d/%0d", p, peer_blocks_received[p],
                              model.sends_per_port[p], peer_tx_position[p], model.remotes[p].size())};
    end
    return text;
  endfunction

  // A hung operation fails once nothing has moved on any port for
  // STALL_CYCLES, so a failing run stays short.
  localparam int STALL_CYCLES = 3000;

  function automatic bit stalled();
    return link_cycle - progress_cycle > STALL_CYCLES;
  endfunction

  task automatic wait_status(logic [31:0] mask, int limit_fab, output logic [31:0] status);
    longint deadline;
    deadline = fab_cycle + limit_fab;
    status   = '0;
    progress_cycle = link_cycle;
    while ((fab_cycle < deadline) && !stalled()) begin
      read_status(status);
      if ((status & mask) != 0) return;
      wait_fab(24);
    end
    if (stalled()) fail($sformatf("no transfer on any port for %0d cycles", STALL_CYCLES));
  endtask

  task automatic finish_operation_body(int limit_fab = 40000);
    logic [31:0] status;
    logic [31:0] value;
    longint      deadline;

    wait_status(STATUS_DONE | STATUS_ABORTED, limit_fab, status);
    if (status & STATUS_ABORTED) begin
      fail($sformatf("operation %0d aborted: STATUS 0x%08h%s", operation_number, status, progress_text()));
    end else if (!(status & STATUS_DONE)) begin
      fail($sformatf("operation %0d not done: STATUS 0x%08h%s", operation_number, status, progress_text()));
    end else begin
      if (status & STATUS_BUSY) fail($sformatf("STATUS 0x%08h shows DONE and BUSY together", status));
      if (status[17:8] != 0) fail($sformatf("STATUS 0x%08h shows a framing error", status));
      for (int p = 0; p < PORTS; p++) begin
        if (peer_blocks_received[p] != model.sends_per_port[p]) begin
          fail($sformatf("DONE with port %0d having sent %0d of %0d blocks", p, peer_blocks_received[p],
                         model.sends_per_port[p]));
        end
      end
      for (int j = 0; j < RINGS; j++) begin
        if (egress_remote[j] != model.egress_remote_count[j]) begin
          fail($sformatf("DONE with link %0d having forwarded %0d of %0d phase-2 shards", j,
                         egress_remote[j], model.egress_remote_count[j]));
        end
      end
    end

    // the forwards that remain after DONE
    deadline = link_cycle + 20000;
    progress_cycle = link_cycle;
    while (!egress_complete() && (link_cycle < deadline) && !stalled()) wait_link(16);
    if (!egress_complete()) begin
      fail($sformatf("operation %0d egress incomplete%s", operation_number, progress_text()));
    end
    for (int j = 0; j < RINGS; j++) begin
      if (ingress_index[j] != ingress_limit[j]) begin
        fail($sformatf("link %0d took %0d of %0d ingress beats", j, ingress_index[j], ingress_limit[j]));
      end
    end
    reg_check(REG_RELEASED, 32'(model.released_total() & 16'hFFFF), "RELEASED at the end");
    reg_check(REG_SENT, 32'(model.sent_total() & 16'hFFFF), "SENT at the end");
    wait_link(32);
    sync_link();
    egress_active = 1'b0;
    sends_active  = 1'b0;
  endtask

  // Abort clean-up: the upstream stations and the peer stop, like engines
  // that were flushed together, and the ring is quiet before the next start.
  // Unless told otherwise, the peers then drop and raise their ups.
  task automatic quiesce_after_abort_body(int limit = 4000, bit cycle_peers = 1'b1);
    longint deadline;
    longint quiet_since;
    sync_link();
    hold_check_on = 1'b0;
    for (int j = 0; j < RINGS; j++) begin
      if (ingress_mode[j] != MODE_JUNK) ingress_mode[j] = MODE_QUIET;
    end
    for (int p = 0; p < PORTS; p++) peer_tx_enable[p] = 1'b0;
    deadline    = link_cycle + limit;
    quiet_since = link_cycle;
    while (link_cycle < deadline) begin
      wait_link(1);
      for (int j = 0; j < RINGS; j++) begin
        if (link_tx_valid[j] === 1'b1) quiet_since = link_cycle;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (so_tx_valid[p] === 1'b1) quiet_since = link_cycle;
      end
      if (link_cycle - quiet_since > 64) break;
    end
    if (link_cycle >= deadline) fail("egress still busy long after the abort");

    // The peer drops and raises its up, which empties both receive buffers,
    // so no beat of the aborted operation reaches the next one.
    if (cycle_peers) begin
      for (int p = 0; p < PORTS; p++) so_peer_up[p] = 1'b0;
      wait_link(32);
      for (int p = 0; p < PORTS; p++) so_peer_up[p] = 1'b1;
    end
    wait_link(64);
    egress_active = 1'b0;
    sends_active  = 1'b0;
    hold_check_on = 1'b1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic link_reset_pulse(real low_ns = 2.0 * LINK_RESET_FAB_CYCLES);
    rst_link_n = 1'b0;
    #(low_ns);
    rst_link_n = 1'b1;
  endtask

  // The manager asserts and releases the fabric reset on clk_fab edges
  task automatic fab_reset_pulse(int cycles = FAB_RESET_FAB_CYCLES, bit access_after = 1'b0);
    logic [31:0] data;
    int          response;
    op_cut_expected = 1'b0;
    @(negedge clk_fab);
    fab_reset_length  = cycles;
    fab_reset_request = 1'b1;
    @(posedge clk_fab);
    if (access_after) begin
      reg_read(REG_ID, data, response);
      if ((response != RESP_OKAY) || (data !== ID_VALUE)) begin
        fail($sformatf("ID read in the first cycle after the fabric reset: %s 0x%08h", response_text(response), data));
      end
    end else begin
      wait ((fab_reset_left == 0) && (ahb_hresetn === 1'b1));
    end
  endtask

  task automatic initial_reset();
    for (int p = 0; p < PORTS; p++) so_peer_up[p] = 1'b0;
    rst_link_n  = 1'b0;
    ahb_hresetn = 1'b0;
    if ($test$plusargs("noreset")) begin
      rst_link_n  = 1'b1;
      ahb_hresetn = 1'b1;
    end
    // Both resets at their minimum lengths, from the state that the
    // simulator starts in
    if (!$test$plusargs("noreset")) begin
      fork
        fab_reset_pulse(FAB_RESET_FAB_CYCLES);
        begin
          #(2.0 * LINK_RESET_FAB_CYCLES);
          rst_link_n = 1'b1;
        end
      join
    end
    wait_fab(2);
    xcheck_on     = 1'b1;
    ahb_checks_on = 1'b1;
    wait_link_ready();
    sync_link();
    checks_on = 1'b1;
    for (int p = 0; p < PORTS; p++) so_peer_up[p] = 1'b1;
    wait_link(40);
  endtask

  // Register values after a reset of the link domain
  task automatic check_reset_values_body(string when);
    logic [31:0] fabric;
    reg_check(REG_ID, ID_VALUE, when);
    reg_read_ok(REG_FAB_STATUS, fabric);
    if (op_cut_either) fabric = fabric & ~FAB_OP_CUT;
    if (fabric !== (FAB_LINK_READY | (op_cut_expected ? FAB_OP_CUT : 32'h0))) begin
      fail($sformatf("%s: FAB_STATUS 0x%08h, OP_CUT expected %s", when, fabric,
                     op_cut_either ? "either way" : (op_cut_expected ? "set" : "clear")));
    end
    reg_check(REG_CTRL, 32'h0, when);
    reg_check(REG_STATUS, 32'h0, when);
    reg_check(REG_BLOCKS, 32'h0, when);
    reg_check(REG_FWD_MASK, 32'h0, when);
    reg_check(REG_SEND, 32'h0, when);
    reg_check(REG_REMOTE, 32'h0, when);
    reg_check(REG_RELEASED, 32'h0, when);
    reg_check(REG_SENT, 32'h0, when);
  endtask

  // Every port of the link domain is closed while it is in reset, and the
  // peers see the engine go down.
  task automatic after_link_reset_body(string when, bit first_access = 1'b1);
    if (first_access) first_access_after_ready(when, REG_STATUS, 32'h0, 1'b1);
    wait_link_ready();
  endtask

  // ==========================================================================
  // Service process
  // ==========================================================================
  // The operation tasks run in one process, so each is expanded once
  // however many tests call it.
  localparam int SERVICE_BEGIN        = 1;
  localparam int SERVICE_FINISH       = 2;
  localparam int SERVICE_QUIESCE      = 3;
  localparam int SERVICE_RESET_VALUES = 4;
  localparam int SERVICE_AFTER_RESET  = 5;

  int        service_posted  = 0;
  int        service_done    = 0;
  int        service_command = 0;
  age_config service_config;
  bit        service_flag    = 1'b0;
  bit        service_option  = 1'b0;
  int        service_limit   = 0;
  string     service_text    = "";

  task automatic run_service(int command);
    service_command = command;
    service_posted++;
    wait (service_done == service_posted);
  endtask

  initial begin
    forever begin
      wait (service_posted != service_done);
      case (service_command)
        SERVICE_BEGIN:        begin_operation_body(service_config, service_flag, service_option);
        SERVICE_FINISH:       finish_operation_body(service_limit);
        SERVICE_QUIESCE:      quiesce_after_abort_body(service_limit, service_flag);
        SERVICE_RESET_VALUES: check_reset_values_body(service_text);
        SERVICE_AFTER_RESET:  after_link_reset_body(service_text, service_flag);
        default:              fail($sformatf("unknown service %0d", service_command));
      endcase
      service_done++;
    end
  end

  task automatic begin_operation(age_config c, bit write_registers = 1'b1, bit start_ingress = 1'b1);
    service_config = c;
    service_flag   = write_registers;
    service_option = start_ingress;
    run_service(SERVICE_BEGIN);
  endtask

  task automatic finish_operation(int limit_fab = 40000);
    service_limit = limit_fab;
    run_service(SERVICE_FINISH);
  endtask

  task automatic quiesce_after_abort(int limit = 4000, bit cycle_peers = 1'b1);
    service_limit = limit;
    service_flag  = cycle_peers;
    run_service(SERVICE_QUIESCE);
  endtask

  task automatic check_reset_values(string when);
    service_text = when;
    run_service(SERVICE_RESET_VALUES);
  endtask

  task automatic after_link_reset(string when, bit first_access = 1'b1);
    service_text = when;
    service_flag = first_access;
    run_service(SERVICE_AFTER_RESET);
  endtask

  // ==========================================================================
  // Throughput figures
  // ==========================================================================
  localparam int WINDOW_BLOCKS = 16;

  function automatic int window_cycles(longint times[$], int first, int last_start);
    int worst;
    longint span;
    int cycles;
    worst = 0;
    for (int a = first; a <= last_start; a++) begin
      if (a + WINDOW_BLOCKS >= times.size()) break;
      span   = times[a + WINDOW_BLOCKS] - times[a];
      cycles = int'((span + WINDOW_BLOCKS - 1) / WINDOW_BLOCKS);
      if (cycles > worst) worst = cycles;
    end
    return worst;
  endfunction

  task automatic report_throughput(int blocks);
    int worst;
    int fill;
    int last_start;
    int rx_cycles;
    int tx_cycles;
    fill       = 16;
    last_start = blocks - 8 - WINDOW_BLOCKS;
    worst      = 0;
    if (last_start < fill) begin
      fail($sformatf("workload of %0d blocks is too short for a %0d-block window", blocks, WINDOW_BLOCKS));
      return;
    end
    for (int j = 0; j < RINGS; j++) begin
      rx_cycles = window_cycles(ingress_block_time[j], fill, last_start);
      tx_cycles = window_cycles(egress_block_time[j], fill, last_start);
      $display("link %0d: ingress %0d, egress %0d cycles per block (worst %0d-block window, blocks %0d to %0d)",
               j, rx_cycles, tx_cycles, WINDOW_BLOCKS, fill, last_start + WINDOW_BLOCKS);
      if ((rx_cycles == 0) || (tx_cycles == 0)) fail($sformatf("link %0d has no throughput window", j));
      if (rx_cycles > worst) worst = rx_cycles;
      if (tx_cycles > worst) worst = tx_cycles;
    end
    $display("FIGURE block_cycles %0d", worst);
    $display("FIGURE segment_pool_max %0d", pool_used_max);
    $display("FIGURE scale_out_buffer_max %0d", so_buffer_max);
    if (worst > BLOCK_BEATS) begin
      fail($sformatf("block_cycles %0d is above the goal of %0d", worst, BLOCK_BEATS));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
`include "age_tb_tests.svh"

  initial begin
    longint seed_value;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    seed_value = 1;
    if ($value$plusargs("seed=%d", seed_value)) begin
    end
    seed = 64'(seed_value) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    for (int j = 0; j < RINGS; j++) ingress_random[j] ^= seed;
    for (int j = 0; j < RINGS; j++) egress_random[j]  ^= seed << 1;
    for (int p = 0; p < PORTS; p++) peer_random[p]    ^= seed << 2;
    $display("test %s seed %0d", test_name, seed_value);

    initial_reset();

    // A run may name several tests joined by '+', run one after another
    begin
      string names [$];
      int    start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if ((i == test_name.len()) || (test_name[i] == "+")) begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[n]) begin
        case (names[n])
          "workload":       test_workload();
          "registers":      test_registers();
          "resets":         test_resets();
          "handshake":      test_handshake();
          "backpressure":   test_backpressure();
          "framing":        test_framing();
          "reserve":        test_reserve();
          "random":         test_random();
          "xcheck":         test_xcheck();
          "port_drop":      test_port_drop();
          "short_down":     test_short_down();
          "op_cut":         test_op_cut();
          "handshake_hold": test_handshake_hold();
          "port_rate":      test_port_rate();
          default:          fail($sformatf("unknown test %s", names[n]));
        endcase
      end
    end
    $display("cycles with the link-domain ports checked closed: %0d", closed_cycles);
    $display("pass-through words checked: %0d", ft_checked);
    if (ft_checked == 0) fail("pass-through never checked");
    if (~(ft_seen_one & ft_seen_zero) != '0) begin
      fail($sformatf("pass-through bits never driven both ways: %h", ~(ft_seen_one & ft_seen_zero)));
    end
    finish_bench();
  end

endmodule
