.. ===========================================================================
.. t54t_top_reset_stage.rst : slice reset drivers sized on the routed engine
.. ===========================================================================

=========================================================
T54r to T54t: slice reset drivers on the routed engine
=========================================================

The slices gate ``req_ready`` with ``rst_n`` (commit 467ee84), so each
slice's ``rst_n`` pin now starts a path to ``reqN_ready`` and to the
slice's own reset registers. The engine's stages read the slices as
abstracts without timing, and never saw the band side of those paths.
T54's first sign-off checks read -83.2 ps on ``req1_ready``: the band's
reset copy reached ``u_slice1/rst_n`` 351 ps after the mean clock arrival
through a BUFx2 on 35.8 fF and an INVx1 (record of T54).

1. The reset stage
------------------

``flow/eco_reset.tcl`` runs after the engine's ECO stage and before fill.
It reads the slices' SS and FF views with the routed engine's extracted
wires, follows each slice's ``rst_n`` back through buffers and inverters
to its reset copy, and gives each member of that chain, in two passes from
the register, the cell with the best setup slack through the chain that
keeps hold at FF above the 15 ps margin, the smallest one within 2 ps of
that best. Only the resized cells move, and only their 12 nets are routed
again, with the guide, seam and route code that the ECO stage uses
(``flow/eco_route.tcl``). Both runs start from T54's ECO database. The
stage's route takes about an hour on five threads, nearly all of it in the
router's first round over the whole engine.

2. T54r: sizes in one flavour
-----------------------------

The first version (commit 99b1143) chose among the sizes of each buffer and
inverter in its own flavour. It made the BUFx2 a BUFx6f or BUFx12f and the
INVx1 an INVx6 or INVx8, and the routed chains read +60.9, +12.3, -9.1 and
+22.9 ps at SS. The miss is the setup of ``u_slice2/rst_n`` in the slice's
view, which stands for the slice's own reset registers::

    47.2    7.6  504.5 ^ u_bc_pipe.g_slice[2].rst_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2.3   50.3  107.5  612.0 v u_bc_pipe.g_slice[2].rst_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    21.8   50.7   51.5  663.5 v place8204/Y (BUFx6f_ASAP7_75t_R)
     9.1   33.0   25.0  688.4 ^ _17190_/Y (INVx6_ASAP7_75t_L)
                  1.3  689.8 ^ u_slice2/rst_n (nhe_slice)
                -466.3  680.7   library setup time
                         -9.1   slack (VIOLATED)

The reset copy is clocked 37 ps after the mean arrival, and the SDFHx1's
107.5 ps of clock-to-output time is the largest part of the band side,
which reaches the pin 223 ps after the mean arrival against its 150 ps
budget. The ``req_ready`` outputs themselves passed (``req0_ready``
+124.9 ps).

3. T54s: R and L flavours and the reset copy's twin
---------------------------------------------------

Commit ebf7b0f lets the chain's buffers and inverters take any size in
the R or L flavour and the reset copy its L twin, which has the same
outline, so its wires stay. An L cell counts a little larger in the
choice, so that an R cell is kept where it serves as well. Hold is now
also checked through the register's own outputs.

.. table:: Worst setup at SS and hold at FF through each chain

   ========  ===================  ===================  ===================  ====================================
   Slice     T54, extracted       T54r, routed         T54s, routed         T54s cells
   ========  ===================  ===================  ===================  ====================================
   0         -12.8 / +20.9 ps     +60.9 / +55.1 ps     +99.9 / +16.8 ps     SDFHx1 L, BUFx6f L, INVx6 L
   1         -133.7 / +54.5 ps    +12.3 / +53.9 ps     +56.4 / +42.1 ps     SDFHx1 L, BUFx12f L, INVx8 L
   2         -96.1 / +22.0 ps     -9.1 / +57.5 ps      +38.6 / +15.4 ps     SDFHx1 L, BUFx6f L, INVx8 L
   3         -53.9 / +19.5 ps     +22.9 / +54.0 ps     +35.4 / +23.4 ps     SDFHx1 R, BUFx6f L, INVx6 L
   ========  ===================  ===================  ===================  ====================================

T54r's hold figures are through the buffers and inverters only, T54s's
also through the register's outputs, which reach the band's own stage
registers. The stage resized 11 cells and routed 12 nets, and the router
ended at 198 markers, as T54's ECO stage did. The rest of the engine is
T54's, with -253.4 ps of setup at SS in the band.

4. T54t: nets short of a load
-----------------------------

T54s's sign-off failed its parasitics check on two nets, which its routing
check gives as open::

   fail opens: 2 of 25633 signal nets open: _03313_ (u_bc_pipe.g_slice[2].wr_addr_q[3]$_DFF_P_/QN
        on M1 at 287.507 176.076 um does not reach _17602_/A), _02816_
        (u_master_tables.bank_capture_q[1]$_SDFF_PN0_/QN on M1 at 198.029 179.856 um does not reach _20570_/A)

Both are in T54's ECO database already. Commit 93d7cd1 has the stage
list the signal nets with a load that the extraction leaves wholly without
parasitics and route them again with the resized cells' nets. On T54's
ECO database it names exactly those two. T54t is T54s with that change.

The stage resized the same 11 cells as in T54s and routed 14 nets, the
router again ending at 198 markers after 3,626 s. After the route its
extraction finds no net short of a load, and the chains read as in T54s.

5. Sign-off
-----------

Sign-off (signoff 1.6d, ``--record``, every check but lvs, with P22's
views) reads T54t as below. Its one failed check is the pending row of
the IR drop, which no longer fails and is removed; with it gone T54t is
open on macros, routing, drc, slack, electrical and levels.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        setup/func/SS: -0.25887 ns, op_table_q[0] to code_q[60]; 396 of 10625 endpoints miss, by 17.36 ns in all
                      output_setup/func/SS: 0.08818 ns, u_bc_pipe.g_slice[2].rst_q to req2_ready
                      hold/func/FF: 0.010341 ns
   PASS  ir           drop/VDD 2 % (at most 2.5), drop/VSS 1.9649 %
   OPEN  electrical   slew/func/SS: 620 pins over
   OPEN  routing      218 markers, 82 shorts, no open net
   OPEN  drc          432 markers, 397 of them V6.S.1-2-3

.. table:: T54's first sign-off checks against T54s and T54t

   ==============================  ==================  ==================  ==================
   Figure                          T54                 T54s                T54t
   ==============================  ==================  ==================  ==================
   Setup, SS                       -259.0 ps, 399      -258.9 ps, 395      -258.9 ps, 396
   ``reqN_ready``, SS              -83.2 ps            +88.2 ps            +88.2 ps
   Setup, TT and FF                -                   met                 met
   Hold, FF                        -                   +9.3 ps             +10.3 ps
   Nets without parasitics         2                   2                   0
   Slew pins over, SS              623                 620                 620
   Router markers and shorts       -                   218 and 82          218 and 82
   DRC markers                     -                   432                 432
   Static drop, VDD and VSS        -                   2.00% and 1.96%     2.00% and 1.96%
   ==============================  ==================  ==================  ==================

Sign-off's lvs check, left out of the run above as it had run out of
this machine's memory on earlier runs, was then run alone on T54t. It
ended in 769 s at about 8 GB and finds 45 shorts, at the router's
shorts, with its other 6 items passed::

   OPEN  lvs          6 of 7 items passed, 769 s
           fail shorts: 45 shorts: VDD to u_master_tables.g_l1[1].rdata[84], VSS to net6151 to
                u_master_tables.g_l1[1].rdata[9], _00427_ to _02739_, _11353_ to net11579, ...

T54's sign-off was stopped after its first checks, so its other figures
are missing. The own checks read 1,470 hold buffers (3.82% of the cell
area), no SLVT cell, and a band utilization of 58.2% (the floorplan check
fails it against 55% with 3 points). Flat with P22, T54t reads -258.9 ps
of setup at SS (TNS -17.4 ns), +220.9 ps at FF, hold +13.8 ps at SS and
+9.8 ps at FF, insertion 515.3 ps, skew 158.1 ps and the H-tree taps
11.8 ps apart at SS. At the slice boundary the reset reads -5.5 ps at SS
on ``u_slice3`` and -3.0 ps on ``u_slice2``, to word-gate enables of the
liveness vector::

    52.4    0.0  480.2 ^ u_bc_pipe.g_slice[3].rst_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2.0   46.5  105.5  585.7 v u_bc_pipe.g_slice[3].rst_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    19.6   37.6   38.5  624.2 v place8203/Y (BUFx6f_ASAP7_75t_L)
     9.0   30.7   20.0  644.1 ^ _17196_/Y (INVx6_ASAP7_75t_L)
    ...
   157.1   16.1 1192.9 v u_slice3/u_live.g_word[4].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                 -79.8 1187.4   library setup time
                         -5.5   slack (VIOLATED)

These are clock-gating checks inside the slice, which the slices' timing
views do not carry, so the reset stage, which reads the views, saw +35.4
and +38.6 ps on those chains. On ``u_slice3`` the band side takes 164 ps
from the reset copy's clock pin to the slice pin, more than its 150 ps
budget before the copy's own clock arrival (480 ps at SS) is counted.
The copy's clock-to-output time is most of it, and sizing has no more to
give on ``u_slice2``, whose chain is all L already.

6. Not run
----------

The ECO stage's guide, seam and route code moved into
``flow/eco_route.tcl`` with the same commands, and that stage was not
run again after the move: all three runs take T54's ECO database as it
stands. The band's setup (``op_table_q`` to ``code_q``) is untouched by
the reset stage, and the band changes that followed were judged at the
global route only (record of T55).
