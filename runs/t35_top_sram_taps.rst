.. ===========================================================================
.. t35_top_sram_taps.rst : band SRAM clock drivers and leaf moves, T35 and T36
.. ===========================================================================

==============================================================
T35 and T36: band SRAM clock drivers and the collector's pick
==============================================================

T34's sign-off left three clock faults in the band and one long path:

* Each band leaf's SRAM branch buffer stood at the leaf, over the slice's
  clock pin, and drove the SRAM clock pins at the top of the gaps between
  the masters, 46 to 100 um away. The detailed router took
  ``band_sram2_clk`` down to the slices' edge and up the gap again, 314 um
  of wire with 73 um of it on M3, and sign-off read 511 ps of slew and
  227 ps of wire delay at ``g_l1[3]``'s clock pin. Those SRAMs were
  clocked 170 ps late and missed hold by 152.7 ps at FF.
* The tree builder had put one leaf buffer of ``u_slice2``'s exit latches
  inside the east master pair, and the legalizer moved it 60 um away to
  the pair's far side (``clkbuf_4_11_0_band_register2_clk`` at x = 414 um,
  its eight registers at x = 342 to 357 um). Its latches gave T34's worst
  clock-pin slew (378.4 ps at TT) and insertion (616.6 ps).
* The error collector's pick ran from the pointer at x = 72 um to the hold
  slots of slices 2 and 3 at x = 424 to 451 um and back to the take
  registers: -430 ps at SS.

Changes
-------

* **Tree stage** (commit 9e0e9e3, ``flow/cts_top.tcl``). Each band SRAM
  clock pin gets a BUFx12f driver in the nearest row, fed by a BUFx12f
  beside the ungated band tree buffer, within 60 um, whose arrival lands
  the pin 38 ps ahead of its column's registers; distance costs 0.3 ps a
  micron in that choice. The leaf's SRAM branch and its delay chain are
  taken out. After the tree repair, a leaf buffer that stands across an
  obstacle, or more than 20 um from the middle of its registers, is moved
  back among them.
* **RTL** (commit f237a6c, ``nhe_err_collect``). The pick is registered as
  a one-hot select and the taken report is read out of its hold slot in
  the next cycle, which still holds it. The report reaches the filter in
  the same cycle as before. The engine's bench (16 of 16), coverage and
  mutants pass on it.
* **Repair margins** (T36 only, not kept). The global route's
  ``repair_design`` worked to 20% slew and 10% load margins, against the
  927 slew misses that T34's routed wires kept.

T35 ran the tree change on T32's stitched database (the RTL before
f237a6c) with the views of P14 for its stages, eight threads for the
global route and ten for the detailed route. T36 ran the committed flow
from synthesis with the new RTL and the views of P19 on the level's fixed
five threads for placement and four for the global route; T36b repeated
T36's global route from its trees with no margins.

Trees and global route
----------------------

T35's tree stage moved 34 leaf buffers and made eight SRAM taps::

   [INFO FLW-0113] cts: 34 leaf buffers moved back among their registers
   [INFO FLW-0112] cts: 8 SRAM clock drivers, 1 delay buffers in front of their feeds

The band SRAMs' mean arrivals came to 408 to 418 ps against a 405 ps target
(placement parasitics, SS). The table below sets T35 against T34 and gives
T36 and T36b at the same stages.

.. table:: Trees and global route, SS

   ===================================  ==============  ==============  ==============  ==============
   Figure                               T34             T35             T36             T36b
   ===================================  ==============  ==============  ==============  ==============
   Placement, setup / TNS (ps)          T32's           T32's           +8.1 / 0        T36's
   Trees, setup / TNS (ps)              -104.4 /        -106.9 /        -66.5 / -894    T36's
                                        -11,396         -1,037
   Global route, overflow before        4,644           4,637           3,742           3,742
   repair
   Repair buffers                       1,177           1,137           2,128           1,167
   Overflow after repair                7,197           7,086           8,923           5,915
   Setup / TNS after repair (ps)        -351.2 /        -399.1 /        -457.0 /        -360.7 /
                                        -54,941         -34,103         -170,648        -172,143
   Hold after repair (ps)               -188.9          -127.8          -132.1          -119.7
   Latest register clock (ps)           928.6           817.6           915.7           853.3
   SRAM clock spread (ps)               227.4           93.3            104.9           138.3
   Worst clock-pin slew (ps)            570.7           69.3            81.5            70.1
   Band utilization                     58.0%           58.1%           59.2%           -
   ===================================  ==============  ==============  ==============  ==============

The clock rows come from the global-route stage's own clock report. T36's
margins doubled the repair's buffers and raised the overflow by 3,000 over
T36b, so they were not kept. T36b has the lowest overflow of any engine
route so far and its worst paths no longer include the collector's take:
``u_reg_decode.read_data_q[1]`` (-360.7 ps), liveness master gate enables
(``gate_copy_23/ENA``, -354.8 ps) and the master tables' syndrome
registers. Its TNS is five times T35's, mostly on the master tables' write
registers, whose word crosses the band from the encoder to three register
groups at the masters. T36b was not routed in detail.

Detailed route and sign-off
---------------------------

T35's detailed route ran eleven rounds on ten threads in 9,861 s::

   T35: 22076 11185 10410 8291 8007 7904 7759 7692 7551 7487 7057
   T34: 22694 11365 11074 8811 8562 8453 8333 8201 8055 7849 7145

Counted with the same bounds (x = 375 to 425 um for the east pair, 94 to
140 um for the west pair, 235 to 272 um for the keep-out), 4,543 markers
lie over the east pair (T34 4,561), 1,075 over the west pair (976) and
298 beside the keep-out (355); 3,038 are shorts (3,187) and 4,242 lie on
M6 (4,291). The final stage, fill and GDS ran from ``6_2_route.odb``; the
ECO stage was not run.

Sign-off ran every check but lvs with the views of P19, with ``--record``::

   SIGNOFF FAIL nhe_top (not signed off): 20 passed; failed: clocks; open: macros, routing, ir, drc, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: lvs
   fail pending/* nothing fails under the pending row nhe_top:clocks: remove the row

The clocks check failed only because its pending row had nothing left to
cover: clock-pin slew, port-register skew and minimum pulse width all pass.

The GDS stage had merged P14's slice layout, from the settings that the
stages ran with, while sign-off read P19's views, and its drc check
reported the slice cell as differing from its library. The GDS was written
again with P19's layout and drc run again on it: the cells then match and
the deck gives 2,565 markers (2,561 on the first GDS, the figure that
``runs/signoff.csv`` keeps, since a drc-only run with ``--record`` wrote no
figure).

.. table:: T35 against T34, sign-off and own checks

   ==========================================  ========================  ========================
   Figure                                      T34                       T35
   ==========================================  ========================  ========================
   Setup at SS, endpoints missing              -430 ps, 1,075            -534.4 ps, 1,233
   Setup at TT / FF                            -178.3 ps / -             -196.8 / -44.1 ps
   Hold at SS / TT / FF                        -130.3 / -136.2 /         -39.1 / -62.1 /
                                               -152.7 ps                 -74.6 ps
   Clock-pin slew at TT                        378.4 ps, 14 pins         met
   Slew pins over at SS / TT / FF              927 / 213 / 141           1,055 / 368 / 266
   Router markers (sign-off's check)           7,392                     7,318
   Short markers                               3,428                     3,279
   Deck markers                                2,463                     2,565
   Nets through the keep-out                   3                         9
   Flat insertion, SS                          616.6 ps                  561.7 ps
   Flat skew, SS / FF                          258.6 / 190.1 ps          208.7 / 135.2 ps
   Flat tap spread, SS / FF                    7.1 / 6.0 ps              4.1 / 3.3 ps
   Flat hold, SS / FF                          -130.3 / -152.6 ps        -55.5 / -74.6 ps
   Scan hold at the slice boundary, SS / FF    -99.6 / -114.0 ps         +58.5 / +24.9 ps
   Hold buffers, SLVT                          0.19%, 0%                 0.19%, 0%
   Band utilization, routed                    58.0%                     58.1%
   ==========================================  ========================  ========================

The flat figures come from ``scripts/flat_timing.py`` on sign-off's
netlist and parasitics with P19's. Insertion now meets its 595 ps target.
The latest clock pin is ``u_bc_pipe.g_centre[0].live_valid_q`` and the
earliest a slice's level-1 SRAM, so the skew is set by the broadcast
centre's register against the slice's SRAM lead.

Setup now binds on the liveness master's word-gate enables
(``u_bc_pipe.band_rst_q`` to ``u_live_master.g_word[23].u_gate.u_icg/ENA``,
-534.4 ps, with 872 ps of slew at ``gate_copy_30/ENA``). The band's
synchronized reset opens every clock gate, and its fan-out from
``band_rst_q`` at the west end took 700 ps through seven buffers before
the word gate's enable OR, an AO21x1 that drives 50.4 fF of enable net
(813 ps of slew), because the copies of a word gate share its enable net,
which therefore spans the strip like the word's registers::

   u_bc_pipe.band_rst_q$_DFF_P_/QN     0.5583
   clone20612/Y (BUFx8)                1.2510
   _29703_/Y (AO21x1)      50.4 fF     1.5660
   u_live_master.g_word[23].u_gate.u_icg/ENA   1.6853
   slack -0.5344 (VIOLATED) Hold binds on scan paths in the broadcast centre
(``inj_bit_b_q[4]`` to ``live_group_q[3]/SI``). The slew misses rose with
the enable nets' and the routed detours', since nothing repairs the routed
wires.

Sign-off's lvs was tried again on the rewritten GDS under a 40 GB
address-space limit. It traced for 647 s and then stopped on its own
memory error, allocating a 21 GB array::

   error run: signoff itself failed (MemoryError((2662923924, 2), dtype('int32')))

The engine's lvs therefore still has no figure. The macro check, tried
again on T34, still reads the band SRAMs in the slices' notches as
overlaps.

T35 replaces T34 as the engine's figure of record. Its RTL is the one
before commit f237a6c, so ``make signoff`` at the present commit builds
T36's placement, not T35's.

.. image:: images/top_route_t35.png
   :alt: T35's routed engine
