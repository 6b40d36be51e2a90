===================================================
Run 016: the committed slice stages, to the router
===================================================

Run 016 took the slice through the committed stages again, first on the
RTL of run 007 and then with the parity copies in the write skids (design
review, row 25), to replace the routed slice of run 007. Each part ran on
the 122 x 14 outline.

Parts and results
=================

The following table gives the last global route and the detailed router
of each part. Setup is at SS, hold at FF.

====  ============================================  =========  ======  ======  ============
Part  Change                                        Setup      Hold    Places  Router
====  ============================================  =========  ======  ======  ============
a     committed stages, RTL of run 007              -49.9 ps   +12.8   1       not started
b     parity copies, buffers on 485 inputs          -79.9 ps   -17.3   15      11,212 left
c     as b, repair_clock_tree after the tree        -79.9 ps   -17.3   15      not started
d     as b, bank taps fed again on global routes    -99.9 ps*  +15.0*  n/a     not started
e     as b, buffers only on 8 inputs                -106.6 ps  -4.0    7       > 28,000,
                                                                               stopped
f     RTL of run 007, no port buffers, hold aim 6   -69.0 ps*  +12.7*  n/a     not started
====  ============================================  =========  ======  ======  ============

Figures marked * are of the third repair round; these parts were stopped
before their last global route. "Places" counts the congested places that the last global route left
(the stage takes up to 20). Part a stopped at the closure floor of -40 ps.
Part b was routed past the floor for a sign-off reading; the detailed
router stopped after five rounds, reporting that the layout does not
close. In part c the tree repair kept no round (skew 36.7 ps before and
after). In part d the taps, fed again from the tree nets that the global
routes favoured, landed the banks -32 to +74 ps ahead of their input
registers, wider than before, and the part was dropped. Part e was
stopped in the router's tenth pass. Part f is the closest the committed
stages come to run 007's settings, and it does not reproduce run 007's
last global route (-10.3 ps, no congested place).

Diagnosis
=========

The worst paths of every part are the write lanes from a skid to the far
banks: about 180 um of wire in the cycle, behind a bank clock that leads
its input registers by 40 ps at placement and by 10 to 95 ps on the
global routes, because the register tree arrives 73 ps later on the
global routes than the placement estimate says and the short tap feeds do
not. The parity copies took the decode off these paths but not the wire,
and were withdrawn. Buffers on every input crowd the pin edges and add
congested places.

The routed slice of run 007 therefore stays the delivered slice of this
pass: its RTL is the slice RTL of this commit, and its sign-off run is
repeated on it (run 018). The committed stages do not rebuild it exactly:
run 007 was made on the scripts of commit 364485f with local changes,
without the input buffers and with hold repair aimed at 6 ps.

What closure will do next
=========================

A register stage in the write lanes near the middle of the slice, taken
from a cycle of write latency, and the bank taps set on the global
routes by a measured search, one bank at a time.
