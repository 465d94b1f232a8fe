.. ===========================================================================
.. p18_slice_guides.rst : slice route guides kept off the SRAMs' M4, run P18
.. ===========================================================================

=====================================================
P18: route guides kept off the SRAMs' M4
=====================================================

P14 met setup and hold at sign-off and left 46 shorts in its route, 102
M4 short markers, and three LVS shorts. P18 finds their cause in the global
router's guides and changes the guides before each detailed route. It
started from P13's global route (``6_1_grt.odb``), so the placement, tree
and global route are P13's, and ran the detailed route, the ECO stage, the
threshold-voltage swaps, the final database, the views and a sign-off run
(without ``--record``), every stage on four threads.

1. Causes
---------

Every SRAM is blocked on M1 to M4 over its whole outline and carries M4
supply bars, 96 nm wide at a pitch of 384 nm, that stop 48 nm short of its
pin edge. Its pins are 24 nm squares on that edge, and one pin in four is
level with a bar. M5 over an SRAM is open, so the global router counts it
as free. The detailed router follows the guides, and where a guide holds
an M4 turn inside an SRAM it leaves a short to the bar and the blockage
rather than leave the net open. Each of the three kinds of short in P14 comes from
such a guide.

* **Bus inputs over the level-1 banks.** The north-edge pins stand over the
  banks and their port buffers in the first row below them. Where a pin
  and its buffer's input lie in neighbouring gcell columns (0.57 um), the
  global router made the sideways step on M4 over the bank. For
  ``bc_wr_addr[4]`` the pin is at x = 6.300 um and ``input19/A`` at 6.129 um,
  and the guides hold M4 at 5.70 to 6.84 um by 160.74 to 161.31 um. The
  detailed route took the step at y = 130.044 um, on a VDD bar. In P13's
  global route 14 such nets have M4 guides wholly inside a bank.
* **Channel nets at the level-2 stack's east edge.** The pin edge at
  x = 111.652 um lies inside the gcell column from 111.15 to 111.72 um, which
  has ten M5 tracks over the SRAM and two in the channel. A net that feeds
  both level-2 banks (``channel_buffer_net_75``, ``wd_in[55]`` of each) got
  its vertical run in that column, and was routed on M5 at x = 111.420 um
  with M4 stubs into both pins across the bars at y = 48.156 and 90.156 um.
* **Nets along the first bank of the second level-1 pair.** Its pin edge at
  x = 64.166 um lies inside the column from 63.84 to 64.41 um. Nets that
  cross from one level-1 channel to the other below the banks came up
  that column on M5 inside the bank (``_04840_`` at x = 63.996 um) and
  turned onto M4 across the bars, which is where LVS joins VDD, VSS,
  ``_04840_`` and ``_04898_``. ``net3015`` in P14 is a third case, a slew
  buffer added by the ECO stage below the banks whose two loads stand at
  the top of both level-1 channels. Its global route crossed the banks
  on M4.

P13's detailed route, which P14 kept, shows the share of each::

   Short on M4 at the level-2 east edge              49
   Short on M4 at a level-1 pin edge                 14
   Short on M4 inside a level-1 bank                 12
   Rect Only, Metal Spacing                          15

2. Change
---------

``flow/sram_guides.tcl`` is sourced after the guides are lowered, in the
detailed route stage and again in the ECO stage after its incremental
global route. It makes two changes:

* a guide that crosses an SRAM's pin edge is widened to take in the first
  gcell column wholly outside the SRAM, so that the router has channel
  tracks for the vertical run and reaches the pin on M4 from outside,
* a north-edge input with guides on M1 to M4 inside a bank, or inside two
  abutting banks, loses them, and gets one M5 guide across the width of
  the step from its pin down to the row below the bank, with an M4 guide
  for the step there.

The stages source it through a new setting, ``ROUTE_GUIDE_SCRIPT``, which
only the slice sets, so the engine's stages run as before. The script's
own lines in the detailed route::

   [INFO FLW-0120] guides: 1393 guides across an SRAM pin edge widened into the channel
   [INFO FLW-0121] guides: 14 north-edge inputs take their step below the banks
   [WARNING FLW-0122] guides: 3 nets keep guides on M1 to M4 inside an SRAM: _04835_ ...rdata[53] ...rdata[55]

The three nets that it names keep their guides, since they have no
north-edge pin. The detailed route ran with the script's first version,
which missed a step that crossed from one bank into the next
(``bc_wr_data[86]``). The version that counts abutting banks as one ran
in the ECO stage and is the one in the flow.

3. Results
----------

The detailed route converged faster than P13's and ended at 25 markers
after 24 rounds (2,947 s on four threads, P13 2,566 s on eight)::

   P18: 11166 2281 2077 262 175 157 154 144 139 132 130 119 113 107
        107 106 106 113 99 57 30 30 28 25 25
   P13: 11461 2325 2088 312 251 240 220 204 185 178 170 160 155 139
        139 132 126 140 111 110 101 99 91 90 90

The ECO stage repaired from -94.4 ps setup and -24.9 ps hold on extracted
wires (P13 -107.5 and -25.3 ps), added 787 cells (P13 732) and ended its
route at 40 markers (P13 119) in 3,634 s::

   [INFO FLW-0051] eco: 787 cells added, worst setup -37.0 ps, worst hold 15.0 ps after repair
   [INFO FLW-0120] guides: 53 guides across an SRAM pin edge widened into the channel
   [INFO FLW-0121] guides: 2 north-edge inputs take their step below the banks
   [WARNING FLW-0122] guides: 4 nets keep guides on M1 to M4 inside an SRAM: ... net3014

The threshold-voltage stage swapped 51 cells and took setup from -0.4 to
+19.8 ps on the flow's estimate, with hold at +4.4 ps. The routed abstract
equals P14's ``nhe_slice.lef``.

The next table sets the router's markers against P13 and P14 at the same
stages.

.. table:: Router markers (P14 kept P13's detailed route and ECO stage)

   ======================================  ========  ========
   Marker                                  P13/P14   P18
   ======================================  ========  ========
   After the detailed route                90        25
   of which shorts                         75        8
   nets in a short                         32        3
   After the ECO stage                     119       40
   of which shorts                         92        21
   nets in a short                         42        12
   Short at the level-2 east edge          51        1 (M3)
   Short at a level-1 pin edge             21        12
   Short inside a level-1 bank             20        8
   Rect Only                               21        9
   Spacing and end-of-line                 6         10
   Wire length after the ECO (um)          250,075   250,716
   ======================================  ========  ========

Sign-off read the final database as follows
(``signoff run signoff/nhe_slice.toml -j 4 -D build=build/slice_p18``)::

   SIGNOFF OPEN nhe_slice (not signed off): 22 passed; open: routing, drc, lvs, clocks, electrical

.. table:: Sign-off of the slice

   ====================================  ==================  ==================
   Figure                                P14                 P18
   ====================================  ==================  ==================
   Setup, SS (ps)                        +21.2               +20.7
   Hold, FF (ps)                         +5.9                +4.5
   Shorts (routing check)                46                  15
   M4 short markers                      102                 32 (and 2 on M3)
   Rect_Only markers                     6                   9
   Spacing and end-of-line markers       30                  10
   LVS shorts                            3                   4
   DRC deck markers                      4                   4
   Slew over 320 ps, SS / TT / FF        176 / 74 / 55       211 / 81 / 54
   Port-register skew, SS                61.2 ps, 31 over    60.1 ps, 29 over
   Clock-pin slew, TT                    61.1 ps, 1 pin      60.08 ps, 1 pin
   Wire length (um)                      250,080             250,720
   Hold buffers (own check)              4.46%               4.63%
   ====================================  ==================  ==================

Setup and hold still pass. The worst slew fell from 524 to 496 ps, but 35
more pins are over the limit at SS, which the ECO stage's repair on a
different route explains at least in part. That was not traced further.

4. A trial not kept
-------------------

A second version also took the column across a pin edge out of the guides
of every net with no pin on that SRAM, and widened the guides that met it
so that each net's guides stayed joined. It was tried on the detailed route
alone, from the same global route, in ``build/slice_p18/v2``::

   [INFO FLW-0120] guides: 1462 guides across an SRAM pin edge moved into the channel, 106 joined to them

It ended at 28 markers (2,882 s), 13 of them shorts. It cleared
``_04840_`` and ``u_l1.selected[54]`` at the level-1 edge, but four outputs
of the lower level-2 bank (``rdata[27]``, ``[37]``, ``[58]`` and ``[63]``)
then shorted at their own pins, where the nets moved out of the edge
column now crowd the channel. It is not kept, and the ECO stage and
sign-off above ran with the first change alone.

5. What is left
---------------

Every short left in the routing check lies where a guide still asks for
M4 inside an SRAM, or near one:

* five nets at the east edge of the first bank of the second level-1 pair
  (``_04796_``, ``_04818_``, ``_04840_``, ``_04898_`` and ``net3281``), with
  the SRAM outputs and neighbours that they touch. Their guides now reach
  into the channel, yet the router still ran them on M5 just inside the
  bank. The first channel tracks there serve the pins' own access, which
  may be the reason. That was not checked,
* ``net3014``, a slew buffer that the ECO stage's repair placed below the
  banks (x = 30.0, y = 63.5 um) for two loads at the top of both level-1
  channels. Its incremental global route crosses both middle banks on M4,
  as ``net3015`` did in P14. The script names it and leaves it, since it
  has no north-edge pin, and only the rows below the banks join its loads
  without crossing them,
* one M3 short below the level-2 stack at x = 111.789, y = 13.06 um between
  ``channel_buffer_net_54`` and an SRAM output.

LVS no longer joins VDD and VSS, so the same shorts make one more group.
Two of its nets, ``bc_wr_data[113]`` and ``bc_wr_data[15]``, have no
router marker. Their pins stand at x = 55.500 and 12.300 um on the north
edge, on the end of a VSS strap (M5, 120 nm wide, up to y = 170.709 um,
while the pins reach down to 170.51 um). P14's pins and straps are the
same, so the short is older than P18. P14's LVS named four nets in the
group that joined VDD and VSS, not these two, and whether it counted them
there was not checked. The floorplan's test that keeps pins clear of the
straps looks only at the strap pair at or below a pin. A slot 20 nm west
of a pair (55.48 um) passes, and ``place_pin`` then snaps it onto the
strap's track. Moving these two pins would change the abstract, so it was
not done.

The Rect_Only and bend markers on the triple-width clock nets, the
slew, the port-register skew and the clock-pin slew are unchanged in
cause. ``scripts/check_floorplan.py`` was not run on P18, whose floorplan
and placement are P13's.

6. P19: the committed script from the detailed route on
-------------------------------------------------------

P19 ran the same stages from P13's global route with the script as
committed, on four threads, and a whole sign-off run without
``--record``::

   router markers     36        (detailed route, 3,135 s)
   router markers     40        (ECO stage, 687 cells added, 3,919 s)
   SIGNOFF OPEN nhe_slice (not signed off): 23 passed; open: routing, drc, lvs, clocks, electrical

.. table:: P19 against P14 at sign-off

   ====================================  ==================  ==================
   Figure                                P14                 P19
   ====================================  ==================  ==================
   Setup, SS / hold, FF (ps)             +21.2 / +5.9        +22.1 / +6.9
   Router markers (routing check)        129                 48
   Short markers                         102 (M4)            23
   LVS short groups                      3                   1
   Slew over 320 ps, SS / TT / FF        176 / 74 / 55       187 / 78 / 55
   Port-register skew, SS                61.2 ps             60.3 ps, 29 over
   Clock-pin slew, TT                    61.1 ps, 1 pin      62.9 ps, 2 pins
   ====================================  ==================  ==================

LVS still joins VDD, VSS, ``_04796_`` and ``_04898_`` at the east edge of
the first bank of the second level-1 pair. The routed abstract equals
P14's. P14 stays the slice's recorded run, because the engine's T34 was
built and signed off with P14's views.

P19's sign-off was run again with ``--record`` for T35, which was signed
off with P19's views, and P19 became the slice's recorded run::

   SIGNOFF OPEN nhe_slice (not signed off): 22 passed; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures above stand. The run before counted 23 because its record
check compared the figures with P14's and passed, while a run with
``--record`` writes them and compares nothing.

The engine's levels check on T36b read P19's report as made before the
RTL of commit f237a6c. P19's sign-off was therefore run once more with
``--record`` on the RTL of commit e688dd8, with the same result and the
same figures in ``runs/signoff.csv``::

   SIGNOFF OPEN nhe_slice (not signed off): 22 passed; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
