==================================================================
Runs 027 and 028: scale-out port events and the register handshake
==================================================================

Four defects in the scale-out ports and the register port were mended in
the RTL (commits 5fbe88c and 7a0471f), and both levels were laid out again
by the committed stages with ``THREADS=8``: slice run 027 from the sources
of commit 5fbe88c (``make final gds views LEVEL=age_slice``) and top run 028
from those of commit f1fdefa (``make top-gds``). The stage scripts are those
of runs 024 and 026. No ECO or metal change was made, so no patch or script
of one is left in the tree.

Defects and fixes
=================

A port event while no operation ran (``peer_up`` falling, or a framing
error) that met a shard being written into a slice raised the writer's
``cut``, and the sequencer turned it into the 4-cycle flush of an abort:
every slice dropped its queues, segments and egress, every write token was
restored and both ports were stopped. The other port's waiting shards and a
finished operation's forwards on link egress were lost, and an operation
waiting for those shards hung. The slice had no means of dropping one
port's reserved segment. Now the writer keeps, for each port, the slices
given to the port's current block and, when the port drops, sends them a
drop on the ingress chain one cycle behind the port's last beat; each slice
empties that port's segment (new input ``cfg_drop``), restarts its write
position for that port and returns the token on ``xb_wr_free``. The idle
flush is gone. A framing error now stops its port until ``peer_up`` falls,
so the port's shard count starts again with the peer's next block.

After an abort the port's stop was set from the level of the flush and
cleared only while the peer was down. With ``peer_up`` low for 4 cycles the
peer came back one cycle before the flush ended, so the flush stopped the
port after one credit had left, and the peer waited for ever. The stop is
now set in the flush's first cycle only, every fall of ``peer_up`` clears
it, and no credit leaves in the cycle in which a stop begins.

FAB_STATUS.OP_CUT was set in every cycle in which the last BUSY seen was 1
and the link was not usable, over a write of 1. It is now set once, when
the link stops being usable, and a FAB_STATUS read in the data phase of the
clearing write already sees the bit cleared.

``req_index``, ``req_write``, ``req_wdata`` and the link side's read data
were cleared by the reset of their own domain while the other domain could
still take them. They are now cleared by neither reset, so the crossing
waivers and the reason of the functional constraints' max delays hold under
either reset (interface specification, section 7.6).

The testbench runs that show each defect (``port_drop``, ``short_down``,
``op_cut``, ``handshake_hold``, and the slice bench's ``port_drop``) fail on
commit de81bbb and pass on the mended RTL; ``make bench`` passes 28 runs.
The ``port_rate`` run measures the scale-out ports' rate, which misses
requirement 1 (``signoff/pending``).

Slice run 027
=============

``signoff run signoff/age_slice.toml --record`` on run 027 (19 min 58 s):

::

    PASS  slack        36 of 36 items passed, 249 s
    PASS  routing      6 of 6 items passed, 713 s
    PASS  drc          3 of 3 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  ir           2 of 2 items passed, 1121 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS age_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures against run 024's whole run are the following.

=============================  ==============  ==============
Figure                         Run 024         Run 027
=============================  ==============  ==============
setup, func SS                 +33.6 ps        +51.0 ps
hold, FF                       +11.0 ps        +11.3 ps
cell area (sign-off)           5,429.9 um2     5,383.2 um2
cell area (flow)               5,527.6 um2     5,480.9 um2
utilization (targets script)   51.91%          51.47%
synthesized cells              24,489          24,713
wire length                    0.571 m         0.567 m
power, top workload at TT      65.7 mW         66.0 mW
IR drop                        0.56%           0.61%
mutants, top bench alone       27 of 30        29 of 30
coverage, lines and branches   100%, 100%      100%, 100%
=============================  ==============  ==============

Synthesis mapped the changed slice differently, and the route stage put
4,316 hold buffers where run 024 had 5,109 (run 024 rebuilt by the
committed stages at commit de81bbb for the count). The cell area fell by
47 um2, and the routed utilization came 0.02% below the lower bound of
52% +/- 0.51% that the targets script allows for the 111-step outline. The
outline, fixed at RTL freeze, was kept, and the miss is listed in
``signoff/pending``.

Top run 028
===========

The top's final stage on extracted wires read setup +9.2 ps at SS and hold
+7.2 ps at FF (run 026: +10.2 ps and +5.5 ps), with a cell area of
8,182.4 um2 and no router violation. A clean checkout of commit 664b823
with an empty build folder rebuilt both layouts with ``make signoff-build``
in 21 minutes, the DEF, netlist and GDS of runs 027 and 028 byte for byte,
and built and checked every hand-off view.

``signoff run signoff/age_top.toml --record`` on run 028, after the
slice's whole run (19:53 to 00:03 UTC, 4 h 10 min):

::

    PASS  mutants      2 of 2 items passed, 1111 s
    PASS  lvs          7 of 7 items passed, 3844 s
    PASS  slack        36 of 36 items passed, 4739 s
    PASS  drc          3 of 3 items passed, 7480 s
    PASS  clocks       22 of 22 items passed, 13181 s
    PASS  ir           2 of 2 items passed, 14308 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=24208 ... cell_area_um2=7744.3 wire_length_um=1.6978e+06 power_mw=558.54 period_ns=0.9412 setup_slack_ns=0.008901 hold_slack_ns=0.007201 ...
    SIGNOFF PASS age_top: 30 passed; not applicable: frozen, antenna, faults, record

The figures against run 026's whole run are the following.

=============================  ==============  ==============
Figure                         Run 026         Run 028
=============================  ==============  ==============
setup, func SS                 +13.1 ps        +8.9 ps
hold, FF                       +6.7 ps         +7.2 ps
cell area (sign-off)           7,714.0 um2     7,744.3 um2
synthesized cells              24,039          24,208
wire length                    1.682 m         1.698 m
power, top workload at TT      555.7 mW        558.5 mW
IR drop, VDD                   1.38%           1.44%
IR drop, VSS                   1.20%           1.25%
clock skew, top                34.4 ps         44.1 ps
clock insertion, top (SS)      689.1 ps        705.3 ps
mutants, top bench             27 of 30        26 of 30
coverage, lines and branches   99.37%, 99.1%   99.69%, 99.33%
=============================  ==============  ==============

The targets script on both whole runs' reports (``make targets
CHECK_OUT=build/checks_par``): 7 of 8. The slice's utilization fails
(51.47%); the drop over both levels is 2.05% on VDD and 1.85% on VSS, the
top's skew 44.1 ps and insertion 705.3 ps, the slice's 43.5 ps and
343.2 ps. Scan flush of every chain at both levels, the four-state reset
check, the generated configuration and read latency (5 cycles) passed on
the same netlists.

Flat timing
===========

Flat timing with the parasitics of the sign-off runs of runs 027 and 028
(``make -j 2 flat-timing CHECK_OUT=build/checks_par``) missed hold at func
FF:

==========  =========  =========  ============  ============  ============  ============
Session     setup      hold       setup into    hold into     setup out of  hold out of
                                  slices        slices        slices        slices
==========  =========  =========  ============  ============  ============  ============
func SS     +19.4 ps   +19.5 ps   +19.4 ps      +34.0 ps      +69.8 ps      +97.9 ps
func FF     +221.6 ps  -3.2 ps    +272.1 ps     -3.2 ps       +360.0 ps     +25.9 ps
shift SS    +495.2 ps  +25.1 ps   +8,803 ps     +61.4 ps      +8,857 ps     +105.1 ps
shift FF    +717.8 ps  +7.5 ps    +9,061 ps     +8.5 ps       +9,145 ps     +35.6 ps
==========  =========  =========  ============  ============  ============  ============

Five ``link_rx_data`` bits into the north-row slices miss, the worst
``link4_rx_data[170]`` into u_slice4 (-3.2 ps) and ``link0_rx_data[170]``
into u_slice0 (-3.1 ps):

::

    0.0    0.0   clock clk_link (rise edge)
    ...
    1.4  366.0 ^ u_slice5/u_egress.u_buffer.u_even_lane.entry[0].value[184]$_DFF_P_/CLK
    0.0  366.0 v input external delay
   19.1  385.9 v port_buffer18292/Y (BUFx2_ASAP7_75t_R)
   50.3  436.1 v u_slice4/hold7878/Y (BUFx4_ASAP7_75t_R)
   ...
         470.5   data arrival time
   16.0  246.5 ^ slice_clock_row3/Y (BUFx12f_ASAP7_75t_R)
   ...
   17.3  389.9 ^ u_slice4/u_rx_data_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
   ...
    0.4  461.1 ^ u_slice4/rx_data[170]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         473.6   data required time
         -3.2   slack (VIOLATED)

The slice's clock insertion grew with run 027's tree (301.9 to 354.0 ps at
SS and 165.4 to 191.7 ps at FF, against 274.4 to 322.2 ps and 152.6 to
176.6 ps on run 024, from the hand-off constraints). The top's lead follows
it at SS, and at FF the north row's lead falls short of it by more than on
run 026. The ``rx_data`` registers sit behind the slice's receive clock
gate, 215 ps from the slice's clock pin at FF, and flat timing puts 5% OCV
on that path, which the slice's timing view, and so the top's ECO stage,
leaves out. The top's hold aim of 7 ps covered the 2.5 ps gap of run 026
but not this one. The miss is listed in ``signoff/pending``.

Trial T30: hold aim 14 ps
-------------------------

T30 is run 028 with the ECO stage's hold aim raised from 7 to 14 ps, which
covers 5% of the slice's deepest capture clock path at FF (about 11 ps)
and the 2.5 ps of run 026. It was rebuilt from the ECO stage at 8 threads
in a separate build folder and timed flat with the flow's extraction of
the top and the sign-off parasitics of slice run 027:

=============================  ==============  ==============
Figure                         Run 028         T30
=============================  ==============  ==============
top, setup at SS (flow)        +9.2 ps         +0.3 ps
top, hold at FF (flow)         +7.2 ps         +13.1 ps
cell area (flow)               8,182.4 um2     8,213.1 um2
flat func SS, setup            +19.4 ps (1)    +10.9 ps (2)
flat func FF, hold             -3.2 ps (1)     +2.3 ps (2)
=============================  ==============  ==============

(1) with sign-off's parasitics of the top. (2) with the flow's extraction
of the top, and the same figures again with the parasitics of T30's
sign-off slack check below (``make -j 2 flat-timing-func-slow
flat-timing-func-fast`` with that run's netlist and SPEF); the worst hold
is then ``link0_rx_data[245]`` into u_slice0, +2.3 ps.

T30 passes flat timing in the functional mode, at the cost of the top's
own setup margin: ``link0_tx_ready`` into u_slice0 fell from +9.7 to
+0.3 ps in the flow's view, because the hold repair now delays the
``tx_ready`` inputs, whose window between setup at SS and hold at FF is the
narrowest of the slice's pins (record of run 026). Sign-off's slack check
alone on T30 (``--only parasitics,slack`` with an output folder of its own)
read setup +0.003 ps at func SS and hold +13.9 ps at FF: met, with no
margin left. T30 has no whole sign-off run. It is the candidate for the
next top run, to be signed off whole with flat timing on sign-off's
parasitics.

Mutants
=======

The whole runs left mutants alive in the new drop logic of the top: port
1's slice set in the writer never filling (14 of the top's draw) and port
1's drop never reaching slice 7 (17), because the testbench cut only port
0's blocks. ``port_drop`` now also cuts port 1's blocks while port 0's
block waits in the slices, and cuts each port's block during shard 7; the
slice bench's ``flush_priority`` run flushes while a crossbar write waits
behind reads. These kill 14, 17 and the slice's 91, each seen on the
sign-off's own mutated netlist and on a hand-made copy of the RTL.
With these cases, ``signoff run --only bench,coverage,mutants`` with an
output folder of its own gave the top 28 of 30 (19 of 20 in control
logic; 99.69% of lines and 99.33% of branches covered) and the slice 29 of
30 (18 of 20; 100% and 100%). The whole runs above used the bench before
these cases.

The other survivors were read and not killed:

* Top 26 (``slice_idle`` without its intra-node term) cannot end an
  operation early: the scoreboard's empty flag and the send pipeline cover
  every way that the term changes, which wants a proof, not a test.
* Top 2 (slice 1's ingress skid without its reset) shows only from a
  random power-up state, which the bench does not choose; every reset of
  more than 3 cycles drains that skid.
* Top 102 (a bank enable stuck at 1) and slice 12 (``ingress_banks0[2]``
  stuck at 1) and 107 (``!settled`` stuck at 1) change nothing that a
  register samples, so they are taken as equivalent by reading.
* Slice 103 (``end_written`` inverted) changes ``sb_stage_*`` only between
  its pulses, where the interface specification gives the pins no value.

Not checked
===========

* T30 has no whole sign-off run, and flat timing on it covered the
  functional mode only.
* The release bars were not run on runs 027 and 028.
* The slice's outline was not taken again for the 0.02% utilization miss.
