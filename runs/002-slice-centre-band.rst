==================================================
Run 002: global route overflow at the centre band
==================================================

With the chains ordered by clock leaf, the slice still overflowed at global
routing, on 1,776 gcell edges. Binned by 10 um, the overflow lay on the
horizontal layers along the pin edges of the four SRAMs that face the
centre band (x = 80 to 90 um and 110 to 120 um), and on the router's M6
over the MY macros next to their pins. The link band, which faces the pins
of two SRAMs, had none.

Cause
=====

The centre band, 13 grid steps (22.5 um) wide, carries the pins of four
SRAMs (2,084 signal pins) against two for each outer band. Over the macros
only M6 runs horizontally, so the overflow spilled across them.

Fix
===

The centre band was widened from 13 to 19 steps in the floorplan, which
makes the slice 122 by 14 steps (210.816 by 120.96 um). Run 003 then
routed globally without overflow.

The following table compares the global routes.

=================  ==========  ==========
Layer              Run 002     Run 003
=================  ==========  ==========
M2 overflow        653         0
M4 overflow        738         0
M6 overflow        291         0
all layers         1,776       0
=================  ==========  ==========

The wider slice lowers the utilization, which the outline at 52% has to
win back (see the record of run 007).
