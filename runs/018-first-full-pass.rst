==============================================
Run 018: first full pass at both levels
==============================================

Run 018 is the first full pass on the RTL that is frozen with it: the top
taken to GDS on the committed stages (with the changes of run 017) and on
the views and GDS of the routed slice of run 007, whose RTL is this
commit's slice RTL, and the whole sign-off of both levels, in both modes,
one level at a time.

Top layout
==========

The global routes left no overflow. The detailed router stopped after
seven rounds with 249 violations, against 422 in run 014, almost all on
M5 in the spine:

.. code-block:: text

   Violations left: 86 Lef58EolKeepOut on M5, 84 Short on M5, 41 Metal Spacing on M5,
   6 Lef58EolKeepOut on M3, 4 Short on M7, 3 Lef58SpacingEndOfLine on M3,
   3 Lef58SpacingEndOfLine on M5, 3 Short on M6.

The shorts stop the stage's own extraction, so the stage's figures below
are placement estimates; the sign-off run extracts for itself.

==========  ======  ==========  ===========  ==========  ==========
Clock       Corner  Setup WNS   Setup TNS    Hold WNS    Hold TNS
==========  ======  ==========  ===========  ==========  ==========
clk_link    SS      -50.0 ps    -209.4 ps    +8.0 ps     0
clk_link    FF      +178.9 ps   0            -17.3 ps    -1,717 ps
clk_ft      SS      +166.4 ps   0            +44.3 ps    0
clk_ft      FF      +362.3 ps   0            +12.8 ps    0
clk_fab     SS      +295.3 ps   0            +36.7 ps    0
clk_fab     FF      +626.1 ps   0            +15.4 ps    0
==========  ======  ==========  ===========  ==========  ==========

The worst setup paths run from the crossbar's south ingress stage into
the slices' write-data pins (-50.0 ps into u_slice6), and the pin-level
credit clear of the scale-out ports (-10.0 ps). Hold misses at FF are the
link inputs into the slices of row 0 (-17.3 ps). The top holds 61,604
cells (29,467 buffers, 10,857 flops, 7,864 taps) in 8,234.6 um2, against
67,021 and 8,611.0 um2 in run 014: the receive input register removed the
hold chains on the scale-out data.

Sign-off
========

The sign-off runs' lines and figures are given in the sections below,
from ``build/signoff/age_slice.log`` and ``build/signoff/age_top.log``.

Slice (the layout of run 007, run again on this commit):

.. code-block:: text

   SIGNOFF OPEN age_slice (not signed off): 21 passed; open: mutants, routing, drc,
   lvs, parasitics, electrical, record; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults
   figures: setup_slack_ns=0.035991 hold_slack_ns=0.001191 ir_drop_pct=0.58
   clock_latency_ns=0.367 clock_skew_ns=0.064 cell_area_um2=5830.8

Every open item is a row of ``signoff/pending``, as after run 007.
