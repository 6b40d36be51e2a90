==============================================
Run 004: timing repair moved the clock tree
==============================================

Run 003 routed globally without overflow, but setup at SS fell from
+49.0 ps at the tree stage to -230.3 ps on the first global routes. Repair in
three rounds on the global routes (run 004) ended at -69.1 ps, so detailed
routing was not started.

Cause
=====

The worst paths launched from registers whose clock arrived 150 ps after
their capture registers' (544.2 ps against 396.3 ps at SS). Repair at the
tree stage had rebuilt a branch of the tree for setup slack, and the
routed clock wires then stretched that branch further:

::

    round 3 slow  setup WNS   -69.1 TNS    -201.9  hold WNS    42.5 TNS       0.0 ps
    round 3 fast  setup WNS   221.9 TNS       0.0  hold WNS    12.2 TNS       0.0 ps

Fix
===

Every cell and net of the tree, the bank taps included, is set dont_touch
before repair, and the tree builder's skew is bounded at 25 ps. The spread
of the register clock arrivals at SS after repair fell from 73.2 ps to
32.7 ps (run 005).
