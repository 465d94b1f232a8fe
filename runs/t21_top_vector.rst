.. ===========================================================================
.. t21_top_vector.rst : liveness vector, stacks and leaf trees, T21 to T25
.. ===========================================================================

===========================================================
T21 to T25: liveness vector, master stacks and leaf trees
===========================================================

T19 left the engine at -490.6 ps of setup and -179.5 ps of hold at
sign-off, with 477.7 ps of clock-pin slew at TT. All three came from the
liveness master. Its 1,024 vector registers were spread from x = 199 to
508 um, a single word over up to 190 um and across the east master pair,
so that the group decode and each word's gated clock crossed the pair on
M6. Every run below started from T14's synthesis with the views of slice
run P9 (whose abstract equals P14's), ran on five threads, and was judged
at the first global route after the trees (10 overflow rounds), as the
runs of :doc:`t13_top_band` were.

Vector held in the band (T21 to T21c)
-------------------------------------

T21 held the 1,024 registers and their 32 clock gates as one array of four
columns between the keep-out and the east pair, rows 27 to 58 of the
strip, after the first global placement. T21b held the same array before
it. T21c held two arrays, one on each side of the east pair. None is
kept.

The array took only the registers. Their own logic (the bit's next state,
the read multiplexers) found no room beside them: the registers filled
42% of their rows, and with the placer's one-site padding the array's
cells came to about 84% of its area against the placement density of
0.62. The logic spilled over the keep-out and the east pair. In T21b,
word 5's bits stood at x = 271 to 278 um and their next-state gates at
229 to 237 um, west of the keep-out, and word 27's bit 3 at 357 um drove
gates at 429 um, east of the pair. Split into two sparser arrays (T21c),
the vector pushed other logic west instead, and the master tables' read
path (``bank_capture_q`` to ``raw_q``) reached -813.0 ps at placement.

Master stacks lowered (T22)
---------------------------

Each master stack stood flush with the core's top edge, so over a pair
only M6 ran east and west. T22 lowered every stack by two steps of the
2.16 um row and track grid, to 2.40 um above its notch floor, and let the
strip's rows run on over the stacks in a 4.32 um channel (12 rows after
the halo), with T14's placement script. The overflow over the east pair
fell from about 2,860 to about 1,710, but the band's traffic then crowded
the keep-out's two 6 um side windows, where about 5,000 overflow stood
(about 900 in T14), and the total rose to 8,844. Not kept.

Leaf trees across obstacles (T24, T24b)
---------------------------------------

On T14's stitched placement, 57 clock nets had loads on both sides of a
master or of the keep-out, most of them leaf nets of liveness words. In
T19, ``clkbuf_2_1__f_u_live_master.g_word[5].u_gate.gclk`` stood at
x = 420 um and drove seven registers at 316 to 354 um through 295 um of
routed wire, since the tree builder's buffers over the pair had been
legalized beside it. T24 and T24b split every leaf net whose registers
span an obstacle or more than the 40 um cluster diameter into runs along
x, cut at each obstacle, 50 nets in all. T24 gave each run a buffer below
the leaf, which added a level to some registers, and the skew per band
leaf rose. T24b gave each run a copy of the leaf buffer, driven from the
leaf's own input net, so every register keeps its level
(``flow/cts_top.tcl``).

.. table:: Trees on T14's placement, placement parasitics, and the first global route

   =====  ===========================  ========  =========  =========  ========  =========
   Run    Skew per band leaf (ps)      WNS (ps)  TNS (ps)   Overflow   GRT WNS   GRT hold
   =====  ===========================  ========  =========  =========  ========  =========
   T14    44.6, 40.6, 43.1, 61.5       -119.8    -1,131.5   5,291      -503.7    -178.9
   T24    66.8, 50.8, 73.2, 89.4       -139.6    -1,427.5   5,193      -751.6    -205.6
   T24b   32.3, 42.6, 51.8, 46.4       -104.0    -897.7     5,469      -487.0    -217.1
   =====  ===========================  ========  =========  =========  ========  =========

The global route's clock estimate is far from the routed one (T14: mean
register arrival 697.6 ps at global route, 465 ps on T19's extraction), so
the leaf copies are to be judged on the routed engine. T24b's trees are
kept: they lowered the skew on placement parasitics and the global route's
setup miss, for 178 more overflow.

Repair on the global route (T23, T25, T26)
------------------------------------------

T23 (T14's trees) and T25 (T24b's trees) repaired on the global route's
wires, as the flow's stage allows (``GRT_REPAIR``). On T23,
``repair_design`` ran 25 minutes on one thread and inserted 1,210 buffers
for 585 slew misses::

   [INFO RSZ-0034] Found 585 slew violations.
   [INFO RSZ-0038] Inserted 1210 buffers in 562 nets.

Setup repair then went from -503.7 to -422.3 ps, its worst endpoint a scan
enable pin, because the stage left ``scan_en`` free for all its repairs.
Hold repair met 2,037 endpoints on the global route's clock estimate,
most of them scan paths into the liveness words, and had not ended after
30 minutes. Both runs were stopped there. The stage now repairs setup with
``scan_en`` held at 0, and the engine skips hold repair on the global
route (``GRT_REPAIR_HOLD = 0``), which waits for the routed wires. T26 is
T24b's trees with that stage.

Findings
--------

* The band's placeable area is the strip less the three master stacks and
  the keep-out, about 7,090 um2, against 3,340 um2 of cells: 47% before
  padding. The band's utilization (55.3%) counts all four pockets, and the
  pocket above ``u_slice1`` lies inside the slice's bounding box, where no
  top cell may stand. The placer therefore has little room to give, and
  every hold moves other logic across one of its narrow places.
* The band has three narrow places: the two master pairs (M6 alone over
  84 um) and the keep-out, which nets pass through two 6 um side windows
  and under it. Lowering the stacks relieved the east pair and loaded the
  keep-out.

Not run: T21c's global route was stopped after 17 minutes in its overflow
rounds, where the router had taken the rule off ``htree_tap2`` and begun
them again.

T26: the route
--------------

T26's global route took 44 minutes with its repair::

   [INFO RSZ-0034] Found 554 slew violations.
   [INFO RSZ-0038] Inserted 1146 buffers in 532 nets.
   [INFO RSZ-0094] Found 1365 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.

The repair's 1,313 buffers and 1,710 resized cells raised the overflow of
the route after it from 5,469 to 8,592, and the global route's report
then gave -344.0 ps of setup on the error collector's take path
(``u_err_collect.take_key_q[3]``), where the liveness master's update
paths had led before, and -233.5 ps of hold on scan paths into the
liveness words (global-route clock estimate). The detailed route on ten
threads took as long a round as T19's on five, since it had more to
mend::

   Number of violations = 24698, 13463, 13439, 10818, 10454, 10312, 10076, 9955, 9825, 9705

That is about twice T19's markers after the same rounds (5,229 after its
tenth). The run was stopped in the last of its eleven rounds, so it has no routed
database, fill or sign-off. The repair on the global route is judged here
only by the global route's figures, and the leaf copies of T24b are not
yet judged on a routed engine. Its slew and setup gains cost
more overflow than the first global route left, and the next engine run
should place the repair's buffers where the route has room, or repair on
the routed wires as the slice does.
