.. ===========================================================================
.. t55_top_band_grt.rst : band clock chains and encoder placement at GRT
.. ===========================================================================

=========================================================
T55 to T55d: band clock chains and encoder placement
=========================================================

T54 misses setup at SS by up to 253.5 ps after its ECO stage, in the band.
Its 300 worst endpoints on the ECO stage's extracted wires were split into
clock, cell and wire parts, and the same pairs were timed at the clock
tree stage.

.. table:: The 300 worst setup endpoints of T54, SS, extracted (mean)

   =========================================================  ==========
   Part                                                       ps
   =========================================================  ==========
   Launch clock less capture clock                            71.7
   of which late-to-late skew                                 7.1
   of which 5% derate on the unshared clock path, after CRPR  42.8
   Cell delay                                                 772
   Wire delay                                                 167
   =========================================================  ==========

150 of the paths run from the sequencer to the master tables, 139 of them
from the register branch of column 2 into the master encoder's gated
branch. From the clock tree stage to the routed database the same 298
pairs lost 184.8 ps of slack: 105.5 ps in wire, 75.8 ps in cell delay
(slew) and 3.8 ps in the clocks. On the worst pair the wire grew from 97
to 375 ps. The data register stands east of the east master pair (x 431
to 481 um) and the code and flip registers stood west of it (277 to
326 um), so the encoder's cone crossed the pair.

The band's delay chains were built in steps of 15 ps, but one BUFx2 stage
adds 19.2 to 19.9 ps, so every register branch ended 10 to 17 ps past its
target after the rounds that trim (column 2 at 460.3 ps against 443.5).

Fixes, each judged at the global route of a run from T54's scan database
with T54's settings otherwise:

- T55: the trim rounds take the stage delay measured on the register
  chains, ``DELAY_STEP_PS`` is 19, and each gated branch is matched to its
  column's register branch as built.
- T55b: as T55, with the 256 code and flip registers held in one block
  over the east pair.
- T55c: the block held east of the pair.
- T55d: as T55c, with the liveness master's 24 event and set registers
  held west of the keep-out.

.. table:: Global route after repair, SS (ps)

   ===================================  ========  ========  ========  ========  ========
   Figure                               T54       T55       T55b      T55c      T55d
   ===================================  ========  ========  ========  ========  ========
   Setup before repair                  -464.2    -527.1    -474.2    -479.7    -475.9
   Setup after repair                   -225.0    -259.1    -148.6    -241.2    -170.2
   TNS after repair                     -14,668   -10,285   -2,327    -19,350   -9,380
   Failing endpoints                    350       403       153       332       221
   Encoder endpoints failing            112       42        7         50        7
   Liveness master endpoints failing    96        309       73        215       129
   Hold (not repaired at this stage)    -19.7     -25.4     -108.6    -23.0     -36.6
   Overflow, first and after repair     340/499   357/555   293/488   221/419   281/313
   ===================================  ========  ========  ========  ========  ========

At the clock tree stage the register branch means went from 452.3,
457.6, 460.0 and 453.9 ps to 432.9, 437.3, 440.1 and 435.2 ps (target
about 443.5), and the gated branches came within 9 ps of them. T55b was
best, but half its block stood over the pair and took its gated clock from
the column west of it on 86 fF, 145 ps late, so hold fell to -108.6 ps.
The committed flow holds T55d's placement. Its failing paths are the
sequencer's ``op_table_q`` (left west of the pair, -139.8 ps on
``code_q[27]``), the liveness writes from ``event_valid_q`` (124 paths,
-64 ps), ``bank_capture_q`` to ``raw_q`` (-170.2 ps) and ``read_value_q``
(-164.9 ps).

Not run: detailed route, ECO and sign-off of any of these runs, so their
routed effect is unknown. Each variant ran once, and placement changes of
this size move the band's figures by tens of picoseconds between runs.
The liveness hunk has the weakest support (T55c against T55d). T55d's
hold at the global route (-36.6 ps) and its 6% longer wire are not
explained. About 42 ps of the mean miss is the derate on the clock path
below the band root, which these changes leave alone.

.. figure:: images/top_place_t55d.png

   T55d placed.
