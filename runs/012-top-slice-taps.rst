==============================================
Run 012: top slice clocks tapped from the tree
==============================================

The first pass took the placed top (die 487.30 by 544.32 um) through chain
stitching, the clock trees and timing repair at SS and FF, and was stopped
at global routing by the flow's closure floor. The slices were timed by
their placed views, which have an ideal clock.

Cause
=====

Each slice's clk_link pin was driven by a BUFx4 tapped from the clk_link
tree net that gave the lead closest to the slice's insertion delay (0 ps in
the placed view). The placed view lumps every slice flop into one clock
pin of 477.1 fF, so the first taps arrived 514 to 785 ps late. A BUFx24
and a ranking by estimated lead brought that to between 142 ps late and
124 ps early, which still missed hold at the slice inputs.

.. code-block:: text

   global route slow  setup WNS  -177.5 TNS  -13368.6  hold WNS  -212.3 TNS -210181.3 ps
   final global route slow  setup WNS  -104.2 TNS   -7841.6  hold WNS  -237.1 TNS -202834.4 ps

Most of the 2,200 hold misses at SS ended at slice input pins, fed straight
from the link ports over nets that are kept unbuffered. Three repair rounds
added 4,449 hold buffers each without a gain.

Fix
===

The routed slice views (slice insertion 403.0 ps at SS for a 20 ps slew,
clock pin 3.8 fF) show that no net of the register tree near the north
slices is early enough, so the slices get a clock trunk of their own
(run 013).

The following table gives the leads at the tree stage.

==========  ==============  ==============
Slice       BUFx4 tap       BUFx24 tap
==========  ==============  ==============
u_slice0    -775.2 ps       -82.1 ps
u_slice3    -530.5 ps       +31.6 ps
u_slice6    -551.3 ps       +123.5 ps
==========  ==============  ==============

Detailed routing was not run.
