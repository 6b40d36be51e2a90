.. ==========================================================================
.. integration.rst : placing and connecting Limavady-AGE in the chip
.. ==========================================================================

=================================
Limavady-AGE integration notes
=================================

1. Design
=========

Limavady-AGE is delivered as one hard macro, ``age_top``, in ASAP7. It holds
eight copies of the hardened link slice ``age_slice`` and the spine units
between them, and it needs only supply, three clocks, two resets and its
signal ports from the chip. The ports, registers and transfer rules are given
in the Limavady-AGE interface specification, and the internal design in the
Limavady-AGE design specification. This note gives what the chip integrator
needs beyond them to place and connect the engine.

This note describes the final layouts, slice run 027 and top run 029,
whose views are committed in ``views/``. Both levels give SIGNOFF PASS in
whole runs in both modes on them, and flat timing across the hierarchy
passes in both modes at SS and FF. The latest release, release 1.0 (commit
3c8e3dc), holds the earlier slice and top of runs 024 and 025, before the
mends of the scale-out port events and the register handshake; runs 027
and 029 have no release yet. The figures below name the run whose
layout gave them. Where a figure has not been measured on these layouts,
the text says so.

2. Outline and pins
===================

2.1 Outline and layers
----------------------

The macro is 480.384 um wide and 544.32 um high (aspect 0.883, 261,483 um2),
as the design specification, section 6.3, derives it. Signals are routed on
M1 to M7 and the supply mesh uses M8 and M9. The abstract blocks every layer
from M1 to M9 over the whole outline, so the chip can reach the engine only
at its pins and can route nothing across it.

Slices 0 to 3 stand down the west edge and slices 4 to 7 down the east edge,
each with its link edge facing the die edge across a 5.184 um strip. Row 0
is the north row, and the rows start at y = 423.36, 293.76, 164.16 and
34.56 um. The 86.4 um spine between the two columns carries the crossbar and
the pass-through, and the 34.56 um south band holds the scale-out receive
buffers and the register port.

2.2 Pin map
-----------

Every signal pin lies on the outline. The following table gives the pin
groups by edge, as the abstract of run 029 places them. Positions are pin
centres along the edge, from the south-west corner.

==============================  =====  =====  =====  ========================
Group                           Pins   Edge   Layer  Position (um)
==============================  =====  =====  =====  ========================
``link0_*``                     518    west   M4     y = 456.64 to 508.67
``link1_*``                     518    west   M4     y = 327.04 to 379.07
``link2_*``                     518    west   M4     y = 197.44 to 249.47
``link3_*``                     518    west   M4     y = 67.84 to 119.87
``link4_*``                     518    east   M4     y = 456.64 to 508.67
``link5_*``                     518    east   M4     y = 327.04 to 379.07
``link6_*``                     518    east   M4     y = 197.44 to 249.47
``link7_*``                     518    east   M4     y = 67.84 to 119.87
``ft_in[511:0]``                512    north  M5     x = 198.44 to 282.35
``clk_ft``                      1      north  M5     x = 240.20
``so0_*``                       520    south  M5     x = 87.04 to 165.90
``clk_fab``                     1      south  M5     x = 167.34
``ahb_*``                       87     south  M5     x = 167.63 to 194.99
``rst_link_n``                  1      south  M5     x = 198.44
``ft_out[511:0]``               512    south  M5     x = 198.54 to 282.35
``clk_link``                    1      south  M5     x = 240.20
``scan_en``                     1      south  M5     x = 285.42
``scan_in[25:0]``               26     south  M5     x = 286.67 to 299.44
``scan_out[25:0]``              26     south  M5     x = 299.82 to 313.36
``so1_*``                       520    south  M5     x = 314.41 to 393.32
==============================  =====  =====  =====  ========================

The 6,352 signal pins match the ports of the final netlist one for one. The
link pins stand level with their slice's own pins on the same M4 tracks.
The pass-through enters and leaves within the spine's width. On the south
edge ``clk_link`` sits among the ``ft_out`` pins, with ``rst_link_n`` just
west of them and ``scan_en`` and the scan pins east of them.

3. Supply
=========

3.1 Bumps and mesh
------------------

The engine is fed from bumps on M9 alone, and its supply pins are the M9
straps of VDD and VSS. M8 runs east to west and M9 north to south, both with
straps of 1.6 um, one of each rail in every 8.64 um. The top's M7 straps
join the mesh to each slice's M6 supply straps. Nominal supply is 0.7 V.

The bump pattern that the top's IR analysis assumes is 16 um bumps in 16 rows
34.56 um apart, from y = 17.28 um to y = 535.68 um, with 104 bumps of each
rail. Along a row the two rails alternate, a rail's bumps stand 69.12 um
apart, and the rows are staggered. The first VDD bump is centred at (21.6, 17.28) um and the
first VSS bump at (60.48, 17.28) um. Each bump is centred midway between two
M9 straps of its own rail and covers both. The chip's bumps or redistribution
must feed the straps at these places, or the drop figures of section 3.2 do
not hold.

3.2 Drop shares
---------------

The static drop limit of 2.5% per rail is shared between the two levels,
because the slice's drop adds to the top's. The following table gives the
shares and the latest figures of the sign-off's IR check.

=========  =======  =========  =========================================
Level      Share    At 0.7 V   Latest figure
=========  =======  =========  =========================================
slice      0.7%     4.9 mV     0.61% VDD, 0.59% VSS (run 027)
top        1.8%     12.6 mV    1.50% VDD, 1.33% VSS (run 029)
=========  =======  =========  =========================================

Over both levels the drop is 2.10% on VDD and 1.92% on VSS, against 2.5%
(the targets script on the sign-off reports of runs 027 and 029). The top's
worst point on each rail lies in a west link strip, among the hold buffers
before the slices' pins. The analysis counts each slice with its own run's
power and each staging SRAM at 3 mW (section 8).

4. Clocks
=========

The three clocks are asynchronous to each other, and every one is a plain
input with no divider or generated clock inside the engine. The following
table gives them in both modes. Setup uncertainty is 3% of the period, and
hold uncertainty is 8 ps.

==========  =====  ===========  ===========  =================  =========================================
Clock       Pin    Functional   Shift        Setup uncertainty  Tree
==========  =====  ===========  ===========  =================  =========================================
clk_link    south  941.2 ps     10 ns        28.3 ps, 300 ps    from the south pin up the spine to the top
                                                                units and to every slice's ``clk_link``
                                                                pin
clk_ft      north  1.0 ns       10 ns        30 ps, 300 ps      from the north pin down the spine to the
                                                                pass-through's two register stages
clk_fab     south  2.0 ns       10 ns        60 ps, 300 ps      in the south band, to the register port
==========  =====  ===========  ===========  =================  =========================================

The clk_link tree reaches each slice's ``clk_link`` pin earlier than the
top's own registers by the slice's insertion delay, so that the registers of
both levels are clocked together (design specification, section 4.1).

Every port budget counts from the mean arrival of its clock at the engine's
registers, not from the clock pin (section 6). A register outside the engine
that is clocked at that same moment can use the budget as given, so the
chip's clock tree must reach each clock pin earlier than the neighbouring
registers by about the arrival in the following table. Each figure is the
arrival at the register next to the mean, read by the hand-off sessions on
the final layouts with extracted wires, one corner a session (section 9):
the top's on run 029, the slice's on run 027 for a slice on its own. The
top's tree already allows for the slice's.

==========  =========  ============  ============  ============  ============
Clock       Level      SS, early     SS, late      FF, early     FF, late
==========  =========  ============  ============  ============  ============
clk_link    top        639.3 ps      732.3 ps      358.5 ps      410.6 ps
clk_ft      top        277.9 ps      320.0 ps      168.2 ps      192.4 ps
clk_fab     top        83.1 ps       99.8 ps       48.7 ps       56.7 ps
clk_link    slice      301.9 ps      354.0 ps      165.4 ps      191.7 ps
==========  =========  ============  ============  ============  ============

The hand-off constraints (section 9.2) carry the same figures in their
headers, with those of TT.

5. Resets
=========

Both resets are active low. Every register takes its reset synchronously,
so clk_link and clk_fab must run while a reset is held. The following table
gives the minimum lengths, which the design specification, section 4.3,
derives.

=============  ==================  ===========================  ==============================
Reset          Timing              Minimum low time             Reaches
=============  ==================  ===========================  ==============================
rst_link_n     asynchronous        16 clk_fab cycles (32 ns)    clk_link and clk_fab, each
                                                                through a two-stage
                                                                synchronizer
ahb_hresetn    synchronous to      8 clk_fab cycles (16 ns)     the fabric logic directly, and
               clk_fab, 1.0 ns                                  clk_link through a two-stage
               outside                                          synchronizer
=============  ==================  ===========================  ==============================

The two resets may be asserted and released in either order, alone or
together, and a reset of one domain alone neither repeats nor loses a
register access (interface specification, section 7.6). The top units leave
reset 3 clk_link cycles after the synchronizer samples ``rst_link_n`` high,
and the slices one cycle later. While the link domain is in reset, no link,
scale-out port or crossbar path accepts a transfer, and ``so*_up`` is 0.
Software must read FAB_STATUS.LINK_READY as 1 before it accesses a
link-domain register, since those answer ERROR until then. The
pass-through has no reset, so ``ft_out`` is unknown until two clk_ft edges
have passed data through.

The wire from ``rst_link_n`` to both synchronizers is bounded to one link
period (941.2 ps) inside the engine, so that both see an edge in the same
link cycle. The pin has no hold requirement.

6. Port budgets
===============

6.1 Functional mode
-------------------

The following table gives the delay outside the engine at each interface,
for inputs and outputs alike. Every input is timed with a BUFx4_ASAP7_75t_R
driver and every output with a 4 fF load. The minimum is 0 ps everywhere, so
the outside paths must also meet hold against the same clock.

=====================  ===================================  ========  ========
Interface              Ports                                Clock     Maximum
=====================  ===================================  ========  ========
scale-up links         ``link0_*`` to ``link7_*``           clk_link  330 ps
scale-out ports        ``so0_*``, ``so1_*``                 clk_link  470 ps
pass-through           ``ft_in``, ``ft_out``                clk_ft    425 ps
register port          ``ahb_*``                            clk_fab   1.0 ns
scan, chains 0 to 23   ``scan_in``, ``scan_out``            clk_link  330 ps
scan, chain 24         ``scan_in[24]``, ``scan_out[24]``    clk_ft    425 ps
scan, chain 25         ``scan_in[25]``, ``scan_out[25]``    clk_fab   1.0 ns
=====================  ===================================  ========  ========

The scan ports have no setup check in this mode. ``scan_en`` is held at 0,
every scan input then reaches no stored value, and the tester holds the scan
pins still, so only their hold is checked. ``ahb_hresetn`` is timed as a bus
input.

6.2 Shift mode
--------------

In the shift mode every clock runs at 100 MHz and ``scan_en`` is 1. The scan
pins have 2 ns of the 10 ns cycle outside the engine each way, each chain on
its own clock. The functional ports keep their functional budgets and
clocks, so their hold checks stand in this mode too.

6.3 Outside the budgets
-----------------------

A scale-out port has no send buffer, so the crossbar's read lies inside the
credit loop and the send rate depends on the channel's round trip (design
specification, section 2.4). Two engines joined directly close the loop in
13 cycles, against the 15 that the half rate of the sustained all-gather
allows. The channel is therefore limited as follows.

- Between two engines, the channel may add at most 2 clk_link cycles
  (1.9 ns) in all, counting the beat's direction and the credit's.
- A peer of another kind must return each credit within 7 cycles of the beat
  at the engine's ``tx_data`` pins, the channel included.

A longer channel lowers the send rate in proportion. A loop of 17 cycles
sustains 0.47 beat a cycle against the 0.5 that the workload needs. Even
with no channel a port moves less than the one beat a cycle of the
requirements: it sends 8 beats per 9 + d cycles, d being the peer's credit
return, and receives 32 beats per 33 cycles (design specification, section
2.4, and ``signoff/pending``).

Each port's ``peer_up`` must stay low for at least 4 clk_link cycles when
the peer goes down. A fall drops the port's partial block, and after an
abort a port resumes only once its ``peer_up`` has fallen (interface
specification, section 7.5).

The pass-through takes three clk_ft cycles from ``ft_in`` to the next stage
after ``ft_out`` and carries no logic. The links and the scale-out ports are
timed on clk_link, so whatever drives them must run on that clock or cross
into it outside the engine.

7. Scan chains
==============

Every flop is a scan flop with only an inverting output, and clock gates
take their test enable from ``scan_en``. Each chain stays within one clock
domain. The following table gives the chains as the final stages of runs 027
and 029 traced them, and the scan flush of every chain passed on their
netlists. Polarity is counted from the scan input to the scan output of the
level that holds the chain.

============  ==========  ===========  ========  =========================
Chains        Clock       Held in      Flops     Polarity
============  ==========  ===========  ========  =========================
2j            clk_link    slice j      3,853     inverted (slice chain 0)
2j + 1        clk_link    slice j      3,853     inverted (slice chain 1)
16 to 22      clk_link    top          1,224     true
23            clk_link    top          1,219     inverted
24            clk_ft      top          1,024     true
25            clk_fab     top          77        inverted
============  ==========  ===========  ========  =========================

The top's final stage checks that chains 0 to 15 run from each scan input to
its slice and back to its scan output, but records no polarity for them at
the engine's pins. The flush simulation of the top's netlist (``make
scan-flush LEVEL=age_top``) shifts every chain through the engine's own
pins.
The longest chain shifts in 38.5 us at 100 MHz.

8. Staging SRAM estimates
=========================

Each slice holds eight ``fakeram7_64x256`` macros, 64 in the engine. The kit
gives them one typical Liberty view and no layout, so every figure that
rests on them is an estimate. The following table gives the figures used.

=============================  ===================================  ==========
Figure                         Value                                Kind
=============================  ===================================  ==========
timing view                    typical only, used at SS, TT and FF  estimate
derate at every corner         10% each way on the macro's cells    estimate
access time                    218 ps, 240 ps derated               estimate
power for IR analysis          3 mW a macro on top of its Liberty   estimate
                               power, 24 mW a slice, 192 mW in all
=============================  ===================================  ==========

The merged GDS holds each staging SRAM as an empty cell, which the chip must
fill with the memory vendor's layout. The layout checks judge the SRAMs
from their LEF.

9. Hand-off views
=================

9.1 Files
---------

``make handoff`` builds the views of both levels from their final layouts
and checks them. It reads each level's final database, DEF, netlist and
merged GDS, which it never rebuilds, and needs the run of each layout,
given as ``HANDOFF_RUN_age_slice`` and ``HANDOFF_RUN_age_top``. ``make
handoff-slice`` and ``make handoff-top`` build one level. Each timing view is
written in a layout tool session of its own with one corner loaded, from
constraints without port drivers. The following table gives the files of
one level.

===============================  ===================================  =========
File                             Contents                             Kept
===============================  ===================================  =========
``LEVEL.gds``                    the merged GDS of the final layout   built
``LEVEL.lef``                    abstract with its pins, an           committed
                                 obstruction on every layer in use
                                 and the supply pins on M9 (top) or
                                 M6 (slice) alone
``LEVEL_CORNER.lib``             timing view of the functional mode   committed
                                                                      (slice),
                                                                      built
                                                                      (top)
``LEVEL.v``                      final netlist                        built
``LEVEL_CORNER.spef``            parasitics of the routed layout      built
``LEVEL_MODE_CORNER.sdc``        constraints of the mode at the       committed
                                 corner, as section 9.2 gives
``manifest.txt``                 each file with its run, the commit   committed
                                 of the checkout that wrote it, its
                                 size and its sum
===============================  ===================================  =========

The corners are ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C)
and ``fast`` (FF, 0.77 V, 0 C), and the modes ``func`` and ``shift``. The
committed views stand in ``views/age_slice/`` and ``views/age_top/``, each
with a banner that names the rule that writes it. Netlists stay in the build
folder, since the repository holds no netlists, and so does the top's
timing view, about 16 MB a corner. The extraction rules have one model, so a
level's three SPEF files carry the same parasitics, to within the
extractor's rounding. The top's SPEF is the extraction of its final stage.
Both sign-off configurations compare the committed LEF, constraints and
(slice) Liberty with the ones just built (``[[rebuilt]]``), so a sign-off
run fails when a committed view no longer matches the layout. A manifest
names the commit of the checkout that wrote it, so a rebuild at a later
commit rewrites the manifests alone.

9.2 Constraints
---------------

The project's constraints take the reference of each budget from the
sign-off command's helper, which names the register nearest the mean clock
arrival on the layout at hand. The hand-off constraints source nothing and
name no path of the build machine. Each budget is written as a number
against the clock at its port, the budget plus that register's arrival for an
input and less it for an output, late for the maximum and early for the
minimum. The header of each file names the register and gives its arrivals.
For the slice at SS, the 415 ps link input budget thus stands at 769.0 ps
(run 027).

9.3 Checks
----------

Each view is read into a fresh layout tool session beside the kit, as the
integrator would read it, and ``make handoff`` commits a view only after its
check passes. Each check was seen to fail on a bad input. The following
table gives the checks.

=========  ==============================================  ======================================
Check      Compares                                        Bad input and result
=========  ==============================================  ======================================
lef        the abstract against the netlist's ports and    a pin removed from the slice
           directions, its size against the final DEF,     abstract gave "port link_tx_ready
           every signal pin on the outline, the supply     has no pin in the abstract"
           pins on their layer and inside the outline,
           an obstruction on every layer up to the
           supply layer
lib        each corner's view, beside the kit's Liberty    the SS view copied as the FF view
           of that corner, against the abstract's pins,    gave three faults, among them "does
           the kit's voltage and temperature, the clock    not fall from SS to FF"
           pins, and the slowest clock-to-output arc
           falling from SS to TT to FF
sdc        every constraint file read from an empty        the project's own functional
           folder against the level's netlist, with no     constraints failed on their sourced
           source, helper or machine path, and no          file, and a misspelt port failed as
           constraint that matches nothing                 a constraint that matches nothing
pins       every slice pin that the top's DEF wires        a slice pin moved by 0.576 um gave a
           against that pin's shape in the slice           fault at each of the eight slices,
           abstract, at all eight slices                   and a pin removed stopped the DEF
                                                           reader
=========  ==============================================  ======================================

9.4 What was built
------------------

The following table gives the state of the views on the final layouts,
slice run 027 and top run 029, as ``make handoff`` built and checked them.
A clean checkout of commit f892a15 rebuilt both layouts and every view with
``make signoff-build`` in 17 minutes, the same DEF, netlist and GDS as runs
027 and 029 byte for byte, and the committed views compared equal in both
levels' sign-off runs.

=====================  ===============================  ===================================
View                   Slice, run 027                   Top, run 029
=====================  ===============================  ===================================
GDS, netlist           built                            built
abstract               built, check passed              built, check passed (6,352 signal
                       (1,097 signal pins)              pins, supply on M9)
timing views, SPEF     built at SS, TT and FF, check    built at SS, TT and FF, check
                       passed                           passed; Liberty not committed
constraints            both modes at every corner,      both modes at every corner, check
                       check passed                     passed against the slice's SS view
slice pins in the top  check passed, 8,752 wired pins   not applicable
                       and 24 unread outputs
=====================  ===============================  ===================================

The 24 unread outputs are the slices' ``sb_stage_shard`` pins, which the
scoreboard does not use. The slowest clock-to-output arcs are 702.6, 490.0
and 369.2 ps at SS, TT and FF for the slice and 1,680.3, 1,182.9 and
905.5 ps for the top, each view written with its corner alone.

10. Known limits
================

- Both levels give SIGNOFF PASS in whole runs on the final layouts (slice
  run 027, top run 029), and flat timing across the hierarchy passes at
  SS and FF in both modes. The thinnest margin is hold at func FF on
  ``link4_rx_data[153]`` into u_slice4, +5.7 ps. No release holds these
  layouts.
- A scale-out port moves less than one beat a cycle (section 6.3).
- The timing views cover the functional mode only. The shift mode has
  constraints but no timing view.
- The top's Liberty views are built by ``make handoff`` and not committed.
- The staging SRAMs are estimates (section 8), and the GDS holds them as
  empty cells.
- The budgets assume that the chip's tree allows for the engine's clock
  arrival (section 4), and the scale-out channel is bounded by the credit
  loop (section 6.3).

11. Open items
==============

The sign-off's pending list holds two rows for the final layouts: the
scale-out ports' rate, and the slice's routed utilization of 51.47% against
52% +/- 0.51%.
