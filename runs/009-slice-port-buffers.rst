========================================
Run 009: input port buffers and hold aim
========================================

Run 009 is run 007 with a buffer on every input that met logic at its pin
(468 to 508 inputs, kept by dont_touch) and hold repair aimed at 10 ps.
The hold buffers at the tree stage fell from 3,263 to 1,892, but the last
global route kept 3 gcell edges over on M4 and M6 beside the pin edge of
bank 2 (x = 120.8 to 121.4 um, y = 73.5 to 78.1 um), also with 100 rounds
of the global router, so the stage stopped before detailed routing.

The following table compares the last global routes.

==================  ==========  ==========
Figure              Run 007     Run 009
==================  ==========  ==========
hold buffers, tree  3,297       1,915
overflow            0           3
setup WNS, SS       -10.3 ps    -63.6 ps
hold WNS, FF        +2.6 ps     +13.8 ps
==================  ==========  ==========

Only six inputs failed the port-buffer check in run 007, so the next run
should buffer the inputs that meet logic and leave those that meet a flop
alone. That run was not made, and the delivered layout and views remain
those of run 007.
