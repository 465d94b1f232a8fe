.. ===========================================================================
.. t13_top_band.rst : master pairs and band placement, runs T13 to T18
.. ===========================================================================

===================================================
T13 to T18: master pairs and band placement
===================================================

These runs attacked the engine's global-route overflow over the two
level-1 master pairs (plan review table, F11). Each started from T12's
synthesis and the views of slice run P9, ran placement, the trees and the
first global route of the flow (10 overflow rounds, no repair) on five
threads, and was judged there. Between placement and the trees, a count of
the band nets crossing six vertical lines was taken from the placed
database: x = 50 um (strip over ``u_slice0``), 103 and 123 um (over the
west pair's banks), 254 um (the keep-out), 384 and 404 um (over the east
pair's banks).

Cause
-----

Over a master only M6 runs east and west, about 1,100 tracks over its 84 um
height, and the rows of the band lie in the top 17 um. In T12 some 1,000 to
1,300 nets crossed each bank, 266 of each pair's own nets among them,
because both banks of a pair faced a 3.64 um channel with no rows, so that
every pin's net left over one of the banks.

Changes
-------

T13
   Every band register moved into one of the four strip segments by a
   table of unit rules (sequencer and error collector over ``u_slice1``,
   register port and master core over ``u_slice2``, the liveness vector at
   both ends). The crossings did not fall, and setup at placement fell to
   -784.4 ps. Stopped before its global route and taken back.
T14
   The east bank of each pair turned from R0 to MY, so that its pins face
   the gap to the next slice, which has no slice and is open on M1 to M7.
   Placement script unchanged.
T15
   T14 with the read register moved to the east side of the east pair.
T16
   T15 with each pair's input registers and read flags held east of their
   pocket.
T17
   T16 with each broadcast centre stage held over the slice next to the
   keep-out, not midway between its two slices, over a master pair.
T18
   T17 with the cells on the banks' pins (read masks, write and address
   drivers) held with the pocket registers.
T20
   T14 with only the east centre stage held over ``u_slice2``'s pins,
   where T14 had it midway, over the east pair.

Results
-------

.. table:: Band nets crossing each line after placement, and the first global route

   =====  =====  =====  =====  =====  =====  =====  ========  =========  ========  ========
   Run    x=50   x=103  x=123  x=254  x=384  x=404  WNS (ps)  Overflow   M6        GRT WNS
   =====  =====  =====  =====  =====  =====  =====  ========  =========  ========  ========
   T12    705    1,318  988    1,008  1,133  1,099  -216.8    17,182     7,020     -540.0
   T13    611    1,347  951    1,143  880    1,256  -784.4    not run    -         -
   T14    448    720    926    834    1,061  1,143  -156.7    5,291      2,678     -503.7
   T15    671    1,182  1,198  1,062  1,174  1,218  -191.5    22,447     8,543     -875.2
   T16    454    781    972    820    1,138  1,268  -193.4    6,901      4,312     -623.3
   T17    522    1,121  1,093  818    846    1,040  -268.4    7,030      3,992     -791.0
   T18    569    782    1,046  789    791    1,057  -191.3    7,370      2,993     -595.9
   T20    572    729    947    782    981    1,240  -182.8    6,605      4,090     -429.1
   =====  =====  =====  =====  =====  =====  =====  ========  =========  ========  ========

T14's report, after the trees::

   M6             2376078        503675           21.20%             5 /  1 / 2678
   M7             2557829        294362           11.51%             1 /  4 / 394
   Total          6884294       1385148           20.12%            18 / 22 / 5291

Turning the east banks took the overflow over the west pair from about
6,000 to about 700. The east pair kept about 2,900 and the path round the
keep-out about 900 (T14, binned by x).

The holds of T15 to T18 each followed from a count of the nets that crossed
a bank, but none lowered the overflow below T14's. Each moved the crowding
elsewhere: with the read register east of the east pair (T15), the west
pair's read masks went west of their pocket, 148 read outputs crossed its
west bank and the overflow rose to 22,447. With the centre stages beside
the keep-out (T17), the east pair's crossings fell to 846 and 1,040, and
the strip over ``u_slice1`` filled instead. With the east stage alone moved
(T20), the overflow over the east pair rose from about 2,900 to about
5,000.

Outcome
-------

The turned east banks are kept (``flow/floorplan_top.py``), with T14's
placement script. The band's placement is not stable under small changes,
so the same floorplan gave from 5,291 to 22,447 overflow, and T14's figure
was measured on five threads only. The route of T14's placement is run
T19.
