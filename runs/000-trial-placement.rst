==================================================
Run 000: trial outlines placed at both levels
==================================================

The first synthesis of each level was taken through the floorplan, pins,
power grid, scan-flop swap and global placement, with placed timing at SS
(OCV, uncertainty, scan flops and clock gates in, ideal clocks, estimated
parasitics).

Slice
=====

The plan's core of 190 by 104 um placed at 72% of the free area, and global
routing overflowed 3.8 times over. The bands between the macro pairs hold
the skid buffers, band registers and egress buffer of about 4,800 um2
after placement repair, against the 3,800 um2 that the plan assumed. The
outline was widened and raised to 116 by 14 grid steps (200.448 by
120.96 um), which places at 42.8%. The worst path runs from the
crossbar-write skid head through the write-data select of all eight banks
(five buffer levels, about 430 ps) into the SRAM, and the second from the
egress buffer's read pointer through its 256-bit read mux.

Top
===

With a spine of 60.48 um the placed top overflowed by 22,500 tracks and
missed clk_link by 119 ps, and with a south band of 25.92 um it missed by
143 ps. Repair had buffered the link nets into the spine (a detour of about
400 um, -643 ps) until those nets were held, and the receive buffers' 8:1
read muxes were pulled up the spine until the placement guides took in the
gates fed from their own registers. The spine is now 86.40 um and the south
band 34.56 um, so the die is 487.30 by 544.32 um (aspect 0.895).

Results
=======

The following table gives the placed figures of the two levels.

==========================  ==============  ==============
Figure                      age_slice       age_top
==========================  ==============  ==============
cells after placement       32,575          39,717
scan flops                  7,699           10,339
setup WNS, clk_link, SS     +73.5 ps        +47.3 ps
setup TNS, clk_link, SS     0               0
hold WNS, SS and FF         -16.9 ps        -7.8 ps
utilization                 42.8%           not applicable
global-route overflow       472 edges       0
==========================  ==============  ==============

Hold is repaired after the clock tree. At the top every clk_link hold miss
is a link input into a slice, whose pre-tree view has no insertion delay.
The top's clk_ft and clk_fab close with more than 236 ps of setup slack.

Not run: chain stitching, clock trees, routing, IR drop and flat timing.
