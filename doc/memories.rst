.. ==========================================================================
.. memories.rst : staging memories after the 256x128 withdrawal
.. ==========================================================================

=====================================
Limavady-AGE staging memories
=====================================

1. Replacement
==============

The 256x128 macro that the architecture first assumed, four a slice, has
been withdrawn, and the build removes it from the library set. Each slice's
16 KB of staging is now eight ``fakeram7_64x256`` macros, 64 words of 256
bits (2 KB) each, 33.25 by 46.8 um with 521 signal pins on the left edge in
M4. The engine holds 64 of them.

2. Shapes considered
====================

The rebanking script reads the installed macro set without the withdrawn
shape and compares the candidates against the slice's needs: 16 KB, a 256-bit
beat, four accesses a cycle with a spare bank for the skid buffers to drain
(design specification, section 3.2), eight macros a slice, and a read that
fits the 5-cycle path. The shapes that hold 1 KB or more are compared in the
following table.

===================  ========  ==============  ========  =====  =============
Shape                Size      Macros a beat   Macros    Banks  Result
===================  ========  ==============  ========  =====  =============
fakeram7_64x256      2 KB      1               8         8      chosen
fakeram_256x64       2 KB      4               8         2      too few banks
fakeram7_256x256     8 KB      1               2         2      too few banks
fakeram7_128x64      1 KB      4               16        4      no spare bank,
                                                                 16 macros
fakeram7_256x32      1 KB      8               16        2      too few banks
===================  ========  ==============  ========  =====  =============

``fakeram_256x64`` has the same capacity as the chosen shape but only a
quarter of its width. A beat then needs four macros side by side, and eight
macros make two banks, which serve two accesses a cycle against the four
streams.

3. Bank map
===========

A slice has sixteen 1 KB segments of 32 beats. Beat i of segment s is stored
in bank i[2:0] at word {s[3:0], i[4:3]}, so every segment spreads over all
eight banks and a stream that walks its beats in order moves to the next bank
every cycle. Segments 0 to 13 serve phase 1, and segments 14 and 15 are
reserved for phase-2 shards from ports 0 and 1.

4. Read latency
===============

The staging read takes 5 cycles from a request at the slice's ``xb_rd_``
pins to the data registered at ``xb_rd_data``. The clock edges are the port's
input register, the macro's own input latch, a band register after a 4:1
mux of the four banks of one parity, a transport register after a 2:1 mux
of the two parities, and the port's output register.
The top takes the data only in the fifth cycle after its request, and every
beat that a port sends is checked by the testbench, so a different latency
fails the bench. The measured latency is given in the following table.

============================  ==========  ========================
Measurement                   Limit       Result
============================  ==========  ========================
RTL simulation                5 cycles    5 cycles
routed slice netlist          5 cycles    5 cycles, run 027
============================  ==========  ========================

The routed figure comes from ``make read-latency``, which stages a shard
through the link ingress of the final routed slice's netlist (run 027, with
its banks grouped by parity, and the SRAM model) and reads all 32 beats
back through the crossbar port. The slices of runs 024 and 021 (the same
floorplan) and of run 007 (band registers by row) gave 5 cycles as well.
The
simulation has no delays, so it counts clock edges, and the timing of each
edge is judged by the slice's sign-off at SS and FF.

The macro has one typical Liberty view. Its access time of 218 ps is used
with a 10% derate at every corner, and every SRAM timing and power figure,
including the 3 mW a macro planned for IR analysis, is an estimate.
