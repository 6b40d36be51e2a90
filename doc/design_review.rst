.. ==========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ==========================================================================

==================================
Limavady-AGE design review
==================================

1. Plan review
==============

The plan was worked through case by case for ordinary operation, for limits,
errors and mode changes, and for its budgets. Every finding was fixed in the
plan, and no requirement was eased. The findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - Every staged block was sent to the network. Eight links stage 2,048
       beats per 256 cycles and the two ports carry 512, so each link fell to
       about one block per 1,024 cycles.
     - high
     - The network send is chosen per descriptor. The workload forwards seven
       shards of eight, sends one block in eight per slice and takes one
       remote block per 256 cycles, each port at half rate.
     - Workload run, ``FIGURE block_cycles`` at most 256, also at queue
       depth 4.
   * - 2
     - Two whole-block slots freed only after the send were too few. Block
       n+2 needed slot 0 at cycle 512, which was free at 516 at the
       earliest.
     - high
     - Staging is sixteen 1 KB segments from a free list, each freed as its
       forward and send reads pass it.
     - Workload run with the largest pool occupancy, and segment reuse in
       the message model.
   * - 3
     - Two engines sending to each other deadlocked, each holding released
       blocks and neither able to take the other's, so credits stopped both
       ways.
     - high
     - Credits are granted only against space that phase 1 can never take.
     - Message model with two engines on one port, and a bench peer that
       credits only space it holds.
   * - 4
     - A skid buffer that drains one beat a cycle never empties while its
       link is saturated, so every slip was permanent and N reached 257.
     - medium
     - A stream with a waiting beat may use a second free bank in the same
       cycle for its next beat.
     - Workload run of at least 100 blocks with slices alternating ports,
       largest skid occupancy reported.
   * - 5
     - The staging read as listed took six clock edges, because the SRAM's
       own input latch was not counted.
     - medium
     - The crossbar read has no separate address register, which leaves five
       edges.
     - Read latency in RTL simulation and on the routed slice's netlist.
   * - 6
     - A link reset alone in mid-shard left ingress out of step with the
       upstream peer, and scale-out credits outstanding at the reset were
       lost or doubled.
     - high
     - A ``last`` bit in every direction, credits cleared while either end
       of a port is down, and the whole buffer granted once both are up.
     - Link reset at every beat of a shard and with credits outstanding,
       then the first transfer after it.
   * - 7
     - The register port hung while the link domain was in reset, lost the
       first access after its own reset, and could repeat a request cut by a
       reset.
     - high
     - ``rst_link_n`` is also synchronized into clk_fab and link-domain
       accesses get ERROR in reset, ``ahb_hresetn`` is a timed fabric input,
       and the crossing is a toggle handshake.
     - Accesses during the link reset, an access in the first cycle after
       each reset, and each reset in each cycle of the handshake.
   * - 8
     - About 25 ps of hold repair on 2,112 SRAM inputs a slice, 4,200 to
       10,600 buffers, did not fit an outline drawn at 52% from synthesis.
     - medium
     - The banks are clocked about 40 ps early by a planned tap,
       utilization is the routed slice's, and the outline is fixed from the
       first full pass.
     - Slice hold at FF, hold buffer count in the run record, and the
       utilization script at 52%.
   * - 9
     - Slice port budgets counted only wire delay, so hold at the slice's
       inputs missed by about 50 ps on about 3,000 endpoints.
     - medium
     - Budgets are derived from the top's leaf arrival less the slice's
       register arrival plus wire, and the top's tree reaches each slice pin
       earlier by the slice's insertion.
     - Flat timing across the hierarchy at FF and SS, both directions.
   * - 10
     - M8 runs parallel to the slices' M6 power pins, so most of them got no
       via, and neither IR run counted the sideways drop.
     - medium
     - Vertical M7 straps over the slices join M6 to M8, and the slice run
       is fed at the real via points.
     - IR drop at both levels with those sources, summing to at most 2.5%.
   * - 11
     - A 106 um slice and a 118 um row pitch put the north macros' pins and
       the middle rows' slice pins off the M4 and M6 tracks.
     - medium
     - Sizes and origins on the grid of 8.64 um in y and 1.728 um in x.
     - Pin-on-track check in the floorplan script, seen to fail once on an
       off-grid origin.

2. Transfer rule review
=======================

The transfer rules of the interface specification were reviewed again for
resets, scale-out flow control and resources that two requesters use. The findings are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 12
     - Discarding beats up to the next ``last`` after reset threw away the
       first good shard at power-up, because a receiver cannot tell a fresh
       shard from a cut one.
     - high
     - Reception enable: the ingress is disarmed after reset and armed by
       CTRL.RX_ENABLE (interface specification, section 7.1).
     - Power-up with traffic on the ring before arming, and a framing error
       followed by re-arming.
   * - 13
     - One scale-out port could take both phase-2 segments of a slice and
       deadlock the other port's earlier shard.
     - high
     - One reserved segment per port in every slice (interface
       specification, section 7.2).
     - Message model with two ports, and a bench run with COUNT 4,
       FIRST_PORT 0 and ALTERNATE 1 in which port 0's peer is held back
       until port 1's peer has sent both its blocks.
   * - 14
     - Credits granted against slice segments could overflow a port's
       receive buffer behind a blocked shard.
     - high
     - Credits cover the receive buffer only (interface specification,
       section 7.5).
     - Message model, and a bench run that blocks a shard while the peer
       sends at full rate.
   * - 15
     - A reset of one clock domain alone could make the toggle handshake
       repeat a register write.
     - high
     - Each reset is carried into the other clock and both toggles are held
       at 0 (interface specification, section 7.6).
     - Each reset alone at its minimum length in each cycle of a write
       handshake, with the register's write count checked.
   * - 16
     - A neighbour's reset in mid-shard corrupted a receiver that stayed up,
       and ``peer_up`` falling left stale beats in the receive buffer.
     - high
     - The framing check on ingress and scale-out receive, and the receive
       buffer emptied when ``peer_up`` falls (interface specification,
       sections 7.1 and 7.5).
     - Neighbour reset at every beat of a shard, and ``peer_up`` falling
       with the buffer full.

3. RTL review
=============

The RTL as built was compared with the plan. Where it departs from the
architecture, the change was reviewed in the same way, with the failing case
that it can cause. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 17
     - The send buffer of 8 beats per port was not built, so the 8-cycle
       crossbar read lies inside the scale-out credit loop. A channel whose
       round trip makes the loop longer than 16 cycles drops the port below
       half rate, and the workload misses one block per 256 cycles.
     - medium
     - The buffer would add about 4,100 flops and take the top past its
       36,000-cell limit, since the top synthesizes to about 33,700 cells
       with registers kept. Reads are issued only against a credit, with 8
       cycles from every row, and the channel's round trip is an
       integration requirement: at most 2 cycles between two engines (3
       before the receive input register of row 23), or a
       credit within 7 cycles of the beat for another peer (design
       specification, section 2.4).
     - Workload run, whose scale-out peer returns credits as a second
       engine would.
   * - 18
     - The crossbar chains have one register stage per two slice rows
       instead of one per row. The segment from the north stage to the
       port's send register carries about 390 um of wire in one cycle, and
       the receive chain's middle segment about 320 um, which can fail
       clk_link setup at the top.
     - medium
     - One stage per row gave 36,800 cells in the first synthesis, over the
       top's limit. The stages are held by placement guides at the channel
       between rows 0 and 1, the middle of row 3 and the south band.
     - Placed and routed timing of the top at SS.
   * - 19
     - ``link_tx_ready`` has no pin register, against the plan's registered
       slice inputs. It arrives 370 ps into the cycle and drives the egress
       output register's clock-gate enable, which can fail setup at the
       gate.
     - low
     - A registered ready would halve the egress rate. The path inside the
       slice is held to about 540 ps less the gate's setup (design
       specification, section 5.2).
     - Slice timing at SS with the link budget, and the flat timing.
   * - 20
     - The send credit count was cleared while the registered ``alive``
       flag was low, which lasts two cycles after ``peer_up`` rises at the
       pin. A peer that grants in those cycles, as the interface allows,
       lost the credit for good and the port ran on 7 credits.
     - medium
     - The clear now follows ``up`` and the ``peer_up`` pin in the same
       cycle as the credit pin that it counts.
     - Bench peer that grants its first credit in the cycle that both ends
       are up.
   * - 21
     - The testbench bounds the first egress start of an operation at 18
       cycles after the shard's last ingress beat. The figure is the
       present egress pipeline's, not the specification's, so a deliberate
       change of that pipeline fails the bench.
     - low
     - None yet. The bound is kept because it is the only check that
       catches a lost flush or settle in the egress.
     - All runs; the bound is to be revised with any egress change.
   * - 22
     - The crossbar-write skid of the slice loses a beat when three entries
       wait and a push arrives without a pop. No top bench run reaches that
       state (the crossbar-write skid peaks at three entries, section 3.2
       of the design specification), and it is not proved unreachable.
     - medium
     - The slice bench's directed ``crossbar_write`` run reaches it (row
       48). No proof of the occupancy bound is written.
     - Slice bench ``crossbar_write``; the top bench's ``SKID PEAK``
       line.
   * - 23
     - The scale-out receive buffer was written straight from the pins,
       and the pins drove the entry clock gates' enables. The entries sit
       behind those gates, which the tree clocked up to 108 ps after the
       mean arrival at FF and 68 ps before it at SS, so the inputs took 15
       hold cells a bit and missed setup at SS by up to 126 ps at the
       top's global route (after run 014).
     - medium
     - A plain input register on ``valid``, ``last`` and ``data`` of each
       port (516 flops). The port works on it as it did on the pins, one
       cycle later, and the credit loop grows by that cycle, which takes
       one cycle from the channel's allowance (design specification,
       section 2.4).
     - Top timing at SS and FF; workload, backpressure and framing runs.
   * - 24
     - Beats of an aborted operation that wait in a port's receive buffer,
       or arrive after the abort, were launched into the slices' reserved
       segments once the flush handed the tokens back, and the next
       operation sent them on as its own. The old RTL had the same window;
       the bench met it only when the input register of row 23 moved the
       beats by a cycle (framing run: link 6 sent operation 3's shard in
       operation 4).
     - high
     - After an abort each port that is up grants no credit and drops every
       beat until its ``peer_up`` falls (interface specification, section
       7.5).
     - Framing run, with the input register of row 23 alone it fails.
   * - 25
     - The slice's write-lane selects were decoded from each skid head's
       one-hot bank field by a 4-input gate and drove 512 multiplexers, the
       slice's worst path into the SRAM write data (-49.9 ps at the last
       global route of the 122 x 14 outline).
     - low
     - Tried and withdrawn. With eight copies of the beat's parity in each
       skid entry (72 flops) the decode left the path, but the last global
       routes of two runs still missed by 80 and 107 ps on the same lanes,
       now on the wire to the far banks (a 210 ps stage across the slice),
       against 50 ps without the copies on the same flow (run 016). The
       distance from a skid to the far banks is the limit, which a register
       stage in the lanes would take, at a cycle of write latency.
     - Slice timing at SS.


4. Layout review
================

Changes to the floorplan and power plan after the first full pass were
worked through in the same way. The findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 26
     - With the slices on the die edge, each link port joined its slice's
       pin by overlap. Sign-off found 4,188 ports that meet a slice pin or
       logic with no buffer, 4,144 link-port nets with no wire to extract,
       29 slice outputs over the slew limit on the port load, and hold
       misses of up to 47.6 ps at FF into the slices that no repair could
       reach (run 018).
     - high
     - A strip of 3 grid steps (5.184 um) between each link edge and its
       slices, with rows, holds a buffer for every link port and the hold
       delays. The AHB ports and the link reset get a buffer beside their
       pins as well. The die grows to 518.4 um (aspect 0.952).
     - Top sign-off electrical, parasitics and slack (run 019).
   * - 27
     - The top's drop read 4.25% (VDD) and 4.58% (VSS) against 1.8% (run
       018). The slices draw 2.7 W/mm2, M8 and M9 have 0.4 ohm a square,
       and a rail's bumps stood 73 um apart. A denser M8 and M9 mesh alone
       left the slices' drop unchanged in the layout tool's analysis.
     - high
     - M8 and M9 straps of each rail every 8.64 um, and bumps 34.56 um
       apart with both rails alternating, so that a rail's bumps are
       48.9 um apart and each pad covers two of its rail's straps (design
       specification, section 7).
     - Top sign-off ir (run 019).
   * - 28
     - The legalizer keeps every cell that is not a placement guide's own
       out of the guide, so repair and clock buffers stood at the guides'
       edges. The detailed router left 1,379 faults, most where the middle
       band's and the south band's edges meet the spine ("more nets than
       tracks"), and the clock leaves of the scale-out receive entries
       stood up to 40 um from their registers, with edges of up to 127 ps
       at TT against 60 ps (1,325 clock pins over the limit at sign-off in
       run 018) and 93 ps of tree skew (run 019).
     - high
     - The guides are removed once global placement has placed their
       cells, so that repair and the tree builder put each new cell beside
       its loads.
     - Run 020: tree skew 12.8 ps and largest register clock slew 44.9 ps
       at SS in the tree builder's report; top sign-off clocks.
   * - 29
     - Pins on the south and north edges stood beside the grid's M5 supply
       straps, where the router could not reach them: 348 of the 355
       faults of run 020's first detailed route, and AHB data pins shorted
       to VSS among run 019's LVS shorts.
     - high
     - The pins stage spreads each south and north bus group, in order,
       over the M5 tracks of its stretch that keep 0.25 um clear of every
       strap pair. The grid stage fails if an M5 pin stands within 0.2 um
       of an M5 strap (it failed on run 019's pins with 245).
     - Run 020: no violation left by the detailed router; top sign-off
       routing and lvs.
   * - 30
     - The flow's view read hold up to 12 ps better and slew up to 16% lower
       than sign-off (run 019), and earlier stages left hold buffers on
       paths that missed setup at the end: the scale-out receive pins held
       19 of them with 56 ps of hold to spare and missed setup by 11.3 ps.
       Timing repair also took out the buffers of 42 AHB ports.
     - medium
     - The ECO stage takes out such hold buffers while the fast corner
       keeps 20 ps of hold, repairs hold to 12 ps and slews to 15% under
       the limit; the port buffers are dont_touch.
     - Run 020: top sign-off slack and electrical.
   * - 31
     - Sign-off read the west slices' VDD and the east slices' VSS about
       twice as far down as the other rail (1.91% against 1.03% on run
       019). The layout tool's own analysis put the worst slice at 1.19%
       (VSS, east) and showed that the offset of the bump pattern against
       the slices moves it.
     - medium
     - The bump pattern starts 4.32 um further north and east (design
       specification, section 7). The cause of the split between the
       rails was found later and fixed in the grid (row 49).
     - Top sign-off ir on run 020: VDD 1.85%, VSS 1.74%.

5. Slice arrangement review
===========================

The slice's banks were grouped by parity to reach the 52% outline (design
specification, section 6.2), which changes the architecture. The new
arrangement was worked through against the requirements, the design
specification and the records of runs 002, 007, 010, 011, 015 and 016,
with the first layout of it (run 021, part a). The findings are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 33
     - The outline changed after RTL freeze: the design specification
       still froze the slice at 122 by 14 steps and derived the top from
       it, and no row gave the reason for the two RTL changes that came
       with the new arrangement (crossbar band registers by parity, the
       14-bit intra descriptor).
     - high
     - The specification, sections 6.1 and 6.3, gives the new outlines
       and their derivation from the sign-off limits' 52% outline. The
       band registers select by parity because each bank band holds the
       banks of one parity (routing budget, section 6.2); the descriptor
       lost a bit that no slice read (row 41).
     - Run 021, part b; top rebuilt on the new slice (run 022).
   * - 34
     - The first layout at 114 by 14 steps routes at 49.5%, not 52%: the
       outline came from run 007's cell area (5,914.5 um2), and the new
       arrangement needs less repair (5,585 um2).
     - medium
     - The outline is taken again from the new cell area, 111 by 14
       steps.
     - Run 021, part b: 51.6% by the targets script, within 0.51%.
   * - 35
     - The routing budget put every register group at a band's centre,
       so a bus that ends there was not counted at that cut, and it
       claimed at most 21% of any cut. Nets spanning each cut of run 021,
       part a, took 32 to 78% of its tracks. The assumed places of the
       skids, the egress buffer and the pin registers are not bound, and
       by area they do not all fit in the channel.
     - medium
     - The budget script counts the signal nets that span each cut of a
       placed or routed slice, and the specification quotes that count
       for the delivered layout. The placement of those groups is stated
       as the placer's, not as a plan. The M2 pitch is read in the
       layer's own direction (0.036 um, not 0.045).
     - ``scripts/route_budget.py --def`` on run 021, part b.
   * - 36
     - The slice's sign-off configuration kept 84 IR feed points beyond
       the new slice edge.
     - medium
     - The feed points are written by ``scripts/slice_sources.py`` from
       the floorplan and grid scripts, and its check mode fails on a
       configuration that differs (it failed on the 122-step points).
     - Slice sign-off ir on run 021, part b.
   * - 37
     - The interface specification, section 6, still gave the intra
       descriptor a ``port`` field.
     - low
     - The sequencer gives the scoreboard PORT_MAP[j] when the tag is
       allocated.
     - Top bench (operation runs).
   * - 38
     - The read-path table put the wire across the slice on the fourth
       edge; the transport register now stands by the crossbar pins, so
       the crossing lies between the band and transport registers.
     - low
     - Design specification, section 3.3, corrected.
     - Read latency on the routed slice.
   * - 39
     - The bank clock tap was seeded 4 um west of the clock pin only for
       R0 macros, so the taps of the MX banks started inside their macro
       and only legalization moved them out.
     - low
     - The tap's side comes from the clock pin's place on the macro.
     - Run 021, part b: tree stage.
   * - 40
     - The route stage read a missing congestion report as no congested
       place, whatever the cause.
     - low
     - The stage first checks that the report folder is writable; the
       router writes the report only when a place is congested.
     - Run 021.
   * - 41
     - The phase sequencer sent a 15-bit intra descriptor to each slice,
       which reads 14 bits: eight flops and eight spine wires served
       nothing.
     - low
     - The descriptor is 14 bits at both levels (interface
       specification, section 5.1).
     - Top and slice benches; sign-off structure and equiv at both
       levels.
   * - 32
     - The floorplan check of CI knew only R0 and MY macros on grid
       origins at y = 0, and stopped on the parity arrangement's R180 and
       MX macros and its raised south row.
     - high
     - The check takes each macro's orientation, column and row from the
       bank map, and holds its pin edge to the 1.728 um grid and every
       signal pin to its M4 track. It failed once on a bank turned the
       wrong way and on a bank raised off its tracks.
     - CI: the slice's floorplan check on its stitched placement.

6. Testbench review
===================

The benches were read against the requirements' reset and throughput
tests. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 42
     - The first access after a link reset was made while the
       synchronized reset still held, and its check passed on ERROR or
       zero data.
     - medium
     - The access follows the first FAB_STATUS read that shows
       LINK_READY and must answer OKAY with the reset value; that first
       read must not show LINK_READY.
     - ``test=resets``, ``test=handshake``, ``test=registers``.
   * - 43
     - The closed-port monitor started 16 cycles into the pin's reset and
       stopped when the pin rose, before the synchronized reset ended.
     - medium
     - The monitor follows the bench's own copy of the reset pipeline of
       section 4.2 of the design specification (3 stages to the top
       units, 4 to the slices) to the end of the synchronized reset.
     - Every bench run.
   * - 44
     - The handshake case stepped the link reset on clk_fab edges, so it
       hit only every other clk_link cycle of a transfer.
     - medium
     - The link reset is stepped in clk_link cycles across the write (23
       steps), alone and with the fabric reset.
     - ``test=handshake``.
   * - 45
     - No reset alone and no minimum-length reset started from a random
       state: the power-up reset held both resets about twice their
       minimum, and the simulator started from X.
     - medium
     - Every run powers up with both resets at their minimum lengths (16
       and 8 clk_fab cycles); the reset runs start from random register
       values in the simulator and in Verilator, and six cuts land at a
       random beat and clock phase of random operations.
     - ``test=resets``, ``test=handshake``, ``make bench-verilator``.
   * - 46
     - The throughput check printed a miss and went on, and the depth-4
       workload passed whatever its figure.
     - medium
     - The bench fails above 256 cycles a block; the depth-4 workload is
       the sign-off workload with DESC_ENTRIES = 4 and prints its own
       figure (256 cycles, commit 8e075de).
     - ``test=workload``, ``make bench-depth4``.
   * - 47
     - ``$error`` in the bench did not reach its verdict, so the
       functional mode's scan_en assertion could not fail a run (it
       cannot fire either, since the bench holds scan_en at 0).
     - low
     - Every assertion counts as a bench error, and a simulator error
       exit fails the run. The exception's proof is given in the
       constraint (design specification, section 4.4).
     - Every bench run.
   * - 48
     - Slice mutants in the crossbar-write skid (a fourth entry pushed
       with three waiting), the port of a reserved segment freed at a
       flush, and the paired ingress write survived (24 of 30).
     - medium
     - Directed slice-bench runs reach each case: the draw is 27 of 30.
       Of the three left, one changes only timing (a beat waits a cycle)
       and two need a state that the bank map or the 4-cycle flush of
       the interface specification, section 7.7, rules out. (Corrected by
       row 60: the flush state is reachable at the slice's pins with a
       one-cycle flush.)
     - Slice bench ``crossbar_write``, ``flush_free``,
       ``ingress_pairs``; sign-off mutants of the slice.

7. Power grid review
====================

The top's drop pattern was worked through against sign-off's feed points.
The finding is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 49
     - The top's M7 lattice, mirrored about the die's centre line, swaps
       the rails, so the mirrored east slices met VDD where the west ones
       met VSS. A west slice's VDD lay 4.32 to 7.76 um of M6 from sign-off's
       feed points, which read VDD 1.85% at the west slices against 0.95%
       at the east, and VSS 1.74% at the east (run 020).
     - medium
     - M7 over each slice is laid out in the slice's own frame, in VDD and
       VSS pairs on both ends and the middle of its M6 pins. The grid
       stage fails when a slice meets other straps (it failed on run 020's
       grid at u_slice4).
     - Top sign-off grid, ir and routing on run 020's layout with the new
       grid: VDD 1.41%, VSS 1.43%; top sign-off ir on run 023.

8. Review of the first full pass as landed
==========================================

The scripts, constraints and records of the first full pass were read
again against the requirements. The findings not given in sections 5 and
6 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 50
     - The flow's timer read the top's port paths up to about 25 ps away
       from sign-off: the layout tool's extraction read 9% more
       capacitance, the constraints were read before the wires, outputs
       were timed against the reference register's other side, and one
       reference register served both corners. Setup at SS read -13.7 ps
       where sign-off read +11.2 ps (run 020).
     - high
     - The stages after the tree read the constraints once their wires
       are in, time outputs against the arrivals that sign-off uses, take
       the worst reference register at each corner, and time the routed
       top on OpenROAD's extraction.
     - Run 020 again: flow +7.6 ps setup and +2.4 ps hold against
       sign-off's +11.2 ps and +2.3 ps; run 023's final view and its
       whole sign-off run.
   * - 51
     - The ECO stage mended two hold ends by instance name and set its
       margins (hold aim, trim limits, router iterations) with no reason.
     - medium
     - The stage finds its ends from its own timing, and each setting
       gives the figure that sets it.
     - Run 023: ECO stage, no router violation, sign-off slack.
   * - 52
     - The slice clock lead was set from the slow corner's late arrivals
       only, and came 40 to 65 ps short at SS by chance.
     - medium
     - The lead is read at SS and FF from the mean register arrival, with
       an SS target that allows 55 ps for the OCV on the top's arrival and
       the slice pin. At FF the routed leads stay 27 to 76 ps short of the
       slice's insertion; the slice's link budget has no OCV allowance, and
       flat timing at func SS misses by 9.9 ps on link7_tx_ready (run 023).
     - Top sign-off clocks and slack on run 023; flat timing.
   * - 53
     - The functional mode's false paths on the scan ports rested on a
       bench assertion that could not fire.
     - medium
     - The proof stands in the constraint and in the design
       specification, section 8, and the top's final stage checks the
       scan_en and scan_in cones on every build.
     - Top final stage (it failed once on a scan input wired to a D pin).
   * - 54
     - CI held only the slice's floorplan targets and ran the slice's
       sign-off with lock, design and bench alone.
     - medium
     - CI places and stitches the top on a slice abstract written from the
       slice's stitched placement and checks the top's slices, pin edges,
       channels, layers and 26 chains by domain, and runs the slice's
       mutants and coverage.
     - ``make ci``; the check failed once each on a slice turned the wrong
       way, a pin on the wrong edge and a chain to the wrong port.
   * - 55
     - The README reported flat timing as passed on run 020, from a trial
       with the flow's extraction of the top, not the layout that the
       stages build.
     - low
     - Every README figure names the layout and run that gave it; flat
       timing was run again on the final levels with sign-off's
       parasitics.
     - Flat timing on runs 021 and 023.
   * - 56
     - Flat timing missed setup by 9.9 ps at func SS on linkN_tx_ready
       into the slices' output clock gates (runs 021 and 023), while each
       level met its own budgets. At the top a link port's budget counts
       from a register's late arrival and the slice captures on the early
       one; the launch is a port's budget, so the path the two share gets
       no reconvergence credit, and the slice alone never sees that OCV.
     - medium
     - The slice's link budget carries 45 ps for it, 415 ps in all
       (design specification, section 5.2), measured from the top's path
       to the slice pin (334.8 ps late, 290.5 ps early at SS). A stage's
       stamp now covers the port constraints that the mode files source.
       Not closed: on runs 024 and 025 the top's hold repair put 102 ps
       of buffers before each tx_ready pin, since the slice clock lead
       comes short of the slice's insertion at FF, and flat timing misses
       by 8.6 ps. A lead matched at SS alone (trial T26) moved the miss to
       the link outputs (-1.6 ps).
     - Slice run 024 and top run 025; flat timing on both, and on T26.
   * - 57
     - The top's M9 supply pins and straps ran 9 nm past the die's north
       and south edges, and its M5 straps 23 nm, since pdngen extends
       straps to the outer edge of the rows' end rails; the hand-off's
       abstract check failed on 111 shapes.
     - low
     - The grid stage cuts every strap and supply pin shape back to the
       die and fails if one still runs past it.
     - Top run 025: grid stage, router, abstract check.
   * - 58
     - A release run counts the mutants that the slice's design bench
       catches alone, and that bench is the top bench seen through
       u_slice0. Of the release draw, 12 needs a state that the skids rule
       out, 17 and 29 are hidden by the top's 4-cycle flush and token
       restore, and 11 and 23 move staging by a cycle that the top cannot
       tell from its normal spread: at most 25 of 30 (83%) against 85%.
       The slice's own bench, which catches four of them, counts only
       outside a release.
     - high
     - Open. The slice bench gains a random traffic run, checked against
       a model of the specification at the slice's pins (every egress
       beat, the staging and forward reports, the free segments, the queue
       depths, read data at exactly 5 cycles), with flushes, framing
       errors, pool fills and banks held by reads. As the slice's design
       bench, the slice's whole sign-off passed with it alone covering
       every line and branch and catching 29 of 30 (18 of 20 of control),
       but the slice's power then came from its first, directed run
       (52.2 mW against 65.7 mW from the all-gather workload), which the
       top's power and drop take over. A full-rate workload run was then
       added to the slice bench, shaped on u_slice0's pins in the top's
       workload (link rx and tx busy in 97% of cycles, crossbar reads in
       13%, crossbar writes in 12%). As design bench it gave 57.9 to
       59.7 mW in three versions, still short of 65.7 mW, and the
       requirements take the activity for power from the top-level
       testbench's sustained workload, so the top bench stays the design
       bench. Row 62: 11 and 23 do show at the top's ports, and the top
       bench alone now catches 27 of 30.
     - Slice whole sign-off with the slice bench as design bench (commit
       5a02751); a trial of the release on commit 7e04335 gave 24 of 30
       with the top bench; the slice's power on the workload run
       (``--only power`` on run 024).
   * - 59
     - No top bench run reached the crossbar write skid's fourth entry,
       so mutants in its load (2 and 95 of the draw) survived the top
       bench.
     - medium
     - Each random run ends with a crowded operation on slice 0, alone
       on its scale-out port with link traffic and crossbar writes at
       once. The catch rests on about one fourth-entry push an operation,
       seen in random seeds 1 and 2.
     - Top ``random`` runs; slice mutants 2 and 95.
   * - 60
     - The paired-ingress mutants (11 and 23 of the draw), the end-pulse
       flush mutant (17) and the skid count at a flush (91) survived every
       slice run; row 48 took 17 to need a state that the 4-cycle flush
       rules out, but a one-cycle flush at the slice's pins reaches it.
     - low
     - Slice bench runs ``read_pause`` (a read in step with the ingress
       that pauses once a shard, each shard staged with the no-read
       latency), ``flush_pulse`` (a one-cycle flush around a shard's last
       beat) and ``flush_priority`` (the crossbar write's priority after a
       flush). The slice's draw outside a release is 29 of 30 and 18 of 20
       of control.
     - Those runs; slice mutants.
   * - 61
     - The scoreboard report fields ``sb_stage_tag``, ``sb_stage_shard``
       and ``sb_stage_seg`` follow the report queue between pulses, and
       the interface specification does not say whether they hold there
       (control mutant 103 survives).
     - low
     - Open: state the fields' value between pulses in the interface
       specification, then check it in the slice bench.
     - None yet.
   * - 62
     - The top bench held the forwarding delay of a shard only to a lower
       bound, and no rule limited how long the crossbar reads may hold the
       ingress write back. The paired-ingress mutants (11 and 23 of the
       draw) miss the pair issue after a one-cycle pause of the reads and
       stage a shard two cycles late, which the top bench could not tell
       from its normal spread.
     - medium
     - The interface specification, section 7.3, gives the latency from
       a shard's last rx beat to its first tx beat on an empty egress
       (18 cycles) and limits the crossbar reads' hold on the ingress
       write to one beat. The ``reserve`` run ends with
       slice 0 sending alone on port 0, whose peer paces the reads by
       its credits, while link 0 brings one shard at a time into an
       empty egress: each offset of the reads to the ingress write, then
       the offset in step paused once at each of eight places, and each
       shard must leave 18 or 19 cycles after its last rx beat. Mutant 11
       left at 20 once and mutant 23 three times. Of the draw, 12 needs
       a state that the skids rule out, and 17 and 29 stay hidden by the
       top's 4-cycle flush and token restore.
     - ``test=reserve``; the slice's mutants with the top bench alone:
       27 of 30 (90%), 17 of 20 of control, against 25 of 30 before.

9. Scale-out port and register port review
==========================================

The drop and stop rules of the scale-out ports, the clear rules of the
register port and the port rate were worked through again against the
interface specification and requirement 1. The RTL changes that followed,
and the one miss, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 63
     - A port that lost its peer or met a framing error dropped only what
       its buffer held. The shards of its partial block already written
       stayed in the slices' reserved segments, where a later operation
       forwarded them as its own. A drop in mid-shard while no operation
       ran flushed every slice, which also dropped the other port's shards
       and the forwards waiting on link egress.
     - high
     - The slice takes ``cfg_drop[1:0]``, a one-cycle pulse that empties
       one port's reserved segment and returns it on ``xb_wr_free``. The
       crossbar writer keeps for each port the slices that its current
       block has been given and pulses ``cfg_drop`` to exactly those on the
       ingress chain, one cycle behind the port's last beat. A port event while no operation runs
       causes no flush (interface specification, sections 7.2 and 7.5).
     - ``test=port_drop`` of the top bench (cases a, a2, a3 and b), and
       ``port_drop`` of the slice bench.
   * - 64
     - After a framing error a port discarded beats up to the next
       ``last`` and went on, so its shard count could fall out of step
       with the peer's blocks and send shards into the wrong slices.
     - high
     - A framing error empties the buffer, drops the partial block as in
       row 63 and stops the port, with no beat taken and no credit
       granted, until its ``peer_up`` falls, in an operation or not. The
       port's shard count then starts again with the peer's next block.
       During an operation the error also aborts it.
     - ``test=port_drop`` (case a2), ``test=framing``.
   * - 65
     - The stop after an abort was cleared while ``peer_up`` was low and
       set in every cycle of the flush. A low that ended within the flush
       left the port stopped with its peer up until the peer's next reset,
       and a credit granted in the stop's first cycle let in a beat that
       the port then dropped.
     - high
     - The stop is set in the flush's first cycle only, in a port whose
       registered ``peer_up`` is 1 then, and every fall of ``peer_up``
       clears it. No credit is granted in the cycle in which a stop
       begins.
     - ``test=short_down``, with ``peer_up`` low for 4 to 14 cycles.
   * - 66
     - FAB_STATUS.OP_CUT was set again in every cycle while the link
       domain stayed unusable after a cut operation, so a write of 1
       during the link reset had no effect.
     - low
     - OP_CUT is set once, when LINK_READY falls while the last BUSY seen
       was 1, and a write of 1 clears it at any time (interface
       specification, section 6).
     - ``test=op_cut``.
   * - 67
     - ``ahb_hresetn`` cleared ``req_index``, ``req_write`` and
       ``req_wdata``, and the link reset cleared the link side's read
       data, while the other domain could still be taking them. A read cut
       by a link reset could answer OKAY with 0.
     - medium
     - Neither reset clears these fields. The request fields change only
       when a new access is taken, which needs LINK_READY, and the read
       data only at a request (design specification, section 4.3).
     - ``test=handshake_hold``.
   * - 68
     - The design specification gave each port at most one beat a cycle,
       where requirement 1 asks for one. A port sends 8 beats per 13
       cycles to another engine (0.62 beat a cycle) and takes 32 beats per
       33 cycles from a peer that sends on every credit.
     - medium
     - None. The rate is listed as a miss of requirement 1 (design
       specification, section 2.4). One beat a cycle needs a peer that
       grants at least 10 credits, and the engine grants 8 from its 8-beat
       receive buffer. The send buffer of row 17, which would shorten the
       loop, did not fit the top's cell limit. The sustained all-gather
       needs half a beat a cycle and meets it.
     - ``test=port_rate``, which prints each rate against its derivation
       and is not in the sign-off list; ``test=workload``.
   * - 69
     - Flat timing missed hold at func FF by 3.2 ps on five
       ``link_rx_data`` bits into the north-row slices (runs 027 and 028),
       while each level met its own hold. The slice's timing view leaves
       out the OCV on the slice's clock path to the capturing register,
       which grew with run 027's tree, and the top's hold aim of 7 ps no
       longer covered it.
     - medium
     - The top's ECO stage pads the slices' link receive pins to a hold
       aim of 17 ps and every other end to 7 ps (design specification,
       section 5.2). An aim of 14 ps at every end (trial T30) also padded
       ``link_tx_ready`` and left it 0.003 ps of setup at sign-off.
     - Top run 029; flat timing in both modes at SS and FF.
