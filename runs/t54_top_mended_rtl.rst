.. ===========================================================================
.. t54_top_mended_rtl.rst : both levels laid out again, P22 and T54
.. ===========================================================================

=================================================
P22 and T54: both levels laid out on mended RTL
=================================================

Two RTL faults changed what is built from both levels. The master tables'
readback of an uncorrectable word inverted one more data bit whenever the
two inverted bits' syndrome named a data bit, because the correction left
the parity term out of its flips. The slice's ready register was cleared
by the slice's own reset only at the end of the first reset cycle, so a
request could be handshaken in that cycle and give no result. Commit
467ee84 gates the master's flips with the parity term (``KEEP_DATA``; the
slices keep the ungated flips, since their result is zero on an
uncorrectable word) and gates ``req_ready`` with the slice's ``rst_n``.
The testbench's readback and core-reset tests fail on the RTL before it
and pass after it.

The RTL of both levels changed, so both were built from synthesis with
the committed flow, the slice (P22) on six threads and
the engine (T54) on its pinned counts, from its placed abstract while the
slice was routed. Both runs are at commit 7755d5e with the mode SDC stage
of cbe567d.

1. The reset path across the slice
----------------------------------

The gate adds a path from ``rst_n`` to ``req_ready``. With the reset's
input budget at 300 ps, as the bus had, the path would have had 120 ps
across the slice. At 200 ps the first placement read::

   200.0  200.0 ^ input external delay
    41.7  241.7 ^ rst_n (in)
    60.6  302.3 ^ port_buffer_rst_n/Y (BUFx4_ASAP7_75t_R)
    69.7  372.0 ^ _19806_/Y (AND2x2_ASAP7_75t_R)
   100.8  472.8 ^ output211/Y (BUFx4_ASAP7_75t_R)
         -53.2   slack (VIOLATED)

The band's reset copy drives only its own stage and the slice pin, about
60 ps of clock-to-output time and 30 ps of wire at SS, so commit 7755d5e
gives it 150 ps (with the 30 ps of skew), which leaves 270 ps across the
slice. The placement then read -3.6 ps on that path, and the clock tree
stage's repair left it at +18.3 ps.

2. Slice P22
------------

P22's global route came out well, unlike P21's, whose level-1 half select
had reached -568.8 ps on the same flow with the old RTL. The worst paths
at the global route are now the request pointer's fan-out to the level-1
read index, on one BUFx3 that drives 65.6 fF.

.. table:: P22 against P21 and P13

   =========================  ========  ========  ========
   Figure                     P13       P21       P22
   =========================  ========  ========  ========
   Placement setup (ps)       +73.5     +75.6     -3.6
   Global route overflow      59        180       50
   Global route setup (ps)    -64.1     -568.8    -127.4
   Global route hold (ps)     -         -37.8     -18.6
   Detailed route markers     90        118       30
   =========================  ========  ========  ========

The detailed route took 6,447 s. The ECO stage read -108.9 ps of setup
and -18.2 ps of hold on the extracted wires, added 840 cells, estimated
-1.0 ps and +15.0 ps after repair and routed the slice again from the
wires of 13,635 nets, leaving 112 markers after 24 rounds (10,678 s in all;
P19's ECO route left 40). On the routed wires the threshold stage read
+3.8 ps and +9.7 ps, swapped 59 cells and left +18.7 ps and +9.7 ps.

Sign-off (signoff 1.6d, ``--record``) reads P22 as SIGNOFF OPEN, with 21
checks passed and routing, drc, lvs, clocks and electrical open. P22
becomes the slice's recorded run.

.. table:: P22's sign-off against P19's

   ==============================  ==============  ==============
   Figure                          P19             P22
   ==============================  ==============  ==============
   Setup, SS                       +22.1 ps        +22.3 ps
   Hold, worst corner (FF)         +6.9 ps         +9.7 ps
   Slew pins over, SS / TT / FF    187 / 78 / 55   148 / 38 / 27
   Port-register skew, SS          60.3 ps         53.3 ps
   Clock-pin slew, TT              62.9 ps         60.3 ps
   Router markers                  48              114
   LVS short groups                1               5
   DRC markers                     6               2
   Static drop                     0.28%           0.31%
   Power, workload                 74.8 mW         74.8 mW
   Hold buffers (own check)        4.33%           4.42%
   Utilization, routed             51.0%           51.0%
   ==============================  ==============  ==============

Of the 114 markers, 85 are shorts (78 on M4): 52 between VDD and the
channel buffers' nets at x 110 to 120 um in the level-2 and adjacency
channel, and 18 at the east edge of the first bank of the second level-1
pair. The five LVS short groups stand at those shorts. They come from the
ECO stage's route, which rebuilt 13,635 nets and ended at 112 markers.

3. Engine T54
-------------

T54 was placed with P22's abstract. Its global route read -464.2 ps
before repair and -225.0 ps after it (T53 -113.5 ps), with 340 overflow
left (T53 496). The worst path after repair runs from the sequencer's
``op_table_q`` into the master encoder's ``code_q`` through band wires of
about 65 fF, and its capture clock is 85 ps earlier than its launch. The
detailed route left 180 markers in 7,563 s on ten threads. The ECO stage
(5,468 s on three threads) then gave the figures below. The stage makes
its threshold swaps and its repaired estimate on Steiner estimates of
every net, and the routed figures are on the extracted wires.

.. table:: T54's ECO stage against T48d's

   ==================================  ==================  ==================
   Figure                              T48d                T54
   ==================================  ==================  ==================
   Setup before, SS, extracted         -217.4 ps           -282.5 ps, 586
   Setup after swaps, SS, estimated    -125.7 ps           -53.7 ps, 9
   Setup routed, SS, extracted         -129.9 (sign-off)   -253.5 ps, 343
   Hold before, FF, extracted          -26.9 ps            -20.2 ps, 181
   Hold routed, FF, extracted          +10.3 (sign-off)    +6.7 ps
   Hold buffers                        1,392               1,265
   LVT swaps                           133                 172
   Router markers                      73                  198
   Slew pins over the limit, SS        418 (sign-off)      563
   ==================================  ==================  ==================

In T48d the estimate and the routed figure agreed. In T54 they are 200 ps
apart, and the final stage's worst path is the global route's::

   14   31.7  205.2  103.6  687.3 ^ place7842/Y (BUFx2_ASAP7_75t_L)
    2    1.2   48.1   22.0  709.2 v _22055_/Y (NAND2x1_ASAP7_75t_L)
    7   76.3  377.2  116.3  825.5 v place6581/Y (BUFx2_ASAP7_75t_L)
    3   15.0   86.5  248.4 1074.0 v _22994_/Y (AO21x2_ASAP7_75t_L)
    3   64.3  229.2   79.9 1153.9 ^ _22996_/Y (INVx4_ASAP7_75t_L)
    1    3.0   38.0  197.6 1351.5 ^ _23508_/Y (OA21x2_ASAP7_75t_R)
    1   46.8  261.9   73.2 1424.7 ^ place5348/Y (BUFx3_ASAP7_75t_R)
              445.3  134.4 1559.1 ^ u_master_tables.code_q[60]$_SDFF_PN0_/D
                            -259.0   slack (VIOLATED)

The sequencer's operation register drives the master encoder across the
band on nets of 46 to 76 fF, which the Steiner estimate puts far shorter
than the routed wires, so the swaps answered a path that the router then
lengthened. The path's cells stand at x = 413, 371, 345, 447, 436 and
304 um in the band, so it crosses 100 to 140 um of the strip four times;
``place5348`` drives 46.8 fF into ``code_q[60]`` 132 um away, about twice
the wire that the half-perimeter gives. The encoder's cone is spread along
the strip by the placement, and the routed detours in the band add the
rest. The final stage counts 1,470 hold buffers, 3.82% of the cell
area, and 10.4% of the cells in the L flavour.

4. T54's first sign-off checks
------------------------------

T54's sign-off, with P22's views, was still running at this commit. Its
first checks read:

.. code-block:: text

   FAIL  parasitics   2 of 25631 loaded nets have no or partial parasitics: _02816_, _03313_
   OPEN  electrical   slew/func/SS: 623 pins over; worst _21812_/A1 0.6181 ns
   OPEN  slack        setup/func/SS: -0.25901 ns, op_table_q[0] to code_q[60]; 399 of 10625 endpoints
                      output_setup/func/SS: -0.083205 ns, u_bc_pipe.g_slice[1].rst_q to req1_ready; 3 of 202

The last line is the reset gate's path across the slice, which the
engine's flow never timed, because it treats the slices as black boxes.
Timed with P22's Liberty at SS on T54's extracted wires, it reads::

    37.5    0.0  488.3 ^ u_bc_pipe.g_slice[1].rst_q$_DFF_P_/CLK
     1.5   40.3   95.2  583.4 ^ u_bc_pipe.g_slice[1].rst_q$_DFF_P_/QN
    35.8  291.5  130.5  713.9 ^ place8205/Y (BUFx2_ASAP7_75t_R)
     9.1  150.2  103.4  817.3 v _17184_/Y (INVx1_ASAP7_75t_L)
     0.8   15.1  159.6  976.9 v u_slice1/req_ready (nhe_slice)
     5.1   26.5   49.6 1026.5 v output98/Y (BUFx4_ASAP7_75t_R)
                        -90.7   slack (VIOLATED)

with -58.3 ps on ``req2_ready``, -11.7 ps on ``req3_ready`` and +44.7 ps
on ``req0_ready``. The slice pin is reached 351 ps after the mean clock
arrival, against the slice's 150 ps budget for ``rst_n``, through a BUFx2
that drives 35.8 fF and an INVx1. The slice's own side (159.6 ps) is
within its 270 ps. The band's reset copy needs a stronger driver into its
slice pin, which the engine's repair will only make once it times the
slice pins against the slice's budgets.

