==============================================
Run 001: slice chains stitched by location
==============================================

The first pass took the placed slice (trial outline of 116 by 14 grid
steps) through chain stitching, the clock tree and timing repair, and was
stopped at global routing.

Cause
=====

The two chains were stitched in bands of 5.4 um, so consecutive flops often
sat on different clock leaves. The flow times the shift hops with the scan
enable left free, and hold repair at SS and FF (6 ps margin) added 5,443
hold buffers, 2,681 of them at SI pins and most of the rest in chains
ahead of those. The global route then overflowed on 1,528 gcell edges.

Fix
===

The chains are stitched again after the tree, leaf by leaf, so only the
hops between the 529 leaves can miss hold in shift (run 002).

The following table gives the figures at the tree stage.

=====================  ===========  ===========
Figure                 Run 001      Run 002
=====================  ===========  ===========
hold buffers           5,443        2,803
buffers at SI pins     2,681        97
setup WNS, SS          +43.0 ps     +45.9 ps
hold WNS, FF           +7.5 ps      +10.4 ps
=====================  ===========  ===========

Detailed routing was not run.
