===================================================
Run 020: guides dropped, pins clear of the straps
===================================================

Run 020 takes the top through the committed stages again after the
failures that the checks of run 019 found, on the same RTL and the same
slice (the routed layout of run 007). Trials T8 to T18 ran on run 019's
floorplan. T18 is the run of the committed stages (``make top-final``
with ``THREADS=8``); T14 is the same but for the ECO stage's last change,
and the sign-off checks that ran before that change ran on T14. T15
rebuilt T14 from the floorplan and gave the same DEF at every stage.

Changes
=======

- Placement guides are removed once global placement has placed their
  cells (design review, row 28).
- The south and north pins keep 0.25 um clear of the grid's M5 strap
  pairs, and the grid stage checks it (design review, row 29).
- The port buffers are dont_touch. The ECO stage takes out hold buffers
  that stand on paths missing setup while the fast corner keeps 20 ps of
  hold, and repairs hold to 12 ps and slews to 15% under the limit; the
  route stage's rounds keep the same slew margin (design review, row 30).
- The final stage's summary reads the extracted wires through a SPEF file.

Trials
======

The trials are given in the following table. Slack is clk_link setup at SS
and hold at FF, in ps, on the stage's own estimate or extraction.

======  ==========================================  ==================  ====================================
Trial   Change                                      Stage, slack        Result
======  ==========================================  ==================  ====================================
T8      one site of padding beside every cell,      route, -116.3 /     the router stopped at 6,798 faults,
        port buffers dont_touch, ECO trim and       +5.9 (last round)   new ones at the middle band's north
        margins                                                         edge; padding dropped
T9      as run 019 with the port buffers            ECO, -40.3 / +13.3  1,349 faults after the route, 1,582
        dont_touch and the ECO's trim and margins                       after the ECO, whose reroute cost
                                                                        28 ps
T10     T9's tree, global-route room cut by 15% on  final global        4,803 tracks of overflow: the spine
        M2 to M7                                    route, -92.5 /      has no such room; stopped
                                                    +1.9
T11     T9's placement, tree with a register clock  tree, -61.4 / +8.7  largest register clock slew 134 ps,
        slew limit of 95 ps                                             as before (130.5 ps); dropped
T12     T9's placement, guides removed before the   tree, -0.3 / +8.8   tree skew 21.3 ps (82.3 ps), largest
        tree                                                            register clock slew 45.0 ps; no
                                                                        clock pin over 60 ps at TT
T13     guides removed after global placement       ECO, +3.4 / +14.0   tree skew 12.8 ps; 355 faults, 348
                                                    (routed)            of them at pins beside M5 straps
T14     T13 with the pins clear of the straps       final, -3.3 /       no router fault after the route and
                                                    +15.4               the ECO
T16     T14's route, ECO with a BUFx2 on bare       ECO, -68.6 /        the BUFx2 at the pins of
        inputs and before two slice pins            +17.7               so0_tx_credit and so1_peer_up cost
                                                                        up to 60 ps; dropped
T16b    as T16 with a BUFx12f on bare inputs        ECO, -13.7 /        kept; T17 (no input buffers) read
                                                    +17.7               -13.9 ps
T18     T16b by the committed stages                final, -13.7 /      same DEF as T16b; no router fault
                                                    +17.7
======  ==========================================  ==================  ====================================

On run 019's ECO database the detailed router was also run again as it
stood, with wires allowed off their tracks, and with a time limit: each
call ended at the same 2,622 faults, since the count no longer fell where
more nets crossed a place than it had tracks.

Diagnosis
=========

Router faults. The faults of run 019 lay where the middle band's edges
(y about 232 and 300 um) and the south band's edge meet the spine, among
repair buffers (load_slew and rebuffer cells, 1,121 and 972 of the 4,587
nets that cross y = 232 um in the spine). The legalizer keeps cells that
are not a guide's own out of a guide, so every buffer that repair added
for a guide's cells stood at the guide's edge, and the wires of the band
turned there. Padding every cell (T8) spread the bands wider and moved
the faults to the band's other edge; cutting the global router's room
(T10) showed that the spine has none to spare. With the guides gone after
global placement, the buffers stand beside their loads and the spine's
first global routes overflowed on 9,016 tracks instead of 15,883.

The last 348 faults lay at south and north pins that the pin placer had
put beside the M5 supply straps. These pins are now kept clear.

Clock slew. The tree's buffers join no guide either, so the leaves of the
scale-out receive entries stood at the guide's edge, up to 40 um from
their registers, with edges of up to 127 ps at TT (1,770 clock pins over
60 ps at TT on T9's tree). A slew limit for the tree builder (T11) did not
move them. With the guides gone the builder places the leaves among their
registers: on T12's and T13's trees no clock pin is over 60 ps at TT
(placement estimate), and the tree's skew fell from 82 to 13 ps.

Setup on the scale-out receive pins. The hold buffers on these paths came
from earlier stages, which timed other wires and clock arrivals. On run
019's extracted database the trim took out 209 hold buffers and left 3 of
210 failing ends in the flow's view.

Last sign-off misses
====================

Sign-off's slack and electrical checks ran on T14 (``build/signoff/T14b``):

.. code-block:: text

   OPEN  electrical  10 of 13  slew: 32 pins over 0.32 ns, worst
                               u_slice3/link_tx_data[111] 0.337 ns and the
                               strip wire behind it; port_buffers: 3 ports
                               (so0_rx_valid, so0_tx_credit, so1_peer_up)
   FAIL  slack       34 of 37  setup met in every mode and corner (worst
                               +13.0 ps; its pending row of run 019 no longer
                               fails); hold/func/FF and hold/shift/FF -8.1 ps
                               on 2 endpoints, link0_tx_ready and
                               link4_tx_ready into their slices

The ECO stage now mends both (design review, row 30): a BUFx12f beside
each input pin whose loads are not one buffer (a BUFx2 there cost up to
60 ps in the stage's view, T16), and one BUFx2 before each of the two
slice pins, whose setup at SS had +46 ps at sign-off. The stage's own view
reads more than 12 ps of hold there: it times both corners against one
reference register for the port budgets, and sign-off each corner against
its own mean arrival, which at FF came earlier. T18 is run 020 with that
stage (``make top-final THREADS=8``; identical to trial T16b): no router
violation, and in the stage's view setup -13.7 ps at SS on two link ports
into the slices and hold +17.7 ps at FF.

Flat timing
===========

Flat timing ran on T14 with the slice's sign-off netlist and parasitics
and, for the top, the final stage's own netlist and extraction in place of
sign-off's (``build/checks_T14/flat``; the four sessions side by side
took 26 GB, so they ran one at a time). All figures in ps:

========================  =========  =========  ==========
Figure                    func SS    func FF    shift FF
========================  =========  =========  ==========
setup, worst              +9.5       +207.1     +664.2
hold, worst               +30.9      +1.2       +14.4
setup into the slices     +9.5       +263.1     +9,056.2
hold into the slices      +47.0      +18.1      +14.4
setup out of the slices   +53.3      +312.0     +9,122.6
hold out of the slices    +102.1     +49.7      +53.6
========================  =========  =========  ==========

All three passed (run 019: setup -16.2 ps at func SS, hold -4.6 ps at
func FF and -1.3 ps at shift FF). The shift SS session was stopped with
the first four and not run again; flat timing has not run on T18.

Drop
====

With the bump pattern 4.32 um further north and east, sign-off's IR check
ran on T14 (``build/signoff/T14c``): VDD 1.848% (12.9 mV) at u_slice0,
VSS 1.742% at u_slice6. On VDD the west slices read 1.79 to 1.85% and the
east ones 0.94 to 0.96%; on VSS the west slices read 1.10 to 1.13% and
the east ones 1.71 to 1.74%. Run 019 read 1.907% and 1.795% with the old
pattern on the same grid. The layout tool's own analysis (each slice at
69 mW, the same sources) reads the same split between the sides, but
smaller: 0.85% and 0.94% at worst. Its cause is not found.

Sign-off of T18
===============

Sign-off's slack and electrical checks on T18, run 020 as the committed
stages build it (``build/signoff/T18a``), lines as printed:

.. code-block:: text

   FAIL  electrical  11 of 14  slew: 32 pins over 0.32 ns, worst
                               u_slice3/link_tx_data[111] 0.337 ns; the
                               port_buffers item passes (its pending row of
                               run 020 no longer fails)
   FAIL  slack       36 of 39  every setup and hold item passes; the three
                               failures are the pending rows of run 019 and
                               T14 that no longer fail

Worst slack by mode and corner, from the check's own tables, in ps:

=====  =====================================  ==================================
Mode   Setup (SS, TT, FF)                     Hold (SS, TT, FF)
=====  =====================================  ==================================
func   +11.2, +133.3, +200.6 (clock-gate      +38.5, +16.7, +2.3 (FF:
       enable behind so0_tx_credit)           link0_tx_ready into u_slice0)
shift  +186.5, +404.1, +527.0                 +38.5, +16.7, +2.3
=====  =====================================  ==================================

The pending rows of setup, hold and port buffers are removed. The routing
check passed in the same run: ``PASS routing 6 of 6 items passed, 3494 s``
(no marker, open or short).

Not run on run 020
==================

The whole run, and with it drc, lvs, clocks, the function and logic
checks and the project's own scan flush, have not run on run 020. Flat timing's shift SS session has
not run on T14, and none on T18.

What closure will do next
=========================

- A whole run of the top on run 020, on the machine alone.
- The top's share of the VDD drop at the west slices (1.85% against
  1.8%), and why sign-off splits the rails between the sides.
- The flow's view of port paths: one reference register for both
  corners reads up to about 25 ps away from sign-off's per-corner mean
  at FF; the ECO mends the known ends by name.
- The slices' link outputs 111 and 114 (0.337 ns against 0.32 ns) are the
  slice's own drive.
- The slice: utilization, router faults and a reproducible slice flow.
