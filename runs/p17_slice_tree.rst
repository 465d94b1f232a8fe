.. ===========================================================================
.. p17_slice_tree.rst : the slice with P16's tree stage and the stock ECO, run P17
.. ===========================================================================

=====================================================
P17: P16's tree stage, the flow's own ECO, sign-off
=====================================================

P16 (:doc:`p16_slice_stages`) changed two stages: the tree stage judged the
gated branches on a trial global route, and the ECO stage repaired slew
along the routed wires first. Its ECO route was stopped, so the tree
change had no sign-off. P17 kept the tree change alone and ran the flow's
ECO stage unchanged, from P16's detailed route (36 markers), on five
threads, as P16's tree and route had run, then the threshold-voltage
stage, the final database, the views and a whole sign-off run
(``signoff run signoff/nhe_slice.toml`` without ``--record``). The
Makefile runs the slice on eight threads, so P17's placement (P13's) and
its later stages would not repeat exactly from ``make``.

ECO stage
---------

On extracted wires before repair, setup was -134.7 ps and hold -35.4 ps
(P13's route: -107.5 and -25.3 ps). The repair found 161 slew misses and
added 19 buffers for them, and 666 hold buffers, 1,096 cells in all
(732 in P14). The ECO route then converged more slowly than P13's::

   P17: 10878 3577 3403 967 664 585 557 507 490 473 443 412 355 350 342
        316 292 811 399 306 297 294 293 ... 282 markers after 24 rounds
   P13: 9090 2496 2296 417 288 278 268 246 227 217 178 163 143 143 143
        137 134 178 139 139 132 130 126 122 119

The stage took 7,212 s (2,827 s in P14). Threshold-voltage swaps then
took setup from -236.7 to -35.1 ps on the flow's estimate, with hold at
-4.6 ps.

Sign-off
--------

.. table:: P17 against P14, sign-off's figures

   =====================================  ==========================  ==========================
   Check                                  P14                         P17
   =====================================  ==========================  ==========================
   slack                                  pass, +21.2 / +5.9 ps       fail, -68.3 ps setup at SS
                                                                      (``bc_wr_data[89]`` to
                                                                      ``l1_write_data[89]``, 17 of
                                                                      6,120 endpoints), hold
                                                                      +0.8 ps
   clocks: port-register skew, SS         61.2 ps, 31 registers over  55.0 ps, 5 registers over
   clocks: clock-pin slew, TT             61.1 ps, 1 pin over         passes
   electrical: slew pins over, SS/TT/FF   176 / 74 / 55               192 / 64 / 46
   lvs                                    3 shorts                    12 shorts
   routing                                129 router markers          282 router markers
   drc                                    4 deck markers              8 deck markers
   wire length                            250,080 um                  264,180 um
   hold buffers (own check)               4.46%                       6.04%
   =====================================  ==========================  ==========================

The tree change met the clock-pin slew and brought the port-register
skew within 5 ps of its limit, but the branches it moved brought 164 more
hold buffers in the tree stage (874 against 710), the ECO added 1,096
cells against P14's 732, and the slice routed worse in every figure. Its latest port register is now word 5's
(``u_live.g_word[5].word[1]`` at 320.7 ps against a mean of 265.7 ps).

Not kept. The tree change was not committed, and P14 stays the slice's
figure of record. The next slice run needs the clock change without the
extra hold load: the moved gates lengthen the fast paths that the hold
repair then pads, in the rows where the router already has least room.

.. image:: images/slice_route_p17.png
   :alt: P17's routed slice
