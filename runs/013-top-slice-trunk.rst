=============================================
Run 013: top slice clock trunk and root delay
=============================================

The second pass took the top through the same stages with the routed slice
views, whose outline of 210.816 by 120.96 um widened the die to 508.03 um.
It was stopped at global routing by the closure floor.

Cause
=====

Each slice pin must see clk_link 403.0 ps (the slice's insertion at SS)
ahead of the mean register. A trunk of one BUFx16f at the port and one
BUFx12f per slice row, on one wire up the spine, reached the north row with
a slew of 564 ps and an arrival of 382 ps, while the register tree's mean
arrival was only 456 ps. No lead above 233 ps was possible.

Fix
===

The trunk now runs through a BUFx12f repeater at every slice row, and the
register tree is delayed at its root by BUFx4 stages until its mean arrival
lies the insertion behind the latest row. Rows that arrive early get BUFx2
stages. Nine root stages and 1 to 8 row stages were placed.

The following table gives the tree stage before and after.

======================  ==============  ==============
Figure                  single wire     repeaters
======================  ==============  ==============
register mean, SS       456.2 ps        759.2 ps
slice leads             74 to 242 ps    391 to 416 ps
hold WNS, SS            -264.2 ps       +5.7 ps
hold WNS, FF            -221.3 ps       -21.1 ps
hold TNS, FF            -301,477 ps     -1,509 ps
setup WNS, SS           -656.2 ps       -363.7 ps
======================  ==============  ==============

At the final global route setup was -315.5 ps (TNS -84,397 ps) and hold
-44.0 ps at FF. Of the setup misses, 1,454 ends lie at ports or slice pins.
The worst are the slice scan outputs in the functional mode (u_slice0
reaches scan_out[1] 820.6 ps after its clock pin, against a 330 ps budget),
the scale-out inputs into clock-gate enables (the gates are clocked 260 ps
before the mean register), and ingress south-stage registers into slice
write-data pins (666 ps of logic and wire). Inside the top the worst setup
miss was -163.4 ps. The later 500 ps of clock latency also cost hold
buffers on the scale-out inputs, up to eight BUFx4 a bit, which took setup
slack back.

Detailed routing was not run. Run 014 routes this layout for a first
sign-off reading.
