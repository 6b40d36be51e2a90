// ============================================================================
// age_tb_tests.svh : test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Settings
  // ==========================================================================
  function automatic age_config workload_config(int blocks);
    age_config c;
    c = new();
    c.blocks       = blocks;
    c.fwd_mask     = 8'h7F;
    c.period_log2  = 2'd3;
    c.send_enable  = 1'b1;
    c.port_map     = 8'hAA;
    c.remote_count = blocks;
    c.remote_gap   = 7;
    c.first_port   = 1'b0;
    c.alternate    = 1'b1;
    return c;
  endfunction

  function automatic age_config small_config(int blocks, int remotes, int gap, bit first_port = 1'b0,
                                             bit alternate = 1'b1);
    age_config c;
    c = new();
    c.blocks       = blocks;
    c.fwd_mask     = 8'hFF;
    c.period_log2  = 2'd1;
    c.send_enable  = 1'b1;
    c.port_map     = 8'hAA;
    c.remote_count = remotes;
    c.remote_gap   = gap;
    c.first_port   = first_port;
    c.alternate    = alternate;
    return c;
  endfunction

  task automatic wait_until_ingress(int ring, int index, int limit = 20000);
    longint deadline;
    deadline = link_cycle + limit;
    while ((ingress_index[ring] < index) && (link_cycle < deadline)) wait_link(1);
    if (ingress_index[ring] < index) begin
      fail($sformatf("link %0d ingress did not reach beat %0d%s", ring, index, progress_text()));
    end
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status, expected, mask));
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  task automatic test_workload();
    age_config c;
    int        blocks;
    blocks = 100;
    void'($value$plusargs("blocks=%d", blocks));
    c = workload_config(blocks);
    peer_tx_interval = BLOCK_BEATS;
    begin_operation(c);
    finish_operation(blocks * BLOCK_BEATS + 20000);
    report_throughput(blocks);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic test_registers();
    logic [11:0] read_write [5];
    logic [11:0] read_only  [4];
    logic [31:0] read_only_value [4];
    logic [11:0] unmapped [12];
    logic [31:0] patterns [4];
    logic [2:0]  sizes [4];
    logic [31:0] data;
    int          response;
    age_config   first;
    age_config   second;
    age_config   third;
    age_config   fourth;
    age_config   fifth;

    read_write      = '{REG_CTRL, REG_BLOCKS, REG_FWD_MASK, REG_SEND, REG_REMOTE};
    read_only       = '{REG_ID, REG_STATUS, REG_RELEASED, REG_SENT};
    read_only_value = '{ID_VALUE, 32'h0, 32'h0, 32'h0};
    unmapped        = '{12'h008, 12'h00C, 12'h030, 12'h034, 12'h0FC, 12'h400,
                        12'hFFC, 12'h019, 12'h01A, 12'h01B, 12'h001, 12'h006};
    patterns        = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h1234_5678, 32'h0000_0000};
    sizes           = '{3'b000, 3'b001, 3'b011, 3'b100};

    // reset values
    check_reset_values("after reset");

    // read-write registers keep their fields only
    foreach (read_write[i]) begin
      foreach (patterns[k]) begin
        logic [31:0] value;
        value = patterns[k];
        if (read_write[i] == REG_CTRL) value = value & ~(CTRL_START | CTRL_ABORT);
        reg_write_ok(read_write[i], value);
        reg_check(read_write[i], value & register_write_mask(read_write[i]), "read-back");
      end
    end

    // read-only registers ignore writes
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF, response);
      reg_check(read_only[i], read_only_value[i], "read-only register after a write");
    end

    // FAB_STATUS: LINK_READY read only, OP_CUT cleared by a write of 1
    reg_write_ok(REG_FAB_STATUS, ~FAB_OP_CUT);
    reg_check(REG_FAB_STATUS, FAB_LINK_READY, "FAB_STATUS after a write of 0 to OP_CUT");
    reg_write_ok(REG_FAB_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_FAB_STATUS, FAB_LINK_READY, "FAB_STATUS after a write of 1 to OP_CUT");

    // unmapped addresses, unaligned addresses and wrong sizes
    reg_write_ok(REG_BLOCKS, 32'h0000_00AB);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, response);
      if (response != RESP_ERROR) fail($sformatf("read of 0x%03h: %s, expected ERROR", unmapped[i], response_text(response)));
      reg_write(unmapped[i], 32'h0000_FFFF, response);
      if (response != RESP_ERROR) fail($sformatf("write to 0x%03h: %s, expected ERROR", unmapped[i], response_text(response)));
    end
    foreach (sizes[i]) begin
      reg_access(1'b0, REG_BLOCKS, 32'h0, data, response, sizes[i]);
      if (response != RESP_ERROR) fail($sformatf("read of size %0d: %s, expected ERROR", sizes[i], response_text(response)));
      reg_access(1'b1, REG_BLOCKS, 32'h1111, data, response, sizes[i]);
      if (response != RESP_ERROR) fail($sformatf("write of size %0d: %s, expected ERROR", sizes[i], response_text(response)));
      reg_access(1'b0, REG_ID, 32'h0, data, response, sizes[i]);
      if (response != RESP_ERROR) fail($sformatf("ID read of size %0d: %s, expected ERROR", sizes[i], response_text(response)));
    end
    reg_check(REG_BLOCKS, 32'h0000_00AB, "BLOCKS after refused writes");
    for (int i = 0; i < 5; i++) begin
      if (read_write[i] != REG_BLOCKS) reg_check(read_write[i], 32'h0, "register after refused writes");
    end

    // back-to-back transfers, with idle, busy and unselected ones among them
    ahb_requests.delete();
    ahb_requests.push_back(request_of(1'b1, REG_BLOCKS, 32'h0000_1234));
    ahb_requests.push_back(request_of(1'b0, REG_BLOCKS, 32'h0));
    ahb_requests.push_back(request_of(1'b0, REG_ID, 32'h0));
    ahb_requests.push_back(request_of(1'b1, REG_FWD_MASK, 32'h0000_003C));
    ahb_requests.push_back(request_of(1'b0, 12'h008, 32'h0));
    ahb_requests.push_back(request_of(1'b0, REG_FWD_MASK, 32'h0));
    ahb_requests.push_back(request_of(1'b1, REG_BLOCKS, 32'h0000_7777, SIZE_WORD, TRANS_IDLE));
    ahb_requests.push_back(request_of(1'b1, REG_BLOCKS, 32'h0000_7778, SIZE_WORD, TRANS_BUSY));
    ahb_requests.push_back(request_of(1'b1, REG_BLOCKS, 32'h0000_7779, SIZE_WORD, TRANS_NONSEQ, 1'b0));
    ahb_requests.push_back(request_of(1'b0, REG_BLOCKS, 32'h0));
    ahb_requests.push_back(request_of(1'b1, REG_SEND, 32'h0000_AA13));
    ahb_requests.push_back(request_of(1'b1, REG_SEND, 32'h0000_0010));
    ahb_requests.push_back(request_of(1'b0, REG_SEND, 32'h0));
    ahb_run();
    begin
      int          expected_resp [13];
      logic [31:0] expected_data [13];
      bit          data_checked  [13];
      expected_resp = '{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_ERROR, RESP_OKAY, RESP_OKAY,
                        RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY};
      expected_data = '{32'h0, 32'h1234, ID_VALUE, 32'h0, 32'h0, 32'h3C, 32'h0,
                        32'h0, 32'h0, 32'h1234, 32'h0, 32'h0, 32'h10};
      data_checked  = '{0, 1, 1, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1};
      for (int i = 0; i < 13; i++) begin
        if (ahb_result_resp[i] != expected_resp[i]) begin
          fail($sformatf("back-to-back transfer %0d: %s, expected %s", i, response_text(ahb_result_resp[i]),
                         response_text(expected_resp[i])));
        end
        if (data_checked[i] && (ahb_result_data[i] !== expected_data[i])) begin
          fail($sformatf("back-to-back transfer %0d read 0x%08h, expected 0x%08h", i, ahb_result_data[i],
                         expected_data[i]));
        end
      end
      for (int i = 6; i < 9; i++) begin
        if (ahb_result_waits[i] != 0) fail($sformatf("transfer %0d with no access had %0d wait states", i, ahb_result_waits[i]));
      end
    end

    // link-domain registers answer ERROR during the link reset
    sync_link();
    rst_link_n = 1'b0;
    wait_fab(6);
    foreach (read_write[i]) begin
      reg_read(read_write[i], data, response);
      if (response != RESP_ERROR) fail($sformatf("read of 0x%03h in the link reset: %s", read_write[i], response_text(response)));
    end
    for (int i = 1; i < 4; i++) begin
      reg_read(read_only[i], data, response);
      if (response != RESP_ERROR) fail($sformatf("read of 0x%03h in the link reset: %s", read_only[i], response_text(response)));
    end
    reg_write(REG_BLOCKS, 32'h5, response);
    if (response != RESP_ERROR) fail($sformatf("write of BLOCKS in the link reset: %s", response_text(response)));
    reg_write(REG_CTRL, CTRL_START | CTRL_RX_ENABLE, response);
    if (response != RESP_ERROR) fail($sformatf("write of CTRL in the link reset: %s", response_text(response)));
    reg_check(REG_ID, ID_VALUE, "ID in the link reset");
    reg_check(REG_FAB_STATUS, 32'h0, "FAB_STATUS in the link reset");
    rst_link_n = 1'b1;
    after_link_reset("register test");
    check_reset_values("after a long link reset");

    // writes during an operation and START while busy
    first = small_config(4, 4, 5);
    first.port_map = 8'h0F;
    begin_operation(first);
    wait_link(400);
    expect_status(STATUS_BUSY, 32'h0003_FF07, "during an operation");
    second = small_config(2, 1, 2, 1'b1, 1'b0);
    second.fwd_mask    = 8'h0F;
    second.send_enable = 1'b0;
    program_operation(second);
    reg_write_ok(REG_CTRL, CTRL_RX_ENABLE | CTRL_START);
    reg_check(REG_BLOCKS, 32'(second.blocks), "BLOCKS written during an operation");
    reg_check(REG_FWD_MASK, 32'(second.fwd_mask), "FWD_MASK written during an operation");
    reg_check(REG_SEND, second.send_word(), "SEND written during an operation");
    reg_check(REG_REMOTE, second.remote_word(), "REMOTE written during an operation");
    reg_check(REG_CTRL, CTRL_RX_ENABLE, "CTRL during an operation");
    expect_status(STATUS_BUSY, 32'h0003_FF07, "after START while busy");
    finish_operation();

    // ABORT while idle
    reg_write_ok(REG_CTRL, CTRL_RX_ENABLE | CTRL_ABORT);
    expect_status(STATUS_DONE, 32'h0003_FF07, "after ABORT while idle");
    reg_check(REG_CTRL, CTRL_RX_ENABLE, "CTRL after ABORT");

    // the next START takes the values written during the operation
    begin_operation(second, 1'b0);
    expect_status(STATUS_BUSY, 32'h0003_FF07, "DONE clears at START");
    finish_operation();

    // ABORT during an operation
    third = small_config(5, 6, 4);
    begin_operation(third);
    wait_link(700);
    reg_write_ok(REG_CTRL, CTRL_RX_ENABLE | CTRL_ABORT);
    wait_status(STATUS_ABORTED, 400, data);
    if (data !== STATUS_ABORTED) fail($sformatf("STATUS 0x%08h after ABORT, expected ABORTED alone", data));
    quiesce_after_abort();

    // ABORTED clears at START
    fourth = small_config(2, 2, 3);
    begin_operation(fourth);
    expect_status(STATUS_BUSY, 32'h0003_FF07, "ABORTED clears at START");
    finish_operation();

    // One block, no send and no remote block: the only descriptors are
    // pushed in the first cycles, while the scoreboard still reads empty,
    // and DONE must wait for the blocks to arrive.
    fifth = small_config(1, 0, 0);
    fifth.send_enable = 1'b0;
    begin_operation(fifth, 1'b1, 1'b0);
    wait_link(300);
    expect_status(STATUS_BUSY, 32'h0003_FF07, "before any block has arrived");
    sync_link();
    for (int j = 0; j < RINGS; j++) begin
      ingress_limit[j] = model.ingress_total();
      ingress_mode[j]  = MODE_OPERATION;
    end
    finish_operation();
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================
  task automatic link_reset_mid_traffic(int beat, bit with_fabric);
    age_config c;
    string     when;
    if (with_fabric) when = $sformatf("link and fabric reset at beat %0d of a shard", beat);
    else when = $sformatf("link reset at beat %0d of a shard", beat);
    c = small_config(2, 2, 6);
    link_reset_during(c, 2, BLOCK_BEATS + 3 * SHARD_BEATS + beat, 0.05 + 0.11 * (beat % 7), with_fabric, when);
  endtask

  // Both resets at their minimum lengths, the link reset alone or with the
  // fabric reset, once ring `ring` has taken ingress beat `index` and
  // `offset_ns` more have passed.
  task automatic link_reset_during(age_config c, int ring, int index, real offset_ns, bit with_fabric,
                                   string when);
    begin_operation(c);
    wait_until_ingress(ring, index);
    #(offset_ns);
    if (with_fabric) begin
      fork
        link_reset_pulse();
        fab_reset_pulse(FAB_RESET_FAB_CYCLES, 1'b1);
      join
    end else begin
      link_reset_pulse();
    end
    $display("[%0t] %s", $time, when);

    // the neighbours finish their shards and stop, the peer stops sending
    sync_link();
    egress_active = 1'b0;
    sends_active  = 1'b0;
    for (int j = 0; j < RINGS; j++) begin
      if (ingress_mode[j] == MODE_OPERATION) ingress_mode[j] = MODE_FINISH;
    end
    for (int p = 0; p < PORTS; p++) peer_tx_enable[p] = 1'b0;
    after_link_reset(when);

    // The cut operation is reported in OP_CUT. With the fabric reset at the
    // same time either value is accepted, since that reset also clears it.
    op_cut_expected = !with_fabric;
    op_cut_either   = with_fabric;

    // the disarmed ingress takes and drops every beat
    sync_link();
    ingress_mode[5] = MODE_JUNK;
    junk_left[5]    = 2 * SHARD_BEATS;
    junk_index[5]   = 0;
    for (int i = 0; i < 60 && !ingress_quiet(); i++) wait_link(10);
    if (!ingress_quiet()) fail($sformatf("%s: the disarmed ingress stopped taking beats%s", when, progress_text()));
    check_reset_values(when);
    reg_write_ok(REG_FAB_STATUS, ~FAB_OP_CUT);
    check_reset_values({when, ", OP_CUT kept by a write of 0"});
    reg_write_ok(REG_FAB_STATUS, FAB_OP_CUT);
    op_cut_expected = 1'b0;
    op_cut_either   = 1'b0;
    check_reset_values({when, ", OP_CUT cleared"});

    // the engine grants its whole receive buffer again
    wait_link(64);
    for (int p = 0; p < PORTS; p++) begin
      if (peer_tx_credit[p] != RECEIVE_BUFFER_BEATS) begin
        fail($sformatf("%s: port %0d granted %0d credits after the reset", when, p, peer_tx_credit[p]));
      end
    end
  endtask

  // The fabric reset alone leaves the operation running
  task automatic fab_reset_during(age_config c, int ring, int index, real offset_ns, string when);
    begin_operation(c);
    wait_until_ingress(ring, index);
    #(offset_ns);
    fab_reset_pulse(FAB_RESET_FAB_CYCLES, 1'b1);
    $display("[%0t] %s", $time, when);
    first_access_after_ready(when, REG_BLOCKS, 32'(c.blocks));
    finish_operation();
  endtask

  function automatic age_config random_config(inout bit [63:0] draws, input int low, input int high);
    age_config c;
    int        forwarded;
    int        limit;
    c = new();
    c.blocks      = random_range(draws, low, high);
    c.fwd_mask    = 8'(random_next(draws));
    c.period_log2 = 2'(random_next(draws));
    c.send_enable = random_percent(draws, 70);
    c.port_map    = 8'(random_next(draws));
    c.remote_gap  = random_range(draws, 0, 12);
    forwarded     = c.forwarded_per_block() * c.blocks;
    limit         = (c.remote_gap == 0) ? 6 : forwarded / c.remote_gap;
    if (limit > 6) limit = 6;
    c.remote_count = random_range(draws, 0, limit);
    c.first_port   = random_percent(draws, 50);
    c.alternate    = random_percent(draws, 50);
    return c;
  endfunction

  task automatic test_resets();
    age_config c;
    int        beats [5];
    bit [63:0] draws;
    beats = '{0, 1, 14, 30, 31};

    // link reset alone at several beats of a shard
    foreach (beats[i]) link_reset_mid_traffic(beats[i], 1'b0);

    // fabric reset alone in mid-traffic: the operation goes on
    fab_reset_during(small_config(2, 2, 6), 0, BLOCK_BEATS + 40, 0.0, "fabric reset in mid-traffic");

    // both resets together in mid-traffic
    link_reset_mid_traffic(17, 1'b1);

    // Each reset alone and both together from random states: a random
    // operation, cut at a random beat and clock phase
    draws = seed ^ 64'h5EED_0F2E_5E75_0101;
    for (int n = 0; n < 6; n++) begin
      int    ring;
      int    index;
      real   offset_ns;
      string when;
      c         = random_config(draws, 2, 3);
      ring      = random_range(draws, 0, RINGS - 1);
      index     = random_range(draws, 40, c.blocks * BLOCK_BEATS - 8);
      offset_ns = 0.001 * random_range(draws, 0, 1999);
      case (n % 3)
        0: begin
          when = $sformatf("link reset at beat %0d of link %0d from a random state", index, ring);
          link_reset_during(c, ring, index, offset_ns, 1'b0, when);
        end
        1: begin
          when = $sformatf("fabric reset at beat %0d of link %0d from a random state", index, ring);
          fab_reset_during(c, ring, index, offset_ns, when);
        end
        default: begin
          when = $sformatf("link and fabric reset at beat %0d of link %0d from a random state", index, ring);
          link_reset_during(c, ring, index, offset_ns, 1'b1, when);
        end
      endcase
    end

    // recovery
    c = small_config(1, 1, 5, 1'b1);
    begin_operation(c);
    finish_operation();
  endtask

  // ==========================================================================
  // Resets in each cycle of a register transfer
  // ==========================================================================
  localparam int KIND_FABRIC = 0;
  localparam int KIND_LINK   = 1;
  localparam int KIND_BOTH   = 2;

  // The write is posted on falling clk_fab edge 0 and its address phase is
  // sampled on the second rising edge after it. A fabric reset requested on
  // falling edge n is sampled on rising edge n + 2, so step 0 puts it on
  // the address phase. The link reset is stepped in clk_link cycles, 0.3 ns
  // after rising clk_link edge n counted from the same falling edge, so it
  // falls in every link cycle of the request and of the acknowledge. With
  // both, the fabric reset follows on the next falling clk_fab edge.
  task automatic reset_at_step(int kind, int step);
    logic [31:0] data;
    int          response;
    @(negedge clk_fab);
    if (kind == KIND_FABRIC) begin
      repeat (step) @(negedge clk_fab);
    end else begin
      repeat (step) @(posedge clk_link);
      #0.3;
      fork
        link_reset_pulse();
      join_none
    end
    if (kind != KIND_LINK) begin
      if (kind == KIND_BOTH) @(negedge clk_fab);
      fab_reset_length  = FAB_RESET_FAB_CYCLES;
      fab_reset_request = 1'b1;
      @(posedge clk_fab);

      // posted during the reset, so it runs in the first cycle after it
      reg_read(REG_ID, data, response);
      if ((response != RESP_OKAY) || (data !== ID_VALUE)) begin
        fail($sformatf("ID read in the first cycle after the fabric reset: %s 0x%08h", response_text(response), data));
      end
    end
    if (kind != KIND_FABRIC) begin
      wait (rst_link_n === 1'b0);
      wait (rst_link_n === 1'b1);
    end
  endtask

  task automatic handshake_case(int kind, int step);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] later_value;
    logic [31:0] seen;
    int          response;
    string       when;

    old_value   = 32'h0100 + 32'(step) + 32'(kind) * 32'h1000;
    new_value   = 32'h0200 + 32'(step) + 32'(kind) * 32'h1000;
    later_value = 32'h0300 + 32'(step) + 32'(kind) * 32'h1000;
    case (kind)
      KIND_FABRIC: when = $sformatf("fabric reset at clk_fab edge %0d of a BLOCKS write", step);
      KIND_LINK:   when = $sformatf("link reset in clk_link cycle %0d of a BLOCKS write", step);
      default:     when = $sformatf("link and fabric reset from clk_link cycle %0d of a BLOCKS write", step);
    endcase
    reg_write_ok(REG_BLOCKS, old_value);

    response = RESP_CUT;
    fork
      reg_write(REG_BLOCKS, new_value, response);
      reset_at_step(kind, step);
    join

    first_access_after_ready(when, REG_CTRL, 32'h0, kind != KIND_FABRIC);
    wait_link_ready();
    if ((kind == KIND_FABRIC) && (response == RESP_OKAY)) begin
      reg_check(REG_BLOCKS, new_value, {when, ", write answered OKAY"});
    end

    reg_read_ok(REG_BLOCKS, seen);
    if (kind == KIND_FABRIC) begin
      if ((seen !== old_value) && (seen !== new_value)) begin
        fail($sformatf("%s: BLOCKS 0x%08h is neither the old nor the new value", when, seen));
      end
    end else if (seen !== 32'h0) begin
      fail($sformatf("%s: BLOCKS 0x%08h after the link reset", when, seen));
    end
    wait_fab(20);
    reg_check(REG_BLOCKS, seen, {when, ", no late repeat"});
    reg_write_ok(REG_BLOCKS, later_value);
    reg_check(REG_BLOCKS, later_value, when);
    wait_fab(20);
    reg_check(REG_BLOCKS, later_value, {when, ", next write kept"});
  endtask

  // An odd number of requests leaves both toggles at 1, so a reset that
  // cleared only one side would make the other see a new request.
  task automatic toggle_parity_case(bit fabric_first);
    age_config c;
    string     when;
    int        taken;
    if (fabric_first) when = "fabric then link reset after an odd request count";
    else when = "link then fabric reset after an odd request count";
    fork
      link_reset_pulse();
      fab_reset_pulse();
    join
    wait_link_ready();
    sync_link();
    for (int p = 0; p < PORTS; p++) peer_tx_enable[p] = 1'b0;

    // seven link-domain requests, the last one START
    c = small_config(1, 0, 0);
    c.send_enable = 1'b0;
    operation_number++;
    reset_streams();
    model.start(c, operation_number);
    egress_active = 1'b1;
    sends_active  = 1'b1;
    program_operation(c);
    reg_write_ok(REG_CTRL, 32'h0);
    reg_write_ok(REG_CTRL, CTRL_RX_ENABLE);
    sync_link();
    for (int j = 0; j < RINGS; j++) begin
      ingress_limit[j] = model.ingress_total();
      ingress_mode[j]  = MODE_OPERATION;
    end
    reg_write_ok(REG_CTRL, CTRL_RX_ENABLE | CTRL_START);
    for (int i = 0; i < 100 && !egress_complete(); i++) wait_link(32);
    if (!egress_complete()) fail($sformatf("%s: the operation did not finish%s", when, progress_text()));
    wait_link(100);

    // first reset, then offer a block that only a restarted operation takes
    if (fabric_first) fab_reset_pulse();
    else link_reset_pulse();
    for (int i = 0; i < 8; i++) begin
      logic [31:0] data;
      int          response;
      reg_read(REG_FAB_STATUS, data, response);
      wait_fab(8);
    end
    sync_link();
    taken = ingress_index[0];
    ingress_limit[0] = ingress_index[0] + BLOCK_BEATS;
    ingress_mode[0]  = MODE_OPERATION;
    wait_link(300);
    if (fabric_first && (ingress_index[0] != taken)) begin
      fail($sformatf("%s: ingress took %0d beats after the fabric reset, the operation restarted",
                     when, ingress_index[0] - taken));
    end

    // second reset
    if (fabric_first) link_reset_pulse();
    else fab_reset_pulse();
    wait_link_ready();
    wait_fab(100);
    expect_status(32'h0, 32'h0003_FF07, when);
    reg_check(REG_BLOCKS, 32'h0, when);
    wait_fab(100);
    expect_status(32'h0, 32'h0003_FF07, {when, ", later"});

    sync_link();
    ingress_mode[0] = MODE_QUIET;
    wait_link(200);
    egress_active = 1'b0;
    sends_active  = 1'b0;
    if (!ingress_quiet()) fail($sformatf("%s: the disarmed ingress stopped taking beats", when));
  endtask

  task automatic test_handshake();
    age_config   c;
    logic [31:0] data;
    int          response;
    int          length;

    // wait states of one link-domain write
    reg_write_ok(REG_BLOCKS, 32'h1);
    length = ahb_result_waits[0];
    $display("a link-domain write takes %0d wait states", length);
    if (length > 40) length = 40;

    // every clk_fab edge, or every clk_link cycle, of the write and a little past it
    for (int kind = KIND_FABRIC; kind <= KIND_BOTH; kind++) begin
      int steps;
      steps = (kind == KIND_FABRIC) ? length + 2 : ((length + 4) * 2000) / 941 + 1;
      for (int step = 0; step <= steps; step++) handshake_case(kind, step);
    end

    toggle_parity_case(1'b1);
    toggle_parity_case(1'b0);

    // operation after all of these
    c = small_config(2, 2, 4);
    begin_operation(c);
    finish_operation();
  endtask

  // ==========================================================================
  // Backpressure and exhausted credits
  // ==========================================================================
  task automatic test_backpressure();
    age_config c;
    int        exhausted [PORTS];

    // The peers drop and raise their ups while the engine holds their first
    // credits, which it must clear, and the stalls below use up the rest.
    sync_link();
    for (int p = 0; p < PORTS; p++) so_peer_up[p] = 1'b0;
    wait_link(32);
    for (int p = 0; p < PORTS; p++) so_peer_up[p] = 1'b1;
    wait_link(64);

    c = small_config(6, 6, 5);
    c.fwd_mask  = 8'hBF;
    c.port_map  = 8'h3C;
    ingress_valid_percent = 70;
    egress_ready_percent  = 60;
    peer_rx_drain_percent = 40;
    peer_tx_percent       = 80;
    peer_tx_interval      = 128;
    begin_operation(c);

    // The peers hold their buffers full for a while, so the engine runs out
    // of send credits, and three egresses stop for hundreds of cycles.
    peer_rx_stall_until[0] = link_cycle + 1500;
    peer_rx_stall_until[1] = link_cycle + 2200;
    egress_hold_until[2]   = link_cycle + 900;
    egress_hold_until[5]   = link_cycle + 400;
    egress_hold_until[7]   = link_cycle + 1300;
    for (int p = 0; p < PORTS; p++) exhausted[p] = 0;
    for (int i = 0; i < 200; i++) begin
      wait_link(10);
      for (int p = 0; p < PORTS; p++) begin
        if ((peer_rx_outstanding[p] == 0) && (peer_rx_buffer[p] > 0)) exhausted[p]++;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d held no send credit in %0d of 200 samples", p, exhausted[p]);
      if (exhausted[p] == 0) fail($sformatf("port %0d never ran out of send credits", p));
    end
    finish_operation(60000);

    // one more with every egress ready and a slow peer
    egress_ready_percent  = 100;
    peer_rx_drain_percent = 20;
    ingress_valid_percent = 90;
    c = small_config(3, 3, 6, 1'b1);
    c.period_log2 = 2'd0;
    begin_operation(c);
    finish_operation(60000);

    ingress_valid_percent = 100;
    peer_rx_drain_percent = 100;
    peer_tx_percent       = 100;
    peer_tx_interval      = BLOCK_BEATS;
  endtask

  // ==========================================================================
  // Framing errors and peer loss
  // ==========================================================================
  task automatic expect_abort(logic [31:0] framing_bits, bit check_framing, string what);
    logic [31:0] status;
    wait_status(STATUS_ABORTED, 2000, status);
    if (!(status & STATUS_ABORTED)) begin
      fail($sformatf("%s: no abort, STATUS 0x%08h%s", what, status, progress_text()));
    end else begin
      if (status & (STATUS_BUSY | STATUS_DONE)) fail($sformatf("%s: STATUS 0x%08h after the abort", what, status));
      if (check_framing && (status[17:8] != framing_bits[17:8])) begin
        fail($sformatf("%s: STATUS 0x%08h, expected framing bits 0x%05h", what, status, framing_bits));
      end
    end
  endtask

  task automatic test_framing();
    age_config c;
    age_config plain;

    plain = small_config(1, 2, 3);

    // early last on link 3
    c = small_config(2, 0, 0);
    begin_operation(c);
    ingress_fault_index[3] = BLOCK_BEATS + 2 * SHARD_BEATS + 13;
    ingress_fault_kind[3]  = FAULT_EARLY;
    expect_abort(32'h1 << (8 + 3), 1'b1, "early last on link 3");
    for (int i = 0; i < 40 && (ingress_mode[3] != MODE_QUIET); i++) wait_link(10);
    if (ingress_mode[3] != MODE_QUIET) fail("link 3 did not take the beats after its framing error");
    quiesce_after_abort();
    begin_operation(plain);
    expect_status(STATUS_BUSY, 32'h0003_FF07, "framing bits clear at START");
    finish_operation();

    // last missing at beat 31 on link 6, as after a neighbour's reset
    c = small_config(1, 1, 4);
    begin_operation(c);
    ingress_fault_index[6] = 5 * SHARD_BEATS + 31;
    ingress_fault_kind[6]  = FAULT_MISSING;
    expect_abort(32'h1 << (8 + 6), 1'b1, "missing last on link 6");
    quiesce_after_abort();
    begin_operation(plain);
    finish_operation();

    // The other links in turn. Errors in the first beats of shard 1 reach
    // the flush while the egress still waits to start shard 0.
    for (int n = 0; n < 6; n++) begin
      int    link;
      int    kind;
      string what;
      link = (n < 3) ? n : n + 1;
      if (link == 6) link = 7;
      kind = (n % 2 == 0) ? FAULT_EARLY : FAULT_MISSING;
      c = small_config(1, 0, 0);
      begin_operation(c);
      if (kind == FAULT_EARLY) begin
        ingress_fault_index[link] = SHARD_BEATS + n / 2;
        what = $sformatf("early last at beat %0d of shard 1 on link %0d", n / 2, link);
      end else begin
        ingress_fault_index[link] = (2 + n) * SHARD_BEATS + 31;
        what = $sformatf("missing last of shard %0d on link %0d", 2 + n, link);
      end
      ingress_fault_kind[link] = kind;
      expect_abort(32'h1 << (8 + link), 1'b1, what);
      for (int i = 0; i < 40 && (ingress_mode[link] != MODE_QUIET); i++) wait_link(10);
      if (ingress_mode[link] != MODE_QUIET) fail($sformatf("link %0d did not take the beats after its framing error", link));
      quiesce_after_abort();
    end
    begin_operation(plain);
    finish_operation();

    // a beat without a credit on port 1
    c = small_config(2, 2, 4, 1'b1, 1'b0);
    begin_operation(c, 1'b1, 1'b0);
    peer_tx_fault[1] = FAULT_NO_CREDIT;
    expect_abort(32'h1 << 17, 1'b1, "beat without a credit on port 1");
    quiesce_after_abort();
    begin_operation(plain);
    finish_operation();

    // last in the wrong place on port 0
    c = small_config(2, 1, 4);
    begin_operation(c);
    peer_tx_fault[0] = FAULT_EARLY;
    expect_abort(32'h1 << 16, 1'b1, "early last on port 0");
    quiesce_after_abort();
    begin_operation(plain);
    finish_operation();

    // peer_up falls with beats in the receive buffer
    c = small_config(2, 2, 4, 1'b0, 1'b0);
    begin_operation(c, 1'b1, 1'b0);
    for (int i = 0; i < 200 && !((peer_tx_position[0] == 1) && (peer_tx_credit[0] == 0)); i++) wait_link(8);
    if (!((peer_tx_position[0] == 1) && (peer_tx_credit[0] == 0))) begin
      fail($sformatf("port 0 receive buffer never filled%s", progress_text()));
    end
    $display("[%0t] peer_up of port 0 falls with %0d beats of remote block 1 sent", $time, peer_tx_beat[0]);
    peer_tx_enable[0] = 1'b0;
    so_peer_up[0] = 1'b0;
    wait_link(40);
    so_peer_up[0] = 1'b1;
    expect_abort(32'h0, 1'b0, "peer_up falling");
    wait_link(64);
    if (peer_tx_credit[0] != RECEIVE_BUFFER_BEATS) begin
      fail($sformatf("port 0 granted %0d credits after peer_up returned, expected its whole buffer",
                     peer_tx_credit[0]));
    end
    quiesce_after_abort();
    c = small_config(2, 3, 3, 1'b0, 1'b0);
    begin_operation(c);
    finish_operation();
  endtask

  // ==========================================================================
  // Phase-2 reserve: one port late
  // ==========================================================================
  task automatic test_reserve();
    age_config c;

    // port 1 carries remote blocks 0, 2 and 4 and starts late
    c = small_config(4, 6, 3, 1'b1, 1'b1);
    c.port_map = 8'h5A;
    peer_tx_interval = 64;
    peer_tx_delay[1] = 2500;
    begin_operation(c);
    wait_link(2000);
    $display("[%0t] before port 1 starts: port 0 sent %0d remote blocks and %0d beats%s", $time,
             peer_tx_position[0], peer_tx_beat[0], progress_text());
    finish_operation(40000);
    peer_tx_delay[1] = 0;

    // and the mirror case
    c = small_config(3, 4, 3, 1'b0, 1'b1);
    c.port_map = 8'hA5;
    peer_tx_delay[0] = 1500;
    begin_operation(c);
    finish_operation(40000);
    peer_tx_delay[0] = 0;
    peer_tx_interval = BLOCK_BEATS;

    // Phase-2 shards only, so the sequencer's count of owed forwards is
    // cleared by phase-2 forwards alone and a misreported forward hangs it.
    c = small_config(1, 4, 0, 1'b0, 1'b1);
    c.fwd_mask    = 8'h00;
    c.send_enable = 1'b0;
    begin_operation(c);
    finish_operation(40000);

    // A lone block at full rate, with nothing else on the banks, enters
    // without a stall between its first and last shard.
    c = small_config(1, 0, 0);
    c.send_enable = 1'b0;
    for (int j = 0; j < RINGS; j++) ingress_stalls[j] = 0;
    ingress_stall_watch = 1'b1;
    begin_operation(c);
    finish_operation(40000);
    ingress_stall_watch = 1'b0;
    for (int j = 0; j < RINGS; j++) begin
      if (ingress_stalls[j] != 0) begin
        fail($sformatf("link %0d rx_ready fell in %0d cycles inside a lone block at full rate", j,
                       ingress_stalls[j]));
      end
    end

    test_forward_latency();
  endtask

  // ==========================================================================
  // Forwarding latency under a send
  // ==========================================================================
  int latency_reads = 0;

  // One shard on link 0 into an empty egress. Port 0's peer grants a
  // credit, so that slice 0 reads one beat of its sent block, in each cycle
  // of the shard from cycle `first` to two cycles after its last beat,
  // except in cycle `gap`. The reads end well before the shard's first
  // egress read.
  task automatic latency_shard(int first, int gap, output int latency);
    int     shard_number;
    longint deadline;

    // empty egress
    deadline = link_cycle + 2000;
    while (((egress_shard[0] != ingress_index[0] / SHARD_BEATS) || (link_tx_valid[0] === 1'b1))
           && (link_cycle < deadline)) begin
      wait_link(1);
    end
    if (link_cycle >= deadline) fail($sformatf("link 0 egress did not empty%s", progress_text()));
    wait_link(4);

    // shard and credits from the same cycle
    sync_link();
    shard_number     = ingress_index[0] / SHARD_BEATS;
    ingress_limit[0] = ingress_index[0] + SHARD_BEATS;
    for (int cycle = 0; cycle < SHARD_BEATS + 2; cycle++) begin
      bit grant;
      grant = (cycle >= first) && (cycle != gap);
      peer_script_bits[0].push_back(grant);
      if (grant) latency_reads++;
    end

    deadline = link_cycle + 2000;
    while (!egress_rise[0].exists(shard_number) && (link_cycle < deadline)) wait_link(1);
    latency = 0;
    if (!egress_rise[0].exists(shard_number) || !ingress_shard_end[0].exists(shard_number)) begin
      fail($sformatf("link 0 shard %0d was not forwarded%s", shard_number, progress_text()));
    end else begin
      latency = int'(egress_rise[0][shard_number] - ingress_shard_end[0][shard_number]);
    end
  endtask

  task automatic check_latency(int latency, string what);
    $display("[%0t] link 0 %s: first tx beat %0d cycles after the last rx beat", $time, what, latency);
    if ((latency < EGRESS_START_CYCLES) || (latency > EGRESS_START_CYCLES + 1)) begin
      fail($sformatf("link 0 %s: first tx beat %0d cycles after the last rx beat, expected %0d or %0d",
                     what, latency, EGRESS_START_CYCLES, EGRESS_START_CYCLES + 1));
    end
  endtask

  // Slice 0 sends its first block on port 0 alone, read only as port 0's
  // peer grants credits, while link 0 brings one shard at a time into an
  // empty egress. The reads start at each offset to the ingress write, and
  // the offset whose reads walk the banks in step with it, which stages the
  // shard a cycle late, is then paused for one cycle at each of eight
  // places. No shard may be staged two cycles late.
  task automatic test_forward_latency();
    age_config c;
    int        latency;
    int        first;
    int        in_step;

    c = small_config(3, 0, 0);
    c.period_log2 = 2'd3;
    c.port_map    = 8'hFE;
    sync_link();
    peer_credit_script[0] = 1'b1;
    so_peer_up[0] = 1'b0;
    wait_link(32);
    so_peer_up[0] = 1'b1;
    wait_link(64);
    begin_operation(c, 1'b1, 1'b0);
    sync_link();
    for (int j = 0; j < RINGS; j++) begin
      ingress_limit[j] = (j == 0) ? BLOCK_BEATS : model.ingress_total();
      ingress_mode[j]  = MODE_OPERATION;
    end
    latency_reads = 0;

    // block 0 staged, released and forwarded, its send waiting for credits
    for (int i = 0; i < 200 && (egress_shard[0] < BLOCK_SHARDS); i++) wait_link(8);
    if (egress_shard[0] < BLOCK_SHARDS) fail($sformatf("link 0 did not forward its first block%s", progress_text()));

    // The read's bank follows the beats read so far, so the first read is
    // moved with them to try each offset to the ingress write once.
    in_step = -1;
    for (int offset = 0; offset < 8; offset++) begin
      first = 16 + (offset + latency_reads) % 8;
      latency_shard(first, -1, latency);
      check_latency(latency, $sformatf("shard with reads from cycle %0d", first));
      if (latency == EGRESS_START_CYCLES + 1) in_step = offset;
    end
    if (in_step < 0) fail("no offset of the reads held the ingress write back");

    for (int pause = 0; pause < 8; pause++) begin
      first = 16 + (in_step + latency_reads) % 8;
      latency_shard(first, first + 1 + pause, latency);
      check_latency(latency, $sformatf("shard with reads from cycle %0d paused in cycle %0d", first,
                                       first + 1 + pause));
    end
    $display("slice 0 read %0d beats of its sent block during the latency shards", latency_reads);

    // port 0's peer grants its buffer again and the send completes
    sync_link();
    peer_credit_script[0] = 1'b0;
    peer_script_bits[0].delete();
    finish_operation(40000);
  endtask

  // ==========================================================================
  // Random operations
  // ==========================================================================
  task automatic test_random();
    bit [63:0] draws;
    age_config c;
    int        operations;

    draws = seed ^ 64'h0F0F_1234_ABCD_5555;
    operations = 2;
    void'($value$plusargs("operations=%d", operations));
    for (int n = 0; n < operations; n++) begin
      c = random_config(draws, 1, 4);

      ingress_valid_percent = random_range(draws, 40, 100);
      egress_ready_percent  = random_range(draws, 40, 100);
      peer_rx_drain_percent = random_range(draws, 30, 100);
      peer_tx_percent       = random_range(draws, 50, 100);
      peer_tx_interval      = random_range(draws, 0, 300);
      $display("link valid %0d%%, egress ready %0d%%, peer drain %0d%%, peer send %0d%%, remote interval %0d",
               ingress_valid_percent, egress_ready_percent, peer_rx_drain_percent, peer_tx_percent,
               peer_tx_interval);
      begin_operation(c);
      finish_operation(80000);
    end

    // Slice 0 sends every block on port 0 while the other slices share
    // port 1, so its banks serve a send read, the link write and read and
    // a crossbar write together. A read that walks in step with the link
    // write then holds the crossbar write behind both, and at times its
    // skid takes a fourth beat while none leaves.
    c = small_config(8, 16, 3);
    c.period_log2 = 2'd0;
    c.port_map    = 8'hFE;
    ingress_valid_percent = random_range(draws, 85, 100);
    egress_ready_percent  = random_range(draws, 85, 100);
    peer_rx_drain_percent = random_range(draws, 85, 100);
    peer_tx_percent       = random_range(draws, 85, 100);
    peer_tx_interval      = 0;
    $display("crowded slice 0: link valid %0d%%, egress ready %0d%%, peer drain %0d%%, peer send %0d%%",
             ingress_valid_percent, egress_ready_percent, peer_rx_drain_percent, peer_tx_percent);
    begin_operation(c);
    finish_operation(80000);
  endtask

  // ==========================================================================
  // Cases that start from a fresh engine
  // ==========================================================================
  localparam int PORT_WAIT_CYCLES = 4000;

  // Both resets at their minimum lengths with the peers down, so that a
  // case starts with nothing staged and every port stop cleared.
  task automatic restart_engine();
    sync_link();
    egress_active = 1'b0;
    sends_active  = 1'b0;
    for (int j = 0; j < RINGS; j++) begin
      ingress_mode[j]      = MODE_QUIET;
      egress_hold_until[j] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      peer_tx_enable[p]         = 1'b0;
      peer_loose_left[p]        = 0;
      peer_loose_fault_cycle[p] = -1;
      peer_credit_delay[p]      = 0;
      so_peer_up[p]             = 1'b0;
    end
    wait_link(8);
    fork
      link_reset_pulse();
      fab_reset_pulse();
    join
    wait_link_ready();
    reset_streams();
    sync_link();
    for (int p = 0; p < PORTS; p++) so_peer_up[p] = 1'b1;
    wait_link(64);
  endtask

  task automatic arm_ingress();
    reg_write_ok(REG_CTRL, 32'h0);
    reg_write_ok(REG_CTRL, CTRL_RX_ENABLE);
  endtask

  // The model of an operation is set up before its START, so that the
  // peers can send its remote blocks while the engine is idle.
  task automatic prepare_operation(age_config c);
    operation_number++;
    $display("[%0t] operation %0d prepared: %s", $time, operation_number, c.text());
    reset_streams();
    model.start(c, operation_number);
    sync_link();
    peer_tx_start = link_cycle;
  endtask

  task automatic launch_operation(age_config c);
    program_operation(c);
    egress_active = 1'b1;
    sends_active  = 1'b1;
    arm_ingress();
    sync_link();
    for (int j = 0; j < RINGS; j++) begin
      ingress_limit[j] = model.ingress_total();
      ingress_mode[j]  = MODE_OPERATION;
    end
    reg_write_ok(REG_CTRL, CTRL_RX_ENABLE | CTRL_START);
    $display("[%0t] operation %0d started", $time, operation_number);
  endtask

  task automatic wait_remote_sent(int port, int blocks, string what);
    longint deadline;
    deadline = link_cycle + PORT_WAIT_CYCLES;
    while ((peer_tx_position[port] < blocks) && (link_cycle < deadline)) wait_link(4);
    if (peer_tx_position[port] < blocks) begin
      fail($sformatf("%s: port %0d took %0d beats of remote block %0d, the rest waited for credits", what, port,
                     peer_tx_beat[port], peer_tx_position[port]));
    end
  endtask

  // A block outside any operation: `every` 2 sends on every second cycle,
  // and `early` puts a last on that beat of the block
  task automatic send_loose(int port, int block, int beats, int every, int early);
    sync_link();
    peer_loose_block[port]       = block;
    peer_loose_beat[port]        = 0;
    peer_loose_sent[port]        = 0;
    peer_loose_every[port]       = every;
    peer_loose_early[port]       = early;
    peer_loose_fault_cycle[port] = -1;
    late_credits[port]           = 0;
    peer_loose_left[port]        = beats;
  endtask

  task automatic wait_loose(int port, int beats, string what);
    longint deadline;
    deadline = link_cycle + PORT_WAIT_CYCLES;
    while ((peer_loose_sent[port] < beats) && (link_cycle < deadline)) wait_link(1);
    if (peer_loose_sent[port] < beats) begin
      fail($sformatf("%s: port %0d took %0d of %0d beats, the rest waited for credits", what, port,
                     peer_loose_sent[port], beats));
    end
  endtask

  // The peer gives up its block and goes down for exactly `cycles` rising
  // clk_link edges. The fall ends any stop of the port.
  task automatic peer_down(int port, int cycles);
    sync_link();
    peer_loose_left[port]        = 0;
    peer_loose_fault_cycle[port] = -1;
    peer_tx_enable[port]         = 1'b0;
    so_peer_up[port]             = 1'b0;
    wait_link(cycles);
    so_peer_up[port] = 1'b1;
    $display("[%0t] so%0d_peer_up low for %0d cycles", $time, port, cycles);
  endtask

  task automatic expect_fresh_credits(int port, string what);
    wait_link(48);
    if (peer_tx_credit[port] != RECEIVE_BUFFER_BEATS) begin
      fail($sformatf("%s: port %0d granted %0d credits once its peer was up again, expected %0d", what, port,
                     peer_tx_credit[port], RECEIVE_BUFFER_BEATS));
    end
  endtask

  task automatic expect_no_late_credits(int port, string what);
    if (late_credits[port] != 0) begin
      fail($sformatf("%s: port %0d granted %0d credits after its framing error, before its peer_up fell", what,
                     port, late_credits[port]));
    end
  endtask

  // ==========================================================================
  // Scale-out port events while no operation runs
  // ==========================================================================
  localparam int EVENT_DOWN    = 0;
  localparam int EVENT_FRAMING = 1;
  localparam int DOWN_CYCLES   = 20;

  // The port's peer starts a block, at half rate unless told otherwise.
  // Either its peer_up falls for 20 cycles once `beat` beats are taken, or
  // the block carries a last on beat `beat`. After the error the peer goes
  // on sending while it holds credits.
  task automatic port_event(int port, int kind, int beat, string what, int every = 2);
    if (kind == EVENT_DOWN) begin
      send_loose(port, 1, BLOCK_BEATS, every, -1);
      wait_loose(port, beat, what);
      peer_down(port, DOWN_CYCLES);
    end else begin
      send_loose(port, 1, BLOCK_BEATS, every, beat);
      wait_loose(port, beat + 1, what);
      wait_link(200);
      sync_link();
      peer_loose_left[port] = 0;
      $display("[%0t] port %0d peer sent %0d beats after its early last", $time, port,
               peer_loose_sent[port] - beat - 1);
    end
  endtask

  // Port 1 delivers a whole remote block while idle, then port 0 has its
  // event. The next operation must forward port 1's shards, port 1 must take
  // another block, and port 0 must come back through its peer_up with a new
  // block that a later operation forwards.
  task automatic drop_idle_case(int kind, int early);
    age_config first;
    age_config second;
    string     what;
    if (kind == EVENT_DOWN) what = "port_drop a: port 0 peer_up low while idle";
    else what = $sformatf("port_drop a2: last on beat %0d of port 0 while idle", early);
    $display("[%0t] %s", $time, what);
    restart_engine();
    arm_ingress();

    // port 1's block lands in every slice
    first = small_config(1, 1, 2, 1'b1, 1'b0);
    first.port_map = 8'hFF;
    prepare_operation(first);
    peer_tx_enable[1] = 1'b1;
    wait_remote_sent(1, 1, {what, ", port 1 before the event"});
    wait_link(64);

    port_event(0, kind, (kind == EVENT_DOWN) ? 40 : early, what);
    if (kind == EVENT_FRAMING) begin
      expect_status(32'h1 << 16, 32'h0003_FF07, {what, ", error recorded and nothing aborted"});
    end

    // the operation forwards port 1's shards
    launch_operation(first);
    finish_operation();

    // port 1 takes another block
    send_loose(1, 2, BLOCK_BEATS, 1, -1);
    wait_loose(1, BLOCK_BEATS, {what, ", port 1 after the operation"});
    wait_link(64);
    if (peer_tx_credit[1] != RECEIVE_BUFFER_BEATS) begin
      fail($sformatf("%s: port 1 holds %0d credits after its second block, expected %0d", what,
                     peer_tx_credit[1], RECEIVE_BUFFER_BEATS));
    end

    if (kind == EVENT_FRAMING) expect_no_late_credits(0, what);

    // port 0 after a fall and rise of its peer_up
    second = small_config(1, 1, 2, 1'b0, 1'b0);
    second.port_map = 8'hFF;
    prepare_operation(second);
    peer_down(0, DOWN_CYCLES);
    expect_fresh_credits(0, what);
    sync_link();
    peer_tx_enable[0] = 1'b1;
    wait_remote_sent(0, 1, {what, ", port 0 after its peer_up returned"});
    wait_link(64);
    launch_operation(second);
    finish_operation();
  endtask

  // Port 0 delivers shards 0 to 3 of a block, whole, then its peer_up
  // falls. The next block's eight shards must be the ones forwarded.
  task automatic drop_whole_shards_case();
    age_config c;
    string     what;
    longint    deadline;
    what = "port_drop a3: port 0 peer_up low after four whole shards";
    $display("[%0t] %s", $time, what);
    restart_engine();
    arm_ingress();
    c = small_config(1, 1, 2, 1'b0, 1'b0);
    c.port_map = 8'hFF;
    prepare_operation(c);

    send_loose(0, 3, 4 * SHARD_BEATS, 1, -1);
    wait_loose(0, 4 * SHARD_BEATS, what);
    deadline = link_cycle + 400;
    while ((peer_tx_credit[0] != RECEIVE_BUFFER_BEATS) && (link_cycle < deadline)) wait_link(1);
    if (peer_tx_credit[0] != RECEIVE_BUFFER_BEATS) begin
      fail($sformatf("%s: port 0 holds %0d credits after four shards, expected %0d", what, peer_tx_credit[0],
                     RECEIVE_BUFFER_BEATS));
    end
    wait_link(32);

    peer_down(0, DOWN_CYCLES);
    expect_fresh_credits(0, what);
    sync_link();
    peer_tx_enable[0] = 1'b1;
    wait_remote_sent(0, 1, {what, ", the new block"});
    wait_link(64);
    launch_operation(c);
    finish_operation();
  endtask

  // An operation leaves link 3's eight shards waiting on a held tx_ready
  // after DONE. Port 0's event must not touch them.
  task automatic drop_egress_case(int kind, int early);
    age_config   c;
    string       what;
    logic [31:0] status;
    longint      deadline;
    if (kind == EVENT_DOWN) what = "port_drop b: port 0 peer_up low with link 3 held";
    else what = $sformatf("port_drop b: last on beat %0d of port 0 with link 3 held", early);
    $display("[%0t] %s", $time, what);
    restart_engine();
    arm_ingress();
    c = small_config(1, 0, 0);
    c.send_enable = 1'b0;
    prepare_operation(c);
    sync_link();
    egress_hold_until[3] = link_cycle + 1000000;
    launch_operation(c);

    wait_status(STATUS_DONE | STATUS_ABORTED, 20000, status);
    if ((status & 32'h0003_FF07) !== STATUS_DONE) begin
      fail($sformatf("%s: STATUS 0x%08h with link 3 held, expected DONE alone%s", what, status, progress_text()));
    end

    port_event(0, kind, (kind == EVENT_DOWN) ? 40 : early, what);
    wait_link(100);

    sync_link();
    egress_hold_until[3] = 0;
    deadline = link_cycle + 4000;
    progress_cycle = link_cycle;
    while (!egress_complete() && (link_cycle < deadline) && !stalled()) wait_link(16);
    if (!egress_complete()) begin
      fail($sformatf("%s: link 3 forwarded %0d of %0d shards and %0d beats of the next once tx_ready returned%s",
                     what, egress_shard[3], model.egress[3].size(), egress_beat[3], progress_text()));
    end
    reg_check(REG_RELEASED, 32'(model.released_total()), {what, ", RELEASED"});
    wait_link(32);
    sync_link();
    egress_active = 1'b0;
    sends_active  = 1'b0;
  endtask

  // Port 0's whole block waits in the slices while port 1 has its event.
  // Port 1 then brings a new block, and one operation must forward both
  // blocks, port 0's first. In the peer_up case port 0 is itself cut
  // during shard 7 before its block comes, and in the framing case port 1
  // is, so that each port's next block also shows that all eight slices
  // dropped their part.
  task automatic drop_mirror_case(int kind);
    age_config c;
    string     what;
    int        cut_beat;
    cut_beat = 7 * SHARD_BEATS + 13;
    if (kind == EVENT_DOWN) what = "port_drop c: port 1 peer_up low while idle, port 0's block waiting";
    else what = $sformatf("port_drop c2: last on beat %0d of port 1 while idle, port 0's block waiting", cut_beat);
    $display("[%0t] %s", $time, what);
    restart_engine();
    arm_ingress();
    c = small_config(1, 2, 1, 1'b0, 1'b1);
    c.send_enable = 1'b0;
    prepare_operation(c);

    // port 0 cut during its shard 7
    if (kind == EVENT_DOWN) begin
      port_event(0, EVENT_FRAMING, cut_beat, what, 1);
      expect_status(32'h1 << 16, 32'h0003_FF07, {what, ", port 0's error recorded and nothing aborted"});
      expect_no_late_credits(0, what);
      peer_down(0, DOWN_CYCLES);
      expect_fresh_credits(0, what);
    end

    // port 0's block lands in every slice
    sync_link();
    peer_tx_enable[0] = 1'b1;
    wait_remote_sent(0, 1, {what, ", port 0 before the event"});
    wait_link(64);

    // port 1's event
    if (kind == EVENT_DOWN) begin
      port_event(1, EVENT_DOWN, 40, what);
    end else begin
      port_event(1, EVENT_FRAMING, cut_beat, what, 1);
      expect_status(32'h1 << 17, 32'h0003_FF07, {what, ", error recorded and nothing aborted"});
      expect_no_late_credits(1, what);
      peer_down(1, DOWN_CYCLES);
    end
    expect_fresh_credits(1, what);
    if (peer_tx_credit[0] != RECEIVE_BUFFER_BEATS) begin
      fail($sformatf("%s: port 0 holds %0d credits after port 1's event, expected %0d", what, peer_tx_credit[0],
                     RECEIVE_BUFFER_BEATS));
    end

    // port 1's new block, then both forwarded
    sync_link();
    peer_tx_enable[1] = 1'b1;
    wait_remote_sent(1, 1, {what, ", port 1 after its peer_up returned"});
    wait_link(64);
    launch_operation(c);
    finish_operation();
  endtask

  task automatic test_port_drop();
    drop_idle_case(EVENT_DOWN, -1);
    drop_idle_case(EVENT_FRAMING, 13);
    drop_whole_shards_case();
    drop_egress_case(EVENT_DOWN, -1);
    drop_egress_case(EVENT_FRAMING, 5);
    drop_mirror_case(EVENT_DOWN);
    drop_mirror_case(EVENT_FRAMING);
  endtask

  // ==========================================================================
  // Short peer_up low during an operation
  // ==========================================================================
  // GAP 20 with one block keeps the operation running until the abort. A
  // low of 4 cycles is a whole down event at the peer_up input, and the
  // fall that aborts ends the port's stop, so the port must grant its whole
  // buffer once peer_up is back and write every beat that it takes.
  task automatic short_down_case(int low);
    age_config running;
    age_config next;
    string     what;
    longint    deadline;
    what = $sformatf("short_down: so0_peer_up low for %0d cycles", low);
    $display("[%0t] %s", $time, what);
    restart_engine();

    running = new();
    running.blocks       = 1;
    running.fwd_mask     = 8'hFF;
    running.remote_count = 1;
    running.remote_gap   = 20;
    prepare_operation(running);
    launch_operation(running);
    sync_link();
    peer_tx_start     = link_cycle;
    peer_tx_enable[0] = 1'b1;
    deadline = link_cycle + PORT_WAIT_CYCLES;
    while (((peer_tx_beat[0] < 40) || (ingress_index[0] < 3 * SHARD_BEATS)) && (link_cycle < deadline)) wait_link(1);
    if (peer_tx_beat[0] < 40) fail($sformatf("%s: port 0 took %0d beats before the event", what, peer_tx_beat[0]));

    peer_down(0, low);
    expect_abort(32'h0, 1'b0, what);
    quiesce_after_abort(4000, 1'b0);
    if (peer_tx_credit[0] != RECEIVE_BUFFER_BEATS) begin
      fail($sformatf("%s: port 0 granted %0d credits once peer_up was back, expected %0d", what,
                     peer_tx_credit[0], RECEIVE_BUFFER_BEATS));
    end

    // a new block on those credits, forwarded by the next operation
    next = small_config(1, 1, 2, 1'b0, 1'b0);
    next.send_enable = 1'b0;
    prepare_operation(next);
    peer_tx_enable[0] = 1'b1;
    wait_remote_sent(0, 1, {what, ", the new block"});
    wait_link(64);
    launch_operation(next);
    finish_operation();
  endtask

  task automatic test_short_down();
    for (int low = 4; low <= 14; low++) short_down_case(low);
  endtask

  // ==========================================================================
  // OP_CUT cleared during and after a link reset
  // ==========================================================================
  task automatic expect_fab_status(logic [31:0] expected, string what);
    logic [31:0] data;
    int          response;
    reg_read(REG_FAB_STATUS, data, response);
    if ((response != RESP_OKAY) || (data !== expected)) begin
      fail($sformatf("%s: FAB_STATUS %s 0x%08h, expected OKAY 0x%08h", what, response_text(response), data, expected));
    end
  endtask

  // FAB_STATUS is read until LINK_READY returns and for a while after it.
  // OP_CUT, once cleared, must not come back from the same reset.
  task automatic poll_until_ready(string what);
    logic [31:0] data;
    int          response;
    int          after;
    bit          wrong;
    after = -1;
    wrong = 1'b0;
    for (int i = 0; (i < 200) && (after < 12) && !wrong; i++) begin
      reg_read(REG_FAB_STATUS, data, response);
      if ((response != RESP_OKAY) || (data[1] !== 1'b0) || (data[31:2] !== '0)) begin
        fail($sformatf("%s: FAB_STATUS %s 0x%08h, expected OKAY 0x00000000 or 0x00000001", what,
                       response_text(response), data));
        wrong = 1'b1;
      end else if (data[0] === 1'b1) begin
        after++;
      end else if (after >= 0) begin
        fail($sformatf("%s: LINK_READY fell again", what));
        wrong = 1'b1;
      end
    end
    if (!wrong && (after < 12)) fail($sformatf("%s: LINK_READY did not return", what));
  endtask

  task automatic op_cut_case(bit at_release);
    age_config   c;
    string       what;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int          response;
    if (at_release) what = "op_cut: OP_CUT written 1 between the link reset's release and LINK_READY";
    else what = "op_cut: OP_CUT written 1 during the link reset";
    $display("[%0t] %s", $time, what);
    restart_engine();
    c = small_config(2, 0, 0);
    c.send_enable = 1'b0;
    begin_operation(c, 1'b1, 1'b0);
    expect_status(STATUS_BUSY, 32'h0003_FF07, {what, ", before the reset"});
    sync_link();
    egress_active = 1'b0;
    sends_active  = 1'b0;

    if (!at_release) begin
      rst_link_n = 1'b0;
      wait_link(20);
      expect_fab_status(FAB_OP_CUT, {what, ", 20 cycles into the reset"});
      reg_write(REG_FAB_STATUS, FAB_OP_CUT, response);
      if (response != RESP_OKAY) fail($sformatf("%s: write of FAB_STATUS: %s", what, response_text(response)));
      expect_fab_status(32'h0, {what, ", after the write"});
      for (int i = 0; i < 8; i++) expect_fab_status(32'h0, {what, ", later in the reset"});
      rst_link_n = 1'b1;
    end else begin
      link_reset_pulse();

      // read, write and read back to back: the first read shows that the
      // write came before LINK_READY
      ahb_requests.delete();
      ahb_requests.push_back(request_of(1'b0, REG_FAB_STATUS, 32'h0));
      ahb_requests.push_back(request_of(1'b1, REG_FAB_STATUS, FAB_OP_CUT));
      ahb_requests.push_back(request_of(1'b0, REG_FAB_STATUS, 32'h0));
      ahb_run();
      status_before = ahb_result_data[0];
      status_after  = ahb_result_data[2];
      if ((ahb_result_resp[0] != RESP_OKAY) || (status_before !== FAB_OP_CUT)) begin
        fail($sformatf("%s: FAB_STATUS %s 0x%08h before the write, expected OKAY 0x%08h", what,
                       response_text(ahb_result_resp[0]), status_before, FAB_OP_CUT));
      end
      if (ahb_result_resp[1] != RESP_OKAY) begin
        fail($sformatf("%s: write of FAB_STATUS: %s", what, response_text(ahb_result_resp[1])));
      end
      if ((ahb_result_resp[2] != RESP_OKAY) || (status_after[31:1] !== '0)) begin
        fail($sformatf("%s: FAB_STATUS %s 0x%08h after the write, expected OKAY 0x00000000 or 0x00000001", what,
                       response_text(ahb_result_resp[2]), status_after));
      end
    end
    poll_until_ready({what, ", after the reset"});
  endtask

  task automatic test_op_cut();
    op_cut_case(1'b0);
    op_cut_case(1'b1);
  endtask

  // ==========================================================================
  // Register handshake under a reset of its holding domain
  // ==========================================================================
  localparam int HOLD_READ_STEPS = 40;
  localparam int HOLD_PHASES     = 200;

  // REMOTE is read with the link reset falling 10 to 12 ns after the
  // clk_fab edge that starts the read's address phase, in 50 ps steps.
  task automatic hold_read_sweep();
    logic [31:0] data;
    int          response;
    int          errors;
    int          kept;
    real         offset;
    errors = 0;
    kept   = 0;
    for (int step = 0; step <= HOLD_READ_STEPS; step++) begin
      offset = 10.0 + 0.05 * step;
      wait_link_ready();
      reg_write_ok(REG_REMOTE, 32'h0000_5A5A);
      response = RESP_CUT;
      fork
        reg_read(REG_REMOTE, data, response);
        begin
          wait (ahb_active === 1'b1);
          #(offset);
          link_reset_pulse();
        end
      join
      if (response == RESP_ERROR) begin
        errors++;
      end else if ((response == RESP_OKAY) && (data === 32'h0000_5A5A)) begin
        kept++;
      end else begin
        fail($sformatf("handshake_hold: REMOTE read with rst_link_n falling %0.2f ns after its address phase: %s 0x%08h, expected ERROR or OKAY 0x00005a5a",
                       offset, response_text(response), data));
      end
    end
    $display("handshake_hold: REMOTE reads cut by the link reset: %0d ERROR, %0d OKAY with the value written",
             errors, kept);
  endtask

  task automatic hold_write_baseline();
    wait_link_ready();
    reg_write_ok(REG_CTRL, CTRL_RX_ENABLE);
    reg_write_ok(REG_FWD_MASK, 32'h0000_005A);
    reg_write_ok(REG_SEND, 32'h0000_2311);
    reg_write_ok(REG_REMOTE, 32'h0103_0407);
    reg_write_ok(REG_BLOCKS, 32'h0000_0011);
  endtask

  // BLOCKS = 0x0041 is written with ahb_hresetn asserted on the clk_fab edge
  // at which the request toggle flips, the third after the job is taken.
  // clk_link is moved before each write so that its last rising edge before
  // that clk_fab edge falls at each of HOLD_PHASES points of its period.
  task automatic hold_write_sweep();
    logic [31:0] data;
    int          response;
    int          written;
    int          kept;
    real         period;
    real         phase;
    real         shift;
    real         flip;
    real         seen;
    int          bad;
    int          faults_before;
    written = 0;
    kept    = 0;
    bad     = 0;
    faults_before = crossing_faults;
    hold_write_baseline();

    // the period as simulated, whose half periods are rounded to 1 ps
    @(posedge clk_link);
    period = $realtime;
    @(posedge clk_link);
    period = $realtime - period;
    skew_request_fields(1'b1);
    for (int step = 0; step < HOLD_PHASES; step++) begin
      phase = period * step / HOLD_PHASES;
      @(posedge clk_fab);
      shift = ($realtime - link_rise_ns) + 6.0 - phase;
      shift = shift - period * $floor(shift / period);
      link_delay_ns = shift;
      response = RESP_CUT;
      fork
        reg_write(REG_BLOCKS, 32'h0000_0041, response);
        begin
          wait (ahb_active === 1'b1);
          @(negedge clk_fab);
          @(negedge clk_fab);
          fab_reset_length  = FAB_RESET_FAB_CYCLES;
          fab_reset_request = 1'b1;
          @(posedge clk_fab);
          flip = $realtime;
          seen = flip - link_rise_ns;
          seen = seen - period * $floor((seen - phase) / period + 0.5);
          #0.02;
          if ((seen < phase - 0.002) || (seen > phase + 0.002)) begin
            fail($sformatf("handshake_hold: clk_link rose %0.3f ns before the reset's edge, the sweep wanted %0.3f",
                           seen, phase));
          end
          if (CROSSING_MONITOR && ((request_time < flip - 0.001) || (request_time > flip + 0.001))) begin
            fail($sformatf("handshake_hold: the request toggle did not flip on the edge that asserts ahb_hresetn (phase %0.3f ns)",
                           phase));
          end
        end
      join

      wait_link_ready();
      reg_read_ok(REG_BLOCKS, data);
      if (data === 32'h0000_0041) begin
        written++;
        reg_write_ok(REG_BLOCKS, 32'h0000_0011);
      end else if (data === 32'h0000_0011) begin
        kept++;
      end else begin
        fail($sformatf("handshake_hold: BLOCKS 0x%08h after a write cut at link phase %0.3f ns, expected 0x00000041 or 0x00000011",
                       data, phase));
        bad++;
      end
      reg_read_ok(REG_CTRL, data);
      if (data !== CTRL_RX_ENABLE) begin
        fail($sformatf("handshake_hold: CTRL 0x%08h after a BLOCKS write cut at link phase %0.3f ns", data, phase));
        bad++;
      end
      reg_read_ok(REG_STATUS, data);
      if ((data & 32'h0003_FF07) !== 32'h0) begin
        fail($sformatf("handshake_hold: STATUS 0x%08h after a BLOCKS write cut at link phase %0.3f ns, START pulsed",
                       data, phase));
        bad++;
      end

      // a stray write or START leaves state behind, so the rest of the
      // sweep starts from a link reset
      if (bad > 0) begin
        $display("handshake_hold: write sweep stopped at link phase %0.3f ns", phase);
        link_reset_pulse();
        hold_write_baseline();
        break;
      end
    end
    skew_request_fields(1'b0);

    // the other registers, and no late repeat of the write
    wait_fab(20);
    reg_check(REG_BLOCKS, 32'h0000_0011, "handshake_hold: BLOCKS after the sweep");
    reg_check(REG_FWD_MASK, 32'h0000_005A, "handshake_hold: FWD_MASK after the sweep");
    reg_check(REG_SEND, 32'h0000_2311, "handshake_hold: SEND after the sweep");
    reg_check(REG_REMOTE, 32'h0103_0407, "handshake_hold: REMOTE after the sweep");
    $display("handshake_hold: BLOCKS written in %0d and kept in %0d of %0d link phases at the reset's edge",
             written, kept, HOLD_PHASES);
    if (CROSSING_MONITOR) begin
      $display("handshake_hold: %0d changes of held fields in the write sweep", crossing_faults - faults_before);
    end
  endtask

  task automatic test_handshake_hold();
    restart_engine();
    crossing_watch = 1'b1;
    hold_read_sweep();
    hold_write_sweep();
    crossing_watch = 1'b0;
    if (CROSSING_MONITOR) begin
      $display("handshake_hold: %0d requests watched across the crossing, %0d changes of held fields",
               requests_seen, crossing_faults);
      if (crossing_faults > 0) fail($sformatf("handshake_hold: %0d changes of held fields across the crossing", crossing_faults));
      if (requests_seen == 0) fail("handshake_hold: the crossing monitor saw no request");
    end else begin
      $display("handshake_hold: crossing monitor not built, ports checked alone");
    end
  endtask

  // ==========================================================================
  // Scale-out port rates
  // ==========================================================================
  // Average cycles that `group` beats took from beat `first` to beat `last`
  function automatic real group_cycles(longint times[$], int first, int last, int group);
    real cycles;
    cycles = 0.0;
    if (last < times.size()) cycles = real'(times[last] - times[first]) * group / (last - first);
    return cycles;
  endfunction

  function automatic string cycles_text(real cycles);
    string text;
    if (cycles == $floor(cycles)) text = $sformatf("%0d", int'(cycles));
    else text = $sformatf("%0.2f", cycles);
    return text;
  endfunction

  task automatic check_rate(string what, int group, real cycles, int expected, int beats);
    real rate;
    rate = (cycles > 0.0) ? group / cycles : 0.0;
    $display("port_rate %s: %0d beats per %s cycles (%0.3f a cycle); requirement 1 beat a cycle: %s", what, group,
             cycles_text(cycles), rate, (rate >= 1.0) ? "met" : "not met");
    if (beats == 0) begin
      fail($sformatf("port_rate %s: no beats measured", what));
    end else if ((cycles < expected - 0.001) || (cycles > expected + 0.001)) begin
      fail($sformatf("port_rate %s: %0d beats per %s cycles, the derivation gives %0d", what, group,
                     cycles_text(cycles), expected));
    end
  endtask

  // Every ring sends its block on port 0, whose peer returns each credit
  // `delay` cycles after the beat. The credit loop is measured inside
  // blocks 1 to 6 of the 8, from beat 16 to beat 240 of each, away from the
  // switch between blocks. The whole blocks are printed too: with a delay of
  // one cycle the switch is not hidden by the loop and costs a few cycles.
  task automatic send_rate(int delay);
    age_config c;
    real       cycles;
    real       block_cycles;
    longint    span;
    restart_engine();
    sync_link();
    peer_credit_delay[0] = delay;
    c = new();
    c.blocks      = 1;
    c.fwd_mask    = 8'h00;
    c.period_log2 = 2'd0;
    c.send_enable = 1'b1;
    c.port_map    = 8'h00;
    send_times[0].delete();
    rate_watch = 1'b1;
    begin_operation(c);
    finish_operation();
    rate_watch = 1'b0;
    cycles       = 0.0;
    block_cycles = 0.0;
    if (send_times[0].size() == 8 * BLOCK_BEATS) begin
      span = 0;
      for (int b = 1; b < 7; b++) span += send_times[0][b * BLOCK_BEATS + 240] - send_times[0][b * BLOCK_BEATS + 16];
      cycles       = real'(span) * 8 / (6 * 224);
      block_cycles = group_cycles(send_times[0], BLOCK_BEATS, 7 * BLOCK_BEATS, BLOCK_BEATS);
    end else begin
      fail($sformatf("port_rate send d=%0d: %0d beats sent, expected %0d", delay, send_times[0].size(),
                     8 * BLOCK_BEATS));
    end
    check_rate($sformatf("send d=%0d", delay), 8, cycles, 9 + delay, send_times[0].size());
    $display("port_rate send d=%0d, whole blocks: %0d beats per %s cycles (%0.3f a cycle)", delay, BLOCK_BEATS,
             cycles_text(block_cycles), (block_cycles > 0.0) ? BLOCK_BEATS / block_cycles : 0.0);
    sync_link();
    peer_credit_delay[0] = 0;
  endtask

  // Port 0's peer sends sixteen remote blocks on every credit. Blocks 2 to
  // 13 are measured.
  task automatic receive_rate();
    age_config c;
    real       cycles;
    restart_engine();
    c = new();
    c.blocks       = 1;
    c.fwd_mask     = 8'h00;
    c.send_enable  = 1'b0;
    c.remote_count = 16;
    c.remote_gap   = 0;
    peer_tx_interval = 0;
    receive_times[0].delete();
    rate_watch = 1'b1;
    begin_operation(c);
    finish_operation();
    rate_watch = 1'b0;
    peer_tx_interval = BLOCK_BEATS;
    cycles = group_cycles(receive_times[0], 2 * BLOCK_BEATS, 14 * BLOCK_BEATS, SHARD_BEATS);
    check_rate("receive", SHARD_BEATS, cycles, SHARD_BEATS + 1, receive_times[0].size());
  endtask

  task automatic test_port_rate();
    for (int delay = 1; delay <= 7; delay++) send_rate(delay);
    receive_rate();
  endtask

  // ==========================================================================
  // Four-state check
  // ==========================================================================
  task automatic test_xcheck();
    age_config c;
    check_reset_values("after reset");
    c = small_config(1, 1, 2);
    begin_operation(c);
    finish_operation();
    wait_link(100);
    $display("control outputs sampled after reset: %0d", xcheck_samples);
  endtask
