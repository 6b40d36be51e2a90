====================================================================
Run 026 (trials T28, T29): the slice clock lead and link hold repair
====================================================================

The top's clk_link trunk reaches each slice row's ``clk_link`` pins ahead of
the top's mean register arrival by the lead, which the tree stage sets at SS
with BUFx4 stages at the register tree's root and BUFx2 stages before each
row driver. Flat timing of runs 024 and 025 missed setup at func SS on
``link4_tx_ready`` (record of runs 024 and 025), and two trials with other
lead targets at SS (T26 at the bare insertion, T27 halfway) moved the miss
between the inputs and the outputs of the slices. Trials T28 and T29 rebuilt
the top from its tree stage on the slice of run 024, with the stages of
commits 993f279 (T28) and 29cfa38 (T29) at four threads, in 9 and 13
minutes. The tree stage of commit 9132dff, whose changes are in comments
only, rebuilt T29's tree-stage database unchanged, so its later stages
stood. Run 026 is T29 built by the committed stages of commit 166af5f with
``THREADS=8`` (``make LEVEL=age_slice gds views``, then ``make top-gds``):
the slice came out as run 024 and the top's DEF equals T29's byte for byte.

Cause
=====

Two things put delay on the slices' link paths that flat timing then
charged at SS.

The lead target at SS was the slice's insertion less 55 ps of OCV. Since
run 024 the slice's link budget carries that OCV itself (design
specification, section 5.2), so the cut counted it twice. The rows' leads
scale from SS to FF by 0.46 to 0.56, so on run 025 they came 23 to 51 ps
short of the slice's 191.0 ps at FF, and the top's hold repair put three
hold buffers before each north-row ``link_tx_ready`` pin and 3.5 on average
before each north-row ``link_rx_data`` bit.

The layout tool's hold repair also pads ends that already meet its margin,
down to no setup slack in the top's own view. The slices' link outputs leave
their registers with hundreds of ps of setup to spare, and the route stage
of T27 padded them: the hold repair of its first round found 14 ends that
missed hold and inserted 2,086 hold buffers. On T27's tree-stage layout, globally routed,
``link3_tx_data[144]`` held by 20.1 ps at FF, and the route stage put 12
hold buffers on it; the final view read its hold at FF at +199.7 ps and its
setup at SS at +3.8 ps, the top's worst. Flat timing reads the output ports
against another reference register than the top's view, so on T26 such a
path (``link2_tx_data[4]``, 11 buffers) missed by 1.6 ps. The hold buffers
that the trials left at the slices' link pins are given in the following
table, counted in the final netlists between each pin and its port, over
both slices of a row and with the most on one bit in parentheses.

=====================  ============  ============  ============  ============
Pins                   Run 025       T27           T28           T29
=====================  ============  ============  ============  ============
link_rx_data, row 3    1,791 (6)     1,762 (5)     711 (3)       698 (3)
link_rx_data, row 2    1,615 (5)     1,386 (4)     2 (1)         86 (1)
link_rx_data, row 1    736 (4)       950 (4)       0             0
link_rx_data, row 0    196 (2)       2 (1)         0             0
link_tx_ready          12 (3)        12 (2)        2 (1)         2 (1)
link_tx_data           10 (10)       1,019 (12)    0             0
all hold buffers       7,667         8,664         3,261         3,334
=====================  ============  ============  ============  ============

Rows are numbered from the south: row 0 holds u_slice3 and u_slice7, row 3
(north) u_slice0 and u_slice4.

Why the lead does not track both corners
========================================

The spine's repeated wire changes little between corners, and each row's pin
path holds a different share of it (the north row four repeater hops, the
south row one). The north row's lead therefore scales by 0.46 and the south
row's by 0.56, against 0.545 for the slice's insertion, and the rows' leads
at FF spread by about 30 ps whatever the stages at SS. The cells at hand
scale from SS to FF by 0.44 (a loaded HB1xp67) to 0.69 (CKINVDCx20) in their
Liberty views, so a mix of two stage kinds that set both corners of the
north row would add about 110 ps or more to the register tree's insertion,
with the OCV that goes with it. A BUFx2 in the trunk and a BUFx2 before a
link pin trade setup at SS for hold at FF at the same rate, so moving whole
stages between them does not widen the window of ``link_tx_ready`` either.

Fix
===

T28 sets the lead target at SS to the slice's bare insertion (as T26) and
runs every hold repair of the top (tree, route and ECO stages) with the
layout tool's option that keeps nothing in hand at ends that meet the
margin (``HOLD_TOOL_ARGS`` in the tool bindings). T29 adds two changes:

* A row's BUFx2 stages may be swapped to the LVT BUFx2, about 7 ps faster
  at SS and 2 ps at FF, so that each row's lead at SS comes within 6 ps of
  its target (the north row was 13 ps short).
* The ECO stage's hold aim is 7 ps instead of 4. Without padding the aim
  alone covers the 2.5 ps by which flat timing reads hold into the slices
  worse than the flow; with 4 ps, T28's north-row ``link_rx_data`` pins held
  by 1.1 ps in flat timing.

Leads
=====

The tree stage's leads per row are given in the following table, at SS
against the target and at FF against the slice's insertion of 191.0 ps
(``cts: slice row`` lines; T26 and T28 build the same trunk).

==========  =================  =================  =================  =================
Row         Run 025            T27                T28 (and T26)      T29
==========  =================  =================  =================  =================
target      301.3 to 302.1     325.0 to 325.4     350.6              350.6
0 (south)   303.0, 168.4 (7)   334.3, 184.6 (7)   343.2, 189.6 (8)   351.0, 192.1 (8)
1           310.6, 163.0 (4)   318.2, 167.3 (5)   350.3, 183.9 (5)   350.3, 183.9 (5)
2           294.4, 145.6 (2)   325.6, 161.8 (2)   357.7, 178.4 (2)   355.4, 173.5 (3)
3 (north)   304.4, 139.7 (0)   335.7, 155.9 (0)   337.4, 157.5 (1)   344.9, 159.9 (1)
root        7 stages           8 stages           9 stages           9 stages
==========  =================  =================  =================  =================

Leads are in ps at SS and at FF, with the row's BUFx2 stages in
parentheses. T29's rows 0, 2 and 3 have 1, 3 and 1 LVT stages.

Results
=======

The top's final stage on extracted wires and flat timing with the flow's
extraction of both levels (``make flat-timing-func-slow
flat-timing-func-fast`` on the trial's netlist and SPEF and run 024's
slice) are given in the following table.

===============================  =========  =========  =========  =========  =========
Figure                           Run 025    T26        T27        T28        T29
===============================  =========  =========  =========  =========  =========
top, setup at SS                 +11.1      +5.9       +3.8       +16.9      +10.2
top, hold at FF                  +4.5       +8.5       +8.9       +2.2       +5.5
flat SS, setup into slices       -12.9      +25.3      -2.2       +27.1      +23.9
flat SS, setup out of slices     +39.4      -1.6       +16.9      +42.8      +46.2
flat SS, hold                    +38.7      +23.0      +38.7      +9.5       +14.2
flat FF, hold into slices        +22.7      +8.8       +20.3      +1.1       +5.6
flat FF, hold out of slices      +31.8      +42.9      +34.7      +30.3      +26.2
flat func SS                     fail       fail       fail       pass       pass
flat func FF                     pass       pass       pass       pass       pass
===============================  =========  =========  =========  =========  =========

All figures are slacks in ps. Run 025's flat figures are those with the
flow's extraction, which read 4.3 ps worse into the slices than sign-off's
parasitics (-8.6 ps). The top's worst setup on T28 and T29 is
``link7_tx_ready`` into u_slice7 and its worst hold ``link0_tx_ready`` into
u_slice0; on T27 the worst setup was the padded ``link3_tx_data[144]``.
T29's cell area is 8,152.1 um2 in 63,890 cells, against 8,452.7 um2 in
67,934 cells on run 025.

On T29 both sessions pass, and the worst paths are the following:

.. code-block:: text

    func SS  setup  +23.9 ps  link7_tx_ready to u_slice7/u_egress.u_tx_data_gate.u_icg
    func SS  setup  +46.2 ps  u_slice6/u_staging_bank.read_valid to u_egress0.send_data_n[179]
    func FF  hold    +5.6 ps  link0_rx_data[76] to u_slice0/rx_data[76]
    func FF  hold   +26.2 ps  u_slice7/u_egress.tx_data[144] to link7_tx_data[144]

The binding ends at FF are the north row's inputs, whose lead is the
shortest at FF (159.9 ps), and at SS the south row's ``link_tx_ready``,
whose lead is the longest (351.0 ps). With the hold buffers gone from the
link outputs, the worst path out of the slices is a spine path.

Open points
===========

In flat timing on T28 the slice's registers are clocked on average 310.5 ps
after its ``clk_link`` pin at SS and 165.5 ps at FF. That is near the
midpoint of the earliest and latest clock tree paths of the slice's view
(303.0 and 164.2 ps at a 20 ps slew), while the lead targets the latest
(350.6 and 191.0 ps). The mean arrivals that this gives on T28 are listed in
the following table, in ps.

=============================  ================  ================
Registers                      SS                FF
=============================  ================  ================
top                            691.6             375.9
slices of rows 0 to 2          664.9 to 674.6    353.6 to 380.5
slices of row 3 (north)        700.9             409.3
all registers                  679.8             377.9
=============================  ================  ================

Flat timing takes as its reference the register nearest the mean of all,
which on T28 stands 11.8 ps ahead of the top's mean at SS. A target at the
mean would shorten every lead by about 40 ps at SS and 25 ps at FF, moving
the window of ``link_tx_ready`` towards hold at FF and adding hold buffers
on every row's ``link_rx_data``. It was not tried.

Sign-off checks on run 026
==========================

``signoff run signoff/age_top.toml --only parasitics,slack,electrical,clocks``
on run 026 (two cores, beside the release run) passed all four: parasitics,
slack (36 of 36 items), electrical and clocks (22 of 22 items; port skew at
most 12.7 ps at func SS against 47.1 ps, clock-pin slew at most 30.7 ps at
TT, mean clk_link arrival 689.1 ps at SS). The worst slacks of its timing
sessions are the following, in ps.

=========  ==========  ==========  ==========
Mode       Setup SS    Hold FF     Hold SS
=========  ==========  ==========  ==========
func       +13.1       +6.7        +26.8
shift      +216.6      +6.7        +26.8
=========  ==========  ==========  ==========

Run 025 read +13.7 ps setup and +5.2 ps hold in its whole run. Flat timing
with those parasitics and the slice's from its release run (``make
flat-timing-SESSION CHECK_OUT=build/checks_r026`` with the sign-off
netlists and SPEF) passes in every session:

==========  =========  =========  ============  ============  ============  ============
Session     setup      hold       setup into    hold into     setup out of  hold out of
                                  slices        slices        slices        slices
==========  =========  =========  ============  ============  ============  ============
func SS     +25.7 ps   +14.1 ps   +25.7 ps      +42.9 ps      +53.4 ps      +88.4 ps
func FF     +195.9 ps  +2.5 ps    +264.6 ps     +2.5 ps       +339.4 ps     +26.2 ps
shift SS    +381.1 ps  +32.3 ps   +8,809 ps     +68.2 ps      +8,840 ps     +134.1 ps
shift FF    +674.7 ps  +6.8 ps    +9,057 ps     +6.8 ps       +9,121 ps     +54.4 ps
==========  =========  =========  ============  ============  ============  ============

The worst hold at func FF is ``link0_rx_data[201]`` into u_slice0 (north
row), 2.5 ps, against 5.6 ps with the flow's extraction. The worst setup
at func SS, +25.7 ps, is shared by a path inside the top's register port
and the slices' ``link_tx_ready`` inputs.

Whole sign-off of run 026
=========================

A fresh clone of commit a43d692 (which adds the top's hand-off views of run
026 to commit 7beceb2) was made with ``build/`` linked to an empty folder.
``make signoff-build`` there (run by ``make release``, 08:59 to 09:16 UTC,
8 threads) rebuilt both levels: the slice's and the top's final DEF and
netlist equal those of runs 024 and 026 byte for byte, and every hand-off
view was built and checked. The release run itself stopped at once: the
sign-off command refuses ``--record`` together with ``--release``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of its own``), so the recipe's note on ``RELEASE_FLAGS`` was
corrected (commit fd214bc). In the same checkout, ``signoff run
signoff/age_slice.toml`` (19 minutes) and then ``signoff run
signoff/age_top.toml --record`` (09:36 to 13:22 UTC, 3 h 46 min) gave:

::

    SIGNOFF PASS age_slice: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  mutants      2 of 2 items passed, 584 s
    PASS  power        5 of 5 items passed, 2230 s
    PASS  lvs          7 of 7 items passed, 2831 s
    PASS  slack        36 of 36 items passed, 4588 s
    PASS  drc          3 of 3 items passed, 5994 s
    PASS  ir           2 of 2 items passed, 9716 s
    PASS  clocks       22 of 22 items passed, 12920 s
    PASS  routing      6 of 6 items passed, 13566 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7714 wire_length_um=1.682e+06 power_mw=555.72 period_ns=0.9412 setup_slack_ns=0.013116 hold_slack_ns=0.006677 ...
    SIGNOFF PASS age_top: 30 passed; not applicable: frozen, antenna, faults, record

The figures against run 025's whole run are the following.

=============================  ==============  ==============
Figure                         Run 025         Run 026
=============================  ==============  ==============
setup, func SS                 +13.7 ps        +13.1 ps
hold, FF                       +5.2 ps         +6.7 ps
cell area (sign-off)           8,014.6 um2     7,714.0 um2
wire length                    1.692 m         1.682 m
power, top workload at TT      556.7 mW        555.7 mW
IR drop, VDD                   1.54%           1.38%
IR drop, VSS                   1.38%           1.20%
clock skew, top                34.3 ps         34.4 ps
clock insertion, top (SS)      630.8 ps        689.1 ps
port skew, clk_link func SS    not recorded    12.7 ps (at most 47.1)
clock-pin slew, TT             not recorded    30.7 ps (at most 60)
mutants, top bench alone       27 of 30        27 of 30
coverage, lines and branches   99.37%, 99.1%   99.37%, 99.1%
=============================  ==============  ==============

The drop fell in the link strips, where run 025's worst points were, with
the hold buffers there (3,334 against 7,667 at the top). Insertion at SS
rose by the slice clock lead, which now reaches the slice's bare insertion.
The DRC deck reported 0 violations, the router and the routing check no
fault, LVS no open or short. The levels check read the slice's whole run
of the same checkout.

The targets script on both reports of that checkout (``make targets``):
8 of 8, with the drop over both levels at 1.94% on VDD (slice 0.563% plus
top 1.379%) and 1.77% on VSS (0.573% plus 1.201%), the top's skew 34.4 ps
and insertion 689.1 ps, the slice's 52.0 ps and 336.5 ps, and the
pass-through's 512 bits at 3 cycles edge to edge.

Flat timing in that checkout with the whole run's parasitics (``make -j 2
flat-timing CHECK_OUT=build/checks_par``, beside the top's run) passed in
every session with the figures of the table above: the top's SPEF files of
the whole run equal those of the partial run but for their date line. The
other own checks (generated configuration, scan flush of every chain at both
levels, the four-state reset check, read latency 5 cycles) were run on the
same netlists in the working build (``make own-checks`` with those five)
and passed.

Not checked
===========

Flat timing in the shift mode on T29, with the flow's extraction, also
passed: setup +381.1 ps and hold +32.1 ps at SS, hold +7.9 ps at FF (into
the slices) and setup +674.7 ps. The flat timing script was not changed.
No release run (``--release``) has been made on run 026: release 1.0 holds
run 025. Flat hold at func FF into u_slice0 is met by 2.5 ps, against 6.7 ps in the
top's own sign-off view and 5.6 ps flat with the flow's extraction: it is
met, and it is the design's thinnest margin.
