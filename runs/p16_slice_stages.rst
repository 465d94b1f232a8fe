.. ===========================================================================
.. p16_slice_stages.rst : slice clock and slew repair, run P16
.. ===========================================================================

==========================================================
P16: clock and slew repair in the flow's own stages
==========================================================

P14 met setup and hold at sign-off and left the clocks, slew, routing, LVS
and DRC checks open. P15 cleared both clock items by edits after the ECO
stage and lost setup and hold doing so. P16 put the same kinds of repair
into the stages where their nets are routed with everything else. The
tree stage judges the gated branches on a trial global route, and the ECO
stage repairs slew along the routed wires before its own repair and route.
It started from P13's stitched database (``4_3_stitch.odb``), so the
placement is P13's, and ran the tree, global route, detailed route and ECO
stages by hand on five threads. The ECO stage's route did not finish in
the time given to the run, so P16 has no final database and no sign-off,
and P14 stays the slice's best run.

Causes
------

* **Late liveness words.** The placement estimate put every gated word
  within 25 ps of the registers' mean, yet once routed P14's words 25, 29
  and 8 came 58 to 66 ps past it. The net from a word's first gated buffer
  to its four leaf buffers was routed with about twice the estimated wire
  (35 fF against 18 fF for word 25), which made the leaf stage 66.5 ps
  where the estimate gave 27.9 ps. A global route of P13's tree database,
  read with ``estimate_parasitics -global_routing``, named the same words
  latest (29, 25 and 8 at 54, 51 and 47 ps) and the same leaf slowest
  (word 13, 71 ps), because P14's route follows that global route.
* **Slew.** Of P14's 91 nets over the limit at SS, the driver gives most of
  the far slew on the liveness multiplexer outputs (``AO21x1``, 350 ps at
  its own output), and the wire on the rest. The global router takes the
  bank-foot nets round through the south rows, where the row just below
  the level-1 banks holds 451 cells. ``net150`` has 28 um between its pins
  and guides down to y = 9 um, and a stronger driver cannot mend that
  (186 ps at the driver, 493 ps at ``channel_split_259/A``).

Changes
-------

``flow/cts.tcl``, once the tree is repaired, runs a global route as the
routing stage does and judges the gated branches on its wires. A gate whose
words end more than 25 ps past the registers' mean takes its clock from
the input of the buffer that fed it, where that buffer serves clock gates
alone, and a gated leaf over 60 ps has its pins over 50 ps moved to a
second leaf buffer. Hold is then repaired again, the rules that the router
took off are given back, and its guides are dropped::

   [INFO FLW-0095] cts: u_live.g_word[14].u_gate.u_icg at 47.4 ps past the mean moved from clknet_leaf_1_clk to clknet_1_1__leaf_clk
   [INFO FLW-0096] cts: clknet_2_3__leaf_u_live.g_word[3].u_gate.gclk, 62.0 ps of clock slew, 4 pins moved to clock_leaf_split_0
   [INFO FLW-0097] cts: 14 clock gates moved up, 2 buffers removed, 1 leaf nets split
   [INFO RSZ-0032] Inserted 164 hold buffers.

A first version also moved a level-1 copy's write gate off a trunk buffer,
a whole tree level, and then needed 564 more hold buffers. Gates on trunk
buffers now stay.

``flow/eco_slew.tcl``, sourced by the ECO stage on the extracted wires
before ``repair_design``, steps up a driver while it gives at least 60% of
the far slew, and otherwise puts a ``BUFx4`` repeater where the net's
guides run furthest between the driver and its pins over the limit, which
on a detour is the turn at its bottom. Tried on P14's final database with
its sign-off SPEF, it left no pin over the limit by the timer's count, in
which a new net has no wire yet::

   [INFO FLW-0101] eco: 91 nets over the slew limit, 57 drivers upsized, 47 repeaters, 0 left to repair

Results
-------

The tree and global route stages ran as follows.

.. table:: P16 against P13, whose route P14 inherited

   =====================================  ==================  ==================
   Figure                                 P13                 P16
   =====================================  ==================  ==================
   Hold buffers after the tree            710 (2.29%)         874 (2.80%)
   Global route overflow                  59                  51
   Rules taken off by the global router   2 nets              6 nets
   Latest word past the mean, GR wires    54.1 ps (word 29)   48.5 ps (word 18)
   Worst gated leaf slew, GR wires, SS    71.1 ps             56.4 ps
   Router markers after detailed route    90                  36
   Setup / hold on extracted wires        -107.5 / -25.3 ps   -134.7 / -35.4 ps
   Nets over the slew limit, extracted    (not measured)      161
   Cells added by the ECO's repair        732                 1,145
   Legalizer's total displacement         332 um              3,477 um
   =====================================  ==================  ==================

The clock tree is held from the tree stage on, so the detailed route
before the ECO already shows the clock items. Both routes were extracted
and read at SS with the same script, which judges every register and the
registers' mean (not sign-off's port registers).

.. table:: Clock figures on the detailed route before the ECO, SS, extracted

   =====================================  ==========================  ==========================
   Figure                                 P13 (P14's route)           P16
   =====================================  ==========================  ==========================
   Registers, earliest to latest          244.1 to 336.6 ps           241.7 to 337.9 ps
   Registers' mean                        270.0 ps                    284.5 ps
   Latest gated register past the mean    66.5 ps (word 29)           53.4 ps (level-1 copy 0's
                                                                      write gate), 50.0 ps (word 5)
   Worst register clock-pin slew          66.0 ps (word 13)           51.1 ps (word 11)
   Register clock pins over 55 ps         14                          0
   Pins over the slew limit               433                         385
   =====================================  ==========================  ==========================

No register clock pin comes near the limit any more. The gated words now
end within 50 ps of the mean, and the latest register is one clocked by
the write gate of level-1 copy 0, which hangs from a trunk buffer and so
was not moved. By this measure the port-register skew would sit near its
limit of 50 ps. Every register also came about 14 ps later, which the
moved gates' load on the two trunk nets below the root may explain. That
was not traced.

The ECO stage upsized 111 drivers and added 71 repeaters, and its hold
repair then added 1,073 buffers (709 in P13), since the repaired nets are
faster and the moved words launch earlier::

   [INFO FLW-0101] eco: 161 nets over the slew limit, 111 drivers upsized, 71 repeaters, 0 left to repair
   [INFO RSZ-0032] Inserted 1073 hold buffers.
   [INFO FLW-0051] eco: 1145 cells added, worst setup 4.5 ps, worst hold 15.0 ps after repair

With every unchanged cell locked, the new cells were legalized up to
19.5 um from their places, and the detailed route that followed converged
slowly.

The next table gives the ECO route's markers after chosen rounds, against
P13's ECO route, which P14 kept.

.. table:: Router markers in the ECO stage's route

   ======  ==========  ==========
   Round   P13         P16
   ======  ==========  ==========
   0       12,250      15,007
   3       417         2,134
   9       217         1,425
   16      134         768
   17      178         2,483
   23      119         (not run)
   ======  ==========  ==========

Each of P16's later rounds took seven to eight minutes on five threads.
The detailed route before the ECO is pictured in
``runs/images/slice_route_p16.png``.

What failed and what was not run
--------------------------------

The ECO stage's route was stopped in its nineteenth of 24 rounds, 2 h
after the stage began, because it would not have ended in time for fill,
views and sign-off. So P16 has no ``6_3_eco.odb``, and the LVT swaps,
fill, GDS, views, routed abstract, ``scripts/check_cells.py``,
``scripts/check_floorplan.py`` and sign-off were not run. The share of
hold buffers after the ECO's repair was not measured. The slew,
routing, LVS and DRC items are therefore unchanged from P14, and the
clock figures above are the flow's own measure on the detailed route
before the ECO, not sign-off's.

The repeaters stand in rows that are already full, mostly the south rows,
and together with the hold buffers that they bring they cost the ECO's
route more than they save. A next attempt should insert them in the
global-route stage, after a whole global route and before the detailed
route, where the rows are not locked and the nets are routed afresh, and
leave drivers to the ECO's repair. The trial global route takes about
five of the tree stage's nine minutes.

The flow's scripts stay as P14 ran them, and none of P16's changes is
committed. The tree stage's part (gates moved up and leaves split on a
trial global route) met its clock figures and is the candidate for the
next slice run, with the ECO stage as it stands.
