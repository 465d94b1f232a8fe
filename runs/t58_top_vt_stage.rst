.. ===========================================================================
.. t58_top_vt_stage.rst : engine threshold stage on T54t, T54v to T58
.. ===========================================================================

===============================================
T54v to T58: the engine's threshold stage
===============================================

T54t, the engine's recorded run on the RTL of commit 467ee84, missed setup
at SS by 258.9 ps in the band, its H-tree taps arrived 11.8 ps apart at SS
and its skew across the hierarchy was 158.1 ps. Its routed wires are kept
here, and a threshold stage after the reset stage (``flow/eco_vt_top.tcl``,
``make vt LEVEL=nhe_top``) changes only cell flavours, which share their
outline and pins, so no wire is routed again. Each run below starts from
T54t's reset database and ends with fill, views, GDS and a sign-off with
P22's views.

.. figure:: images/top_route_t58.png

   Run T58, routed engine (the wires are T54t's).

1. T54v: taps, setup and slew
-----------------------------

The routed trunk reached the east level-1 node through about 230 ohm more
than the west (Elmore 40.9 against 31.2 ps), so the east taps came late.
The stage gives one tree cell at a time the flavour that narrows the tap
spread most. ``htree_west`` went to RVT, and the taps read::

   taps before   slow 673.01 673.87 684.44 686.24 ps
   taps after    slow 689.20 690.05 684.42 686.22 ps
   taps after    fast 622.76 623.64 626.42 628.28 ps

Setup swaps then take the next faster flavour, SLVT included, on cells of
paths within 15 ps, unless the cell's paths keep less than 20 ps of hold,
with SLVT held to 10% of the cells. A slew pass does the same for the
drivers of pins over the limit at SS. Setup came to -20.3 ps after two
rounds and stopped there, the last paths' cells being fastest or short of
hold.

2. T57: band delay cells and the latest sinks
---------------------------------------------

T54v's flat skew was 148.0 ps, from a slice's level-2 SRAM at 330.2 ps
(mean of early and late arrival) to the register decoder's
``inj_bit_b_q[3]`` at 478.2 ps. The band's registers are the latest sinks
because each band branch passes a chain of BUFx2 delay cells (seven on the
register branches, 235 cells in all). Swapping all of them to SLVT on
T54v's database brought the latest engine sink from 516.9 to 495.4 ps at
SS, with hold going from +8.5 to +9.2 ps and setup from -20.3 to -2.6 ps,
since every branch moves by about the same amount. The stage now makes
that swap as one group, kept only if hold and setup keep their worst
figures and the latest sink comes earlier, and then walks the tree
builder's buffers above the latest sink. Two buffers of a write-gate tree
went to SLVT. The leaf above ``inj_bit_b_q[3]`` stayed LVT, because at
SLVT the scan link from ``live_set_valid_q`` to ``set_group_q[7]`` kept
only 6.3 ps of hold at FF.

3. T58: capture clock of the last miss
--------------------------------------

T57's sign-off missed setup by 2.7 ps at one endpoint, the master
encoder's ``code_q[60]``, whose gated capture branch reached it 73 ps
before the launch. The stage now gives the tree buffers above such a
register the next slower flavour while hold keeps its floor (9.6 ps) and
the paths that the buffer's sinks launch keep the 15 ps margin. The leaf
and the level above it were kept (7.1 and 8.4 ps of hold), and the code
clock's root ``clkbuf_0_u_master_tables.code_clk`` went to RVT, which gave
``code_q[60]`` +5.0 ps. The stage took 244 s on five threads (commit
dfdf1fe).

.. table:: Threshold stage, T54t to T58 (stage figures, SS unless named)

   ==============================  ==========  ==========  ==========  ==========
   Figure                          T54t        T54v        T57         T58
   ==============================  ==========  ==========  ==========  ==========
   Setup, worst                    -258.9 ps   -20.3 ps    -2.7 ps     0.0 ps
   Hold, worst (FF)                +10.3 ps    +8.5 ps     +9.6 ps     +9.6 ps
   Latest engine sink              -           516.9 ps    490.6 ps    490.6 ps
   Slew pins over the limit        575         244         245         245
   SLVT cells of 25,509            0           638         843         843
   ==============================  ==========  ==========  ==========  ==========

4. Sign-off and flat timing
---------------------------

Sign-off (signoff 1.6d, ``--record``) and the flat timing of both levels
with P22's netlist and parasitics gave the figures below.

.. table:: Sign-off and flat timing, T48d, T54t and the threshold runs

   ==============================  ==========  ==========  ==========  ==========  ==========
   Figure                          T48d/P19    T54t        T54v        T57         T58
   ==============================  ==========  ==========  ==========  ==========  ==========
   Setup at SS, sign-off           -129.9 ps   -258.9 ps   -20.3 ps    -2.7 ps     0.0 ps
   Setup at SS, flat               -129.9 ps   -258.9 ps   -20.3 ps    -2.7 ps     +3.7 ps
   Setup TNS at SS, flat           -5.4 ns     -17.4 ns    -40.2 ps    -2.7 ps     0
   Hold at SS and FF, flat         -           +13.8/+9.8  +3.4/+8.8   +12.8/+9.6  +13.4/+9.6
   H-tree taps, SS and FF          3.2 ps      11.8/10.0   7.9/2.5     7.9/2.5     7.9/2.5
   Skew across the hierarchy, SS   147.9 ps    158.1 ps    148.0 ps    125.7 ps    125.7 ps
   Insertion delay, SS             -           515.3 ps    511.5 ps    488.5 ps    488.5 ps
   Slew pins, SS/TT/FF             418/55/23   620/163/90  244/91/80   245/91/80   245/91/80
   Router markers                  77          218         218         218         218
   ==============================  ==========  ==========  ==========  ==========  ==========

T58 meets setup and hold at every corner and mode in sign-off (setup
0.0 ps at SS on a slice's scan output into its lockup latch, +128.7 ps at
TT and +206.5 ps at FF; hold +22.2, +19.3 and +9.6 ps at SS, TT and FF),
and flat (+3.7 ps setup at SS). Its sign-off reads FAIL on ``slack`` only
because the pending row for the setup miss had nothing left to cover, and
the row is removed. Hold at FF is 0.7 ps below T54t's +10.3 ps, on a scan
link into the liveness master. The slice reset paths pass flat with
+18.7 ps at SS, where T54t's reset copies missed the slices' word-gate
enables by 5.5 ps. The static drop (2.00%), the power (373.7 mW) and the
router, LVS and deck figures are T54t's. The own cell check counts 843
SLVT cells of 24,436 (3.45%) and hold buffers at 3.82% of the cell
area.::

   SIGNOFF FAIL nhe_top (not signed off): 21 passed; failed: slack; open:
   macros, routing, drc, lvs, electrical, levels
   func/SS  setup 3.7  hold 13.4  insertion 488.5  skew 125.7  taps 7.9
   func/FF  setup 211.2  hold 9.6  insertion 321.0  skew 69.3  taps 2.5

5. T56: the committed band flow, routed
---------------------------------------

T56 laid the engine out from synthesis with the band's clock-chain and
placement changes of T55d (commit bf3b238) and P22's abstract, to judge
them routed. Its global route repeated T55d (-170.2 ps after repair, 313
overflow, 1,981 s). The detailed route left 187 markers in 8,205 s, 149 of
them at the west edge of the east master pair (370 to 380 um, 170 to
180 um), the spot where T54 also failed. The ECO stage then read -233.4 ps
before repair and -234.7 ps on 275 endpoints after its route, with 222
markers and 657 slew pins at SS (5,777 s on three threads). That is no
better than T54 on any figure, so T56 was stopped before its reset stage
and the threshold stage was run on T54t instead.

6. Not done
-----------

The routing is T54t's, so its 218 router markers, the 45 LVS shorts at
them and the 432 deck markers stand. The markers crowd where
``u_master_tables.g_l1[2]`` rises 10.3 um into the 17 um band strip
beside ``u_slice2``, leaving 7 um of rows above it, and where the trunk's
M6 run passes over it, and they came
back in T56's fresh route, so a new route alone is not expected to clear
them. The band stays at 58.2% utilization. The skew target of 100 ps is
not met, because the slices' SRAM clocks arrive about 100 ps before their
registers.
