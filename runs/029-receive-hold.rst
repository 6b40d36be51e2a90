=============================================
Run 029: hold aim at the slices' receive pins
=============================================

Flat timing of slice run 027 and top run 028 missed hold at func FF by
3.2 ps on five ``link_rx_data`` bits into the north-row slices (record of
runs 027 and 028). The slice's timing view gives each input pin one hold
check against the clock at the pin and leaves out the OCV on the slice's
own clock path to the capturing register, 191.7 ps late at FF on run 027.
The receive pins reach their first register with little logic, so flat
timing read their hold 10.4 ps worse than the top's view, and the top's
hold aim of 7 ps did not cover it.

Fix
===

The top's ECO stage (``flow/top/eco.tcl``, commit 22a4635) keeps the hold
aim of 7 ps for every end and then repairs hold again at the 2,064 link
receive pins of the slices (``link_rx_data``, ``link_rx_valid`` and
``link_rx_last``) with an aim of 17 ps. Every other end short of that aim
is left out of the second repair by a hold false path, which is taken off
right after; the stage writes the constraints before and after and stops
if they differ. Trial T30 had raised the aim to 14 ps at every end, which
also padded ``link0_tx_ready`` and left its setup at func SS 0.003 ps at
sign-off. The receive pins' setup at func SS has over 168 ps in flat
timing of run 028, so their padding costs no setup that binds.

Run 029 is the ECO and final stages again on the route of run 028 at
``THREADS=8`` (``make top-gds THREADS=8``, 6 min 38 s). The slice is run 027,
unchanged. The ECO stage's log:

::

    eco: 389 receive pins and 177 other ends below the receive aim of 17.0 ps
    [INFO RSZ-0046] Found 389 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 403 hold buffers.
    eco: 1130 nets with new pins or on new, resized or moved cells are routed again
    after repair slow  setup WNS     9.2 TNS       0.0  hold WNS    21.9 TNS       0.0 ps
    after repair fast  setup WNS   226.0 TNS       0.0  hold WNS     7.2 TNS       0.0 ps

The router closed with no violation. The hand-off views name run 029;
the abstract's pins and the constraints' clock arrivals are those of run
028.

Flat timing
===========

Flat timing with the parasitics of run 029's sign-off run
(``make -j 3 flat-timing CHECK_OUT=build/checks029``, 46 min) passed every
session:

==========  =========  =========  ============  ============  ============  ============
Session     setup      hold       setup into    hold into     setup out of  hold out of
                                  slices        slices        slices        slices
==========  =========  =========  ============  ============  ============  ============
func SS     +19.4 ps   +19.5 ps   +19.4 ps      +43.1 ps      +69.8 ps      +97.9 ps
func FF     +221.6 ps  +5.7 ps    +272.1 ps     +5.7 ps       +360.0 ps     +25.9 ps
shift SS    +495.2 ps  +25.1 ps   +8,803 ps     +61.4 ps      +8,857 ps     +105.1 ps
shift FF    +717.8 ps  +7.5 ps    +9,061 ps     +8.5 ps       +9,145 ps     +35.6 ps
==========  =========  =========  ============  ============  ============  ============

The thinnest hold is now ``link4_rx_data[153]`` into u_slice4 (+5.7 ps),
then ``link0_rx_data[228]`` into u_slice0 (+6.4 ps). ``link_tx_ready``
keeps the setup of run 028 (+19.4 ps into u_slice4's data clock gate).

Sign-off
========

``signoff run signoff/age_top.toml --record`` on run 029, with slice run
027's whole run beside it for the levels check (01:18 to 05:14 UTC, 3 h
56 min):

::

    PASS  mutants      2 of 2 items passed, 965 s
    PASS  lvs          7 of 7 items passed, 2014 s
    PASS  drc          3 of 3 items passed, 5136 s
    PASS  slack        36 of 36 items passed, 5542 s
    PASS  ir           2 of 2 items passed, 9762 s
    PASS  clocks       22 of 22 items passed, 13404 s
    PASS  routing      6 of 6 items passed, 14115 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS age_top: 30 passed; not applicable: frozen, antenna, faults, record

The figures against run 028's whole run are the following.

=============================  ==============  ==============
Figure                         Run 028         Run 029
=============================  ==============  ==============
setup, func SS                 +8.9 ps         +8.9 ps
hold, FF                       +7.2 ps         +7.2 ps
cell area (sign-off)           7,744.3 um2     7,778.7 um2
cell area (flow)               8,182.4 um2     8,216.8 um2
wire length                    1.698 m         1.699 m
power, top workload at TT      558.5 mW        558.7 mW
IR drop, VDD                   1.44%           1.50%
IR drop, VSS                   1.25%           1.33%
clock skew, top                44.1 ps         44.1 ps
clock insertion, top (SS)      705.3 ps        705.3 ps
mutants, top bench             26 of 30        28 of 30
coverage, lines and branches   99.69%, 99.33%  99.69%, 99.33%
=============================  ==============  ==============

The targets script on both whole runs' reports (``make targets
CHECK_OUT=build/checks029``): 7 of 8. The slice's utilization fails
(51.47%, slice run 027); the drop over both levels is 2.10% on VDD and
1.92% on VSS. The scan flush of every top chain passed on run 029's
netlist. A clean checkout of commit f892a15 with an empty build folder
rebuilt both layouts with ``make signoff-build`` in 17 minutes, the DEF,
netlist and GDS of runs 027 and 029 byte for byte. The hand-off copy of
the top's SPEF differed only in the extractor's date, which the copy now
leaves empty (commit 4a4c56f).

Mutants
=======

The whole run kills 28 of the top's 30 drawn mutants and 19 of its 20
control mutants. Top 14 and 17, the survivors of run 028 in the drop
logic, are killed by the ``port_drop`` cases that followed that run. Top 2
and 102 survive as on run 028 (record of runs 027 and 028).

Top 26 (``intra_done & ~dq_intra_valid[j]`` stuck at 1 in ``slice_idle[j]``
of ``age_phase_seq``) was read again, with a hand-made copy of the RTL for
each slice index alone. It could end an operation early only in a cycle
in which slice j has just presented its last intra-node descriptor while
every other slice is idle, every scoreboard entry was free in the cycle
before (``entries_empty`` is registered) and the send pipeline is drained.
Slice j presents that descriptor when the entry of the block four before
it is freed. A block that is not sent is freed when it is picked, and a
slice's staging reports come in descriptor order, so that entry cannot be
the last one freed. A sent block is freed two cycles after its send, while
``sends_drained`` stays low for the eight cycles of ``SENT_DELAY``. So the
mutant is equivalent by reading, with a margin of about six cycles. The
closest case that the bench can drive (one port's peer not draining while
slice j's fifth block waits on its first) reached the condition with
``sends_drained`` still low, and passed on all eight copies and on the
original RTL. It was run as a scratch case and is not in the testbench.

The bench polls STATUS every 24 clk_fab cycles, about 51 link cycles, so a
DONE that came early by less than one poll would pass unnoticed. This
weakness is listed in the README; it does not bear on mutant 26.

Not checked
===========

* The release bars were not run on runs 027 and 029.
* Flat timing was run with the layout tool as a trial on T30 only; it
  reads output budgets against a reference pin differently from sign-off,
  so the check stays in OpenSTA (tools/README.rst).
* The slice's outline was not taken again for the 0.02% utilization miss.
