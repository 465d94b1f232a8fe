.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

====================
Kazachok-NHE runs
====================

Every run that decided something is listed below, newest last. Slack is
at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, on
ideal clocks before the tree is built. Overflow is the global router's
total. Figures that rest on the fakeram timing views, which are
typical-only, are estimates.

.. table:: Runs

   ====  =======================  ========  ========  =========  =========  ========  ======  =================
   Run   Level and stage          Commit    WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC     Cell area (um2)
   ====  =======================  ========  ========  =========  =========  ========  ======  =================
   P1    slice, placement         551695a   +122.2    0          +27.4      -         -       9,783 with macros
   P2    slice, global route      551695a   -         -          -          4,367     -       -
   F1    top, floorplan           551695a   -         -          -          -         -       -
   T1    top, grid and placement  aba9c8f   -636.0    -79,720.6  +55.9      not run   -       10,503 band
   P3    slice, global route      3b22746   +75.5     0          +27.4      112       -       49.8% util.
   T2    top, placement           440cbf0   -246.8    -16,204.4  +56.6      not run   -       10,964 band
   S1    both, scan chains        92b8e42   -         -          -          -         -       -
   C1    top, H-tree trial        a486d18   -238.2    -21,968    -95.3      -         -       -
   T3    top, global route        fe913a8   +6.2      0          +57.1      23,094    -       10,803 band
   P4    slice, global route      0ae413a   -364.3    -13,248    -173.8     56        -       2,330 cells
   T4    top, global route        588bbbf   +1.0      0          +56.4      8,389     -       55.2% band
   T5    top, global route        a2fef2d   +1.1      0          +56.5      3,927     -       54.8% band
   P5    slice, detailed route    2499702   -126.7    -          -143.1     153       112     2,248 cells
   P6    slice, global route      d43bd2a   -533.5    -          -165.8     46        -       -
   T6    top, trees (route        d6b5ba0   +8.5      0          +14.8      stopped   -       -
         stopped)
   T7    top, placement route     5adfc6c   -265.3    -2,290.4   +56.0      1,143     -       55.3% band
   T8    top, trees               5b14907   -117.5    -1,202.8   +15.0      -         -       55.2% band
   P7    slice, detailed route    d2f893d   -198.2    -7,628     -65.6      41        588     2,238.2
         (6 rounds)
   P8    slice, detailed route    9255a51   -435.8    -          -196.1     60        31      -
         (ECO stopped)
   P9    slice, ECO and sign-off  9255a51   +2.2      0          +6.8       47        112     2,282.8
   T9    top, detailed route      9255a51   -540.0    -          -303.2     17,182    27,755  -
         (2 rounds)
   P10   slice, global route      adc6bca   -389.7    -          -31.8      493       -       -
         (stopped)
   P11   slice, global route      adc6bca   -191.6    -          -62.4      85        -       -
         (stopped)
   P12   slice, detailed route    adc6bca   -230.3    -          -38.2      76        -       -
         (stopped)
   T10   top, global route        a4deffe   -613.3    -          -289.3     25,255    -       -
         (stopped)
   T11   top, grid (stopped)      a4deffe   -         -          -          -         -       -
   P13   slice, ECO and sign-off  42ac7b7   -5.4      -16        +5.9       59        4       2,318.5
   T12   top, detailed route      42ac7b7   -610.9    -          -248.3     17,182    6,484   3,519.5
         (2 rounds)
   P14   slice, LVT swaps and     40ea35b   +21.2     0          +5.9       59        4       2,318.5
         sign-off
   T13   top, placement           1eedb76+  -784.4    -94,886.8  +56.5      not run   -       55.8% band
         (stopped)
   T14   top, global route        1eedb76+  -503.7    -          -178.9     5,291     -       55.3% band
   T15   top, global route        1eedb76+  -875.2    -          -374.4     22,447    -       55.9% band
   T16   top, global route        1eedb76+  -623.3    -          -243.7     6,901     -       55.3% band
   T17   top, global route        1eedb76+  -791.0    -          -327.9     7,030     -       55.2% band
         (stopped in repair)
   T18   top, global route        1eedb76+  -595.9    -          -215.7     7,370     -       55.5% band
   T20   top, global route        e00cc44+  -429.1    -          -177.3     6,605     -       55.2% band
   P15   slice, repair after the  e00cc44+  -55.9     -          -9.6       -         8       2,329
         ECO (not kept)
   M1    both, make signoff       1eedb76   +21.2     0          +5.9       17,182    4       2,318.5
         (stopped at the top)
   T19   top, detailed route      e00cc44+  -490.6    -          -179.5     5,291     1,916   3,397.4
         (10 rounds)
   T21   top, global route        4f14005+  -609.7    -          -143.6     33,057    -       56.1% band
   T21b  top, global route        4f14005+  -749.5    -          -208.6     37,842    -       56.5% band
   T21c  top, placement           4f14005+  -813.0    -32,972.5  +57.6      stopped   -       57.2% band
   T22   top, global route        4f14005+  -624.0    -          -246.9     8,844     -       55.8% band
   T24   top, trees and global    4f14005+  -751.6    -          -205.6     5,193     -       -
         route
   T24b  top, trees and global    20d5c6c   -487.0    -          -217.1     5,469     -       -
         route
   T23   top, repair on global    4f14005+  -422.3    -          -          stopped   -       -
         route (stopped)
   T26   top, repair on global    695c068   -416.0    -          -212.8     8,592     2,900   3,702.9
         route, detailed route
         (11 rounds)
   P16   slice, trees and ECO     695c068+  -134.7    -          -35.4      51        36      -
         (ECO route stopped)
   T27   top, placement           9cc0c79+  -481.2    -5,140.9   +50.1      stopped   -       55.7% band
         (stopped)
   T27b  top, global route        9cc0c79+  -400.4    -109,249   -182.2     10,306    -       55.4% band
   P17   slice, ECO and sign-off  9cc0c79+  -68.3     -          +0.8       -         282     2,355.7
   T28   top, global route        9cc0c79+  -449.4    -233,214   -232.9     9,253     -       -
   T29   top, global route        a1c27e6   -638.5    -103,637   -206.0     24,266    -       -
   T30   top, placement           a1c27e6+  -200.3    -3,711.7   +57.2      stopped   -       55.7% band
         (six threads)
   T31   top, global route        9cc0c79   -487.0    -          -217.1     5,469     -       55.3% band
         (stopped in repair)
   T32   top, global route        a1c27e6+  -489.2    -          -194.6     5,210     -       55.3% band
   T33   top, global route        fd8fbf5+  -968.7    -          -234.0     9,778     -       56.1% band
   T33b  top, placement           fd8fbf5+  -113.9    -27,925.7  -          stopped   -       58.8% band
   T33c  top, placement           fd8fbf5+  -403.3    -115,925   -          stopped   -       60.8% band
   T34   top, sign-off            26d50ae   -430.0    -100,360   -152.7     7,197     2,463   58.0% band
         (no ECO stage)
   P18   slice, ECO and sign-off  26d50ae+  +20.7     -          +4.5       59        40      2,322
   P19   slice, ECO and sign-off  bd55c07   +22.1     -          +6.9       59        40      2,315.1
   T35   top, sign-off            9e0e9e3   -534.4    -103,570   -74.6      7,086     2,561   58.1% band
         (no ECO stage)
   T36   top, global route        f237a6c+  -457.0    -170,648   -132.1     8,923     -       59.2% band
   T36b  top, sign-off            f237a6c   -504.6    -251,556   -122.5     5,915     2,188   58.2% band
         (no ECO stage)
   T37   top, global route        f237a6c+  -812.7    -431,229   -230.7     17,617    -       59.3% band
   T38   top, placement           f237a6c+  -182.5    -1,429.6   +52.0      -         -       58.6% band
   T38b  top, global route        f237a6c+  -999.7    -          -217.3     119,464   -       57.7% band
   T38c  top, placement           f237a6c+  -333.7    -5,946.4   +57.6      -         -       58.0% band
   T38d  top, global route        f237a6c+  -761.5    -          -292.5     14,531    -       55.9% band
   T39   top, global route        f237a6c+  -684.7    -          -212.1     11,310    -       55.7% band
   T40   top, global route        f237a6c+  -855.0    -          -78.8      13,848    -       55.9% band
   T41   top, global route        f237a6c+  -1,124.7  -          -193.4     5,026     -       55.6% band
   T42   top, global route        f237a6c+  -621.9    -          -92.6      1,201     -       55.6% band
   T43   top, global route        746fc5f   -665.7    -          -186.3     1,136     -       55.3% band
   T44   top, global route        746fc5f+  -571.3    -          -61.2      2,601     -       55.8% band
   T43   top, sign-off            746fc5f   -525.2    -380,890   -132.6     1,187     1,060   58.0% band
         (no ECO stage)
   T45   top, global route        ade0e14   -622.3    -          -80.0      1,268     -       55.8% band
   T46   top, global route        bbe869b   -483.4    -          -122.0     145       -       55.8% band
   T47   top, global route        01a2f0f   -597.3    -          -71.3      451       -       55.7% band
   T46   top, sign-off            bbe869b   -221.5    -11,662    -23.8      261       446     57.6% band
         (no ECO stage)
   T48   top, ECO stage on T46    896f2f8   -217.4    -          +0.8       -         -       1,392 cells
         (router stopped)
   P20   slice, ECO and LVT       7963ab2+  +15.4     -          +9.2       141       114     -
         swaps, no sign-off
   T49   top, global route        9fd1707+  -672.5    -          -148.2     1,143     -       -
         (stopped)
   T50   top, global route        9fd1707+  -711.0    -          -66.5      274       -       -
   T51   top, global route        9fd1707   -668.1    -          -116.8     302       -       -
   T52   top, global route        9fd1707+  -888.3    -          -73.7      295       -       -
   T53   top, global route        a7e6d42   -888.3    -          -33.3      295       -       -
   P21   slice, global route      9fd1707   -568.8    -71,146    -37.8      180       -       -
         (ECO route stopped)
   T48d  top, ECO stage on T46    cad82c4   -129.9    -4,398     +10.3      261       448     58.4% band
         and sign-off
   P22   slice, from synthesis    7755d5e   +22.3     -          +9.7       50        114     2,316.1
         and sign-off
   T54   top, from synthesis      7755d5e   -253.5    -16,928    +6.7       340       198     1,470 cells
         through the ECO stage
   T54r  top, reset stage on T54  99b1143   -9.1      -          +53.9      -         198     -
   T54s  top, reset stage on T54  ebf7b0f   -258.9    -17,157    +9.3       340       218     3,772.4
         and sign-off
   T54t  top, reset stage on T54  93d7cd1   -258.9    -17,360    +10.3      340       218     3,772.4
         and sign-off
   T55   top, global route        bf3b238+  -259.1    -10,285    -25.4      555       -       -
   T55b  top, global route        bf3b238+  -148.6    -2,327     -108.6     488       -       -
   T55c  top, global route        bf3b238+  -241.2    -19,350    -23.0      419       -       -
   T55d  top, global route        bf3b238   -170.2    -9,380     -36.6      313       -       -
   T54v  top, threshold stage on  0ac4240   -20.3     -24.4      +8.5       340       218     3,772.4
         T54t and sign-off
   T56   top, from synthesis      28b4421+  -234.7    -          +14.8      313       222     1,350 cells
         through the ECO stage
   T57   top, threshold stage on  aa4e424   -2.7      -2.7       +9.6       340       218     3,772.4
         T54t and sign-off
   T58   top, threshold stage on  dfdf1fe   0.0       0          +9.6       340       218     3,772.4
         T54t and sign-off
   P22R  slice, markers routed    0ac4240+  -         -          -          -         154     -
         again (stopped)
   P23   slice, from synthesis    fa2c2a3   +22.7     -          -9.7       50        23      840 cells
         and sign-off
   T59   top, from synthesis      fa2c2a3   -137.5    -          -23.6      74        15      52.6% band
         (route running)
   ====  =======================  ========  ========  =========  =========  ========  ======  =================

The records are :doc:`p1_slice_place`, :doc:`p2_slice_congestion`,
:doc:`f1_top_floorplan`, :doc:`t1_top_place`,
:doc:`p3_slice_congestion`, :doc:`t2_top_place`, :doc:`s1_scan_stitch`,
:doc:`c1_top_htree`, :doc:`t3_top_place` and :doc:`p4_slice_backend`.
C1 and P4 are on propagated clocks with placement or global-route
estimates, and P4's hold is at FF. C1 ran on a copy of the T2 placement.
T4 and T5 give placed slack on ideal clocks. P5's slack is from the final
stage's own extraction of the routed slice before any repair (hold at FF),
and its DRC column counts the detailed router's markers. P6's slack is at
global route before repair. The records of these four are
:doc:`t4_top_congestion`, :doc:`t5_top_keepout`, :doc:`p5_slice_route`
and :doc:`p6_slice_channels`. T6 and T8 give slack after the trees and
their repair on placement parasitics, T7 placed slack on ideal clocks. T6
was stopped in its global route. Their records are :doc:`t6_top_route` and
:doc:`t7_top_keepout_rtl` (T7 and T8). P7's slack is sign-off's on the
routed slice before any repair (hold at FF, TNS of the SS setup misses),
and its record is :doc:`p7_slice_route`.
P8's slack is on the extracted routed slice before repair (the ECO stage's
first figures) and P9's is sign-off's after the ECO stage (hold at FF). T9's
slack is the global route's estimate before any repair. The records are
:doc:`p8_slice_clock_rules` (P8 and P9) and :doc:`t9_top_route`.
P10 to P12 and T10 give the global route's slack before repair (hold at
FF), T11 stopped in its grid stage, and P13, P14 and T12 give sign-off's
slack (hold at FF; T12's from its two-round route). The DRC column of P13,
P14 and T12 counts the deck's markers, and T12's area is the band's cell
area. The records are :doc:`p10_slice_widths` (P10 to P14),
:doc:`t10_top_channel` (T10 and T11), :doc:`t12_top_route` and
:doc:`t9_top_ir`. T13 gives placed slack on ideal clocks, T14 to T18 the
first global route's slack after the trees, before any repair (hold at
FF), and so does T20. A commit marked + ran with the changes that their record,
:doc:`t13_top_band`, describes: T14's floorplan was committed after it,
and the placement changes of T13, T15 to T18 and T20 were not. P15
gives sign-off's slack of its first round (hold at FF) with a stage after
the ECO that was not committed, and its record is
:doc:`p15_slice_repair`. M1 is ``make signoff`` from a clean checkout,
stopped in the engine's detailed route: slack, DRC and area are the
slice's sign-off figures, overflow the engine's global route. Its record
is :doc:`m1_make_signoff`. T19 gives sign-off's slack of the routed
engine, filled from its detailed route where the flow would first run the
ECO stage, with the views of P14 (hold at its worst corner, TT), its deck's
markers and the band's cell area; its record is :doc:`t13_top_band`.
T21 to T24b give the first global route's slack after the trees, before
any repair (hold at FF), and T21c placed slack on ideal clocks. T23 gives
the setup repair's last figure on the global route, with scan enable
free. T26 gives sign-off's slack of the routed engine, filled from its
eleven-round detailed route with no ECO stage, with the views of P14 (hold
at its worst corner, SS), its deck's markers and its cell area; its
global route's report after the repair gave -344.0 ps of setup and
-233.5 ps of hold at FF, and its router left 9,050 markers. Its record is
:doc:`t26_top_routed`.
Their record is :doc:`t21_top_vector`: the vector holds of T21 to T21c
and the lowered stacks of T22 were not committed, the leaf copies of T24b
were. P16 gives the detailed route's slack before its ECO stage on
extracted wires (hold at SS) and the router's markers there; its ECO route
was stopped, and its record is :doc:`p16_slice_stages`. Its changes were
not committed. T27 gives placed slack on ideal clocks, T27b and T28 the
global route's report after its repair (hold at FF). Their records are
:doc:`t27_top_collector` and :doc:`t28_top_stitch`; neither change was
committed. P17 gives sign-off's slack (hold at its worst corner), the
ECO route's markers and the cell area; its record is
:doc:`p17_slice_tree`, and its tree change was not committed. T29 gives the
global route's report after its repair (hold at FF), T30 placed slack on
ideal clocks, and T31 and T32 the first global route's slack after the
trees, before any repair (hold at FF). Their record is
:doc:`t29_top_port_buffers`; T32's placement script was committed after
it.
T33 gives the first global route's slack after the trees, before any
repair (hold at FF), and T33b and T33c placed slack on ideal clocks. Their
record is :doc:`t33_top_words`, and none of their changes was committed.
T34 gives sign-off's slack of the routed engine with the views of P14
(hold at its worst corner, FF), the flat setup TNS, its global route's
overflow after repair, its deck's markers and the band's routed
utilization; its record is :doc:`t34_top_gate_copies`.
P18 gives sign-off's slack (hold at FF) on P13's global route, whose
overflow it shows, the ECO route's markers and the cell area; its record
is :doc:`p18_slice_guides`, and its guide script was committed after it.
P19 gives the same figures for the committed guide script and was the
slice's recorded run; its record is the last section of
:doc:`p18_slice_guides`.
T35 gives sign-off's slack of the routed engine with the views of P19
(hold at its worst corner, FF), the flat setup TNS, its global route's
overflow after repair, its deck's markers and the band's routed
utilization. T36 gives the global route's report after its repair (hold
at the worse of SS and FF); it ran with repair margins that were not
committed. Their record is :doc:`t35_top_sram_taps`, which also gives
T36b's global route (-360.7 ps, -172,143 ps and -119.7 ps after repair).
T36b gives sign-off's slack of the routed engine with the views of P19
(hold at its worst corner, FF), the flat setup TNS, its global route's
overflow after repair, its deck's markers and the band's routed
utilization, and was the engine's recorded run. T37 gives the global
route's report after its repair, T38 and T38c placed slack on ideal
clocks, and T38b, T38d and T39 the first global route's slack and
overflow before repair (hold at FF); their area column is the band's
utilization at placement, T37's after the global route. None of their changes was
committed. Their record is :doc:`t36b_top_routed`.
T40 to T44 give the first global route's slack and overflow before repair
(hold at FF), and their area column is the band's utilization at
placement. T40's unit holds and T44's RTL were not committed; T41 to T43
changed the floorplan, and T43 and T44 ran the scripts as committed. Their record is
:doc:`t42_top_masters`. The second T43 row gives sign-off's slack of the
routed engine with the views of P19 (hold at its worst corner, FF), the
flat setup TNS, its global route's overflow after repair, its deck's
markers counted as for T36b and the band's routed utilization; T43 was the
engine's recorded run.
T45 to T47 give the first global route's slack and overflow before repair
(hold at FF), and their area column is the band's utilization at
placement. T45 ran commit ade0e14's RTL on T43's scripts and was stopped
in its repair. T46 holds the band registers before the first placement,
and T47 adds register read selects decoded a cycle ahead, which was set
back. The T46 sign-off row gives sign-off's slack of the routed engine
with the views of P19 (hold at FF), the flat setup TNS, its global
route's overflow after repair, its deck's markers counted as for T43 and
the band's routed utilization; T46 was the engine's recorded run. T48 is
the ECO stage on T46's routed database, with the stage's own slack at SS
and hold at FF after its repair on extracted wires and before routing,
and its cells added; its router stopped with an error, and did so again
with the kept nets' guides left in place and with the new cells padded
(T48b and T48c, not in the table). Their record is
:doc:`t46_top_held_first`.
P20 gives the threshold-voltage stage's own slack estimate on extracted
wires, its global route's overflow after the slew repair and its ECO
route's markers; sign-off was not run, and its flow changes were not
committed. Its record is :doc:`p20_slice_clocks`, which also gives the
tree-stage trials.
T49 to T53 give the first global route's slack and overflow before repair
(hold at FF), with P21's slice abstract. T49 put the M6 tracks at 0.080 um
and was stopped, T50 ordered the band chains by clock gate, and neither
change was kept. T52 adds the grid of commit a7e6d42 to T51, and T53 adds
the H-tree estimate of commit fb3cb42 to T52. Their record is
:doc:`t53_top_htree_grid`, which also gives diagnostic G1 (T46's layout
with its grid rebuilt) and the figures after repair. P21 gives its global
route's slack (hold at FF); its ECO route was stopped, and its record is
:doc:`p21_slice_pins`. T48d gives sign-off's slack of T46 after the ECO
stage, with the views of P19 (hold at its worst corner, FF), its ECO
route's markers being 73, T46's global route overflow, its deck's markers
counted as for T46 and the band's routed utilization; T48d was the
engine's recorded run, and its record is :doc:`t48d_top_eco`.
P22 and T54 lay out both levels again on the RTL of commit 467ee84. P22
gives sign-off's slack (hold at FF), its global route's overflow,
sign-off's router markers and its cell area; it is the slice's recorded
run. T54 gives the ECO stage's slack on its routed and
extracted wires (hold at FF, TNS from the final stage), its global route's
overflow after repair, the ECO route's markers and the hold buffers that
the final stage counts. Their record is
:doc:`t54_top_mended_rtl`.
T54r, T54s and T54t run the engine's reset stage on T54's ECO database.
T54r gives the worst slack through the four reset chains on the
extracted wires after its route (hold at FF), since its whole-engine
line read the wrong path group, and its route's markers. T54s and T54t give sign-off's slack (hold at FF), T54's
global route overflow, sign-off's router markers and the standard-cell
area. T54t is the engine's recorded run, and their record is
:doc:`t54t_top_reset_stage`.
T55 to T55d try the band's clock chains and placement from T54's scan
database and give the global route's slack after repair (hold before its
repair) and overflow; T55 to T55c are steps toward the committed flow
(marked +), and their record is :doc:`t55_top_band_grt`.
T54v, T57 and T58 take T54t's reset database through the engine's
threshold stage and give sign-off's slack (hold at FF), T54's global route
overflow, sign-off's router markers and the standard-cell area. T57 ran
the stage of commit aa4e424 before its comments were changed. T58 is the
engine's recorded run. T56 lays the engine out from synthesis with the
band flow of T55d and gives its ECO stage's slack on the routed and
extracted wires (hold at FF), its global route's overflow after repair,
the ECO route's markers and the cells that the ECO stage added. Their
record is :doc:`t58_top_vt_stage`. P22R routes again the nets at P22's
markers and gives the markers after 12 of its 24 rounds, when it was
stopped; its record is :doc:`p22r_slice_route_repair`.
P23 and T59 lay both levels out again from synthesis at commit fa2c2a3,
whose routers run their whole schedule and whose band strip is one row
taller. P23 gives sign-off's slack (hold at FF), its global route's
overflow, sign-off's router markers and the cells that the ECO stage
added; its record is :doc:`p23_slice_full_schedule`. T59 gives its global route's slack after
repair (hold before repair), overflow after repair, the detailed route's
markers after round 53 and the placed band's utilization, and was still
running when the table was written; its record is
:doc:`t59_top_taller_strip`.
