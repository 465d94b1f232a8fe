.. ===========================================================================
.. p8_slice_clock_rules.rst : slice clock routing rules, runs P8 and P9
.. ===========================================================================

==================================================
P8 and P9: slice clock routing rules
==================================================

P8 and P9 start from the placement of P6 and P7, which the flow rebuilt
byte for byte from synthesis in P9, and change only the routing rules of
the clock nets. Both ran on eight threads.

Cause
-----

In P7 the detailed router ran about 15 minutes a round and stood at 244
markers after 14 rounds. Of its 588 markers after six rounds, about 400 lay
between x = 40 and 60 um and y = 40 and 70 um, among the liveness word
registers and their read multiplexers, and the nets most often named were
the word gates' clock nets (``clknet_0_u_live.g_word[23].u_gate.gclk`` 25
times). The tree builder had put its double-spacing rule on the root net
of every gated branch, 68 nets below the clock gates in all.

P8: rule only ahead of the gates
--------------------------------

P8 took the rule off the 68 nets below the gates and kept it on the trunk
and the SRAM branch (``flow/cts.tcl``). The tree stage's figures were
unchanged. The detailed route then went several times faster::

   P7   round 0  15,539 markers  10 min    round 1 to 3  about 16 min each
   P8   round 0  10,921 markers   4 min    rounds 4 to 24  under 2 min each
   P8   router markers 31    detailed route 2,578 s

The clock did not survive it. On extracted wires the liveness words' gates
came up to 564 ps (P7 411 ps), and hold missed by 196 ps on their scan
inputs. The cause is one net ahead of the gates, ``clknet_1_1__leaf_clk``,
which drives four gate-tree buffers across the slice over about 400 um of
single-width wire in both runs. P7's route put ``clkbuf_leaf_1_clk`` near
the driver, P8's at the far end::

   P7   clkbuf_leaf_1_clk/A   slew 111.9   wire  27.2 ps
   P8   clkbuf_leaf_1_clk/A   slew 440.9   wire 146.2 ps

The ECO stage on P8 started from -435.8 ps setup and -196.1 ps hold and was
stopped in its setup repair. P8 is not carried further.

P9: double width on the long trunk nets
---------------------------------------

P9 gives every trunk net whose pins span more than 60 um double width and
double spacing (seven nets), which halves the resistance of the gate
tree's long nets. The global route was cut from 50 to 20 overflow rounds,
because in P8 it restarted its rounds three times after taking the rule
off an SRAM feed and spent 25 minutes for 60 overflow.

.. table:: Global route of the same placement (``6_1_grt.log``, ``6_1_grt_clock.rpt``)

   ==============================  ==========  ==========  ==========
   Item                            P7          P8          P9
   ==============================  ==========  ==========  ==========
   Overflow                        41          60          47
   Setup before repair             -309.4 ps   -483.9 ps   -166.8 ps
   Hold before repair              -110.1 ps   -195.1 ps   -26.6 ps
   Registers, slow, estimate       not kept    275-578 ps  272-350 ps
   Global route                    20 min      25 min      10 min
   ==============================  ==========  ==========  ==========

The detailed route of P9 took 53 minutes (24 rounds, 40 markers), and the
ECO stage then ran to its end for the first time::

   [INFO FLW-0050] eco: worst setup -116.1 ps, worst hold -40.8 ps on extracted wires
   [INFO FLW-0051] eco: 574 cells added, worst setup -52.2 ps, worst hold 15.1 ps after repair
   [INFO FLW-0053] eco: 1353 nets changed by the repair, wires of 13804 nets removed
   router markers     112        eco     3533 s

Its -52.2 ps is at a clock gate's scan enable pin, which the repair times
with ``scan_en`` free. An ECO on the P7 database that kept the untouched
nets' wires gave 365,513 markers at 30% of its first round and was
stopped, so the stage removes every wire and routes again from the guides.
The final stage, GDS and the views (one corner a session) ran by hand from
``6_3_eco.odb`` with the committed scripts, because the engine's changes
to ``flow/global_route.tcl`` and ``flow/corners.tcl`` since then change
nothing for a slice. The routed abstract is identical to P7's.

Sign-off
--------

``signoff run signoff/nhe_slice.toml -D build=build/slice_p9 --record``
passed 20 checks. Setup and hold are met at every corner and mode, but the
run ended SIGNOFF FAIL because the pending row for slack no longer failed::

   figures: setup_slack_ns=0.002242 hold_slack_ns=0.00678 power_mw=74.76
   fail pending/*: nothing fails under the pending row nhe_slice:slack: remove the row

.. table:: Sign-off figures, P7 and P9

   ===============================  ====================  ====================
   Figure                           P7 (6 rounds)         P9 (ECO, 24 rounds)
   ===============================  ====================  ====================
   Setup, SS                        -198.2 ps             +2.2 ps
   Hold, FF                         -65.6 ps              +6.8 ps
   Slew pins over, SS               1,158                 255 (worst 809 ps)
   Port-register skew, SS           106.3 ps              63.8 ps
   Clock-pin slew, TT               63.1 ps (4 pins)      69.1 ps (5 pins)
   Router markers                   588                   112
   LVS shorts                       30                    3 (one VDD-VSS)
   DRC markers (deck)               100                   114
   VSS drop                         0.542%                0.540%
   ===============================  ====================  ====================

The deck's markers are now mostly ``M4.W.3`` (86) and ``M5.W.3`` (22):
a vertical M4 or horizontal M5 wire may not be an even multiple of the
minimum width, and the double-width rule of the long trunk nets and the
SRAM branch draws exactly that. The routing check finds the same nets
(``Rect_Only`` on ``clknet_1_1__leaf_clk`` and ``clk``). The next run gives
these nets three times the minimum width, or keeps the default width and
buffers the long net. The slews over the limit are still on the level-1
write data inputs, which the ECO's repair leaves, and the IR drop is still
at ``sram_clock_driver_5``.

Not done
--------

With the slack row removed, the run was repeated with ``--record`` and
ended SIGNOFF OPEN with 21 checks passed and the same figures. The DRC and
LVS markers were not mended. The picture is ``runs/images/slice_route_p9.png``.
