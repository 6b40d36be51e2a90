=====================================================
Run 015: third attempt at the 52 % slice outline
=====================================================

Runs 010 and 011 showed that the 52 % outlines overflow where SRAM pin
edges face a band (run 010). Run 015 is the third attempt, with every
change that the congestion maps of those runs supported put into one set
of global-route trials on the RTL of commit d52ddf0. Each trial ran the
slice flow to its last global route and stopped there.

Changes tried
=============

- Staggered pin windows in the centre band. The macro's 512 data pins lie
  in two windows of 12.3 um (read data at the bottom, write data 19.5 to
  31.8 um up); in the committed arrangement the two centre columns face
  each other with both windows at the same height. Column 1 was turned to
  R180 so that its windows face column 2's at other heights (7.8 um of
  overlap left).
- Partial placement blockages, 3 um wide and at most 40 % full, along
  every pin edge during global placement, to keep the lower layers near
  the pins for the router.
- A four-band arrangement (link band, column 0, band, columns 1 and 2
  back to back, band, column 3, crossbar band), in which every band faces
  the pin edges of one column only, with the data windows of both rows
  towards the channel between them.

Result
======

The following table gives the last global route of each trial. Overflow
is in gcell edges over their tracks; setup is at SS.

=====  ============  =================================  =========  =========
Trial  Outline       Arrangement                        Overflow   Setup
=====  ============  =================================  =========  =========
A      114 x 14      staggered, blockages               670        -142.3 ps
B      114 x 14      four bands, blockages              > 38,000   stopped
C      122 x 14      staggered, blockages               43         -124.2 ps
D      118 x 14      staggered, blockages               148        -78.5 ps
E      122 x 14      as committed                       3          -49.9 ps
F      118 x 14      staggered, blockages, bank tap     128        -48.3 ps
=====  ============  =================================  =========  =========

At 114 x 14 the overflow fell from 2,077 (run 010) to 670, and it stands
at the pin edges that face the narrowed bands: the crossbar band's at
x = 170 to 180 um (south macro, 203 edges), and both edges of the centre
band (249). Trial B was stopped in the global router's extra iterations with over
38,000 edges still over. The four-band arrangement was worse everywhere, since each of
its inner bands carries the full horizontal traffic of the slice across a
pin edge. On the routable outline (C against E) the stagger and the
blockages made things worse, not better.

Diagnosis
=========

Every band that faces a pin edge needs its width for the pins' escape:
each 12.3 um window takes one vertical M5 track for each of its 256 pins
next to the edge, and the horizontal layers across the window are taken
by the pin stubs themselves. The 34 steps of band that a 52 % outline
leaves beside 80 steps of macros cannot hold the escapes of eight pin
edges and the slice's 1,024-bit write and read lanes. The 52 % target is
therefore missed in three different attempts (runs 010, 011, 015); it
stays listed with its best figure, 45.3 % routed at 122 x 14 steps (run
007), and the outline of run 007 is the one fixed at RTL freeze.

What closure will do next
=========================

A smaller slice needs fewer pins per band edge, which only a change of the
macro shape or of the lane width brings. Neither is in this pass.
