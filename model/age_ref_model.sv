// ============================================================================
// age_ref_model.sv : port-level reference model of the all-gather engine
// ============================================================================
package age_ref_model_pkg;

  // ==========================================================================
  // Sizes and reset lengths
  // ==========================================================================
  localparam int RINGS                 = 8;
  localparam int PORTS                 = 2;
  localparam int SHARD_BEATS           = 32;
  localparam int BLOCK_SHARDS          = 8;
  localparam int BLOCK_BEATS           = 256;
  localparam int RECEIVE_BUFFER_BEATS  = 8;
  localparam int LINK_RESET_FAB_CYCLES = 16;
  localparam int FAB_RESET_FAB_CYCLES  = 8;
  localparam int FLUSH_CYCLES          = 4;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_FAB_STATUS = 12'h004;
  localparam logic [11:0] REG_CTRL       = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_BLOCKS     = 12'h018;
  localparam logic [11:0] REG_FWD_MASK   = 12'h01C;
  localparam logic [11:0] REG_SEND       = 12'h020;
  localparam logic [11:0] REG_REMOTE     = 12'h024;
  localparam logic [11:0] REG_RELEASED   = 12'h028;
  localparam logic [11:0] REG_SENT       = 12'h02C;

  localparam logic [31:0] ID_VALUE       = 32'h4147_4531;

  localparam logic [31:0] FAB_LINK_READY = 32'h0000_0001;
  localparam logic [31:0] FAB_OP_CUT     = 32'h0000_0002;

  localparam logic [31:0] CTRL_START     = 32'h0000_0001;
  localparam logic [31:0] CTRL_ABORT     = 32'h0000_0002;
  localparam logic [31:0] CTRL_RX_ENABLE = 32'h0000_0004;

  localparam logic [31:0] STATUS_BUSY    = 32'h0000_0001;
  localparam logic [31:0] STATUS_DONE    = 32'h0000_0002;
  localparam logic [31:0] STATUS_ABORTED = 32'h0000_0004;

  localparam logic [2:0]  SIZE_WORD      = 3'b010;

  function automatic bit register_mapped(logic [11:0] address);
    case (address)
      REG_ID, REG_FAB_STATUS, REG_CTRL, REG_STATUS, REG_BLOCKS, REG_FWD_MASK,
      REG_SEND, REG_REMOTE, REG_RELEASED, REG_SENT: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit register_in_fabric(logic [11:0] address);
    return (address == REG_ID) || (address == REG_FAB_STATUS);
  endfunction

  // Bits that a write stores and a read returns; zero for read-only registers
  function automatic logic [31:0] register_write_mask(logic [11:0] address);
    case (address)
      REG_CTRL:     return CTRL_RX_ENABLE;
      REG_BLOCKS:   return 32'h0000_FFFF;
      REG_FWD_MASK: return 32'h0000_00FF;
      REG_SEND:     return 32'h0000_FF13;
      REG_REMOTE:   return 32'h031F_FFFF;
      default:      return 32'h0000_0000;
    endcase
  endfunction

  // Bits that may ever read as 1
  function automatic logic [31:0] register_read_mask(logic [11:0] address);
    case (address)
      REG_ID:         return 32'hFFFF_FFFF;
      REG_FAB_STATUS: return FAB_LINK_READY | FAB_OP_CUT;
      REG_STATUS:     return 32'h0003_FF07;
      REG_RELEASED:   return 32'h0000_FFFF;
      REG_SENT:       return 32'h0000_FFFF;
      default:        return register_write_mask(address);
    endcase
  endfunction

  // ==========================================================================
  // Operation settings
  // ==========================================================================
  class age_config;
    int unsigned blocks;
    bit [7:0]    fwd_mask;
    bit [1:0]    period_log2;
    bit          send_enable;
    bit [7:0]    port_map;
    int unsigned remote_count;
    int unsigned remote_gap;
    bit          first_port;
    bit          alternate;

    function new();
      blocks       = 1;
      fwd_mask     = 8'hFF;
      period_log2  = 2'd0;
      send_enable  = 1'b0;
      port_map     = 8'h00;
      remote_count = 0;
      remote_gap   = 0;
      first_port   = 1'b0;
      alternate    = 1'b0;
    endfunction

    function logic [31:0] send_word();
      return {16'h0000, port_map, 3'b000, send_enable, 2'b00, period_log2};
    endfunction

    function logic [31:0] remote_word();
      logic [15:0] count;
      logic [4:0]  gap;
      count = remote_count[15:0];
      gap   = remote_gap[4:0];
      return {6'b000000, alternate, first_port, 3'b000, gap, count};
    endfunction

    function bit block_sent(int ring, int block);
      int period_mask;
      period_mask = (1 << period_log2) - 1;
      return send_enable && ((block & period_mask) == (ring & period_mask));
    endfunction

    function int send_port(int ring);
      return int'(port_map[ring]);
    endfunction

    function int remote_port(int remote);
      return int'(first_port ^ (alternate & remote[0]));
    endfunction

    function int forwarded_per_block();
      int count;
      count = 0;
      for (int s = 0; s < BLOCK_SHARDS; s++) count += fwd_mask[s];
      return count;
    endfunction

    // Every phase-2 shard needs its gap of phase-1 shards ahead of it
    function bit feasible();
      return (blocks >= 1) && (blocks <= 65535) && (remote_gap <= 31)
          && (remote_count <= 65535)
          && (longint'(remote_gap) * remote_count <= longint'(forwarded_per_block()) * blocks);
    endfunction

    function string text();
      return $sformatf("blocks %0d fwd 0x%02h send_en %0d period_log2 %0d port_map 0x%02h remote %0d gap %0d first %0d alternate %0d",
                       blocks, fwd_mask, send_enable, period_log2, port_map, remote_count, remote_gap,
                       first_port, alternate);
    endfunction
  endclass

  // ==========================================================================
  // Beat pattern
  // ==========================================================================
  // Word 0 carries the beat's identity and words 2 to 7 a hash of it, so a
  // misplaced or corrupted beat never matches another beat of any stream.
  typedef struct packed {
    bit        remote;
    bit [3:0]  source;
    bit [15:0] block;
    bit [2:0]  shard;
    bit [4:0]  beat;
    bit [7:0]  operation;
  } beat_tag_t;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] beat_data(beat_tag_t tag);
    logic [255:0] data;
    logic [31:0]  word0;
    logic [31:0]  word1;
    word0 = {tag.remote ? 8'hB2 : 8'hA1, tag.source, 1'b0, tag.shard, 3'b000, tag.beat, tag.operation};
    word1 = {16'h5A3C ^ {8'h00, tag.operation}, tag.block};
    data[31:0]  = word0;
    data[63:32] = word1;
    for (int w = 2; w < 8; w++) begin
      data[w*32 +: 32] = mix32(word0 ^ mix32(word1 + 32'(w) * 32'h9E37_79B9));
    end
    return data;
  endfunction

  function automatic beat_tag_t beat_tag_of(logic [255:0] data);
    beat_tag_t tag;
    tag.remote    = (data[31:24] == 8'hB2);
    tag.source    = data[23:20];
    tag.shard     = data[18:16];
    tag.beat      = data[12:8];
    tag.operation = data[7:0];
    tag.block     = data[47:32];
    return tag;
  endfunction

  function automatic string beat_text(logic [255:0] data);
    beat_tag_t tag;
    tag = beat_tag_of(data);
    if (beat_data(tag) !== data) begin
      return $sformatf("unknown beat %h", data[63:0]);
    end
    return $sformatf("%s %0d op %0d block %0d shard %0d beat %0d",
                     tag.remote ? "port" : "ring", tag.source, tag.operation,
                     tag.block, tag.shard, tag.beat);
  endfunction

  // ==========================================================================
  // Shards of the expected streams
  // ==========================================================================
  typedef struct packed {
    bit        remote;
    bit [3:0]  source;
    bit [15:0] block;
    bit [2:0]  shard;
  } shard_id_t;

  function automatic logic [255:0] shard_beat(shard_id_t id, int beat, int operation);
    beat_tag_t tag;
    tag.remote    = id.remote;
    tag.source    = id.source;
    tag.block     = id.block;
    tag.shard     = id.shard;
    tag.beat      = beat[4:0];
    tag.operation = operation[7:0];
    return beat_data(tag);
  endfunction

  // ==========================================================================
  // Reference model of one operation
  // ==========================================================================
  class age_ref_model;
    age_config   cfg;
    int          operation;

    // link egress of each ring, shard by shard
    shard_id_t   egress[RINGS][$];
    int          egress_remote_count[RINGS];

    // blocks that each ring sends, in block order, and the port they use
    int          sends[RINGS][$];
    int          sends_per_port[PORTS];

    // remote blocks that each port delivers, in order
    int          remotes[PORTS][$];

    function new();
      cfg       = new();
      operation = 0;
    endfunction

    function void start(age_config settings, int operation_number);
      int phase1_index;
      cfg       = settings;
      operation = operation_number;

      for (int p = 0; p < PORTS; p++) begin
        remotes[p].delete();
        sends_per_port[p] = 0;
      end
      for (int r = 0; r < int'(cfg.remote_count); r++) begin
        remotes[cfg.remote_port(r)].push_back(r);
      end

      for (int j = 0; j < RINGS; j++) begin
        shard_id_t phase1[$];
        shard_id_t id;

        // forwarded phase-1 shards in arrival order
        for (int b = 0; b < int'(cfg.blocks); b++) begin
          for (int s = 0; s < BLOCK_SHARDS; s++) begin
            if (cfg.fwd_mask[s]) begin
              id.remote = 1'b0;
              id.source = 4'(j);
              id.block  = 16'(b);
              id.shard  = 3'(s);
              phase1.push_back(id);
            end
          end
        end

        // phase-2 shards after each gap
        egress[j].delete();
        phase1_index = 0;
        for (int r = 0; r < int'(cfg.remote_count); r++) begin
          for (int g = 0; g < int'(cfg.remote_gap); g++) begin
            if (phase1_index < phase1.size()) begin
              egress[j].push_back(phase1[phase1_index]);
              phase1_index++;
            end
          end
          id.remote = 1'b1;
          id.source = 4'(cfg.remote_port(r));
          id.block  = 16'(r);
          id.shard  = 3'(j);
          egress[j].push_back(id);
        end
        while (phase1_index < phase1.size()) begin
          egress[j].push_back(phase1[phase1_index]);
          phase1_index++;
        end
        egress_remote_count[j] = int'(cfg.remote_count);

        // blocks sent on the scale-out port
        sends[j].delete();
        for (int b = 0; b < int'(cfg.blocks); b++) begin
          if (cfg.block_sent(j, b)) begin
            sends[j].push_back(b);
            sends_per_port[cfg.send_port(j)]++;
          end
        end
      end
    endfunction

    // Ingress beat of ring j, counted from the start of the operation
    function logic [255:0] ingress_beat(int ring, int index);
      shard_id_t id;
      id.remote = 1'b0;
      id.source = 4'(ring);
      id.block  = 16'(index / BLOCK_BEATS);
      id.shard  = 3'((index / SHARD_BEATS) % BLOCK_SHARDS);
      return shard_beat(id, index % SHARD_BEATS, operation);
    endfunction

    function int ingress_total();
      return int'(cfg.blocks) * BLOCK_BEATS;
    endfunction

    // Beat of a remote block as the peer sends it
    function logic [255:0] remote_beat(int remote, int index);
      shard_id_t id;
      id.remote = 1'b1;
      id.source = 4'(cfg.remote_port(remote));
      id.block  = 16'(remote);
      id.shard  = 3'(index / SHARD_BEATS);
      return shard_beat(id, index % SHARD_BEATS, operation);
    endfunction

    // Beat of a sent block as the peer must receive it
    function logic [255:0] send_beat(int ring, int block, int index);
      return ingress_beat(ring, block * BLOCK_BEATS + index);
    endfunction

    function logic [255:0] egress_beat(int ring, int shard_index, int beat);
      return shard_beat(egress[ring][shard_index], beat, operation);
    endfunction

    function int released_total();
      return RINGS * int'(cfg.blocks);
    endfunction

    function int sent_total();
      return sends_per_port[0] + sends_per_port[1];
    endfunction
  endclass

endpackage
