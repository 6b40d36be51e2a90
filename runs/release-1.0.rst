===========
Release 1.0
===========

Release 1.0 is commit 3c8e3dc: the slice of run 024 and the top of run 025,
with the slice's design bench (the top bench) able to show 27 of the 30
drawn slice mutants. ``signoff run --release`` gave its verdict on both
levels in one checkout of that commit, as the following sections give.

Checkout and build
==================

A fresh clone was made with ``build/`` linked to an empty folder, and
``make release`` built both levels from it at commit 943c289 (synthesis to
GDS and the hand-off views, 8 threads, 03:28 to 03:57 UTC). The slice's and
the top's final DEF and netlist equal those of runs 024 and 025 byte for
byte. Commits 943c289 to 3c8e3dc change the benches, the interface
specification, records and the sign-off recipe, none of the layout's
inputs, so ``make release`` at 3c8e3dc, in the same checkout, found every
stage up to date by content and wrote the merged top GDS and the hand-off
views again. The checkout had no change against the commit but the views'
manifests, which name the commit that built them (943c289).

The first attempt
=================

At 943c289 the slice's release run failed only its mutants bar, as the
record of runs 024 and 025 had foreseen:

::

    FAIL  mutants      1 of 2 items passed, 1259 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL age_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The recipe then stopped before the top's run, because its loop ran under
the shell's ``-e`` and took the slice's exit status as an error (fixed in
commit 83191a3). The top's run was started by hand with the same command
line and stopped after 5 minutes when the top bench gained the check below.

A release counts the mutants that the design bench alone catches, and the
slice's design bench is the top bench, since the requirements take the
activity for power from the top-level testbench's sustained workload (a
full-rate workload run of the slice bench gave 57.9 to 59.7 mW against
65.7 mW, design review row 58). Of the survivors, 11 and 23 delay the
staging of a shard by two cycles when the crossbar reads pause once. The
interface specification (section 7.3) now gives the forwarding latency of
a shard on an empty egress, 18 cycles from its last rx beat, and limits the
reads' hold on the ingress write to one beat, and the top bench's
``reserve`` run checks both (review row 62).

The slice
=========

``signoff run signoff/age_slice.toml --release`` at 3c8e3dc (from ``make
release``), in 19 minutes:

::

    PASS  mutants      2 of 2 items passed, 824 s
            note: survivor 12 (all): rtl/slice/age_staging_bank.v:249: ...
            note: survivor 17 (all): rtl/slice/age_staging_bank.v:355: ...
            note: survivor 29 (all): rtl/slice/age_xb_write.v:40: ...
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=65.698 period_ns=0.9412 setup_slack_ns=0.033564 hold_slack_ns=0.011021 ...
    SIGNOFF PASS age_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The top
=======

``signoff run signoff/age_top.toml --release`` next, in 3 h 43 min (04:52 to
08:36 UTC), with the levels check reading the slice's release run:

::

    PASS  mutants      2 of 2 items passed, 854 s
    PASS  slack        36 of 36 items passed, 4686 s
    PASS  clocks       22 of 22 items passed, 12376 s
    PASS  ir           2 of 2 items passed, 12876 s
    PASS  routing      6 of 6 items passed, 13357 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=556.66 period_ns=0.9412 setup_slack_ns=0.013748 hold_slack_ns=0.005153 ...
    SIGNOFF PASS age_top: 31 passed; not applicable: frozen, antenna, faults

The top bench alone catches 27 of the top's 30 mutants and 19 of its 20
control mutants, and covers 99.37% of the lines and 99.1% of the branches.
IR drop is 1.54% on VDD and 1.38% on VSS. Every figure lies within 2% of
the record of runs 024 and 025 (``runs/signoff.csv``), so none was
recorded again. ``build/signoff/release.txt`` holds both closing lines.

Own checks
==========

``make release`` then ran the project's own checks in the same checkout.
Generated configuration, scan flush of every chain at both levels, the
four-state reset check, the targets script (8 of 8, IR drop over both
levels 2.10% on VDD and 1.95% on VSS) and the read latency (5 cycles)
passed. Flat timing had been run beside the top's sign-off, on the same
netlists and sign-off parasitics (``make -j 2 flat-timing
CHECK_OUT=build/checks_par``), and its sessions gave the following
verdicts:

::

    FLAT TIMING FAIL func slow
    FLAT TIMING PASS func fast
    FLAT TIMING PASS shift slow
    FLAT TIMING PASS shift fast

func SS misses setup by 8.6 ps into the slices, as on runs 024 and 025.
Within ``make release`` the flat timing sessions were stopped after the
top's verdict to save the 45 minutes that they repeat, so its own-check
summary reads ``own checks: 6 passed, 1 failed`` and ``SIGN-OFF FAIL``,
the failure being flat timing.

What the release leaves open
============================

Flat timing across the hierarchy, one of the project's own checks, misses
setup at func SS by 8.6 ps on ``link4_tx_ready`` into u_slice4's data
clock gate (record of runs 024 and 025, ``signoff/pending``). Run 026, on
the commits after the release, sets the slice clock lead to the slice's
bare insertion and stops hold repair from padding ends that meet their
margin; its flat timing passes (record of run 026), and its whole sign-off
has not been run.
