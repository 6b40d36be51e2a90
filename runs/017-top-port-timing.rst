=======================================
Run 017: the top's port paths
=======================================

Run 014 missed clk_link setup at SS by 326 ps. Run 017 took the top to its
last global route three times, on the slice views of run 007, to find and
remove the causes. The tree and the slice trunk are built as in run 014.

Paths of run 014
================

- Slice scan ports in the functional mode (-326.1 and -292.2 ps): the
  slices' chains end at the top's scan ports, and a slice's clock to
  ``scan_out`` arc is 817 ps, so the 330 ps port budget could not be met.
  In that mode ``scan_en`` is held at 0, so no scan input is selected and
  ``scan_out`` has no reader.
- Scale-out receive data (-275.6 ps): up to 15 hold cells on each bit into
  the receive buffer entries, which sit behind clock gates. The tree
  clocked those entries 108 ps after the mean register at FF and 68 ps
  before it at SS, so hold at FF took cells that cost 600 ps at SS.

Parts and results
=================

=====  =================================================  ==========  =========
Part   Change                                             Setup, SS   Hold, FF
=====  =================================================  ==========  =========
T1     no setup check on the scan ports in ``func``       -126.3 ps   -35.1 ps
T2     T1 and copies of clock gates in the tree           -140.6 ps   -37.5 ps
T3     T1 and the receive input register (row 23) with    -89.2 ps    -60.3 ps
       the stop after an abort (row 24)
=====  =================================================  ==========  =========

In T1 every path under -40 ps ran from a scale-out receive pin into the
receive buffer. Copying the clock gates (T2) did not narrow the tree's
spread (94.9 ps against 101.2) and was dropped. With the input register
(T3) the receive data paths left the list. What remains:

- ``u_port0.stopped`` into the entry clock gates' enables (-89.2 ps), the
  new stop flag, whose path the placement has not yet brought together;
- ``so1_peer_up`` into the send credit count and its clock gates (-65.6
  ps), the pin-level clear of row 20;
- hold at FF on the link outputs of the south row's slices (-60.3 ps):
  their clock-to-output at FF is earlier against the mean register than
  the SS figure that sets the trunk's lead assumes.

Fix
===

T1 and T3 are committed. The three remaining classes are left to closure:
the stop flag and the credit clear as local placement and logic, the
output hold by a lead that holds at both corners or by delay on the
nets from the slice pins to the ports.
