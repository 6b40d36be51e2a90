==================================
Run 006: SRAM bank tap placement
==================================

The eight SRAM banks are clocked ahead of their input registers by a tap
on the register tree, so that hold into the SRAM inputs needs no buffers
(Limavady-AGE architecture, section 3). The SRAM clock pins are taken off
the clock net before the tree is built, and each bank then gets a BUFx4
beside its clock pin, fed from an ungated net of the register tree.

Cause
=====

Runs 004 to 006 chose the feeding net from its driver's arrival, a buffer
delay and a wire estimate. The measured leads missed the aim of 40 ps by
up to 125 ps, because the stub to a distant net and the load it adds move
the arrival by more than the estimate allows. In run 006 two banks were
clocked late, by 84.8 ps and 8.3 ps, which costs hold buffers at their
inputs.

Fix
===

Each bank now tries up to 60 ungated nets within 100 um, all banks at
once, and is then settled alone over its ten best, with the parasitics
estimated again for every try. Run 007 kept the net whose measured lead
was closest to 40 ps.

The following table gives the leads at SS after repair at the tree stage.

=======  ==========  ==========
Bank     Run 006     Run 007
=======  ==========  ==========
0        42.1 ps     40.1 ps
1        69.7 ps     40.9 ps
2        -84.8 ps    51.9 ps
3        8.9 ps      42.0 ps
4        38.4 ps     50.9 ps
5        34.7 ps     59.7 ps
6        3.1 ps      46.0 ps
7        -8.3 ps     22.1 ps
=======  ==========  ==========

The first global route of run 005 ended with overflow on three gcell edges
and stopped the stage, so the first route may now keep some overflow for
the repair rounds. The last global route before detailed routing may not.
