=====================================
Run 010: slice outline for 52 %
=====================================

Utilization is the routed slice's standard-cell area, taps, tree and
repair buffers included and fill excluded, over the core area less the
macros' area, and it must land at 52 % (Limavady-AGE architecture,
section 6). Run 007 routed at 45.32 %:

=========================  ==============
Figure (run 007)           Value
=========================  ==============
cell area                  5,914.5 um2
macro area                 12,448.8 um2
core, 122 x 14 steps       25,500.3 um2
utilization                45.32 %
=========================  ==============

At 52 % the free area is 5,914.5 / 0.52 = 11,374.0 um2, and the core
11,374.0 + 12,448.8 = 23,822.8 um2. At the height of 14 steps
(120.96 um) that is 196.95 um, or 113.97 x steps of 1.728 um. The
outlines on the grid nearest to 52 % are given in the following table.

===================  ===========  ============  ============
Outline (steps)      Size (um)    Free (um2)    Utilization
===================  ===========  ============  ============
114 x 14             196.992 x    11,379.3      51.98 %
                     120.96
123 x 13             212.544 x    11,424.1      51.77 %
                     112.32
122 x 13             210.816 x    11,230.1      52.67 %
                     112.32
===================  ===========  ============  ============

Result
======

Run 010 took the 114 x 14 outline, with the 8 steps taken from the bands
(link 9, centre 14, crossbar 11 steps). Its first global route missed
setup at SS by 606.1 ps, and after three repair rounds the last global
route still overflowed on 2,077 gcell edges, at the SRAM pin edges of the
centre band (x = 80 to 120 um) and of the crossbar band (x = 170 to
180 um), as in run 002. The bands that face SRAM pins cannot be
narrowed below what run 007 used.

Run 011 keeps those bands and takes the height from the channel between
the macro rows instead (123 x 13 steps, centre band 20 steps), since the
channel cells in run 007 filled only 35 to 40 % of it.

Run 011 overflowed as well, on 2,438 gcell edges, again at the pin edges
of the centre band (x = 80 to 90 um and 120 to 130 um), and setup at SS
was still 276.8 ps short after three repair rounds. The narrower channel
takes away the horizontal tracks by which the centre band's nets leave
the pin edges.

The following table compares the three outlines at the last global
route.

===============  =========  =========  =========
Figure           Run 007    Run 010    Run 011
===============  =========  =========  =========
outline, steps   122 x 14   114 x 14   123 x 13
M4 overflow      0          1,030      1,191
all overflow     0          2,077      2,438
setup WNS, SS    -10.3 ps   -87.4 ps   -276.8 ps
===============  =========  =========  =========

Neither outline at 52 % routes with this macro arrangement, in which four
SRAM pin edges face the centre band. The 52 % outline stays 114 x 14 steps
by the arithmetic above, and it needs fewer SRAM pins per band before it
can route.
