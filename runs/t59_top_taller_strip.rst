.. ===========================================================================
.. t59_top_taller_strip.rst : engine with a taller band strip, full route schedule
.. ===========================================================================

=====================================================================
T59: engine from synthesis, taller band strip and full route schedule
=====================================================================

T54, T56 and T58 left most of the engine's router markers in one spot,
at the west edge of the east level-1 master pair (375 to 378 um, 174 to
182 um). There ``u_master_tables.g_l1[2]`` rises 10.3 um into the band
strip beside ``u_slice2``, and the H-tree's east trunk crosses it on M6.
The strip was sized from the growth that placement gave the band in run
T2 (1.25), while the routed band of T58 had grown by 1.40 and stood at
58.2% against the specification's 55%. Above the masters the strip left
7 um of rows for every band net that passes them.

T59 sizes the strip from the routed growth (``CELL_GROWTH`` 1.40), which
adds one 2.16 um row: the strip is 19.17 um high, the outline 553.23 x
194.67 um and the planned band utilization 55.0%. The masters now have
9.2 um of rows above them. The detailed route also runs the router's
whole schedule of 64 rounds instead of 10 (commit fa2c2a3). Placement,
trees and the global route run on five threads and the detailed route
on ten, as the settings pin them, with P23's placed slice abstract,
which equals P22's.

.. table:: T59 against T54 and T56, from synthesis

   ==========================================  ==========  ==========  ==========
   Figure                                      T54         T56         T59
   ==========================================  ==========  ==========  ==========
   Band strip (um)                             17.01       17.01       19.17
   Band utilization, placed (floorplan check)  -           -           52.6%
   Global route overflow before repair         340         -           40
   Global route setup before repair (ps)       -464.2      -           -413.9
   Global route overflow after repair          499         313         74
   Global route setup after repair (ps)        -225.0      -170.2      -137.5
   Detailed route markers after round 10       180         187         59
   Detailed route markers after round 53       -           -           15
   ==========================================  ==========  ==========  ==========

Rounds are numbered as the router numbers them, from 0. The count fell
from 13,411 after round 0 to 179 after round 3, 59 after round 10, 21
after round 22 and 15 after round 44. From round 57 on, the router's last rounds work on whole guide tiles, take about ten
minutes each and stood at 25 markers. At round 10, with the same router
and the same rounds, T59 had a third of T54's and T56's markers, which
is the extra row's effect. Where the remaining markers stand is not yet
read, because the router writes its marker report at its end.

Not done
--------

The detailed route was still in its last rounds when this record was
written, and the ECO, reset and threshold stages, views and sign-off of
T59 were not run, so T58 stays the engine's record. T59's routed figures
are not comparable with T58's sign-off counts until sign-off has read
them.
