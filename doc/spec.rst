.. ==========================================================================
.. spec.rst : design specification of Limavady-AGE
.. ==========================================================================

=========================================
Limavady-AGE design specification
=========================================

1. Design
=========

Limavady-AGE is the all-gather engine of the training accelerator, built in
ASAP7 with the link clock at 1.0625 GHz (period 941.2 ps). The hardened top
level, ``age_top``, holds eight copies of the hardened link slice,
``age_slice``, and the top units in a central spine: the crossbar to the two
scale-out ports, the phase sequencer, the dependency scoreboard and the
AHB-Lite register port. The memory subsystem's 512-bit bus passes through the
spine on its own clock. The ports, descriptors, registers, egress order and
transfer rules are given in the Limavady-AGE interface specification, which
this document does not repeat.

Slice j serves scale-up link j, one station of ring j. The engine originates
and consumes no data, and every shard enters on a link or a scale-out port and
leaves on one. One block on ring j moves as follows.

1. Phase 1. Link j's ingress delivers the block's eight shards in shard order.
   The slice stages each shard in a free 1 KB segment, reports it to the
   scoreboard, and forwards it on link egress where its ``fwd`` bit is set
   (interface specification, section 5.1).
2. Release. When all eight shards are staged, the scoreboard releases the
   block. Where ``send`` is set, the block joins its port's send queue, and the
   crossbar reads its eight segments from slice j in shard order and sends
   the 8 KB block on the port.
3. Phase 2. A block that arrives on a scale-out port is split by shard. Shard
   k is written into the port's reserved segment in slice k, which forwards
   it on link egress at the place that its inter-node descriptor gives
   (interface specification, section 5.3).
4. Reuse. A phase-1 segment returns to the free list when its forward and its
   send, where it has them, have read beat 31. A reserved segment returns when
   its forward has read beat 31 (interface specification, section 7.2).

The phase sequencer turns the operation registers into descriptors
(interface specification, section 6) so that phase 2 of one block overlaps
phase 1 of the next. Software starts an operation and reads its status
through the register port.

1.1 Slice
---------

The slice contains the link ingress and egress pipelines, the intra-node and
inter-node descriptor queues with their address generators, the segment free
list, the bank arbiters and skid buffers, and eight staging banks. Every
input is registered at the slice's pin except ``link_tx_ready`` (section
3.2), and every output comes from a register. ``rst_n`` is registered once at
its pin and resets the whole slice from that register. The descriptor queues
are ``DESC_ENTRIES`` deep (4 to 12, default 8).

1.2 Crossbar
------------

Each scale-out port has a crossbar chain down the spine in each direction.
A chain has two register stages, one serving slice rows 0 and 1 and one
serving rows 2 and 3. In the send direction the second stage is the port's
send register, which drives ``tx_data``. The port's read scheduler, at
mid-height, issues a block's 256 read requests in shard and beat order to one
slice, at most one a cycle, and each only against a send credit. A request
passes one request register for rows 0 and 1, or two for rows 2 and 3, so
that every row gives the same latency. The cycles from issue to the beat at
the port's pins are given in the following table.

==========  ==================  ==========  =============  =====
Rows        Request registers   Slice read  Chain stages   Total
==========  ==================  ==========  =============  =====
0 and 1     1                   5           2              8
2 and 3     2                   5           1              8
==========  ==================  ==========  =============  =====

Because every row has the same latency, reads from different slices reach
the port in the order in which they were issued, and the port needs no send
buffer. Read data cannot be stalled, and the credit taken at issue gives
every beat a place at the peer. The credit loop therefore contains the read
(section 2.4).

In the receive direction the port's receive buffer of 8 beats feeds the
chain's south stage, which taps rows 2 and 3, and the north stage takes only
the beats for rows 0 and 1. A shard is written into its slice through the
``xb_wr_`` port.

For each port the crossbar writer keeps the slices that the port's current
block has been given, from the launch of its first shard until its shard 7
is written. When the port drops its partial block (``peer_up`` low, a
framing error, or its stop after an abort), the writer sends ``cfg_drop`` to
exactly those slices through the ingress chain's registers, one cycle behind
the port's last beat on the same path. The slice's segment state ignores a
shard end that its skid buffer writes after the drop. Each slice then
returns the segment's write token through ``xb_wr_free``. A shard launched
with no beat written yet has no state in its slice, and its slice's pulse
still returns the token. A flush drops every reserved segment and restores
every token, and a port event while no operation runs causes no flush.

1.3 Scoreboard
--------------

The scoreboard holds one entry per tag (32 tags, slice j owning tags 4j to
4j+3). The following table gives an entry's fields.

=========  ======  ===========================================================
Field      Width   Meaning
=========  ======  ===========================================================
valid      1       the tag is allocated to a block
count      4       shards staged, 0 to 8
segment    8 x 4   the segment of each shard, shifted in by staging order
send       1       the block is sent after release
port       1       the port for the send
released   1       the block has been released
=========  ======  ===========================================================

The scoreboard is a pipeline on clk_link with the following stages.

1. Allocate. The sequencer pushes an intra-node descriptor only when the
   valid bit of its tag is clear, and sets the entry valid with ``count``
   clear in the same cycle. A tag freed in cycle t can be allocated again in
   cycle t+1 at the earliest.
2. Report. Each slice's registered ``sb_stage_*`` outputs are registered once
   more at the scoreboard. Up to eight reports arrive in one cycle, one per
   slice, and they address eight different entries because each slice owns
   its own four tags. The ingress stages a block's shards in shard order, so
   each report shifts its segment number into the entry and
   ``sb_stage_shard`` is not used. ``count`` stops at 8, and a report for an
   entry that is not valid is ignored.
3. Release. An entry that is valid, full and not yet released sets a ready
   flag, which is registered. One entry is released a cycle, the lowest tag
   first, and its flag is masked in the same cycle. Every release is counted
   in RELEASED. A block without ``send`` frees its tag at the release, and a
   block with ``send`` is pushed into its port's send queue in the next
   cycle. An entry that waits for its turn is the only stall of the
   pipeline.
4. Send. The send queue holds up to 32 tags per port in release order, so it
   cannot fill. The read scheduler pops the head tag, claims the block's
   slice unless the other port holds it (port 0 first when both claim one
   slice in the same cycle), loads the eight segment numbers from the entry
   and then issues the reads. The ports share one segment look-up on
   alternate cycles.
5. Free. The tag is freed in the cycle after the read of beat 31 of shard 7
   is issued. SENT counts the block 8 cycles after that read, when the beat
   has left the port, and DONE waits for the same point.

Because a tag is allocated by the sequencer and freed only after release
and send, the stage reports of block b+4 can never meet the entry of block b
on the same tag. In the workload the blocks on one port are 512 cycles
apart, so a sent block starts soon after its release and its tag is free
about 530 cycles after the release at half rate. Block b+4 needs the tag 768
cycles after that release, so the wait for a tag never stalls the ingress.

1.4 Size
--------

The first synthesis kept every register and mapped to LVT and RVT cells at
SS. Its cell counts against the limits and the plan's estimates are given in
the following table.

=========================  ==========  ==========  ==========
Level                      Cells       Limit       Estimate
=========================  ==========  ==========  ==========
slice, DESC_ENTRIES = 4    23,398      42,000      21,000
slice, DESC_ENTRIES = 8    23,455      42,000      21,000
slice, DESC_ENTRIES = 12   23,950      42,000      21,000
top, slices excluded       33,701      36,000      18,000
=========================  ==========  ==========  ==========

Both levels are within their limits and above the estimates. The slice count
barely moves with the queue depth, so ``DESC_ENTRIES`` stays at 8, the
planned value and the default.

2. Throughput
=============

2.1 Workload
------------

The requirements ask that each link and each port move one 32-byte beat per
cycle per direction, which is one 8 KB block per 256 cycles. The links do,
and the scale-out ports do not (section 2.4). In the sustained workload
every slice receives one block per 256 cycles, forwards seven shards of
every eight, sends one block in eight to the network (port 0 from even
slices, port 1 from odd ones), and takes one remote shard per 256 cycles.
The beats per 256 cycles at one slice are given in the following table.

==========================  ==========  ===================================
Stream                      Beats       Source
==========================  ==========  ===================================
link ingress                256         one block of eight shards
link egress, phase 1        224         seven forwarded shards
link egress, phase 2        32          shard k of one remote block
crossbar write              32          the same remote shard
crossbar read               32          one block in eight, 256 / 8
==========================  ==========  ===================================

Link egress therefore needs exactly 224 + 32 = 256 beats per 256 cycles. It
has no spare cycle, and every gap on egress is a permanent loss unless
ingress also waits. The egress order makes the phase-2 shard take the slot of
the shard that ends at this station (``gap`` = 7). Across the engine, eight
slices send one block in eight, which is one block per 256 cycles, and
alternate remote blocks arrive on alternate ports. Each port thus carries 128
beats per 256 cycles in each direction, half a beat a cycle.

2.2 Segment pool
----------------

A phase-1 segment is taken at the first beat of a shard and held until its
forward and its send have read beat 31. The occupancy of the 14 phase-1
segments at the worst point, just after a sent block is released, is given
in the following table.

===================================  ========  ===============================
Holder                               Segments  Reason
===================================  ========  ===============================
sent block, awaiting its send        8         all shards, forwarded or not
next block, shard being written      1         ingress at full rate
next block, staged, awaiting egress  1         egress lags by one shard
next block, being forwarded          1         egress reads 32 beats
free-list return                     1         a segment freed in cycle t is
                                               allocated from cycle t+2
total                                12        of 14
===================================  ========  ===============================

The sent block releases one segment for every 32 beats sent, at the port's
rate of at least 0.5 beat a cycle, so it frees all eight within 512
cycles of its start. A port that is busy with another slice's block adds at
most one block time (512 cycles) of waiting. Blocks that are not sent never
hold more than three segments, so the total stays at 12 during the whole
wait. The two spare segments cover a second sent block of the same slice
starting to stage before the first has left, which the workload never does.
A slice that sends every block, or every second block while its port is busy
with another slice, runs out of phase-1 segments, and its ingress then waits
for a free segment. That lowers the throughput but cannot deadlock, because
a send waits for no phase-1 segment. The workload run reports a largest pool
occupancy of 11 segments.

2.3 Phase-2 reserve
-------------------

Each slice reserves one segment for phase-2 shards from each port
(interface specification, section 7.2). In the workload a port delivers one
block every 512 cycles, so each reserved segment is used once per 512
cycles. One use takes 32 cycles of writing, about 3 cycles of staging, at
most 224 cycles of waiting for its place in the egress order, and 32 cycles
of forwarding, which is at most 291 cycles. One segment per port is
therefore enough. A port at full rate into one slice would leave 256 cycles
for the same 291, and the port then slows to what the egress takes.

Phase-2 shards from one port arrive in the order in which that port's
descriptors list them, and every slice forwards them in that order. With one
reserved segment per port, the shard at the head of each port's queue is
always the next one that its slice will forward from that port, so a shard
from one port can never block the other port's earlier shard. With one pair of
segments open to both ports, a port with the shorter delay fills both with
shards that the egress order places after the other port's pending shard, and
both engines stop. The message model finds that case (section 11.2).

Credits are granted only against the receive buffer, never against slice
segments. A credit granted against a segment lets a beat arrive that the
buffer cannot hold while the buffer's head waits for that segment.

2.4 Credit loop and receive buffer
----------------------------------

A port has no send buffer, so the crossbar read lies inside the credit loop.
The loop runs from a credit at the sender's ``tx_credit`` pin to the credit
that the peer returns for the beat that it allowed. The clock edges of two
engines joined directly are given in the following table.

==============================================================  ======
Edge                                                            Cycles
==============================================================  ======
credit counter, loaded from the ``tx_credit`` pin               1
read issue to the beat at ``tx_data`` (section 1.2)             8
peer's input register on the ``rx_data`` pins                   1
peer's receive buffer, written from the input register          1
peer's buffer read by the crossbar writer, credit formed        1
peer's ``rx_credit`` output register                            1
total                                                           13
==============================================================  ======

With 8 credits a port sends 8 beats per 9 + d cycles, where the first two
rows of the table give the 9 and d is the number of cycles from a beat at
``so*_tx_data`` to the peer's credit at ``so*_tx_credit``. Another engine
returns its credit in 4 cycles, so two engines joined directly exchange 8
beats per 13 cycles, 0.62 beat a cycle or one block per about 416 cycles.
One beat a cycle needs a peer that grants at least 10 credits, which the
engine never does. As a receiver a port loses one cycle at the first beat of
every shard, because a shard is launched into its slice a cycle before its
first beat moves, so it takes 32 beats per 33 cycles from a peer that sends
on every credit. The scale-out ports therefore miss the requirement of one
beat a cycle in each direction. The testbench run ``port_rate`` measures
these figures.

The sustained all-gather needs half a beat a cycle at each port, and meets
it. A loop of up to 16 cycles gives a port half a beat a cycle, and at
exactly 16 cycles the receiver's lost cycle takes the rate below half, so
two engines need a loop of 15 cycles at most. The input register on the
receive pins, added for the top's timing at RTL freeze (design review, row
23), took one of these cycles from the channel. The scale-out channel is
therefore limited as follows, which is an integration requirement.

- Between two engines the channel may add at most 2 cycles (1.9 ns) in all,
  counting the beat's direction and the credit's.
- A peer of another kind must return each credit within 7 cycles of the
  beat at the engine's ``tx_data`` pins, channel included.

A loop of 11 cycles sustains 0.73 beat a cycle and one of 17 cycles 0.47, so
a longer channel lowers the send rate in proportion.

In the receive direction the buffer holds 8 beats and a credit is returned
for each beat that leaves it. The phase-2 writes take beats from the buffer
as fast as they arrive while a shard is being written, so the buffer fills
only when a shard waits for its reserved segment or for the other port.

2.5 Bank accesses
-----------------

Each slice makes 576 bank accesses per 256 cycles (section 2.1) against the
2,048 that eight single-port banks give. In the worst cycle four streams
(ingress write, egress read, crossbar write and crossbar read) want banks,
against eight. Section 3.2 gives the skid buffers' occupancy.

3. Memories
===========

3.1 Banks and bank map
----------------------

The withdrawn 256x128 macro is not used, and the build fails if any netlist,
LEF list or script names it. The 16 KB of each slice is rebanked on eight
``fakeram7_64x256`` macros (64 words of 256 bits, 2 KB, 33.25 by 46.8 um, 521
signal pins on the left edge in M4). The choice and the rejected shapes are
given in the memory note. A segment's 32 beats are interleaved over the eight
banks by beat, so beat i of segment s is in bank i[2:0] at word
{s[3:0], i[4:3]} (interface specification, section 7.3). Every stream walks
its beats in order, so it moves to the next bank every cycle.

The installed ``fakeram_256x64`` does not meet the plan, because a 256-bit
beat needs four of them side by side. Eight such macros give two banks a
slice, which serve two accesses a cycle against the four streams.

3.2 Arbitration and skid buffers
--------------------------------

Each bank has one arbiter. The crossbar read always wins, because its
latency is fixed and its address goes to the macro with no arbitration
register. The ingress write, egress read and crossbar write lose a conflict
and wait in skid buffers of their own. A stream that holds a waiting beat
may use a second free bank in the same cycle for its next beat, which
belongs to a different bank. A stream that loses to the crossbar read while
both walk the banks in step keeps one beat waiting, and when the crossbar
read ends or pauses the stream uses two banks in one cycle and its skid
buffer empties, so a slip is never permanent.

The crossbar write has no back-pressure towards the port. Once 3 of its
entries wait, it goes ahead of the ingress write and the egress read from
the next cycle, below the crossbar read only, until it drains. The skid
depths and the largest occupancy that the bench reports (the ``SKID PEAK``
line of the top bench, over all eight slices, with ``AGE_SKID_MONITOR``
defined as the project's own runs define it) are given in the following
table. The workload gives the same peaks at 8 and at 4 descriptor entries.

==============  =====  ==============  ==============================
Stream          Depth  Workload peak   Largest in any bench run
==============  =====  ==============  ==============================
ingress write   5      2               5 (random seed 2)
crossbar write  5      3               4 (random seeds 1 and 2)
egress read     4      3               4 (random seeds 1 to 3,
                                       backpressure, registers)
==============  =====  ==============  ==============================

The random runs end with a crowded operation on slice 0, alone on its
scale-out port with link traffic and crossbar writes at once, which fills
the ingress write skid and takes the crossbar write skid to four entries.
No run uses the crossbar write skid's fifth entry; the slice bench's
directed ``crossbar_write`` run pushes a beat with three waiting (design
review, row 48). The earlier table gave 3, 4 and 4 without a run that
printed them.

A full egress skid buffer only holds back the next egress read, and the
workload still meets its rate. Because a waiting beat can be passed by the
next one, reads may return out of order. The egress read returns even and
odd beats into two 4-beat lanes of an 8-beat egress buffer, which the output
register takes in turn, so the beats leave in order. The egress reads ahead
against space in that buffer.

An egress that has run dry starts its next phase-1 shard 7 cycles after that
shard is staged. The margin absorbs the jitter that bank conflicts add to
the staging latency, which would otherwise cost a bubble on link egress each
time the latency grew, and it sets the egress read about four banks behind
the ingress write at full rate.

``link_tx_ready`` is used as it arrives, without a pin register. It drives
the clock-gate enable of the output register and the egress buffer's read
pointers. A registered ready would be a cycle late, and the output register
could then load only in every second cycle to keep ``link_tx_valid`` held
while ready is low, which halves the rate. Its input budget is given in
section 5.2.

3.3 Read path
-------------

A crossbar read request at the slice's pins in cycle t gives its data at
``xb_rd_data`` in cycle t+5. The five clock edges and the paths between them
are given in the following table.

====  =======================================  ==============================
Edge  Register                                 Path to the next edge
====  =======================================  ==============================
1     port input register (``xb_rd_*``)        bank decode, wire to the macro
2     SRAM input latch                         access, 4:1 mux of one parity
3     band register                            wire across the slice, 2:1
                                               mux of the two parities
4     transport register                       wire to the crossbar pins
5     crossbar port register (``xb_rd_data``)  leaves the slice
====  =======================================  ==============================

The access time of the macro is 218 ps in its Liberty view, and 240 ps with
the 10% derate. With the bank clock 40 ps early, setup of 55 ps and 28 ps of
uncertainty, about 650 ps remain for the mux and the wire to the band
register. The egress read uses the same macros and its own band register
for each parity.

3.4 SRAM timing and power
-------------------------

The macro has one typical Liberty view, so its timing carries a derate of
10% at every corner, and every SRAM figure in the project is marked as an
estimate. Its simulation model is the project's own, because the installed
one is an empty stub. Each SRAM input needs 50 ps of hold, which a register
next to the macro gives only with buffers. The banks are therefore clocked
about 40 ps ahead of their input registers by a planned tap of the slice's
clock tree. The tap adds 40 ps of hold margin at the macro inputs, takes 40 ps
from the 941.2 ps for the address and write data to reach the macro, and
gives 40 ps to the read path. For IR analysis each macro is planned at 3 mW
on top of its Liberty power.

4. Levels, clocks, resets and modes
===================================

4.1 Levels and clocks
---------------------

The levels are ``age_slice``, placed eight times, and ``age_top``. Each
partition is its own module, and the slice has the one clock clk_link. The
clocks and their domains are given in section 2 of the interface
specification. The top's clk_link tree reaches each slice's ``clk_link`` pin
earlier than its own leaves by the slice's insertion delay, so that the
slice's registers and the top's spine registers are clocked together
(section 5.2). clk_ft has its own tree down the spine, and clk_fab serves the
register port in the south band.

4.2 Reset pipeline
------------------

``rst_link_n`` is synchronized into clk_link by two stages in the spine at
mid-height, and into clk_fab by two stages in the south band. The clk_link
reset reaches the logic through the following register stages.

=========================================  =======================  ==========
Stage                                      Top units                Slices
=========================================  =======================  ==========
synchronizer                               2                        2
spine fan-out register                     1                        1
slice ``rst_n`` pin register               none                     1
depth                                      3                        4
=========================================  =======================  ==========

Assertion and release travel the same stages, so every register is held in
reset for the length of the synchronized pulse, and the slices enter and
leave reset one cycle after the top units. ``ahb_hresetn`` is released on a
clk_fab edge and acts on the fabric logic directly. It is synchronized into
clk_link by two stages for the link side of the register handshake.

4.3 Minimum reset lengths
-------------------------

A pulse of width W is sampled cleanly by at least one edge of a clock of
period T when W exceeds T and the flop's aperture, and one more edge is
allowed for a first sample that goes metastable. ``rst_link_n`` must meet
four conditions in the worst alignment of the clocks.

1. The clk_fab synchronizer must capture it.
2. Every link-domain unit must be in reset at some common cycle. The slices
   are one cycle behind the top units, their registered outputs reach the
   top one cycle later, one more cycle is allowed for the capture, and the
   common cycle itself takes one, which is 4 clk_link cycles.
3. ``so*_up`` must stay low for 3 clk_link cycles, which the peer's
   ``peer_up`` synchronizer needs, plus one for the capture.
4. The fab side clears its request toggle at most 6.1 ns after the
   assertion (three clk_fab edges and the flop's delay). The link side's
   request synchronizer leaves reset at least 1.9 ns after the release and
   must then sample the cleared toggle, or it would see a stale toggle as a
   new request.

The resulting lengths are given in the following table.

=========  ================================  ==========
Condition  Derivation                        W at least
=========  ================================  ==========
1          2.0 ns and the aperture           2.1 ns
2          4 x 0.9412 ns                     3.8 ns
3          4 x 0.9412 ns                     3.8 ns
4          6.1 ns less 1.9 ns                4.2 ns
=========  ================================  ==========

The largest is 4.2 ns, which is three clk_fab cycles. The specified minimum
of 16 clk_fab cycles (interface specification, section 2) covers it, and
also covers every step done one after another: 6.1 ns to clear the fab
toggle, 2.8 ns through the link request synchronizer, 3.8 ns of the reset
pipeline and 6 ns for LINK_READY to return, 18.7 ns in all.

``ahb_hresetn`` is asserted and released on clk_fab edges and must meet two
conditions.

1. The clk_link synchronizer must capture it, which needs one clk_link
   period and the aperture.
2. The link side must clear its acknowledge toggle and LINK_READY before the
   fab side's acknowledge and LINK_READY synchronizers, which leave reset
   with the fab logic, first sample them. The link side sees the reset at
   most three clk_link edges after the assertion and clears the toggle at
   the fourth.

The resulting lengths are given in the following table.

=========  ================================  ==========
Condition  Derivation                        W at least
=========  ================================  ==========
1          0.9412 ns and the aperture        1.0 ns
2          4 x 0.9412 ns and t_cq            3.9 ns
=========  ================================  ==========

Two clk_fab cycles (4.0 ns) would leave 0.1 ns, which clock skew can take,
so three clk_fab cycles are needed. The specified minimum of 8 clk_fab
cycles covers it.

Neither reset clears the fields that the handshake holds across the
crossing. ``req_index``, ``req_write`` and ``req_wdata`` change only when a
new access is taken, which needs LINK_READY, and the link side's read data
changes only at a request. The fields are therefore stable from the request
toggle until the acknowledge, or until the reset of the other domain has
cleared the request. A reset of one domain alone behaves as the interface
specification, section 7.6, states, and the testbench applies each reset at
its specified length.

4.4 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns
and ``scan_en`` is 1. Setup uncertainty is 3% of each period and hold
uncertainty is 8 ps. Timing is judged at SS 0.63 V 100 C with 5% OCV, and at
FF 0.77 V for hold.

5. Ports and budgets
====================

5.1 Top ports
-------------

The top's ports and their edges are given in the interface specification,
section 3. The input and output delays of the top are the specification's
limits in the following table.

=====================  =============  ======================================
Interface              Delay          Edge
=====================  =============  ======================================
links 0 to 3           330 ps         west, level with the slices' pins
links 4 to 7           330 ps         east, level with the slices' pins
scale-out ports        470 ps         south
pass-through           425 ps         north in, south out, within the spine
register port          1.0 ns         south
=====================  =============  ======================================

Every link pin sits on the die edge, level with its slice's pin and on the
same M4 track. A strip of 5.184 um between the die edge and the slices holds
a buffer for each link port and the hold delays that the slices' input
registers need at the fast corner, so the top adds one buffer and about
5 um of wire between the pin and the slice's pin register.

5.2 Slice budgets
-----------------

The slice's budgets count from the mean clock arrival at its own registers.
The top's tree reaches each slice's ``clk_link`` pin earlier than its own
leaves by the slice's insertion delay, so the top's leaf registers and the
slice's registers see one mean arrival. Each budget is then the top's launch
or capture time plus the wire between the two registers. The budgets are
derived in the following table.

======================  ============================================  =======
Budget                  Derivation                                    Value
======================  ============================================  =======
link, in and out, max   top budget 330 ps, port buffer and stub 40,   415 ps
                        OCV on the top's clock path to the slice 45
link, in and out, min   held at the top                               0 ps
spine inputs, max       spine t_cq 47, 110 um of repeated wire 50,    130 ps
                        skew 30
spine inputs, min       fast launch 20 less skew 30                   -10 ps
spine outputs, max      wire 50, skew 30, setup 25, rounded up to     130 ps
                        the inputs' value
spine outputs, min      hold 10 and skew 30, covered inside           -40 ps
======================  ============================================  =======

The skew of 30 ps is the port skew that sign-off allows. A budget that
counted only the wire would miss hold at the slice's inputs by about the
insertion delay.

The link budget carries an allowance for OCV on the top's clock path to the
slice's ``clk_link`` pin. At the top a link port's budget counts from a
register's late clock arrival, and the slice's registers capture on their
early arrival; since the launch is a port's budget and not a register of
the same tree, the timer gives no reconvergence credit for the path that the
two share. That path reads 334.8 ps late and 290.5 ps early at SS (flat
timing on runs 021 and 023), 44.3 ps apart, which the slice alone never
sees. With the 370 ps budget of runs 021 to 023 the slice met its own budget
by 34.1 ps and flat timing missed by 9.9 ps on ``linkN_tx_ready``; the
allowance is 45 ps. The spine budgets need none, since both ends there are
registers of one tree. Since the budget carries this OCV, the top sets
each slice row's clock lead at SS to the slice's bare insertion (350.6 ps on
run 024), with no cut of its own. On runs 024 and 025 the top still took
55 ps off the lead, so the leads came 23 to 51 ps short of the slice's
insertion at FF, the top's hold repair put up to 102 ps of buffers before
each ``link_tx_ready`` pin, and flat timing missed by 8.6 ps. The rows'
leads cannot match the insertion at SS and FF alike, because the spine's
wire scales less between corners than the slice's tree (0.46 to 0.56
against 0.545), so the north row's lead stays about 30 ps short at FF and
hold repair at its link inputs covers that. Hold repair at the top pads no
end that already meets its margin; padding had put up to 12 hold buffers
on link outputs that met hold by 20 ps. On run 026 flat timing passes at SS
and FF with the flow's extraction (record of run 026).

The slice's timing view gives each input pin one hold check against the
clock at the pin, and leaves out the OCV on the slice's own clock path to
the capturing register (191.7 ps late at FF on slice run 027), which flat
timing counts. ``link_rx_data``, ``link_rx_valid`` and ``link_rx_last``
reach their first register with little logic, so their hold reads worst
there: 10.4 ps worse in flat timing than in the top's view on runs 027 and
028, where the top's hold aim of 7 ps left them at -3.2 ps. The top's ECO
stage therefore pads these 2,064 pins to a hold aim of 17 ps, and every
other end to 7 ps. Their setup at SS has over 168 ps. An aim of 14 ps at
every end also padded ``link_tx_ready``, whose window is the narrowest
(trial T30: setup +0.003 ps at sign-off). On run 029 flat timing reads the
receive pins' hold at +5.7 ps at func FF, and ``link_tx_ready`` keeps its
setup of +19.4 ps at func SS.

``link_tx_ready`` has no pin register (section 3.2), so its path to the
output register's clock gate and the egress buffer's pointers must fit in
941.2 ps less the 415 ps budget and 28 ps of uncertainty, about 500 ps less
the gate's setup. The flat timing checks both directions at SS and FF.

6. Floorplan
============

6.1 Slice outline
-----------------

Utilization is the routed slice's standard-cell area, with taps, tree and
repair buffers and without fill, over the core area less the macros. It
must be 52%. The grid is the row height and routing pitches' common multiple,
8.64 um in y and 1.728 um in x, and every slice size and origin, macro origin
and channel lies on it. The slice's area is derived from the first synthesis
in the following table.

========================================================  ===========
Item                                                      Area (um2)
========================================================  ===========
eight macros, 33.25 x 46.8 um                             12,449
synthesized cells, 23,455                                 3,660
scan, 7,700 flops from 0.292 to 0.365 um2 each            560
clock tree and the bank tap                               40
hold repair, about 1,000 buffers                          60
timing repair and resizing, 5%                            210
taps                                                      90
routed cells                                              4,620
core at 52%: 12,449 + 4,620 / 0.52                        21,334
========================================================  ===========

Placement holds about 5,050 um2 of cells, more than the 4,310 um2 that the
table gives for synthesis, scan and taps. An outline of 110 by 12 grid steps
(190.08 by 103.68 um) placed at 72% and overflowed its horizontal layers 3.8
times, so the trial outline is 116 by 14 grid steps, 200.448 by 120.96 um
(24,246 um2), which places at 43%. The extra height opens a channel of
22.32 um between the macro rows for the horizontal buses. With the table's
allowances for the tree and repair, the routed slice would land near 46% in
the trial outline. The outline fixed at RTL freeze is taken from the first
full pass so that the routed slice lands at 52%, and each 110 um2 of routed
cells more or less moves it by one grid step in x.

RTL freeze. The RTL and the outlines are fixed from the commit that adds
this paragraph; a later RTL change needs a reason from a report, a review
or a failing test, recorded in the design review. The outlines were first
frozen at 122 by 14 grid steps for the slice and 518.4 by 544.32 um for
the top, because the first full pass routed the slice at 45.3% (run 007)
and three outlines at or near 52% overflowed at the SRAM pin edges (runs
010, 011 and 015).

The sign-off limits then bound the slice's die to 23,830 um2, the 52%
outline of run 007's cell area, and the top's to 267,200 um2. The slice
was laid out again with its banks grouped by parity (section 6.2), which
routes at that size and takes less repair. Its routed cell area fell to
5,585 um2 at 114 by 14 steps (run 021, part a), for which the 52% outline
is 5,585 / 0.52 + 12,449 = 23,189 um2, or 110.9 steps at 14 steps of
height. The outlines are now:

- slice core and die: 191.808 by 120.96 um (111 by 14 grid steps,
  23,201 um2), with the bands of section 6.2;
- top die: 480.384 by 544.32 um (aspect 0.883, 261,483 um2), spine
  86.4 um, link strips 5.184 um, south band 34.56 um, channels 8.64 um.

The slice routes at 51.6% on this outline (run 021, part b), within the
target's tolerance of half a grid step (0.5%). The top die was frozen at
508.032 um with the slices on the die edge and grew by the two link
strips after sign-off found 4,188 ports without a buffer and 4,144
link-port nets without wire (run 018, design review row 26).

6.2 Macro arrangement and routing budget
----------------------------------------

Each macro has its 521 signal pins on one edge in M4 (section 3.1), in two
data windows of 256 pins on every M4 track (read data 0.05 to 12.3 um and
write data 19.5 to 31.8 um from its lower edge in R0), the address at
39 um and the controls at its upper edge. It obstructs M1 to M4, so M5 and
M6 run over it. Every stream walks the banks in beat order and alternates
between an even and an odd bank, and the write lanes, the egress read and
the crossbar read are each split by bank parity (section 3.2). The
arrangement follows that split.

- The four even banks stand in the two columns on the link side and the
  four odd banks in the two on the spine side.
- In each half the two columns face one band, the west band for the even
  banks and the east band for the odd banks, and the columns of the two
  halves stand back to back in the middle.
- The south row is flipped, so that both rows turn their read windows
  towards the channel between them, where the read muxes sit.
- Each bank band holds its banks' write muxes, which take one ingress and
  one crossbar-write lane of their parity, and its two read muxes, which
  feed the egress band register and the crossbar band register of that
  parity. Only the lanes of the other parity and the two band registers'
  outputs cross the middle of the slice.

The outline is 111 by 14 grid steps (191.808 by 120.96 um). From the link
edge the bands are given in the following table, in grid steps and in the
slice's R0 coordinates.

=============  =====  ===================  ==========================
Band           Steps  x (um)               Holds
=============  =====  ===================  ==========================
link           3      0 to 5.18            link pin registers
column 0       20     5.18 to 39.74        banks 0 (MY), 4 (R180)
west           13     39.74 to 62.21       even write and read muxes
columns 1, 2   39     62.21 to 129.60      banks 2 (R0), 6 (MX),
                                           1 (MY), 5 (R180)
east           13     129.60 to 152.06     odd write and read muxes
column 3       20     152.06 to 186.62     banks 3 (R0), 7 (MX)
crossbar       3      186.62 to 191.81     crossbar pin registers
=============  =====  ===================  ==========================

The north row stands at y = 69.12 um and the south row on the core's
south edge. A flipped macro's pins fall half an M4 pitch off the tracks,
because the macro is 975 pitches tall and its pins sit a quarter pitch
from its edge, so the south row is raised by 0.024 um. Each pin edge lies
on a grid line and the macro's spare 1.31 um is on its back side (0.9 um
between the two middle columns). No other cell is bound to a place: the
placer puts the skid buffers, the egress buffer and the pin registers
between their ends, and in run 021 part of the egress buffer and of the
skids stand in the bank bands above the channel (46.8 to 69.12 um).

The routing budget counts tracks against the nets that end in or cross
each band. ``scripts/route_budget.py`` derives the tracks from the
technology and SRAM views, the floorplan's band widths and the grid's
straps, which take 17.0% of M6 and 6.9% of M5, and counts the signal nets
of a placed or routed slice whose cells lie on both sides of each cut.
Over a macro column only M6 runs horizontally, and in a bank band the M4
tracks of the read and write windows carry pin stubs only. M2 is counted
at half its tracks, since the cells' own wiring takes the rest. The
horizontal budget at the centre of each band is given in the following
table for the routed slice of run 021, part b.

=============  ======  ======  ======  =========  ===========
Band           M2      M4      M6      Nets       Of tracks
=============  ======  ======  ======  =========  ===========
link           1,680   2,520   1,568   1,081      19%
column 0       380     570     1,568   1,735      69%
west           1,680   1,498   1,568   2,195      46%
columns 1, 2   380     570     1,568   1,271      50%
east           1,680   1,498   1,568   2,369      50%
column 3       380     570     1,568   697        28%
crossbar       1,680   2,520   1,568   1,002      17%
=============  ======  ======  ======  =========  ===========

The busiest cut is column 0, where the egress buffer's lanes and the link
ingress data pass between the link band and the west band. With the banks
of both parities in every band (the arrangement of runs 007 to 016) each
of the four 256-bit write lanes and both band registers' inputs spanned
the slice, and a narrowed centre band overflowed on 2,077 gcell edges (run
010). With the parity split, each write lane and read mux ends in the band
of its parity, and only the other parity's lanes and the band registers'
outputs cross the middle.

The vertical budget binds in the bank bands. Each band faces 2,084 pin
stubs (four macros of 521), and the 2,048 data stubs need one vertical
track each in the band to turn. Across a read window a band carries the
512 read escapes of the facing pair towards the channel and the 512 lane
wires that climb to the write windows, against 1,060 M3 and M5 tracks in
its 22.46 um (97%), and against 2,349 with the M5 tracks over its two
facing columns (44%). The lanes must therefore be free to climb over the
columns on M5, which the macros leave open.

6.3 Top
-------

Slices W0 to W3 (links 0 to 3) stack down the west edge in R0, and E0 to E3
(links 4 to 7) down the east edge in MY, so that every link edge faces the
die edge across a link strip and every spine edge faces the centre. The
top's outline follows the slice's, and its sizes are derived in the
following table for the frozen slice outline.

======================================  =========================  =========
Item                                    Derivation                 um
======================================  =========================  =========
spine width                             50 grid steps              86.40
link strip                              3 grid steps               5.184
die width                               2 x (5.184 + 191.808) +    480.384
                                        86.40
slice channels                          one grid step, at most 12  8.64
south band                              4 grid steps               34.56
die height                              34.56 + 4 x 120.96 + 3 x   544.32
                                        8.64
aspect, width over height               480.384 / 544.32           0.883
======================================  =========================  =========

Placed nets cross the spine's mid-height 2,200 to 3,000 times: the 1,536
wires of the crossbar chains and the pass-through, and the slices' control,
scan enable, resets and repeaters. The spine's vertical layers M3, M5 and M7
give about 5,500 tracks in 86.4 um, less the straps. The south band holds
both scale-out ports' 8-beat receive buffers and carries their buses to the
spine, and its horizontal layers M4 and M6 give 1,260 tracks in
34.56 um. The slice rows start at y = 34.56, 164.16, 293.76 and 423.36 um.

The crossbar's north stages sit in the channel between rows 0 and 1 (y about
419 um), which they tap and merge. The send registers, which are the south
stages of the send chains, sit in the south band under their port's slices
(port 0 west, port 1 east). The receive chains' south stages take the
receive buffer's read in the same cycle, so they sit at the middle of row 3
(y about 95 um). The longest crossbar segment runs from a north stage to
its port's send register, about 390 um of wire in one cycle, and the
receive chain's middle segment is about 320 um.

The scoreboard, sequencer and read scheduler sit in a band of 8 grid steps
at mid-height (y about 272 um). The pass-through enters at the north edge
within the spine, is registered at y = 362.88 and 181.44 um (two thirds and
one third of the height), and leaves at the south edge within the spine,
three clk_ft cycles edge to edge. Each leg is about 181 um long and has
1.0 ns less 30 ps of uncertainty and 425 ps of outside delay for the first
and last, which buffered M7 wire meets.

The bands are placement guides for global placement only. The legalizer
keeps every other cell out of a guide, so repair and clock buffers stood at
the guides' edges, where the router then found more nets than tracks and
the scale-out receive entries' clock leaves stood far from their registers
(design review, row 28). The guides are removed once global placement has
placed their cells.

The grid's M5 supply straps reach the south edge across the south band and
the north edge across the spine. The south and north pins keep 0.25 um
clear of every strap pair, each bus group spread in order over the clear
M5 tracks of its stretch (design review, row 29).

Signals route on M1 to M6 in the slices and to M7 at the top, and the top's
M7 signal routing stays in the spine, the channels and the south band.
Every object in the floorplan, pin and grid scripts is found by query.

7. Power
========

Each macro is planned at 3 mW on top of its Liberty power, 24 mW a slice and
192 mW for the engine. The static drop limit of 2.5% per rail is divided as
0.7% in the slice and 1.8% at the top, which at the nominal 0.7 V are 4.9 mV
and 12.6 mV. The drops add, because the slice's grid hangs from the top's.

The slice's grid runs to M6 in horizontal stripes, and the top's mesh uses M8
(horizontal) and M9 (vertical). M6 and M8 both run horizontally, so vertical
M7 power straps over the slices join the slices' M6 power pins to M8, and the
top's M7 signal routing stays outside the slices. The slice's IR run is fed
at the points where the M7 straps land on its M6 pins, given as voltage
sources. The top's run is fed from a staggered bump pattern on M9, VDD and
VSS alternating on a regular pitch across the die, and counts each slice
with its own run's power.

The engine draws about 0.58 W on 0.28 mm2 (2.1 W/mm2, and 2.7 W/mm2 over a
slice), and M8 and M9 have about 0.4 ohm a square. M8 and M9 carry no
signals, so both run 1.6 um straps of each rail every 8.64 um, under the
layers' 2 um width limit. The bumps are 16 um pads 34.56 um apart, VDD and
VSS alternating along each row and from row to row, so that the bumps of
one rail are 48.9 um apart. Each bump centre lies midway between a VDD and a
VSS strap, so that each pad covers two straps of its own rail. The bump
pitch sets the drop. On the placed top of run 019, with every slice at its
69 mW and the top's cells at the layout tool's default activity, that tool's
own drop analysis read 3.8% with the first grid (M8 every 17.28 um, M9
every 34.56 um, bumps 51.84 um apart), still 3.8% with the dense mesh, and
1.15% with the dense mesh and bumps 34.56 um apart (15 rows from
y = 19.44 um). Sign-off read 1.91% on VDD and 1.80% on VSS on the routed
top of run 019 with 16 rows from y = 12.96 um and the first bump of a row
at x = 19.44 um, and 1.85% and 1.74% on run 020 with the pattern 4.32 um
further north and east (first row at y = 17.28 um, first bump at
x = 23.76 um). On both runs the west slices' VDD and the east slices' VSS
read about twice as far down as the other rail.

Sign-off's drop analysis feeds each slice's current into its M6 pins at
their middle and at both ends, and a pin 0.288 um wide has 1.3 ohm per um.
The top grid's M7 (10.368 um pitch from the die's origin) was its own
mirror image about the die's centre line with the rails exchanged. On the
west slices it left VDD 4.32, 7.76 and 6.03 um of M6 from those points and
VSS 0.86, 2.58 and 0.85 um, and on the mirrored east slices the reverse.
Each slice now carries its own M7, laid out in its own frame from the
extent of its M6 pins and mirrored with it: pairs of 0.544 um straps, VDD
and VSS 0.864 um apart, one pair on each end of the pins, one on their
middle and the rest evenly between (19 pairs 10.576 um apart on the
191.808 um slice). The top grid's M7 stays outside the slices, and the
grid stage fails if any slice meets other straps in its own frame (design
review, row 49). The drop that sign-off reads on run 020's layout with
the new grid is given in the following table.

======  ======  ===============  ===============
Rail    Column  Run 020          Run 020, new
                                 grid
======  ======  ===============  ===============
VDD     west    1.79 to 1.85%    0.97 to 1.03%
VDD     east    0.94 to 0.96%    0.82 to 0.84%
VSS     west    1.10 to 1.13%    0.97 to 1.00%
VSS     east    1.71 to 1.74%    1.00 to 1.04%
======  ======  ===============  ===============

The worst points then lie in the west link strip, at 1.41% on VDD and
1.43% on VSS. The remaining VDD difference between the columns comes from
the bump pattern, which cannot stay symmetric between the rails when it
is mirrored about the die's centre line. Over both levels each rail stays
under 2.5%. ``scripts/bump_sources.py`` writes the pattern into the top's
sign-off configuration from the die and M9 straps of the grid stage, and
``scripts/slice_sources.py`` writes the slice's feed points under the M7
pairs.

8. Test
=======

Every flop is a scan flop (SDFH), swapped in after the floorplan and
stitched by location after the first global placement. SDFH has only a QN
output, so each cell inverts, and a chain of an odd number of cells inverts
its pattern. Clock gates are ICG cells behind a wrapper with their test
enable on ``scan_en``. Chains stay within one clock domain. There are 26
chains as the interface specification, section 3.5, gives: two per slice of
about 3,850 flops each, eight on the top's clk_link registers, one on the
1,024 pass-through registers and one on the clk_fab registers. At 100 MHz the
longest chain shifts in about 39 us. The project's own scripts flush every
chain in simulation.

In the functional mode the scan ports carry no setup check. The case
analysis holds scan_en at 0, and scan_en reaches the SE pin of every scan
flop and clock gate at both levels through buffers alone, uninverted:
10,857 flops and 294 clock gates at the top (run 020), and 7,699 flops and
91 clock gates in each slice (run 007). Each scan input reaches only the SI
pin of its chain's first flop. An SDFH whose SE is 0 stores its D input,
whatever SI holds, so no scan input reaches a stored value in this mode.
The scan outputs carry each chain's last flop in every mode, and the tester
samples them only in the shift mode, where they are timed against 2 ns
outside the die at 100 MHz. Hold stays checked on every scan port. The
top's final stage checks both cones on every build, and it failed once on
a scan input wired to a D pin.

9. Cases left open by the interface
===================================

The interface specification leaves some cases open. The design resolves
them as given in the following table.

================================================  ==================================
Case                                              Behaviour
================================================  ==================================
write to a read-only register or field            OKAY response, no effect
CTRL with START and ABORT both 1                  START when idle, ABORT when busy
BUSY after an abort                               stays 1 until the 4-cycle flush
                                                  ends, and START is ignored until
                                                  then
BLOCKS = 0 or COUNT = 0                           that part of the operation is
                                                  complete at START, and with both
                                                  0 DONE follows at once
framing error while idle                          recorded in STATUS, aborts
                                                  nothing, and a port drops its
                                                  partial block, the shards of it
                                                  already in slices included
framing error on a port                           the receive buffer is emptied,
                                                  and the port takes no beat and
                                                  grants no credit until its
                                                  ``peer_up`` falls
flush                                             all 16 phase-2 write tokens are
                                                  restored
phase-2 writes while idle                         proceed as in an operation
``so*_up``                                        1 whenever the link domain is out
                                                  of reset
slice ``cfg_rx_enable`` high through reset        does not arm, a 0 and then a 1
                                                  are needed
slice ``cfg_flush``                               does not disarm the ingress
slice flush, phase-2 shard held or part-written   ``xb_wr_free`` pulses for that
                                                  reserved segment
================================================  ==================================

A link reset clears STATUS with the rest of the link domain, so an
operation that it cuts is reported in FAB_STATUS.OP_CUT (interface
specification, section 6).

10. Risks
=========

The 5-cycle staging read, the 8-cycle crossbar read and the 3-cycle
pass-through cannot be pipelined away. The crossbar read lies inside the
scale-out credit loop, so the port's rate depends on the channel's round
trip (section 2.4). A crossbar stage serves two slice rows, and the longest
segment carries about 390 um of wire in one cycle. The pass-through clock has
its own tree across the full height of the die. Each slice has 4,168 macro
signal pins on eight edges of 46.8 um.

11. Verification
================

11.1 Testbench runs
-------------------

The self-checking testbench is written from this specification and the
interface specification by someone other than the RTL's author, and tests
the slices where they stand. Its scale-out peer returns credits as a second
engine would, only for space that it holds. The runs are the following.

- Workload. The sustained all-gather of section 2.1 for at least 100 blocks,
  slices alternating ports, at queue depths 4 and 8. It prints
  ``FIGURE block_cycles N`` with N at most 256, and the largest occupancy of
  every skid buffer and of the segment pool.
- Resets. Each reset alone and both together, at the minimum length, from a
  random start state, in mid-traffic, in each cycle of a register handshake,
  and with an access in the first cycle after each reset ends. A link reset
  during an operation must set FAB_STATUS.OP_CUT.
- Link reset at every beat of a shard, with credits outstanding, then the
  first transfer after it. The same at the neighbouring station, where the
  receiver that stays up must report a framing error and drop the shard.
- Reception enable. Traffic on the ring at power-up before CTRL.RX_ENABLE
  is written, and a framing error followed by re-arming. The first shard
  after arming is shard 0 of the first block.
- Register writes. Each reset alone at its minimum length in each cycle of
  a write handshake, with the number of writes that took effect checked.
- Read latency. Five cycles from ``xb_rd_req`` to ``xb_rd_valid`` in RTL
  simulation and on the routed slice's netlist.
- Scale-out. Two ports with unequal delays into one slice, ``peer_up``
  falling mid-shard with the receive buffer full, and a beat without a
  credit.
- Scale-out port events while idle. A ``peer_up`` fall and a framing error
  on either port while the other port's block waits in the slices, after
  part of a block, during shard 7, and after DONE with link egress held,
  where only the port's own partial block may be lost (``port_drop``). ``peer_up`` low for 4 to
  14 cycles during an operation, after which the port must grant 8 credits
  and take a new block (``short_down``).
- Status and handshake under reset. OP_CUT written 1 during a link reset
  and before LINK_READY (``op_cut``), a read cut by a link reset swept over
  2 ns, and a write cut by the fabric reset at 200 clock phases with wire
  delay on the request's fields (``handshake_hold``).
- Port rate. The send and receive rates of a scale-out port, measured
  against section 2.4 (``port_rate``).
- The models' counterexamples, each as a directed test (section 11.2).

11.2 Models
-----------

The block lifecycle is checked in two Murphi models before the scoreboard,
sequencer and queue RTL are written. ``make model`` runs them outside CI with
a limit of 300 s each on two threads, and fails on any error, deadlock or
time-out. Deadlock is a state from which no rule changes the state. A model
whose blocks have all left starts again, so that a finished run is not taken
for a deadlock.

The message model (``lifecycle.m``) holds two engines of two slices. A block
is two shards, and shard k of a received block goes to slice k. Each slice has
two phase-1 segments and one reserved segment per port, and each port a
receive buffer of one beat. A shard is two beats in the two-port join, so that
the buffer is smaller than a shard as in the design, and one beat in the
one-port join. Every unit acts on its own, so every delay, and every
difference in delay between the two ports, is covered. A message that its
receiver does not expect in its state is an error: a stage report for a tag
that is not allocated or a shard already staged, a beat without a credit, a
phase-2 write into a segment that is not free, a beat that does not continue
its shard, and a free pulse for a reserved segment not in use. The model runs
in two joins.

- One port. Each engine sends to the other on port 0. Slice 0's ring brings
  two blocks and slice 1's one, and block 0 of each slice is sent, so the two
  slices meet on one send queue and a sent block holds all of its slice's
  phase-1 segments while the next block waits for them.
- Two ports. Engine 0 sends block 0 of slice 0 on port 0 and blocks 0 and 1
  of slice 1 on port 1. Engine 1 forwards them in the order port 0, port 1,
  port 1 after its own phase-1 shard, so that the faster port can bring two
  shards into a slice before the slower port's first.

The pipeline model (``scoreboard.m``) runs the scoreboard of section 1.3
cycle by cycle, with its entry table and free vector, the two report
registers, the registered ready flags and the release register, the send
queues, the two send engines with their slice claim (port 0 first) and
credit counters, and the registered send end that frees the tag. It has only
the stall of the release and the wait for the other port. It holds two
slices of two tags and three blocks each, so that block 2 reuses the tag of
block 0. Block 0 of slice j is sent on port j, block 1 on the other port and
block 2 is not sent. A slice has three phase-1 segments, blocks are two
shards of two beats, the descriptor queue holds two entries and each port
two credits. In every cycle each slice may or may not stage a shard and each
port's peer may or may not return a credit, so reports for one tag may
arrive in consecutive cycles.

The message model also computes, from the descriptors alone, which kind of
shard each egress place must carry, and checks every forward against it.
The models check the properties in the following table.

=============  ==============================================================
Property       Check
=============  ==============================================================
ownership      a segment is taken only when no pending forward or send needs
               it, a reserved segment is used only by its own port, a tag is
               allocated only when free, and two ports never read one slice
data           every forwarded or sent shard is the one staged in its
               segment, and a phase-2 shard is the one its port sent
order          phase-1 shards leave in arrival order, phase-2 shards at the
               place and from the port that the descriptors give
credits        credits held, in flight and used never exceed the buffer
deadlock       every reachable state can progress until all blocks have left
=============  ==============================================================

The results are given in the following table, with two threads.

=============================  ===========  ========  =========
Model                          States       Time      Result
=============================  ===========  ========  =========
message model, one port        4,438,912    101 s     no error
message model, two ports       1,314,032    39 s      no error
pipeline model                 815,008      49 s      no error
=============================  ===========  ========  =========

Every check was seen to fail on a planted fault. The faults and the shortest
counterexamples that the models gave are given in the following table. Each
counterexample is a directed testbench test against the design, which must
pass it.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Planted fault
     - Counterexample
     - Bench test
   * - no phase-2 reserve, phase 2 takes phase-1 segments
     - Both engines stage a sent block in slice 0, which fills its phase-1
       segments. Each sends the first beat of that block, which waits in
       the other's receive buffer for a segment in slice 0. Credits stop in
       both directions (deadlock, design review finding 3).
     - Two engines joined by one port, each sending while its slice 0 is
       full of a sent block.
   * - one pair of phase-2 segments open to both ports
     - Port 1 writes shard k of its first and second blocks into both
       segments of every slice while port 0's first beat waits in its
       buffer. Every slice's egress waits for port 0's shard (deadlock,
       second review case 2).
     - REMOTE with COUNT 4, FIRST_PORT 0 and ALTERNATE 1, port 0's peer
       held back until port 1's peer has sent both its blocks. The egress
       must carry the four remote shards in descriptor order.
   * - one credit granted for the reserved segment besides the buffer
     - The sender sends two beats on two credits, and the second arrives
       while the first is still in the receive buffer (overflow, second
       review case 3).
     - Peer at full rate while a slice's reserved segment waits for its
       egress place. No more than 8 credits are ever outstanding and no
       beat is lost.
   * - phase-1 shards leave without waiting for the phase-2 shard's place
     - A slice forwards block 1's shard before the remote shard that its
       descriptor places after block 0's.
     - Remote shards held back on the port while phase-1 traffic runs, and
       the egress checked against the descriptors with no tags.
   * - phase-2 shard written into the other port's reserved segment
     - A shard from port 1 lands in port 0's segment, which the crossbar
       still counts as free.
     - Both ports into one slice at once, each shard checked on egress.
   * - sequencer ignores the free vector
     - Block 2 is pushed on block 0's tag while block 0 still holds it.
     - Send one block in four on a slice whose port has no credits, and
       check that block 4's descriptor waits.
   * - tag freed at release instead of after the send
     - Block 0's entry is cleared at its release while its segments still
       wait for the send, so block 2 can take the tag and the send would
       read block 2's segments.
     - As above, with block 0's send held until block 4 has staged, and
       the data sent checked to be block 0's.
   * - send starts without looking at the other port
     - Block 1 of a slice starts on one port while block 0 of the same
       slice is still being read on the other.
     - Two blocks of one slice on two ports, the first held by credits.

The design as specified gave no counterexample. The pipeline model also shows
that a slice never has two unstarted blocks queued on the two ports, because
two sent blocks need more phase-1 segments than the slice has (16 of 14 in the
design). Two ports therefore never claim one slice in the same cycle, so the
port-0-first rule is never used, and the wait for the other port only ever
meets a block in progress.

The following decisions were made in writing the models.

- A ring shard is staged in one step, and the scoreboard takes its report in
  the same step in the message model. The timing of reports is left to the
  pipeline model. A first message model that passed reports as messages and
  ran the two-port join in both directions ran past five minutes and was cut
  down to this form.
- Segments are interchangeable, so the free list hands out the lowest free
  one.
- Phase-1 ownership is checked in the step that takes a segment, which is
  the only step that can break it. As a state invariant it made the run four
  times slower.
- The message model gives every block its own tag, and the pipeline model
  covers tag reuse.
- The pipeline model does not model link egress. A shard without a send is
  freed when it is staged, and a sent shard when its send reads its last
  beat.
- In the pipeline model a send starts as soon as its queue holds a tag and
  its slice is free, without the scheduler's claim and load cycles, which add only delay. A
  read takes a credit in the cycle it is issued, as in the RTL, and the read
  latency is left out.

The models leave out resets, abort and ``cfg_flush``, reception enable and
framing errors, ``peer_up``, the skid buffers and bank conflicts, the read
latency and the crossbar chain, and the full sizes (eight slices, 32 tags,
14 phase-1 segments, 32-beat shards). The testbench covers them.

11.3 Review coverage
--------------------

Every finding of the design review is covered by a run named in the design
review table.
