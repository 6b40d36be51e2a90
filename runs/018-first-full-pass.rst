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

Flat timing
===========

``make flat-timing`` linked both levels' final netlists, read each slice
copy's parasitics with -path and the top's own, and timed each mode at
the slow and fast corners (all figures in ps):

========================  =========  =========  ==========  ==========
Figure                    func SS    func FF    shift SS    shift FF
========================  =========  =========  ==========  ==========
setup, worst              -31.2      +173.7     +255.5      +618.1
hold, worst               -66.7      -76.7      -28.0       -33.7
setup into the slices     +29.5      +262.5     +8,845.2    +9,062.8
hold into the slices      -66.7      -76.7      -28.0       -33.7
setup out of the slices   +15.4      +351.4     +8,802.5    +9,150.7
hold out of the slices    +107.0     +21.7      +165.1      +80.4
========================  =========  =========  ==========  ==========

Every hold miss lies on paths into the slices, the link inputs first.
The trunk leads each slice's clock pin by the slice's insertion at SS
(403 ps), which is more than the slice needs at the other corners, and
the top adds no hold delay on the nets from a link port to its slice pin.

Diagnosis and what closure will do next
=======================================

- Top hold into the slices (sign-off -47.6 ps at FF, flat -76.7 ps): set
  the trunk's lead from the slice's views at both corners, and give the
  link inputs delay cells at the top where the lead cannot serve both.
- Top setup (sign-off -15.0 ps on 7 endpoints): the receive stop flag and
  the pin-level credit clear into clock-gate enables; local placement
  first.
- Port buffers and missing parasitics at the link ports: the link pins of
  the slices abut the die edge by design; a buffer per link bit at the top
  or a port buffer inside the slice is to be chosen.
- Router faults: 249 at the top, mostly M5 in the spine; 1,194 markers in
  the slice at its centre pin edges.
- The slice's write lanes into the far banks (run 016): a register stage
  in the lanes.

Top sign-off
============

The top's whole run, in both modes, judged 26 checks in 3 h 27 min (3 do
not apply), of which two timing audits took an hour each; its routing
check was then stopped unfinished for the session's time, and levels,
goals, faults and record were not reached. Lines as printed:

.. code-block:: text

   PASS: lock size design equiv bench rtl coverage gatesim mutants grid placement
         macros power corners exceptions constrained sdc
   FAIL  structure    7 of 8   (pending row for the unread inputs no longer needed)
   FAIL  crossings    8 of 10  (16 scan-input crossings unlisted; stale pending row)
   FAIL  lvs          6 of 7   9 shorts
   FAIL  parasitics   0 of 3   4,144 abutted link-port nets without wire
   FAIL  electrical  10 of 13  29 slew pins at the slices' link outputs; 4,188 ports
                               without a buffer
   FAIL  slack       29 of 36  setup/func/SS -15.0 ps (7 endpoints); hold/func/FF
                               -47.6 ps (566 endpoints, link inputs into the slices)
   FAIL  drc          3 of 12  191 markers at the router faults
   FAIL  clocks      19 of 22  port skew 47.6 ps (13 registers); clock slew 92.7 ps at
                               TT behind the receive-entry clock gates
   FAIL  ir           0 of 2   VDD 4.25 %, VSS 4.58 % (at most 1.8 %)

The stale pending rows were removed and the scan-input crossings listed
as static after the run; neither change is judged yet. Every other
failure is a row of ``signoff/pending``.

Top sign-off, second whole run
==============================

The top's whole run was started again on the same layout, with the
mended crossing entry and pending rows, as the only sign-off on the
machine at first. It judged 22 checks in 3 h 5 min (3 do not apply):

.. code-block:: text

   PASS: lock size design structure bench coverage equiv rtl gatesim mutants
         placement power grid corners macros
   FAIL  crossings   10 of 11  a pending row that no longer fails (removed after)
   OPEN  lvs          6 of 7   9 shorts
   OPEN  parasitics   0 of 3   4,144 link-port nets without wire
   OPEN  electrical  10 of 13  29 slew pins, 4,188 ports without a buffer
   OPEN  slack       29 of 36  setup -15.0 ps (func SS); hold -47.6 ps (FF)
   OPEN  drc          3 of 12  191 markers
   OPEN  ir           0 of 2   VDD 4.25 %, VSS 4.58 %

Structure and the scan-input crossings now pass. The run's own process was
then stopped by the machine's memory guard (13 GB, with sign-off checks
of run 019 and flat timing running beside it), before clocks, exceptions,
constrained, sdc, routing, levels, goals, faults and record. Together with
the first attempt, every check has been judged on run 018's layout except
routing, levels, goals, faults and record, and the top has no verdict
line. A whole run needs the machine to itself.
