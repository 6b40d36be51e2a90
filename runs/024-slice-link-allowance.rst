=================================================================
Runs 024 and 025: the slice's link allowance, the top's grid edge
=================================================================

Flat timing on the final levels of runs 021 and 023 missed setup by 9.9 ps
at func SS on ``linkN_tx_ready`` into the slices' output clock gates, while
each level met its own budgets (design review, row 56). The path that the
top's clock shares with the slice's, from ``clk_link`` to the slice pin,
read 334.8 ps late and 290.5 ps early at SS, and the slice alone saw none of
that OCV. Run 024 gives the slice's link budget an allowance of 45 ps for
it, 415 ps in all (design specification, section 5.2), and run 025 builds
the top on that slice with its straps and supply pins cut back to the die
(review row 57).

Both runs took the committed stages with ``THREADS=8``: the slice from
synthesis to its views in about 3 minutes (``make LEVEL=age_slice gds
views``), the top from the floorplan to its GDS in about 12 minutes
(``make top-gds``).

Run 024: the slice
==================

The stages' stamps did not cover the port constraints that the mode files
source, so the first ``make`` after the budget change would have kept the
old layout; they do now (``mk/flow.mk``, ``SDC_SOURCED``). Synthesis
reads the new budget too, and gave 24,489 cells against 24,497.

=================================  ==================  ==================
Figure                             Run 021             Run 024
=================================  ==================  ==================
link budget, max                   370 ps              415 ps
flow setup at SS                   +60.1 ps            +41.1 ps, on
                                                       link_tx_ready
sign-off setup at func SS          +34.1 ps, on        +33.6 ps
                                   link_tx_ready
sign-off hold at FF                +12.8 ps            +11.0 ps
cell area (flow report)            5,491.0 um2         5,527.6 um2
utilization (flow report)          51.5%               51.4%
global route overflow, router      0, 0                0, 0
violations
=================================  ==================  ==================

The flow's repair met the tighter budget by resizing the tx_ready cone:
the worst path now runs through six cells into the data clock gate
(``u_egress.u_tx_data_gate``), against eight into the output clock gates
on run 021.

The slice's whole sign-off run in both modes with ``--record``:

::

    SIGNOFF PASS age_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Run 025: the top
================

The first build on the grid stage of commit a6a0a18, which cut only the
straps back to the die, left the router 111 "Port Not Drawn on M9"
violations: pdngen had drawn the M9 supply pins on the straps before they
were cut. The grid stage of commit 7e2675d cuts 204 straps and 119 supply
pin shapes back, and the route stage then ends with no violation.

Its final stage's figures on extracted wires:

=================================  ==================  ==================
Figure                             Run 023             Run 025
=================================  ==================  ==================
setup, clk_link at SS              +7.8 ps             +11.1 ps
hold, clk_link at FF               +12.8 ps            +4.5 ps, at
                                                       u_slice0's
                                                       link_tx_ready
setup, clk_ft and clk_fab at SS    +120.3, +465.8 ps   +154.5, +383.3 ps
cell area                          8,260.5 um2         8,452.7 um2
router violations                  0                   0
=================================  ==================  ==================

The slice's faster tx_ready cone asks for more hold at its pin at FF
(113.8 ps at u_slice0 against the top's clock), which the top's hold
buffers before that pin cover with 4.5 ps to spare.

Flat timing on runs 024 and 025
===============================

``make flat-timing`` on the netlists and parasitics of both levels' sign-off
runs, each mode and corner in a session of its own:

==============  =========  =========  ============  ============  ============  ============
Session         setup      hold       setup into    hold into     setup out of  hold out of
                                      slices        slices        slices        slices
==============  =========  =========  ============  ============  ============  ============
func SS         -8.6 ps    +38.5 ps   -8.6 ps       +75.4 ps      +46.8 ps      +106.2 ps
func FF         +191.4 ps  +11.0 ps   +269.9 ps     +22.2 ps      +340.8 ps     +31.4 ps
shift SS        +380.5 ps  +46.3 ps   +8,790.9 ps   +64.4 ps      +8,833.9 ps   +172.3 ps
shift FF        +674.0 ps  +14.5 ps   +9,073.1 ps   +14.5 ps      +9,111.8 ps   +74.8 ps
==============  =========  =========  ============  ============  ============  ============

The one miss is link4_tx_ready into u_slice4's data clock gate
(``u_egress.u_tx_data_gate``). The slice's 45 ps allowance did not reach it:
on the path, the top now puts four buffers (hold25912, hold25913, the port
buffer and hold36918, 102.2 ps at SS) between the port and the slice pin,
where run 023 had one port buffer (28.3 ps). The slice's faster tx_ready cone
asks for 113.8 ps of hold at its pin at FF, and the slice clock lead, set
55 ps short of the slice's insertion at SS, comes 23 to 51 ps short at FF,
so the slices' clock gates are clocked after the top's reference there and
the top's hold repair delays the pin. At SS the same buffers cost setup, and
the flat timer's reference, the register nearest the mean over all
registers, stands 52 ps after the top's own (700.0 against 648.3 ps late).

Trial T26: the lead at the bare insertion
-----------------------------------------

A trial in a separate worktree set the lead's target at SS to the slice's
insertion with no OCV allowance (``ocv_late`` 0 in the top's tree stage) and
rebuilt the top from its floorplan on the slice of run 024. The leads came
337 to 358 ps at SS for 350.6, and 157.5 to 189.6 ps at FF against 191.0;
the register tree was delayed by 9 stages (mean arrival 701.4 ps at SS,
381.7 ps at FF). The top's final stage read +5.9 ps setup at SS and +8.5 ps
hold at FF, with one hold buffer before each tx_ready pin. Flat timing with
the flow's extraction of both levels:

==============  =========  =========  ============  ============  ============  ============
Session         setup      hold       setup into    hold into     setup out of  hold out of
                                      slices        slices        slices        slices
==============  =========  =========  ============  ============  ============  ============
func SS         -1.6 ps    +23.0 ps   +25.3 ps      +67.5 ps      -1.6 ps       +116.4 ps
func FF         +228.1 ps  +8.8 ps    +273.1 ps     +8.8 ps       +322.0 ps     +42.9 ps
==============  =========  =========  ============  ============  ============  ============

The tx_ready paths pass, and the miss moves to the link outputs: three
paths out of u_slice2 and u_slice6 (worst link2_tx_data[4], -1.6 ps), each
behind 11 hold buffers (about 430 ps at SS) that the top adds for hold at
FF. A lead matched at SS alone moves the window rather than widening it; the
next step is a lead that tracks the slice's insertion at SS and FF alike,
judged by flat timing before a sign-off run. The trial's layout is not
committed.

Own checks on runs 024 and 025
==============================

``make read-latency`` on the routed slice: 5 cycles. ``make
scan-flush-all``: every chain of both levels flushed. ``make
generated-check`` and ``make sim-xcheck`` passed.

Trial T27: the lead halfway
---------------------------

A second trial set the lead's target at SS to the slice's insertion less
half the OCV allowance (``ocv_late`` 0.025, 325 ps). The leads came 318 to
336 ps at SS and 155.9 to 184.6 ps at FF, and the top's final stage read
+3.8 ps setup at SS and +8.9 ps hold at FF. Flat timing with the flow's
extraction: func SS -2.2 ps into the slices (tx_ready) and +16.9 ps out of
them; func FF passed (hold into the slices +20.3 ps). Between runs 025, T27
and T26 the miss moves from the inputs to the outputs, and no SS target
clears both: the FF hold repair at the slices' link pins, which the lead's
FF shortfall and the OCV on a 630 to 700 ps tree call for, costs about
twice its delay at SS.

The top's whole sign-off on run 025
===================================

``signoff run signoff/age_top.toml --record`` in both modes on run 025, with
the committed views compared with those just built, in 4 h 12 min:

::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS age_top: 30 passed; not applicable: frozen, antenna,
    faults, record

Setup +13.7 ps at func SS, hold +5.2 ps at FF, IR 1.54% on VDD and 1.38% on
VSS (1.42% and 1.21% on run 023; the worst points are hold buffers in the
west link strips), clock skew 34.3 ps and insertion 630.8 ps, port skew
14.9 ps. The targets script on both reports: 8 of 8, slice utilization
51.91%, drop over both levels 2.10% on VDD and 1.95% on VSS.

The slice's bench as its design bench
=====================================

A release counts the mutants and coverage of a level's design bench alone,
and the slice's is the top bench seen through u_slice0, which can show at
most 25 of the slice's 30 drawn mutants (design review, row 58); a trial of
``signoff run --release`` on the slice at commit 7e04335 failed on that
alone (24 of 30 against 85%). The slice bench gained directed runs and a
random traffic run checked against a model of the specification at the
slice's pins. With it as the design bench (commit 5a02751), the slice's
whole sign-off on run 024's layout, from the clean checkout's build:

::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS age_slice: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Lines and branches 100%, mutants 29 of 30 and 18 of 20 of control, by the
slice bench alone. The run was not kept: the slice's power then came from
the bench's first run, a directed one, 52.2 mW against the 65.7 mW of the
top's all-gather workload, and the top's power and drop count each slice
with its own run's figure. Commit 7041867 returns the design bench to the
top bench and keeps the slice bench's runs as its extra bench, until the
slice bench has a full-rate workload run.

With commit 7041867's configuration (the top bench as design bench, the
slice bench's ten runs as its extra bench), ``signoff run
signoff/age_slice.toml --only bench,coverage,mutants`` on run 024's build:
lines and branches 100%, mutants 29 of 30 and 18 of 20 of control; by the
design's own bench alone, which binds at a release, 83.3% and 85.0%.
