-- ==========================================================================
-- lifecycle.m : block lifecycle of two engines, message level
-- ==========================================================================

-- JOIN 1: two engines on one port, each sending to the other.
-- JOIN 2: engine 0 sends to engine 1 on two ports.
const
  JOIN    : 2;
  ENGINES : 2;
  SLICES  : 2;
  BLOCKS  : 2;
  P1SEGS  : 2;
  RXBUF   : 1;
  PORTS   : JOIN;
  BEATS   : JOIN;
  REMOTE  : JOIN + 1;
  SEGS    : P1SEGS + PORTS;

type
  Engine   : 0..ENGINES-1;
  Slice    : 0..SLICES-1;
  Block    : 0..BLOCKS-1;
  Port     : 0..PORTS-1;
  Beat     : 0..BEATS-1;
  Seg      : 0..SEGS-1;
  Phase1   : 0..P1SEGS-1;
  Remote   : 0..REMOTE-1;
  BlockCnt : 0..BLOCKS;
  RemCnt   : 0..REMOTE;
  Credit   : 0..RXBUF;

  ShardId : record
    origin : Engine;
    ring   : Slice;
    block  : Block;
    shard  : Slice;
  end;

  SegState : enum { SEG_FREE, SEG_WRITING, SEG_STAGED };

  Segment : record
    state : SegState;
    data  : ShardId;
    fwd   : boolean;
    send  : boolean;
  end;

  Entry : record
    valid  : boolean;
    staged : array [Slice] of boolean;
    seg    : array [Slice] of Seg;
  end;

  Wire : record
    full : boolean;
    data : ShardId;
    beat : Beat;
    last : boolean;
  end;

  SendJob : record
    slice : Slice;
    tag   : Block;
  end;

  SendEngine : record
    active : boolean;
    job    : SendJob;
    shard  : Slice;
    beat   : Beat;
  end;

var
  -- slices
  seg       : array [Engine] of array [Slice] of array [Seg] of Segment;
  ring_next : array [Engine] of array [Slice] of 0..BLOCKS*SLICES;
  fwd_queue : array [Engine] of array [Slice] of array [Phase1] of Phase1;
  fwd_count : array [Engine] of array [Slice] of 0..P1SEGS;
  fwd_out   : array [Engine] of array [Slice] of BlockCnt;
  rem_next  : array [Engine] of array [Slice] of RemCnt;
  gap_done  : array [Engine] of array [Slice] of 0..1;
  out_pos   : array [Engine] of array [Slice] of 0..BLOCKS+REMOTE;

  -- scoreboard and send
  entry     : array [Engine] of array [Slice] of array [Block] of Entry;
  send_q    : array [Engine] of array [Port] of array [Remote] of SendJob;
  send_cnt  : array [Engine] of array [Port] of RemCnt;
  sender    : array [Engine] of array [Port] of SendEngine;
  sent_log  : array [Engine] of array [Port] of array [Remote] of SendJob;
  sent_cnt  : array [Engine] of array [Port] of RemCnt;
  credit    : array [Engine] of array [Port] of Credit;

  -- scale-out wires and credits in flight, indexed by the sending engine
  wire      : array [Engine] of array [Port] of Wire;
  credit_in : array [Engine] of array [Port] of Credit;

  -- receive side, indexed by the receiving engine
  rx_buf    : array [Engine] of array [Port] of Wire;
  rx_busy   : array [Engine] of array [Slice] of array [Port] of boolean;
  rx_writer : array [Engine] of array [Slice] of 0..PORTS;
  rx_free   : array [Engine] of array [Slice] of array [Port] of boolean;


-- --------------------------------------------------------------------------
-- Descriptor program
-- --------------------------------------------------------------------------

function blocks(e : Engine; j : Slice) : BlockCnt;
begin
  if JOIN = 1 then
    return BLOCKS - j;
  elsif e = 0 then
    return j + 1;
  else
    return 1;
  end;
end;

function forwarded(k : Slice) : boolean;
begin
  return k = 0;
end;

function sends(e : Engine; j : Slice; b : Block) : boolean;
begin
  if JOIN = 1 then
    return b = 0;
  else
    return e = 0;
  end;
end;

function send_port(j : Slice) : Port;
begin
  if JOIN = 1 then
    return 0;
  else
    return j;
  end;
end;

function remotes(e : Engine) : RemCnt;
begin
  if JOIN = 1 then
    return REMOTE;
  elsif e = 1 then
    return REMOTE;
  else
    return 0;
  end;
end;

function remote_port(r : Remote) : Port;
begin
  if r = 0 then
    return 0;
  else
    return PORTS - 1;
  end;
end;

function remote_gap(j : Slice; r : Remote) : 0..1;
begin
  if r = 0 | (JOIN = 1 & j = 0) then
    return 1;
  else
    return 0;
  end;
end;

-- position of remote r among the remotes of its port
function remote_rank(r : Remote) : Remote;
var n : Remote;
begin
  n := 0;
  for q : Remote do
    if q < r & remote_port(q) = remote_port(r) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- whether egress item n of slice j is a phase-2 shard, from the descriptors
function remote_at(e : Engine; j : Slice; n : 0..BLOCKS+REMOTE) : boolean;
var position : 0..BLOCKS+REMOTE; r : RemCnt;
begin
  position := 0;
  r := 0;
  while r < remotes(e) do
    if position + remote_gap(j, r) > n then
      return false;
    end;
    position := position + remote_gap(j, r);
    if position = n then
      return true;
    end;
    position := position + 1;
    r := r + 1;
  end;
  return false;
end;

function reserved(p : Port) : Seg;
begin
  return P1SEGS + p;
end;

function peer(e : Engine) : Engine;
begin
  return ENGINES - 1 - e;
end;


-- --------------------------------------------------------------------------
-- Reset and completion
-- --------------------------------------------------------------------------

procedure free_segment(e : Engine; j : Slice; s : Seg);
begin
  seg[e][j][s].state := SEG_FREE;
  undefine seg[e][j][s].data;
  undefine seg[e][j][s].fwd;
  undefine seg[e][j][s].send;
end;

procedure release_segment(e : Engine; j : Slice; s : Seg);
begin
  if !seg[e][j][s].fwd & !seg[e][j][s].send then
    free_segment(e, j, s);
  end;
end;

procedure clear_wire(var w : Wire);
begin
  w.full := false;
  undefine w.data;
  undefine w.beat;
  undefine w.last;
end;

procedure initialise();
begin
  for e : Engine do
    for j : Slice do
      for s : Seg do
        free_segment(e, j, s);
      end;
      ring_next[e][j] := 0;
      undefine fwd_queue[e][j];
      fwd_count[e][j] := 0;
      fwd_out[e][j] := 0;
      rem_next[e][j] := 0;
      gap_done[e][j] := 0;
      out_pos[e][j] := 0;
      for b : Block do
        entry[e][j][b].valid := b < blocks(e, j);
        for k : Slice do
          entry[e][j][b].staged[k] := false;
        end;
        undefine entry[e][j][b].seg;
        if b >= blocks(e, j) then
          undefine entry[e][j][b].staged;
        end;
      end;
      for p : Port do
        rx_busy[e][j][p] := false;
        rx_free[e][j][p] := false;
      end;
      rx_writer[e][j] := PORTS;
    end;
    for p : Port do
      undefine send_q[e][p];
      send_cnt[e][p] := 0;
      sender[e][p].active := false;
      undefine sender[e][p].job;
      undefine sender[e][p].shard;
      undefine sender[e][p].beat;
      undefine sent_log[e][p];
      sent_cnt[e][p] := 0;
      credit[e][p] := 0;
      clear_wire(wire[e][p]);
      credit_in[e][p] := RXBUF;
      clear_wire(rx_buf[e][p]);
    end;
  end;
end;

function all_done() : boolean;
begin
  return forall e : Engine do
           (forall j : Slice do
              ring_next[e][j] = blocks(e, j) * SLICES
              & rem_next[e][j] = remotes(e)
              & fwd_out[e][j] = blocks(e, j)
              & (forall s : Seg do seg[e][j][s].state = SEG_FREE end)
              & (forall b : Block do !entry[e][j][b].valid end)
              & (forall p : Port do !rx_busy[e][j][p] & !rx_free[e][j][p] end)
            end)
           & (forall p : Port do
                !sender[e][p].active & send_cnt[e][p] = 0
                & !wire[e][p].full & !rx_buf[e][p].full
              end)
         end;
end;

startstate "reset"
begin
  initialise();
end;

-- Start again once every block has left, so that a finished run is not
-- taken for a deadlock.
rule "all blocks done"
  all_done()
==>
begin
  initialise();
end;


-- --------------------------------------------------------------------------
-- Phase 1: ingress stages a shard, the scoreboard takes its report
-- --------------------------------------------------------------------------

procedure stage_report(e : Engine; j : Slice; b : Block; k : Slice; s : Seg);
var p : Port;
begin
  if !entry[e][j][b].valid | entry[e][j][b].staged[k] then
    error "stage report for a tag or shard not expected";
  end;
  entry[e][j][b].staged[k] := true;
  entry[e][j][b].seg[k] := s;

  if forall q : Slice do entry[e][j][b].staged[q] end then
    if sends(e, j, b) then
      p := send_port(j);
      send_q[e][p][send_cnt[e][p]].slice := j;
      send_q[e][p][send_cnt[e][p]].tag := b;
      send_cnt[e][p] := send_cnt[e][p] + 1;
    else
      entry[e][j][b].valid := false;
      undefine entry[e][j][b].staged;
      undefine entry[e][j][b].seg;
    end;
  end;
end;

ruleset e : Engine; j : Slice do
  rule "ingress stages a shard"
    ring_next[e][j] < blocks(e, j) * SLICES
    & exists s : Phase1 do seg[e][j][s].state = SEG_FREE end
  ==>
  var s : Phase1; b : Block; k : Slice; found : boolean;
  begin
    b := ring_next[e][j] / SLICES;
    k := ring_next[e][j] % SLICES;
    found := false;
    for q : Phase1 do
      if !found & seg[e][j][q].state = SEG_FREE then
        s := q;
        found := true;
      end;
    end;
    for t : Block do
      for q : Slice do
        if entry[e][j][t].valid & sends(e, j, t) & entry[e][j][t].staged[q]
           & entry[e][j][t].seg[q] = s
           & !(exists p : Port do
                 sender[e][p].active & sender[e][p].job.slice = j
                 & sender[e][p].job.tag = t & sender[e][p].shard > q
               end) then
          error "ingress takes a segment that a send still needs";
        end;
      end;
    end;
    for i : Phase1 do
      if i < fwd_count[e][j] & fwd_queue[e][j][i] = s then
        error "ingress takes a segment that a forward still needs";
      end;
    end;

    seg[e][j][s].state := SEG_STAGED;
    seg[e][j][s].data.origin := e;
    seg[e][j][s].data.ring := j;
    seg[e][j][s].data.block := b;
    seg[e][j][s].data.shard := k;
    seg[e][j][s].fwd := forwarded(k);
    seg[e][j][s].send := sends(e, j, b);
    if forwarded(k) then
      fwd_queue[e][j][fwd_count[e][j]] := s;
      fwd_count[e][j] := fwd_count[e][j] + 1;
    end;
    ring_next[e][j] := ring_next[e][j] + 1;
    stage_report(e, j, b, k, s);
    release_segment(e, j, s);
  end;
end;


-- --------------------------------------------------------------------------
-- Crossbar send
-- --------------------------------------------------------------------------

ruleset e : Engine; p : Port do
  rule "send starts a block"
    !sender[e][p].active & send_cnt[e][p] > 0
    & !(exists q : Port do
          q != p & sender[e][q].active
          & sender[e][q].job.slice = send_q[e][p][0].slice
        end)
  ==>
  begin
    sender[e][p].active := true;
    sender[e][p].job := send_q[e][p][0];
    sender[e][p].shard := 0;
    sender[e][p].beat := 0;
    for i : Remote do
      if i + 1 < send_cnt[e][p] then
        send_q[e][p][i] := send_q[e][p][i+1];
      end;
    end;
    send_cnt[e][p] := send_cnt[e][p] - 1;
    undefine send_q[e][p][send_cnt[e][p]];
    sent_log[e][p][sent_cnt[e][p]] := sender[e][p].job;
    sent_cnt[e][p] := sent_cnt[e][p] + 1;
  end;

  rule "send reads a beat against a credit"
    sender[e][p].active & credit[e][p] > 0 & !wire[e][p].full
  ==>
  var j : Slice; t : Block; k : Slice; s : Seg;
  begin
    j := sender[e][p].job.slice;
    t := sender[e][p].job.tag;
    k := sender[e][p].shard;
    s := entry[e][j][t].seg[k];
    if seg[e][j][s].state != SEG_STAGED | !seg[e][j][s].send
       | seg[e][j][s].data.ring != j | seg[e][j][s].data.block != t
       | seg[e][j][s].data.shard != k then
      error "send reads a segment that does not hold its shard";
    end;
    wire[e][p].full := true;
    wire[e][p].data := seg[e][j][s].data;
    wire[e][p].beat := sender[e][p].beat;
    wire[e][p].last := sender[e][p].beat = BEATS - 1;
    credit[e][p] := credit[e][p] - 1;

    if sender[e][p].beat < BEATS - 1 then
      sender[e][p].beat := sender[e][p].beat + 1;
    else
      seg[e][j][s].send := false;
      release_segment(e, j, s);
      if k < SLICES - 1 then
        sender[e][p].shard := k + 1;
        sender[e][p].beat := 0;
      else
        entry[e][j][t].valid := false;
        undefine entry[e][j][t].staged;
        undefine entry[e][j][t].seg;
        sender[e][p].active := false;
        undefine sender[e][p].job;
        undefine sender[e][p].shard;
        undefine sender[e][p].beat;
      end;
    end;
  end;

  rule "credit arrives at the sender"
    credit_in[e][p] > 0
  ==>
  begin
    credit_in[e][p] := credit_in[e][p] - 1;
    credit[e][p] := credit[e][p] + 1;
  end;
end;


-- --------------------------------------------------------------------------
-- Scale-out receive
-- --------------------------------------------------------------------------

ruleset e : Engine; p : Port do
  rule "beat arrives in the receive buffer"
    wire[peer(e)][p].full
  ==>
  begin
    if rx_buf[e][p].full then
      error "beat arrives without a credit";
    end;
    rx_buf[e][p] := wire[peer(e)][p];
    clear_wire(wire[peer(e)][p]);
  end;

  rule "receive buffer writes a beat into its slice"
    rx_buf[e][p].full
    & (rx_buf[e][p].beat != 0
       | (!rx_busy[e][rx_buf[e][p].data.shard][p]
          & rx_writer[e][rx_buf[e][p].data.shard] = PORTS))
  ==>
  var k : Slice; s : Seg;
  begin
    k := rx_buf[e][p].data.shard;
    s := reserved(p);
    if rx_buf[e][p].beat = 0 then
      if seg[e][k][s].state != SEG_FREE then
        error "phase-2 write into a segment that is not free";
      end;
      rx_busy[e][k][p] := true;
      rx_writer[e][k] := p;
      seg[e][k][s].state := SEG_WRITING;
      seg[e][k][s].data := rx_buf[e][p].data;
    elsif seg[e][k][s].state != SEG_WRITING | rx_writer[e][k] != p
          | seg[e][k][s].data.block != rx_buf[e][p].data.block
          | seg[e][k][s].data.ring != rx_buf[e][p].data.ring then
      error "phase-2 beat does not continue its shard";
    end;
    if rx_buf[e][p].last then
      seg[e][k][s].state := SEG_STAGED;
      seg[e][k][s].fwd := true;
      seg[e][k][s].send := false;
      rx_writer[e][k] := PORTS;
    end;
    clear_wire(rx_buf[e][p]);
    credit_in[peer(e)][p] := credit_in[peer(e)][p] + 1;
  end;
end;

ruleset e : Engine; k : Slice; p : Port do
  rule "crossbar sees a reserved segment freed"
    rx_free[e][k][p]
  ==>
  begin
    if !rx_busy[e][k][p] then
      error "free pulse for a reserved segment not in use";
    end;
    rx_free[e][k][p] := false;
    rx_busy[e][k][p] := false;
  end;
end;


-- --------------------------------------------------------------------------
-- Link egress in descriptor order
-- --------------------------------------------------------------------------

ruleset e : Engine; j : Slice do
  rule "egress forwards a phase-1 shard"
    fwd_count[e][j] > 0
    & (rem_next[e][j] = remotes(e)
       | gap_done[e][j] < remote_gap(j, rem_next[e][j]))
  ==>
  var s : Phase1; n : BlockCnt;
  begin
    s := fwd_queue[e][j][0];
    n := fwd_out[e][j];
    if seg[e][j][s].state != SEG_STAGED | !seg[e][j][s].fwd
       | seg[e][j][s].data.origin != e | seg[e][j][s].data.ring != j
       | seg[e][j][s].data.block != n
       | !forwarded(seg[e][j][s].data.shard) then
      error "egress forwards a phase-1 shard out of order or not staged";
    end;
    if remote_at(e, j, out_pos[e][j]) then
      error "egress forwards a phase-1 shard where a phase-2 shard belongs";
    end;
    out_pos[e][j] := out_pos[e][j] + 1;
    for i : Phase1 do
      if i + 1 < fwd_count[e][j] then
        fwd_queue[e][j][i] := fwd_queue[e][j][i+1];
      end;
    end;
    fwd_count[e][j] := fwd_count[e][j] - 1;
    undefine fwd_queue[e][j][fwd_count[e][j]];
    fwd_out[e][j] := n + 1;
    if rem_next[e][j] < remotes(e) then
      gap_done[e][j] := gap_done[e][j] + 1;
    end;
    seg[e][j][s].fwd := false;
    release_segment(e, j, s);
  end;

  rule "egress forwards a phase-2 shard"
    rem_next[e][j] < remotes(e)
    & gap_done[e][j] = remote_gap(j, rem_next[e][j])
    & seg[e][j][reserved(remote_port(rem_next[e][j]))].state = SEG_STAGED
  ==>
  var r : Remote; p : Port; s : Seg; m : Remote;
  begin
    r := rem_next[e][j];
    p := remote_port(r);
    s := reserved(p);
    m := remote_rank(r);
    if m >= sent_cnt[peer(e)][p]
       | seg[e][j][s].data.origin != peer(e)
       | seg[e][j][s].data.ring != sent_log[peer(e)][p][m].slice
       | seg[e][j][s].data.block != sent_log[peer(e)][p][m].tag
       | seg[e][j][s].data.shard != j then
      error "egress forwards a phase-2 shard that is not the one sent";
    end;
    if !remote_at(e, j, out_pos[e][j]) then
      error "egress forwards a phase-2 shard where a phase-1 shard belongs";
    end;
    out_pos[e][j] := out_pos[e][j] + 1;
    if rx_free[e][j][p] then
      error "second free pulse before the first was taken";
    end;
    rem_next[e][j] := r + 1;
    gap_done[e][j] := 0;
    seg[e][j][s].fwd := false;
    release_segment(e, j, s);
    rx_free[e][j][p] := true;
  end;
end;


-- --------------------------------------------------------------------------
-- Invariants
-- --------------------------------------------------------------------------

-- Phase-1 ownership is checked where a segment is taken, in the ingress
-- rule, because that is the only place where it can be lost.
invariant "reserved segments and credits"
  forall e : Engine do
    (forall k : Slice do forall p : Port do
       seg[e][k][reserved(p)].state != SEG_FREE
       -> (rx_busy[e][k][p] & seg[e][k][reserved(p)].data.shard = k)
     end end)
    & (forall p : Port do
         credit[e][p] + credit_in[e][p]
           + (wire[e][p].full ? 1 : 0) + (rx_buf[peer(e)][p].full ? 1 : 0)
           = RXBUF
       end)
  end;
