.. ===========================================================================
.. p20_slice_clocks.rst : slice clock skew and slew before routing, run P20
.. ===========================================================================

=======================================================
P20: slice clock skew and slew, judged before routing
=======================================================

P19 passed 22 of sign-off's checks and left the port-register skew (60.3
ps at SS against 50), the clock-pin slew of two liveness word registers
(62.9 ps at TT against 60) and 187 pins over the 320 ps slew limit at SS
open. P20 looked for the cause of each on P13's placement, which P19 also
used, and judged every candidate change on the tree stage and the global
route before any detailed route. The run started from P13's stitched
database (``4_3_stitch.odb``) in ``build/slice_p20`` and ran the tree,
global route, detailed route, ECO, threshold-voltage swaps, final
database, GDS and views through ``make`` (four threads, six for routing),
then a whole sign-off run without ``--record``.

1. Clock skew at the port registers
-----------------------------------

The liveness vector holds 32 words of 32 registers, each word behind its
own clock gate. The placer lays the vector out by bit along its read
multiplexers, so each word's registers cover the whole vector (x = 29 to
72 um, y = 11 to 77 um), while the 32 word gates stand together at its
north-east corner (x = 66 to 72 um, y = 65 to 71 um), beside their enable
decode. Each word's gated tree is a first buffer next to the gate and four
leaves, one in each quarter of the vector, so the first buffer drives
about 70 um of wire to its far leaf. The 1,024 liveness registers are two
thirds of the 1,533 port registers.

P19's latest registers, timed on its own extraction at SS, show where the
time goes. The table below sets word 29's latest register against one of
its own early ones and against word 3.

.. table:: Clock path stages in P19 at SS (ps, derated)

   ====================================  ============  ============  ============
   Stage                                 Word 29,      Word 29,      Word 3,
                                         bit 1         bit 11        bit 4
   ====================================  ============  ============  ============
   Gate tree leaf ahead of the gate      40.7          40.7          44.6
   Delay buffer of the tree builder      24.0          24.0          none
   Gate                                  32.4          32.4          35.7
   First gated buffer                    30.9          30.9          32.9
   Gated leaf, with the wire to it       88.6          40.2          36.5
   Register clock pin                    844.7         786.5         768.4
   ====================================  ============  ============  ============

Word 25 is late in the same way behind ``clkbuf_leaf_1_clk``, which took
61.8 ps behind ``clkbuf_1_1__f_clk``. P13's global route, read with
``estimate_parasitics -global_routing``, already named words 29 and 25 the
latest (343.6 ps against 267.8 ps for the earliest register), although
the placement estimate had put every word within 27 ps. The skew
therefore arises in the route of a few of the 160 gated nets, which all
cover the same area, on M4 and M5 only, among the read multiplexers, the
busiest part of the slice.

Four changes to the tree stage were tried on the tree and the global
route. None reduced the latest register on the global route, and none is
in P20.

.. table:: Tree-stage trials, registers' clock arrival at SS (ps)

   ================================  ===================  ===================  =============
   Trial                             Liveness registers   Other registers      Hold buffers
                                     (global route)       (global route)       (tree stage)
   ================================  ===================  ===================  =============
   P13, as P19                       270.0 to 343.6       267.8 to 304.4       710
   Gate copied for each eight        (tree: 307.7 to      (tree: 299.8 to      895
   registers, 96 copies              345.4)               340.5)
   Copies, gates clustered by eight  (tree: 317.7 to      (tree: 317.7 to      1,468
                                     371.1, all)          371.1, all)
   Gates moved to their registers'   273.8 to 336.2       275.0 to 319.4       712
   centre
   Gates moved, then on one driver   303.2 to 361.7       287.1 to 331.2       857
   ================================  ===================  ===================  =============

Copies of the gates put 130 gates on the tree builder's gate tree, which
then delayed every other branch to match (21 delay buffers, 37 ps more
insertion). Moving the gates to the centre shortened the first gated net,
but a different word came late each time (word 22 with 84.7 ps of clock
slew at a leaf, word 14 behind ``clkbuf_leaf_1_clk`` again). One driver
for all moved gates brought the words within 12.4 ps of each other on
the placement estimate, and on the global route word 13's leaf took 78.8
ps of slew, every register came about 19 ps later and the tree stage
needed 147 more hold buffers.

2. Slew
-------

Of P19's pins over the limit, three groups make up most. Their drivers
and wires were read from its final database with its SS extraction.

* **Channel-foot nets.** A buffer below the first level-1 channel drives
  split buffers at the foot of both channels, 40 um apart along the row
  just below the banks, the busiest row in the slice (``channel_split_65``,
  ``_49``, ``_19``, 430 to 478 ps).
* **Nets between the level-1 channels.** An AO21x1 of the first
  bank-select level at the east side of the first channel drives a cell at
  the same height in the second channel (``_15533_`` to ``_15534_/B``,
  x = 27.8 and 66.7 um, y = 121 um). No layer crosses the banks, so the
  net runs down one channel, under the banks and up the other, about
  110 um (up to 385 ps).
* **Liveness read selects.** Buffers that drive 14 to 26 multiplexer
  inputs over 64 to 74 um (``place1418``, ``place1424``, 350 to 406 ps).

The ECO stage found 164 of them on the extracted wires and repaired them,
but it times every net that it changes on a wire load model
(``EST-0027``), and all its nets are then routed again, so nothing checks
the result. P19 ended with 187 pins over the limit.

Two changes address these where they arise:

* The tree stage cuts every net from a logic cell in one level-1 channel
  to a load in the other with a ``BUFx4`` at the foot of the driver's
  channel, which drives the far loads (117 nets on P13's placement). On a
  trial global route it took setup there from -323.8 to -90.0 ps, because
  the AO21x1 had cost the bank-select path up to 290 ps.
* The global-route stage repairs slew alone on the global route's wires,
  20% under the limit, and routes again (``GRT_SLEW_MARGIN_PCT``, set for
  the slice only). On P20 it repaired 105 nets with 179 buffers and 11
  resized cells.

3. Figures
----------

The tree is P13's, with the same 710 hold buffers. The stages' own lines::

   [INFO FLW-0018] cts: 117 nets between the level-1 channels buffered at the driver's channel foot
   [INFO FLW-0031] grt: worst setup -174.2 ps, worst hold -36.9 ps before repair
   [INFO RSZ-0034] Found 106 slew violations.
   [INFO RSZ-0038] Inserted 179 buffers in 105 nets.
   Total          1423121        440823           30.98%             4 /  1 / 141
   router markers     44        (detailed route, 3,883 s)
   [INFO FLW-0050] eco: worst setup -89.3 ps, worst hold -46.2 ps on extracted wires
   [INFO RSZ-0034] Found 27 slew violations.
   [INFO RSZ-0032] Inserted 533 hold buffers.
   [INFO FLW-0051] eco: 543 cells added, worst setup -33.5 ps, worst hold 15.0 ps after repair

The global route's overflow rose from 74 to 141 with the repair's
buffers (P13 59). The next table sets the stages of P20 against P19, whose
stages up to the global route are P13's.

.. table:: Stage figures, P19 against P20

   ==========================================  ==============  ==============
   Figure                                      P19             P20
   ==========================================  ==============  ==============
   Global route, setup after the stage (ps)    -64.1           -62.4
   Global route, overflow                      59              141
   Global route, registers' clock at SS (ps)   267.8 to 343.6  291.0 to 359.3
   Detailed route, router markers              36              44
   ECO, slew misses on extracted wires         164             27
   ECO, setup before repair (ps)               -96.9           -89.3
   ECO, hold before repair (ps)                -25.2           -46.2
   ECO, hold buffers                           666             533
   ECO, cells added                            687             543
   ECO route, router markers                   40              114
   LVT swaps, setup after (flow's estimate)    +18.9 ps        +15.4 ps
   LVT swaps, hold (flow's estimate)           +6.9 ps         +9.2 ps
   ==========================================  ==============  ==============

The ECO route took 5,220 s and ended at 114 markers, against 40 in P19.
The final database and GDS were written, the views were stopped in their
first corner, and sign-off was not run, because the time given to the run
had ended. P20 therefore has no sign-off figures, it fails the router
markers it had to keep (48 at sign-off in P19), and P19 stays the slice's
recorded run. Neither change of section 2 was committed, since the ECO
route's markers rose.

4. What failed and what was not checked
---------------------------------------

* No tree-stage change reduced the port-register skew on the global
  route, so P20 has no clock change. Its registers' clock on the global
  route spread from 291.0 to 359.3 ps at SS, against 267.8 to 343.6 ps
  for P13's, with the same tree, so the clock items are expected to stay
  open. The cause found (gated nets of a few words detoured among the read
  multiplexers) points at the placement of the vector, whose words could
  stand in rows of their own, or at gated nets that the router takes
  first. Neither was tried.
* The slew repair's buffers raised the global route's overflow from 74 to
  141, the detailed route left 44 markers against P19's 36, and the ECO
  route 114 against 40. Most of the ECO route's first rounds tracked
  P19's, and the difference grew in its last ten rounds. Where the extra
  markers stand was not examined.
* The trials of section 1 were judged on the tree and the global route
  only. None was routed in detail or signed off.
* Sign-off, the views, ``scripts/check_floorplan.py`` and
  ``scripts/check_cells.py`` were not run on P20, so its slew, skew and
  slack at sign-off are unknown.
