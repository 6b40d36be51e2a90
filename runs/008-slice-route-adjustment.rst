==========================================
Run 008: less global routing room, undone
==========================================

Run 008 tried to steer nets away from the places where the detailed router
of run 007 found more nets than tracks. The global router got a tenth less
room on M2 to M6 everywhere and a third less in boxes of 12 by 8 um where
each SRAM pin edge meets the channel between the macro rows.

Result
======

The channel is the only way across the slice below M6 for the centre band,
so the lost room there could not be made up. After three repair rounds the
last global route overflowed on 32,558 gcell edges, against none in run
007, and the stage stopped before detailed routing.

The following table compares the last global routes.

==============  ==========  ==========
Layer           Run 007     Run 008
==============  ==========  ==========
M2 usage        46.5 %      58.1 %
M6 usage        67.1 %      80.6 %
overflow        0           32,558
==============  ==========  ==========

Fix
===

Both adjustments were taken out again (run 009). The input port buffers
and the hold aim of 10 ps from run 008 stay: they cut the hold buffers at
the tree stage from 3,263 to 1,892.
