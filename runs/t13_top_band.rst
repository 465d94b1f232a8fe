.. ===========================================================================
.. t13_top_band.rst : master pairs and band placement, runs T13 to T20
.. ===========================================================================

===================================================
T13 to T20: master pairs and band placement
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
was measured on five threads only. The engine's stages are therefore
pinned to five threads. The route of T14's placement is run T19.

T19: the route
--------------

T19 took T14's database on, on five threads, with the views of slice run
P14 (whose abstract equals P9's). A first attempt repaired on the global
route's wires: ``repair_design`` alone ran 17 minutes on one thread and was
stopped, so repair stays on the routed database, as before. The detailed
route ran its ten rounds in 2 h 15 min::

   Number of violations = 19549, 8008, 7543, 5917, 5718, 5598, 5481, 5380, 5266, 5229
   router markers     4823

T12's two rounds had ended at 26,853. Of T19's markers, about 3,400 lie
over the east pair (x = 375 to 425 um), about 630 over the west pair and
about 530 beside the keep-out; 3,102 are on M6. The ECO stage was not run
on the engine: fill and the final database were made from the routed
database. Its own extraction gives setup -489.4 ps and hold -178.6 ps, and
the registers' clock arrivals spread over 480 ps at SS, with 486.7 ps of
clock slew at a liveness master register. The engine's floorplan check
finds 9 nets through the keep-out (31 in T12), and hold buffers are 0.36%
of the band's cell area with no SLVT cell.

Sign-off ran every check but lvs, with the views of P14, and was
recorded::

   SIGNOFF PARTIAL nhe_top (not signed off): 20 passed; open: macros, routing, ir, drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: lvs

.. table:: Engine sign-off and flat timing, T12 against T19

   ==============================  ==================  ==================
   Figure                          T12                 T19
   ==============================  ==================  ==================
   Global-route overflow           17,182              5,291
   Router markers                  26,853 (2 rounds)   4,823 (10 rounds)
   Routing shorts                  9,467               1,937
   DRC deck markers                6,484               1,916
   Setup, SS                       -610.9 ps           -490.6 ps
   Hold, worst corner              -248.3 ps           -179.5 ps
   Slew over 320 ps, SS (pins)     2,772               1,980
   Clock-pin slew, TT              687.7 ps            477.7 ps
   Nets through the keep-out       31                  9
   Flat insertion, SS              690.8 ps            656.4 ps
   Flat skew, SS                   327.2 ps            315.6 ps
   Flat tap spread, SS / FF        6.5 / 5.9 ps        3.1 / 2.7 ps
   ==============================  ==================  ==================

Flat timing (``scripts/flat_timing.py`` on T19's sign-off netlist and
parasitics with the slices of P14) puts the insertion and skew misses at
the liveness master's gated words, and finds the scan path at the slice
boundary 64.1 ps short of hold at SS and 83.7 ps at FF. The routed engine
is pictured in ``runs/images/top_route_t19.png``.

The east pair keeps most of the markers because the band logic straddles
it: the read register is held on both its sides, the east centre stage
stands midway over it, and the liveness vector's registers spread from
x = 200 to 510 um, so about 1,100 nets cross each of its banks against
about 720 to 930 over the west pair.
