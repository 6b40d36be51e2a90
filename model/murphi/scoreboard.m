-- ==========================================================================
-- scoreboard.m : scoreboard pipeline, cycle by cycle
-- ==========================================================================

-- The clock rule reads one bit of its masks per slice and port, so SLICES
-- and PORTS stay at 2.
const
  SLICES    : 2;
  BLOCKS    : 3;
  SHARDS    : 2;
  BEATS     : 2;
  TAGSPS    : 2;
  TAGS      : SLICES * TAGSPS;
  PORTS     : 2;
  DQ        : 2;
  P1SEGS    : 3;
  CREDITS   : 2;
  SLICEMASK : 3;
  PORTMASK  : 3;

type
  Slice    : 0..SLICES-1;
  Block    : 0..BLOCKS-1;
  BlockCnt : 0..BLOCKS;
  Shard    : 0..SHARDS-1;
  Beat     : 0..BEATS-1;
  Tag      : 0..TAGS-1;
  Port     : 0..PORTS-1;
  Seg      : 0..P1SEGS-1;
  TagCnt   : 0..TAGS;

  Report : record
    valid : boolean;
    tag   : Tag;
    shard : Shard;
    seg   : Seg;
  end;

  Entry : record
    valid    : boolean;
    block    : Block;
    count    : 0..SHARDS;
    seg      : array [Shard] of Seg;
    released : boolean;
  end;

  Sender : record
    active : boolean;
    tag    : Tag;
    shard  : Shard;
    beat   : Beat;
  end;

  Owner : record
    used  : boolean;
    block : Block;
    shard : Shard;
    send  : boolean;
  end;

var
  -- sequencer and slices
  push_next : array [Slice] of BlockCnt;
  dq        : array [Slice] of array [0..DQ-1] of Block;
  dq_count  : array [Slice] of 0..DQ;
  ing_held  : array [Slice] of boolean;
  ing_block : array [Slice] of Block;
  ing_shard : array [Slice] of Shard;
  owner     : array [Slice] of array [Seg] of Owner;
  slice_rep : array [Slice] of Report;

  -- scoreboard and send path
  sb_rep    : array [Slice] of Report;
  entry     : array [Tag] of Entry;
  tag_free  : array [Tag] of boolean;
  ready_q   : array [Tag] of boolean;
  rel_valid : boolean;
  rel_tag   : Tag;
  send_q    : array [Port] of array [0..TAGS-1] of Tag;
  send_cnt  : array [Port] of TagCnt;
  sender    : array [Port] of Sender;
  credits   : array [Port] of 0..CREDITS;
  sent_q    : array [Port] of boolean;
  sent_tag  : array [Port] of Tag;

  -- checks
  rel_next  : array [Slice] of BlockCnt;


-- --------------------------------------------------------------------------
-- Descriptor program
-- --------------------------------------------------------------------------

function tag_of(j : Slice; b : Block) : Tag;
begin
  return j * TAGSPS + b % TAGSPS;
end;

function slice_of(t : Tag) : Slice;
begin
  return t / TAGSPS;
end;

function sends(b : Block) : boolean;
begin
  return b < 2;
end;

function port_of(j : Slice; b : Block) : Port;
begin
  if b = 0 then
    return j;
  else
    return PORTS - 1 - j;
  end;
end;

function bit(mask : 0..3; i : 0..1) : boolean;
begin
  if i = 0 then
    return mask % 2 = 1;
  else
    return mask / 2 = 1;
  end;
end;

function full(t : Tag) : boolean;
begin
  return entry[t].count = SHARDS;
end;

function free_segment_exists(j : Slice) : boolean;
begin
  return exists s : Seg do !owner[j][s].used end;
end;

function can_stage(j : Slice) : boolean;
begin
  return (ing_held[j] | dq_count[j] > 0) & free_segment_exists(j);
end;


-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

procedure clear_report(var r : Report);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.shard;
  undefine r.seg;
end;

procedure clear_entry(t : Tag);
begin
  entry[t].valid := false;
  undefine entry[t].block;
  undefine entry[t].count;
  undefine entry[t].seg;
  undefine entry[t].released;
end;

procedure clear_sender(p : Port);
begin
  sender[p].active := false;
  undefine sender[p].tag;
  undefine sender[p].shard;
  undefine sender[p].beat;
end;

procedure free_owner(j : Slice; s : Seg);
begin
  owner[j][s].used := false;
  undefine owner[j][s].block;
  undefine owner[j][s].shard;
  undefine owner[j][s].send;
end;

procedure initialise();
begin
  for j : Slice do
    push_next[j] := 0;
    undefine dq[j];
    dq_count[j] := 0;
    ing_held[j] := false;
    undefine ing_block[j];
    undefine ing_shard[j];
    for s : Seg do
      free_owner(j, s);
    end;
    clear_report(slice_rep[j]);
    clear_report(sb_rep[j]);
    rel_next[j] := 0;
  end;
  for t : Tag do
    clear_entry(t);
    tag_free[t] := true;
    ready_q[t] := false;
  end;
  rel_valid := false;
  undefine rel_tag;
  for p : Port do
    undefine send_q[p];
    send_cnt[p] := 0;
    clear_sender(p);
    credits[p] := CREDITS;
    sent_q[p] := false;
    undefine sent_tag[p];
  end;
end;

startstate "reset"
begin
  initialise();
end;

function all_done() : boolean;
begin
  return (forall j : Slice do
            push_next[j] = BLOCKS & dq_count[j] = 0 & !ing_held[j]
            & !slice_rep[j].valid & !sb_rep[j].valid
            & rel_next[j] = BLOCKS
          end)
         & (forall t : Tag do !entry[t].valid end)
         & !rel_valid
         & (forall p : Port do
              !sender[p].active & send_cnt[p] = 0 & !sent_q[p]
              & credits[p] = CREDITS
            end);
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
-- One clk_link cycle
-- --------------------------------------------------------------------------

-- Bit j of stage: slice j stages a shard this cycle. Bit p of credit: the
-- peer of port p returns a credit this cycle.
ruleset stage : 0..SLICEMASK; credit : 0..PORTMASK do
  rule "clock"
    !all_done()
    & (forall j : Slice do bit(stage, j) -> can_stage(j) end)
  ==>
  var
    next_rep   : array [Slice] of Report;
    next_ready : array [Tag] of boolean;
    pick       : TagCnt;
    start      : array [Port] of boolean;
    read       : array [Port] of boolean;
    sent_now   : array [Port] of boolean;
    port       : Port;
    b          : Block;
    k          : Shard;
    s          : Seg;
    t          : Tag;
    found      : boolean;
  begin
    -- ingress stages a shard into the lowest free segment
    for j : Slice do
      clear_report(next_rep[j]);
      if bit(stage, j) then
        if !ing_held[j] then
          ing_held[j] := true;
          ing_block[j] := dq[j][0];
          ing_shard[j] := 0;
          for i : 0..DQ-2 do
            if i + 1 < dq_count[j] then
              dq[j][i] := dq[j][i+1];
            end;
          end;
          dq_count[j] := dq_count[j] - 1;
          undefine dq[j][dq_count[j]];
        end;
        b := ing_block[j];
        k := ing_shard[j];
        found := false;
        for q : Seg do
          if !found & !owner[j][q].used then
            s := q;
            found := true;
          end;
        end;
        owner[j][s].used := true;
        owner[j][s].block := b;
        owner[j][s].shard := k;
        owner[j][s].send := sends(b);
        next_rep[j].valid := true;
        next_rep[j].tag := tag_of(j, b);
        next_rep[j].shard := k;
        next_rep[j].seg := s;
        if !sends(b) then
          free_owner(j, s);
        end;
        if k = SHARDS - 1 then
          ing_held[j] := false;
          undefine ing_block[j];
          undefine ing_shard[j];
        else
          ing_shard[j] := k + 1;
        end;
      end;
    end;

    -- release: one registered ready flag a cycle, lowest tag first
    pick := TAGS;
    for q : Tag do
      if pick = TAGS & ready_q[q] then
        pick := q;
      end;
    end;
    for q : Tag do
      next_ready[q] := entry[q].valid & !entry[q].released & full(q) & pick != q;
    end;

    -- send: claim a slice, port 0 first, then read against a credit
    for p : Port do
      start[p] := !sender[p].active & send_cnt[p] > 0
                  & !(exists o : Port do
                        o != p & sender[o].active
                        & slice_of(sender[o].tag) = slice_of(send_q[p][0])
                      end);
      read[p] := sender[p].active & credits[p] > 0;
      sent_now[p] := false;
    end;
    if start[0] & start[1] & slice_of(send_q[0][0]) = slice_of(send_q[1][0]) then
      start[1] := false;
    end;
    for p : Port do
      if read[p] then
        t := sender[p].tag;
        k := sender[p].shard;
        s := entry[t].seg[k];
        if !owner[slice_of(t)][s].used | !owner[slice_of(t)][s].send
           | owner[slice_of(t)][s].block != entry[t].block
           | owner[slice_of(t)][s].shard != k then
          error "send reads a segment that does not hold its shard";
        end;
        if sender[p].beat < BEATS - 1 then
          sender[p].beat := sender[p].beat + 1;
        else
          free_owner(slice_of(t), s);
          if k < SHARDS - 1 then
            sender[p].shard := k + 1;
            sender[p].beat := 0;
          else
            sent_now[p] := true;
          end;
        end;
      end;
      credits[p] := credits[p] - (read[p] ? 1 : 0)
                    + ((bit(credit, p) & credits[p] < CREDITS) ? 1 : 0);
    end;

    -- tag free, a cycle after the read of the last beat
    for p : Port do
      if sent_q[p] then
        clear_entry(sent_tag[p]);
      end;
      sent_q[p] := sent_now[p];
      if sent_now[p] then
        sent_tag[p] := sender[p].tag;
        clear_sender(p);
      else
        undefine sent_tag[p];
      end;
    end;

    -- send queue push from the release register
    if rel_valid then
      t := rel_tag;
      port := port_of(slice_of(t), entry[t].block);
      send_q[port][send_cnt[port]] := t;
      send_cnt[port] := send_cnt[port] + 1;
    end;
    for p : Port do
      if start[p] then
        t := send_q[p][0];
        sender[p].active := true;
        sender[p].tag := t;
        sender[p].shard := 0;
        sender[p].beat := 0;
        for i : 0..TAGS-2 do
          if i + 1 < send_cnt[p] then
            send_q[p][i] := send_q[p][i+1];
          end;
        end;
        send_cnt[p] := send_cnt[p] - 1;
        undefine send_q[p][send_cnt[p]];
      end;
    end;

    -- release register, and a block without a send frees its tag at once
    rel_valid := false;
    undefine rel_tag;
    if pick != TAGS then
      rel_next[slice_of(pick)] := rel_next[slice_of(pick)] + 1;
      entry[pick].released := true;
      if sends(entry[pick].block) then
        rel_valid := true;
        rel_tag := pick;
      else
        clear_entry(pick);
      end;
    end;

    -- update: segment numbers shift in by staging order
    for j : Slice do
      if sb_rep[j].valid then
        t := sb_rep[j].tag;
        if !entry[t].valid | entry[t].count != sb_rep[j].shard then
          error "stage report for a tag or shard not expected";
        end;
        entry[t].seg[entry[t].count] := sb_rep[j].seg;
        entry[t].count := entry[t].count + 1;
      end;
    end;

    -- allocate: the sequencer pushes against the registered free vector
    for j : Slice do
      if push_next[j] < BLOCKS & dq_count[j] < DQ
         & tag_free[tag_of(j, push_next[j])] then
        t := tag_of(j, push_next[j]);
        if entry[t].valid then
          error "tag allocated while still in use";
        end;
        entry[t].valid := true;
        entry[t].block := push_next[j];
        entry[t].released := false;
        entry[t].count := 0;
        dq[j][dq_count[j]] := push_next[j];
        dq_count[j] := dq_count[j] + 1;
        push_next[j] := push_next[j] + 1;
      end;
    end;

    -- pipeline registers
    for q : Tag do
      tag_free[q] := !entry[q].valid;
      ready_q[q] := next_ready[q];
    end;
    for j : Slice do
      sb_rep[j] := slice_rep[j];
      slice_rep[j] := next_rep[j];
    end;
  end;
end;


-- --------------------------------------------------------------------------
-- Invariants
-- --------------------------------------------------------------------------

invariant "a segment awaiting its send is listed by its block's entry"
  forall j : Slice do forall s : Seg do
    (owner[j][s].used & owner[j][s].send)
    -> (entry[tag_of(j, owner[j][s].block)].valid
        & entry[tag_of(j, owner[j][s].block)].block = owner[j][s].block)
  end end;

invariant "a released block is queued, being sent or just sent"
  forall t : Tag do
    (entry[t].valid & entry[t].released)
    -> ((rel_valid & rel_tag = t)
        | (exists p : Port do sender[p].active & sender[p].tag = t end)
        | (exists p : Port do sent_q[p] & sent_tag[p] = t end)
        | (exists p : Port do exists i : 0..TAGS-1 do
             i < send_cnt[p] & send_q[p][i] = t end end))
  end;

invariant "two ports never read one slice"
  !(sender[0].active & sender[1].active
    & slice_of(sender[0].tag) = slice_of(sender[1].tag));
