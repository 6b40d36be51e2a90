=================================================
Run 014: top routed for a first sign-off reading
=================================================

The layout of run 013 was routed although the top's own paths missed the
closure floor, so that the whole sign-off could read a routed top with the
slices merged in. The register tree and the slice trunk are those of
run 013.

Routing
=======

Global routing left no overflow. The detailed router stopped after 22
iterations with 422 markers, most of them on M5 and M4 in the spine.

.. code-block:: text

   Violations left: 95 Lef58EolKeepOut on M5, 87 Short on M5, 58 Lef58EolKeepOut on M4,
   42 Metal Spacing on M5, 39 Lef58EolKeepOut on M3, 29 Lef58SpacingEndOfLine on M4,
   28 Min Area on M4, 7 Short on M3.

The shorts stop the stage's own extraction, so the final figures below are
placement estimates. Every instance and net name must differ for the
netlist reader of sign-off: the tree stage had named the trunk's nets after
their drivers, so 29 nets of the final database were renamed with the
suffix _net, which the tree stage now gives them.

The following table gives the final figures by clock.

==========  ======  ==========  ===========  ==========  ==========
Clock       Corner  Setup WNS   Setup TNS    Hold WNS    Hold TNS
==========  ======  ==========  ===========  ==========  ==========
clk_link    SS      -326.1 ps   -93,636 ps   +6.3 ps     0
clk_link    FF      +12.8 ps    0            -22.1 ps    -1,794 ps
clk_ft      SS      +155.0 ps   0            +48.0 ps    0
clk_ft      FF      +321.3 ps   0            +15.0 ps    0
clk_fab     SS      +426.4 ps   0            +32.4 ps    0
clk_fab     FF      +681.7 ps   0            +12.3 ps    0
==========  ======  ==========  ===========  ==========  ==========

The top holds 67,021 cells (36,044 buffers, 10,339 scan flops, 7,864 taps)
in 8,611.0 um2, and 1,714,118 fill cells. Repair added 15,767 hold buffers
over the tree and routing stages.

Sign-off
========

The whole run was stopped after 23 minutes, in drc, because it could not
end in the time left. Until then lock, size, design, bench, equiv,
coverage, rtl, gatesim, mutants, placement and grid passed, and structure
failed on 10 unread register-port inputs. A run of crossings, slack,
electrical and clocks then passed 7 of 8 crossing items and was stopped in
timing after 20 minutes, with the parasitics extracted (66,690 nets).

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 231 s
         fail synchroniser/ahb_hresetn: ahb_hresetn to u_ahb.ack_seen: stage 1 of 2
         (u_ahb.ack_seen) must feed one flip-flop of its own clock and nothing else

The drc, lvs, routing, power, ir, parasitics, slack, clocks, electrical and
levels checks were not judged.
