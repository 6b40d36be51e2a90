==================================
Run 007: first routed link slice
==================================

Run 007 is the first slice that reached detailed routing, fill, the GDS
and the views for the top. The outline is 122 by 14 grid steps (210.816
by 120.96 um), with the centre band at 19 steps.

Result
======

The last global route had no overflow, and setup at SS was 10.3 ps short
on three registers of the remote skid buffer. The detailed router stopped
after eleven passes with 1,003 violations, most of them end-of-line and
short faults on M2 to M6:

::

    final global route slow  setup WNS   -10.3 TNS     -34.3  hold WNS    39.2 TNS       0.0 ps
    final global route fast  setup WNS   254.7 TNS       0.0  hold WNS     2.6 TNS       0.0 ps

The worst places lay where the pin edges of the four centre SRAMs meet
the channel between the macro rows (near x = 87, 110 and 119 um, y = 67 to
70 um). A sign-off run of slack and electrical checks alone on this layout
gave:

::

    PASS  slack        36 of 36 items passed, 360 s
    figures: period_ns=0.9412 setup_slack_ns=0.035991 hold_slack_ns=0.001191
    fail port_buffers: 6 ports meet logic with no buffer or pad between: cfg_flush, cfg_rx_enable, dq_inter_valid, dq_intra_valid, xb_rd_req and 1 more
    fail slew/func/SS: 6 pins over; worst _41812_/C 0.4655 ns (at most 0.32), _31288_/Y 0.3704 ns (at most 0.32)

The following table gives the layout figures.

==========================  ==============
Figure                      Run 007
==========================  ==============
cells (taps included)       41,219
taps                        2,869
cell area                   5,914.5 um2
core less macros            13,051.5 um2
utilization                 45.32 %
router violations           1,003
register clock mean, SS     392.5 ps
bank leads, SS              22.1 to 59.7 ps
==========================  ==============

Fix
===

Run 008 gives the global router less room at those channel mouths (a
third less) and a tenth less everywhere, puts a buffer back on every input
that meets logic at its pin, and aims hold repair at 10 ps instead of
6 ps, because sign-off read 1.2 ps of hold.

The router violations, the six slew misses and the port buffers were open
after this run. Equivalence of the routed netlist was not checked.

Sign-off
========

The whole sign-off run on this layout, in both modes, ended as follows:

::

    PASS  slack        36 of 36 items passed, 394 s
    FAIL  routing      3 of 33 items passed, 911 s
    FAIL  drc          3 of 8 items passed, 964 s
    PASS  ir           2 of 2 items passed, 1419 s
    SIGNOFF FAIL age_slice (not signed off): 20 passed; failed: mutants, structure, routing, drc, lvs, parasitics, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The following table gives its figures.

==============================  ==============
Figure                          Run 007
==============================  ==============
setup slack, func SS            +36.0 ps
hold slack, func FF             +1.2 ps
hold slack, func SS             +30.9 ps
clock latency, SS               366.6 ps
clock skew                      63.7 ps
port skew                       41.5 ps
clock slew                      32.9 ps
router markers                  1,194
DRC markers                     93
IR drop                         0.58 %
power                           69.5 mW
==============================  ==============

Every failed item stands in the pending list with its figure. The routing,
drc, lvs and parasitics items all come from the router faults. The hold
slack of 1.2 ps at FF leaves less than the 4 to 6 ps that flat timing at
the top needs.
