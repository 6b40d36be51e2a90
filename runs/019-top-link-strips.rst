==================================================
Run 019: link strips, port buffers, mesh and ECO
==================================================

Run 019 takes the top through the committed stages again after four
changes that the sign-off of run 018 called for, on the same RTL and the
same slice (the routed layout of run 007). Trials T4 to T7 ran from the
floorplan; T7 is the run of the committed stages (``make top-final``
stages with ``THREADS=6``), and its figures are the run's.

Changes
=======

- Link strips. Each link edge of the slices now stands 5.184 um (3 grid
  steps) from the die edge. The strip has rows, and every link port gets
  a buffer of its own beside its pin, as do the AHB ports and the link
  reset (4,222 buffers). Repair can then add the hold delays into the
  slices, which the abutted ports of run 018 left out of reach. The die
  grows from 508.032 to 518.4 um (aspect 0.952).
- Power mesh and bumps. M8 and M9 straps of each rail every 8.64 um (17.28
  and 34.56 um before), M7 unchanged over the slices, and bumps 34.56 um
  apart with the rails alternating (51.84 um before), written into the
  sign-off configuration by ``scripts/bump_sources.py``.
- Clock leaves at the top bounded to 30 um and 24 registers.
- One more repair round on the fresh global routes, and an ECO stage on
  the routed database.

Trials
======

The trials that decided the changes are given in the following table.
Slack is clk_link setup at SS and hold at FF, in ps, on the stage's own
estimate or extraction.

======  ============================================  ===============  ==================================
Trial   Change                                        Stage, slack     Result
======  ============================================  ===============  ==================================
T4      strips, ``buffer_ports`` on every port,       global route,    5,746 port buffers; the scale-out
        dense mesh                                    -271.1 / -69.3   ports' output buffers crowded the
                                                                       south edge (142% at 379, 7 um)
T4c     as T4, leaves bounded to 30 um, 24 registers  tree, +1.8 /     largest clock-pin slew at SS 128
                                                      +8.4             ps, against 144 ps
T5      buffers only on ports that meet a slice or    tree, -59.2 /    receive-buffer guides 110 um wide
        logic, guides 110 um                          +6.0             stretch the crossbar paths
T6      as T5 with 80 um guides                       tree, +0.4 /     kept; detailed route 61 min, 414
                                                      +9.9             faults
T6d     as T6, leaf buffers moved into their          global route,    clock-pin slews fixed at the
        registers' guide                              -130.2 / -39.4   ports, setup into the slices
                                                                       worse; 1,423 faults; dropped
T7      committed stages (T6 and the last round)      last round,      1,379 faults after the detailed
                                                      -34.5 / +11.4    router; ECO below
======  ============================================  ===============  ==================================

The final global route takes other ways than the incremental routes that
the repair rounds had repaired: in T6 setup went from -37.8 ps after the
third round to -78.1 ps on the fresh routes. The route stage now repairs
once more on those routes (T7: -34.5 ps, and -5.0 ps on the paths inside
the top).

Drop on the placed top
======================

The layout tool's own drop analysis, run on T4's database with each slice
at its own run's 69 mW and the top's cells at the tool's default activity,
read the worst VDD drop given in the following table. It is no sign-off
figure, only a guide for the grid.

============================================  ==========
Grid and feeds                                Worst drop
============================================  ==========
run 018's grid and bumps (on run 018's tree)  3.78%
dense M8 and M9, bumps 51.84 um apart         3.79%
dense M8 and M9, bumps 34.56 um apart         1.15%
============================================  ==========

With a single slice powered the drop was 3.48%, and the M8 and M9
currents stayed under 4 mA a strap: the drop lay in the path from the
nearest bumps down to each slice, so the bump pitch, not the mesh, set it.

ECO stage
=========

The stage extracts the routed top, repairs the failing paths alone
(``-few_cells``, no cell moves), locks every unchanged cell while it
legalises, and routes again only the nets whose pins or cells changed.
The extracted wires reach the timer only through a SPEF file; without it
the first version repaired on placement estimates. On T7:

=====================  ==========  ==========  ===========
Point                  Setup SS    Hold SS     Hold FF
=====================  ==========  ==========  ===========
routed, extracted      -56.3 ps    +32.8 ps    +10.9 ps
after the ECO          -28.5 ps    +32.8 ps    +10.9 ps
=====================  ==========  ==========  ===========

The ECO changed 837 nets. The detailed router, run again on them, left
2,622 faults after five rounds, against 1,379 before the ECO, and a
second call on the result left the same number. Most lie in the spine,
where the router reports more nets than tracks at the foot of the spine
(x 216 to 222 um, y 34 to 37 um) and beside the slices' crossbar pins of
row 2 (x 236 to 264 um, y 231 to 233 um).

The worst setup paths after the ECO are all scale-out receive pins into
their input registers (-28.5 ps from ``so1_rx_data[138]``), which the
470 ps outside delay leaves with less than half the period and whose
clock leaves now arrive earlier than the mean; repair has no cell to
change on them.

Sign-off
========

Sign-off ran on T7 for the checks that the changes address, in two runs
of their own beside the whole run of run 018's layout.
They ran beside the whole run of run 018, which the machine's memory
guard stopped (see that run's record). Lines as printed, from
``build/signoff/T7a.log`` and ``build/signoff/T7b.log``:

.. code-block:: text

   FAIL  parasitics   3 of 6   every net annotated; the three rows of run 018 no
                               longer fail (removed)
   OPEN  electrical  10 of 13  slew: 38 pins over 0.32 ns, worst load_slew79203/A
                               0.356 ns and the strip buffers behind the slices' link
                               outputs (0.339 ns); port_buffers: 42 AHB ports
   OPEN  lvs          6 of 7   288 shorts, at the router's faults
   FAIL  slack       33 of 40  setup/func/SS -11.3 ps (16 endpoints, the scale-out
                               receive pins); hold/func/FF and hold/shift/FF -2.1 ps
                               (2 endpoints, link0_tx_ready); hold at SS and TT met
                               (four rows of run 018 removed)
   FAIL  ir           1 of 3   VDD 1.91 % (13.3 mV) at the west slices; VSS 1.80 %,
                               passed (its row of run 018 removed)

======================  ===================  ===================
Figure                  Run 018              Run 019
======================  ===================  ===================
setup, func SS          -15.0 ps, 7 ends     -11.3 ps, 16 ends
hold, FF                -47.6 ps, 566 ends   -2.1 ps, 2 ends
hold, TT                -34.6 ps, 434 ends   met
hold, SS                -25.6 ps, 28 ends    met
nets without wire       4,144                0
ports without buffer    4,188                42
drop VDD, VSS           4.25 %, 4.58 %       1.91 %, 1.80 %
slew pins over limit    29                   38
LVS shorts              9                    288
router faults           249                  2,622
======================  ===================  ===================

The AHB ports lost their buffers to timing repair, which removes buffers
that it finds useless; the placement stage is to mark its port buffers
dont_touch. The slew misses are the slices' link outputs driving the
strip wire, as in run 018 on the port load.

Flat timing
===========

``make flat-timing`` on run 019's sign-off netlist and parasitics (all
figures in ps):

========================  =========  =========  ==========  ==========
Figure                    func SS    func FF    shift SS    shift FF
========================  =========  =========  ==========  ==========
setup, worst              -16.2      +178.0     +257.7      +612.6
hold, worst               +22.1      -4.6       +24.2       -1.3
setup into the slices     +15.1      +246.8     +8,803.7    +9,041.8
hold into the slices      +22.1      -4.6       +24.2       -1.3
setup out of the slices   +12.7      +328.0     +8,799.8    +9,124.2
hold out of the slices    +157.0     +66.0      +176.0      +76.6
========================  =========  =========  ==========  ==========

Against run 018, hold into the slices went from -76.7 to -4.6 ps at func
FF. The setup miss is the scale-out receive pins, as at sign-off.

Not run on run 019
==================

The clock check was started with the slack check and had not ended at
the close of the session; drc, routing and the checks of function,
logic and the project's own were not run on this layout, and the top has
no whole run on it. The scan flush (``make scan-flush``) ran on run 019's final
netlist with the slice's: all 26 chains flushed. The targets script ran on run
019's DEF and netlist with the report of the partial run: 6 of 8 passed
(channels 8.64 um, aspect 1.050:1, no SLVT, IR drop over both levels
2.462% on VDD and 2.376% on VSS, the pass-through's 3 cycles, and no
clock-path slew limit in the constraints); slice utilization failed at
45.72%, and clock skew and insertion delay could not run, since that
report has no clock figures.

What closure will do next
=========================

- A whole run of the top on the machine alone, with nothing beside it.
- The router's faults in the spine (2,622 after the ECO, 1,379 before
  it): the foot of the spine and the crossbar pins of row 2 hold more
  nets than tracks; the ECO's reroute should keep its changed nets to
  their old global routes.
- The AHB port buffers: dont_touch after placement.
- The scale-out receive pins (-11.3 ps): their clock leaves, as in trial
  T6d, without moving the crossbar leaves.
- VDD drop 1.91%: the west slices sit 0.1% worse than the east ones under
  the same bumps; the bump columns at the die's west edge.

Whole sign-off run
==================

The top's whole run, in both modes, ran on run 019's layout in the next
session with the machine to itself apart from layout trials (run 020),
from 08:57 to 13:32 (16,485 s; the routing check alone took about 4 h, on
the router's faults in the spine). Lines as printed, from
``build/signoff/age_top.log``; the items under each line are shortened:

.. code-block:: text

   PASS  lock, size, structure, design, bench, equiv, coverage, rtl, gatesim,
         mutants, placement, crossings, grid, parasitics, corners, macros,
         exceptions, constrained, sdc, power, goals
   OPEN  electrical  10 of 13  slew 38 pins over 0.32 ns (worst load_slew79203/A
                               0.356 ns); 42 AHB ports without a buffer
   OPEN  slack       33 of 36  setup/func/SS -11.3 ps, 16 of 26,389 endpoints;
                               hold/func/FF and hold/shift/FF -2.1 ps, 2 endpoints
   OPEN  drc          3 of 12  on 572 of 2,860 windows: M3.S.6 3, M4.S.2 209,
                               M5.AUX.3 42, M5.S.2 284, M6.S.2 26, M7.S.2 22,
                               V4.S.1-2-3 43, V5.S.1-2-3 43, V6.S.1-2-3 28
   OPEN  lvs          6 of 7   288 shorts
   FAIL  clocks      17 of 22  port_skew clk_link: SS 76.0 ps, TT 66.2 ps (44 of
                               1,054 port registers each), FF 59.1 ps (12), at most
                               47.1 ps; slew at TT 91.4 ps, 773 of 10,857 clock
                               pins over 60 ps (func and shift)
   OPEN  ir           1 of 2   VDD 1.907 % (13.3 mV) at u_slice0, at most 1.8 %;
                               VSS passed
   FAIL  routing      4 of 37  the router's faults: 487 shorts and 32 rules, most
                               at y 230 to 234 um and 300 to 304 um in the spine
                               and at the south pins
   OPEN  levels       0 of 1   the slice's own run says OPEN
   OPEN  record       0 of 1   no sign-off row for age_top
   N/A   frozen, antenna, rebuilt, faults
   SIGNOFF FAIL age_top (not signed off): 21 passed; failed: routing, clocks;
   open: ir, drc, lvs, slack, electrical, levels, record; not applicable:
   frozen, antenna, rebuilt, faults

Its figures: power 589.63 mW, setup slack -11.3 ps, hold slack -2.1 ps,
59,106 timed endpoints, aspect 0.952. The port-skew items at TT and FF,
and the routing items, had no pending row and failed; the others matched
their rows. The targets script then ran on this report
(``build/checks_T7/targets_whole.log``): 7 of 8 passed, with the top's
clock skew reported at 108.6 ps and its insertion delay at 736.6 ps
(clk_link, SS), and slice utilization failed at 45.72%.

Run 020 addresses routing, clocks, slack and electrical (see its record).
