.. ==========================================================================
.. interface.rst : ports, registers and transfer rules of Limavady-AGE
.. ==========================================================================

=======================================
Limavady-AGE interface specification
=======================================

1. Overview
===========

Limavady-AGE is the all-gather engine of the training accelerator. The top
level, ``age_top``, holds eight copies of the hardened link slice,
``age_slice``, and the top units: the crossbar to the two scale-out ports, the
phase sequencer, the dependency scoreboard, the AHB-Lite register port and the
512-bit pass-through. This document gives every port and register, and the
outcome wherever two requests can meet on one address or resource. It is
written so that a testbench can be built from it alone.

Data moves in beats of 256 bits. A shard is 32 beats (1 KB), and its last
beat carries ``last``. A block is eight shards (8 KB, 256 beats).

2. Clocks and resets
====================

The clocks are asynchronous to each other. The following table lists them.

============  ===========  ===========================================  ===============
Clock         Period       Logic                                        Reset
============  ===========  ===========================================  ===============
clk_link      0.9412 ns    slices, crossbar, scoreboard, sequencer,     rst_link_n
                           scale-out ports, link-side register file
clk_ft        1.0 ns       pass-through registers                       none
clk_fab       2.0 ns       AHB-Lite port, fabric-side registers         ahb_hresetn
============  ===========  ===========================================  ===============

``rst_link_n`` is asynchronous to every clock. It is synchronized into
clk_link and into clk_fab by synchronizer wrappers. Every register acts on
the synchronized reset synchronously. ``ahb_hresetn`` is released on a clk_fab
edge and is timed as a fabric input. It is also synchronized into clk_link.

A reset must be held low for at least the length in the following table. The
lengths are derived in the design specification.

=============  ===========================  ==========================================
Reset          Minimum low time             Covers
=============  ===========================  ==========================================
rst_link_n     16 clk_fab cycles (32 ns)    clk_link and clk_fab synchronizers, slice
                                            reset pipeline, register handshake clear
ahb_hresetn    8 clk_fab cycles (16 ns)     fabric-to-link synchronizer, link-side
                                            handshake clear and its acknowledge
=============  ===========================  ==========================================

While the link domain is in reset, no link, scale-out port or crossbar path
accepts a transfer: ``link*_rx_ready``, ``so*_rx_credit`` and ``so*_up`` are 0,
and ``link*_tx_valid`` and ``so*_tx_valid`` are 0. Register accesses to the
link-domain registers are answered with ERROR (section 6).

3. Top-level ports
==================

3.1 Scale-up links
------------------

Each link j (0 to 7) is one station of ring j. Ingress (``rx``) comes from the
ring's previous station and egress (``tx``) goes to the next. A beat moves on
a rising clk_link edge where valid and ready are both 1. The following table
lists the ports of link j, named ``link<j>_<port>``.

==========  =====  =====  ===================================================
Port        Dir    Width  Function
==========  =====  =====  ===================================================
rx_valid    in     1      ingress beat valid
rx_ready    out    1      ingress beat accepted
rx_last     in     1      last beat of a shard
rx_data     in     256    ingress beat
tx_valid    out    1      egress beat valid
tx_ready    in     1      egress beat accepted by the next station
tx_last     out    1      last beat of a shard
tx_data     out    256    egress beat
==========  =====  =====  ===================================================

``tx_valid``, ``tx_last`` and ``tx_data`` hold while ``tx_ready`` is 0.
``rx_ready`` may change in any cycle.

3.2 Scale-out ports
-------------------

Each scale-out port p (0 or 1) is credit-based in each direction. A credit is
one beat of receive space. A peer holds at most 255 credits that the engine
has not used. The following table lists the ports of port p, named
``so<p>_<port>``.

==========  =====  =====  ===================================================
Port        Dir    Width  Function
==========  =====  =====  ===================================================
tx_valid    out    1      send beat valid; sent only against a credit
tx_last     out    1      last beat of a shard
tx_data     out    256    send beat
tx_credit   in     1      one credit returned by the peer per cycle high
rx_valid    in     1      receive beat valid
rx_last     in     1      last beat of a shard
rx_data     in     256    receive beat
rx_credit   out    1      one credit granted to the peer per cycle high
up          out    1      this end is out of reset and may exchange beats
peer_up     in     1      the peer's ``up``
==========  =====  =====  ===================================================

3.3 Pass-through
----------------

``ft_in[511:0]`` is registered twice on clk_ft and leaves as
``ft_out[511:0]``. A word at ``ft_in`` before clk_ft edge n is at ``ft_out``
after edge n+1 and is taken by the next stage at edge n+2, three cycles edge
to edge. The path has no reset and no logic.

3.4 Register port
-----------------

The register port is an AHB-Lite subordinate on clk_fab. The following table
lists its ports.

==============  =====  =====  ===============================================
Port            Dir    Width  Function
==============  =====  =====  ===============================================
ahb_hresetn     in     1      fabric reset, active low
ahb_hsel        in     1      subordinate select
ahb_haddr       in     12     byte address
ahb_htrans      in     2      transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite      in     1      write
ahb_hsize       in     3      transfer size; only 3'b010 (word) is accepted
ahb_hwdata      in     32     write data
ahb_hready      in     1      previous transfer complete
ahb_hrdata      out    32     read data
ahb_hreadyout   out    1      this subordinate's transfer complete
ahb_hresp       out    1      0 OKAY, 1 ERROR
==============  =====  =====  ===============================================

3.5 Clocks, resets and test
---------------------------

The following table lists the remaining ports.

=============  =====  =====  ================================================
Port           Dir    Width  Function
=============  =====  =====  ================================================
clk_link       in     1      link clock
clk_ft         in     1      pass-through clock
clk_fab        in     1      fabric clock
rst_link_n     in     1      link-domain reset, active low, asynchronous
scan_en        in     1      scan shift enable
scan_in        in     26     scan chain inputs
scan_out       out    26     scan chain outputs
=============  =====  =====  ================================================

Chains 0 to 15 run through the slices (slice j holds chains 2j and 2j+1),
chains 16 to 23 hold the top's clk_link registers, chain 24 the clk_ft
registers and chain 25 the clk_fab registers. Every chain is built from
SDFH cells, whose output is QN, so a chain of an odd number of cells inverts.
In the RTL ``scan_out`` is 0. The chains are stitched after placement. The tester samples ``scan_out`` only in the shift mode.

4. Slice ports
==============

Slice j serves link j and sits on the west edge (j = 0 to 3, orientation R0)
or the east edge (j = 4 to 7, orientation MY). Every input is registered at
the slice's pin and every output comes from a register. The following table
lists the ports of ``age_slice``. ``DESC_ENTRIES`` is the depth of each
descriptor queue (4 to 12, default 8).

==================  =====  =====  ===========================================
Port                Dir    Width  Function
==================  =====  =====  ===========================================
clk_link            in     1      link clock
rst_n               in     1      synchronous reset, active low
link_rx_valid       in     1      link ingress, section 3.1
link_rx_ready       out    1
link_rx_last        in     1
link_rx_data        in     256
link_tx_valid       out    1      link egress, section 3.1
link_tx_ready       in     1
link_tx_last        out    1
link_tx_data        out    256
xb_rd_req           in     1      crossbar read request
xb_rd_seg           in     4      segment to read
xb_rd_beat          in     5      beat within the segment
xb_rd_valid         out    1      read data valid, 5 cycles after the request
xb_rd_data          out    256    read data
xb_wr_valid         in     1      phase-2 write beat
xb_wr_last          in     1      last beat of the phase-2 shard
xb_wr_port          in     1      scale-out port the shard came from
xb_wr_data          in     256    phase-2 write data
xb_wr_free          out    2      pulse: reserved segment of port p is free
dq_intra_valid      in     1      intra-node descriptor push
dq_intra_ready      out    1      intra-node queue has room
dq_intra_desc       in     14     intra-node descriptor, section 5.1
dq_inter_valid      in     1      inter-node descriptor push
dq_inter_ready      out    1      inter-node queue has room
dq_inter_desc       in     6      inter-node descriptor, section 5.2
sb_stage_valid      out    1      pulse: a shard is staged
sb_stage_tag        out    5      its block tag
sb_stage_shard      out    3      its shard index within the block
sb_stage_seg        out    4      the segment that holds it
sb_fwd_valid        out    1      pulse: a shard has left on link egress
sb_fwd_remote       out    1      that shard was a phase-2 shard
sb_error            out    1      pulse: ingress framing error
cfg_rx_enable       in     1      ingress reception enable (level)
cfg_flush           in     1      drop all traffic state (level)
cfg_drop            in     2      drop a port's reserved segment (one-cycle
                                  pulse, bit p for port p)
scan_en             in     1      scan shift enable
scan_in             in     2      scan chain inputs
scan_out            out    2      scan chain outputs
==================  =====  =====  ===========================================

A crossbar read request presented at the slice's pins in cycle t gives its
data at ``xb_rd_data`` in cycle t+5, with ``xb_rd_valid`` 1 in the same
cycle. The five edges are the port's input register, the SRAM's own input
latch, a band register after a 4:1 mux, a transport register after a 2:1 mux
and the port's output register. The crossbar never reads a segment that is
not staged.

5. Descriptors
==============

The phase sequencer fills two descriptor queues in every slice. A push
happens on a clk_link edge where valid and ready are both 1. A push against a
full queue does not happen: ``dq_*_ready`` is 0 and the sequencer holds the
descriptor.

5.1 Intra-node descriptor
-------------------------

One intra-node descriptor describes one block on the slice's ring. The block's
eight shards arrive on link ingress in shard order 0 to 7. The following table
gives its fields.

=======  =====  ==============================================================
Bits     Name   Meaning
=======  =====  ==============================================================
4:0      tag    scoreboard entry of the block (0 to 31)
12:5     fwd    bit s set: shard s is forwarded on link egress
13       send   the block is sent on a scale-out port after release
=======  =====  ==============================================================

The scale-out port of the send is given to the scoreboard when the block's
tag is allocated, so the descriptor does not carry it.

5.2 Inter-node descriptor
-------------------------

One inter-node descriptor describes one phase-2 shard that the slice forwards.
The following table gives its fields.

=======  =====  ==============================================================
Bits     Name   Meaning
=======  =====  ==============================================================
0        port   scale-out port that delivers the shard
5:1      gap    phase-1 shards that leave on egress while this descriptor is
                at the head of the inter-node queue (0 to 31)
=======  =====  ==============================================================

5.3 Egress order
----------------

Link egress carries whole shards, one after another. The phase-1 shards whose
``fwd`` bit is set leave in the order in which they arrived. While the
inter-node queue is empty, phase-1 shards leave as soon as they are staged.
While it holds a descriptor, exactly ``gap`` phase-1 shards leave, then the
phase-2 shard from port ``port``, and the descriptor is popped. A receiver
that knows the descriptors can therefore check the egress with no tags. A
shard leaves only after it is fully staged.

6. Registers
============

The register port decodes ``ahb_haddr[11:0]``. Only word accesses at word
addresses are accepted; any other size, and any unmapped address, gets an
ERROR response. Registers at 0x000 and 0x004 are in the fabric domain and
answer in every state. The rest are in the link domain and are reached through
a toggle handshake from clk_fab to clk_link, which holds ``ahb_hreadyout`` at 0
for a few clk_fab cycles. The following table gives the map.

=======  ===========  ====  ====================================================
Offset   Name         Type  Fields
=======  ===========  ====  ====================================================
0x000    ID           RO    0x41474531
0x004    FAB_STATUS   RW    [0] LINK_READY (read only): link domain out of
                            reset and its handshake clear, [1] OP_CUT (write
                            1 to clear): an operation was running when the
                            link domain entered reset
0x010    CTRL         RW    [0] START (write 1; reads 0), [1] ABORT (write 1;
                            reads 0), [2] RX_ENABLE
0x014    STATUS       RO    [0] BUSY, [1] DONE, [2] ABORTED, [15:8] framing
                            error per link, [17:16] framing error per port
0x018    BLOCKS       RW    [15:0] blocks per ring in the operation (1 to 65535)
0x01C    FWD_MASK     RW    [7:0] the ``fwd`` field of every intra descriptor
0x020    SEND         RW    [1:0] PERIOD_LOG2, [4] SEND_EN, [15:8] PORT_MAP
0x024    REMOTE       RW    [15:0] COUNT, [20:16] GAP, [24] FIRST_PORT,
                            [25] ALTERNATE
0x028    RELEASED     RO    [15:0] blocks released in this operation,
                            modulo 65536
0x02C    SENT         RO    [15:0] blocks sent in this operation, modulo
                            65536
=======  ===========  ====  ====================================================

Every RW register resets to 0. Reserved bits read 0 and ignore writes. An
operation takes the values of BLOCKS, FWD_MASK, SEND and REMOTE at START, so
a write to them during an operation is accepted and takes effect at the next
START. START while BUSY is ignored. ABORT while idle is ignored. STATUS bits
DONE, ABORTED and the framing errors clear at START. A link reset clears
STATUS with the rest of the link domain, so an operation that the reset cuts
is reported in FAB_STATUS.OP_CUT. OP_CUT is set once, when LINK_READY falls
while the last BUSY seen with LINK_READY at 1 was 1. Only ``ahb_hresetn`` or
a write of 1 clears it, and the write clears it whether the link domain is
in reset or not.

For block b (0 to BLOCKS-1) on ring j, the sequencer pushes an intra
descriptor with tag 4j + (b mod 4), ``fwd`` = FWD_MASK, ``send`` = 1 when
SEND_EN is 1 and b mod 2^PERIOD_LOG2 equals j mod 2^PERIOD_LOG2, and gives
the scoreboard PORT_MAP[j] as the block's send port when the tag is
allocated. For remote block r (0 to COUNT-1) it pushes into every slice an
inter descriptor with ``port`` = FIRST_PORT xor (ALTERNATE and r[0]) and
``gap`` = GAP. The operation is done when every block is released (and sent,
where ``send`` is set) and every slice has forwarded its COUNT phase-2 shards.
DONE does not wait for phase-1 forwards on link egress. An operation with
COUNT above 0 is started only once the next station of every ring has taken
the previous operation's forwards, as its DONE shows.

GAP x COUNT must not exceed BLOCKS times the number of ones in FWD_MASK.
Otherwise the operation never ends and must be aborted.

7. Transfer rules
=================

7.1 Link ingress and reception enable
-------------------------------------

After reset, and after a framing error, the ingress is disarmed: it accepts
and discards every beat. A rising edge of CTRL.RX_ENABLE arms it, and the
first beat after that starts shard 0 of the first block. Writing RX_ENABLE 0
does not disarm an armed ingress. Software arms the ingress only while the
ring is quiet. An armed ingress takes beats only while it holds an intra
descriptor and a free segment. A shard whose ``last`` is missing at beat 31,
or comes before beat 31, is a framing error: the shard is dropped, the
operation is aborted, STATUS records the link, and the ingress is disarmed
until RX_ENABLE is written 0 and then 1.

7.2 Staging segments
--------------------

Each slice has sixteen 1 KB segments. Segments 0 to 13 serve phase 1 through a
free list. Segment 14 is reserved for phase-2 shards from port 0, and segment
15 for phase-2 shards from port 1, so that neither phase 1 nor the other port
can take them. A phase-1 segment returns to the free list when its forward
(where ``fwd`` is set) and its send read of beat 31 (where ``send`` is set)
have both happened. A reserved segment is returned, with a one-cycle pulse on
``xb_wr_free[p]``, when its forward has read beat 31.

A pulse on ``cfg_drop[p]`` empties the reserved segment of port p. Its shard,
whole or part-written, is never forwarded, ``xb_wr_free[p]`` pulses for the
segment, and the next phase-2 write from port p into the slice starts at
beat 0. The other port's segment, the descriptor queues, the phase-1
segments and link egress are not affected.

7.3 Staging bank
----------------

Beat i of segment s is stored in bank i[2:0] at word {s, i[4:3]}. Each bank
serves one access a cycle. The crossbar read always wins its bank. The ingress
write, the egress read and the crossbar write lose a conflict and wait in
skid buffers of their own, from which they may use a second free bank in the
same cycle. The order in which the streams use one bank is free, and data is
never lost or reordered within a stream.

An ingress write that waits issues its waiting beat together with the
next one in the first cycle in which neither of their banks is taken. The
crossbar read and the ingress write both walk the banks in beat order, so
the crossbar reads of a slice hold its ingress write back by one beat at
most, and a shard is staged at most one cycle late for them.

A forwarded phase-1 shard that is staged while link egress is empty, with no
beat at ``tx`` and none waiting to leave, is presented after a fixed
latency. If its last beat moves on ``rx`` at clk_link edge n, ``tx_valid``
rises with its first beat at edge n+17, whatever ``tx_ready``, so that beat
can move at edge n+18. The 17 edges after n are the ingress skid entry, the
bank write, the staging report, the forward queue, seven settling edges of
the egress (design specification, section 3.2), the shard's selection, the
egress skid entry, the bank read, the egress band register, the egress
buffer and the ``tx`` register. The figure holds where no other access meets
the shard's ingress write or its first egress read. Where crossbar reads
meet only its ingress write, the first beat can move at edge n+19 at the
latest.

7.4 Scale-out send
------------------

When all eight shards of a block with ``send`` set are staged, the scoreboard
releases it to its port's send queue. Blocks leave a port in release order,
each as 256 beats in shard order, with ``last`` on beats 31, 63 and so on.
Two ports never read the same slice in the same cycle: a port that needs a
slice that the other port is reading waits for that block to end. A beat is
sent only against a credit. The send credit count is cleared while ``up`` or
``peer_up`` is 0.

7.5 Scale-out receive
---------------------

Each port has a receive buffer of 8 beats. The receive pins ``valid``,
``last`` and ``data`` go into a plain input register first, and a beat enters
the buffer from there one cycle later. Once ``up`` and ``peer_up`` are
both 1, the port grants 8 credits, one a cycle, and then one credit for every
beat that leaves the buffer for a slice. Slice segments are never counted as
credit. Beat 32k to 32k+31 of a received block goes to slice k, and a shard
starts into slice k only when the reserved segment of that port in slice k is
free and no shard from the other port is being written into slice k. Where
both ports want one slice in the same cycle, port 0 goes first.

When ``peer_up`` falls, the port drops its partial block, the shards of it
already written into slices included, and empties its buffer, and an
operation in progress is aborted. ``peer_up`` must stay low for at least 4
clk_link cycles. A beat that arrives without a credit, or with ``last`` in
the wrong place, is a framing error of that port. The port empties its
buffer and drops its partial block in the same way, and then takes no beat
and grants no credit until its ``peer_up`` falls. A framing error during an
operation also aborts it.

After an abort, from any cause, a port stops if its ``peer_up``, as
registered at the port, is 1 in the first cycle of the flush. A stopped port
grants no credit and drops every beat that it holds or receives, so that no
beat of the aborted operation reaches a slice after the flush. No credit is
granted in the cycle in which a stop begins. Every fall of ``peer_up`` ends
the stop, including the fall that causes an abort and a fall during the
flush. Between two engines ``peer_up`` falls only with a link reset of the
peer, so that reset resumes a port after an abort.

7.6 Register handshake and resets
---------------------------------

A link-domain register access is one toggle request from clk_fab to clk_link
and one toggle acknowledge back, with the request's address and data held
stable in between. Each reset is carried into the other clock. While either
reset is active, both toggles are held at 0 and the link-domain registers
answer ERROR. Requests start again only after both ends have left reset and
the link side has reported LINK_READY through the synchronizer, so a reset of
either domain alone neither repeats nor loses a request. An access in
progress when either reset arrives ends with ERROR.

7.7 Abort
---------

CTRL.ABORT, a framing error, or ``peer_up`` falling during an operation aborts
it. The sequencer stops pushing descriptors, the crossbar stops sends and
phase-2 writes, ``cfg_flush`` is held for 4 cycles so that every slice drops
its queues, segments and skid buffers, and STATUS shows ABORTED. A shard cut
on egress by the flush leaves without its ``last``, so the next station sees
a framing error.
