.. ===========================================================================
.. t34_top_gate_copies.rst : band clock gates copied by location, run T34
.. ===========================================================================

=================================================
T34: band clock gates copied by location
=================================================

T26's clock misses came from gated trees that spanned the east master pair
(:doc:`t33_top_words`). T34 keeps the RTL and T32's placement, and the tree
stage (``flow/cts_top.tcl``) now cuts each band gate's registers into runs
along x, at every master and at the keep-out and at the 40 um cluster
diameter, as it already did for leaf buffers. Every run after the first
gets a copy of the gate with the same clock, enable and test enable, placed
among the run, and the trees are built below each copy. T34 started from
T32's stitched database with the views of P14, on five threads.

Trees
-----

The stage made 68 copies, most of them for liveness master words (18 are
still joined to a word gate's enable net after repair, and 40 to enable
nets that the repair had buffered), four for broadcast stages, four for
register-decode gates and two for the master tables. With the gates cut,
only 14 leaf nets still needed splitting (50 in T32), and the latency
chains took 264 delay buffers (119)::

   [INFO FLW-0110] cts: 68 clock gate copies for further runs of their registers
   [INFO FLW-0067] cts: 14 leaf nets split into runs at obstacles and the cluster diameter
   [INFO FLW-0062] cts: 264 delay buffers in all

.. table:: T34's trees against T32's, placement parasitics at SS

   ====================================  ========================  ========================
   Figure                                T32                       T34
   ====================================  ========================  ========================
   Skew per band leaf                    32.3, 42.6, 53.6, 46.4    28.5, 28.8, 45.6, 32.8
   Setup after the trees                 -104.0 ps, TNS -917.6     -104.4 ps, TNS -11,396
   Hold after the trees                  +15.0 ps                  +13.4 ps
   Global route overflow, before         5,210                     4,644
   repair
   Setup and hold at the global route,   -489.2 / -194.6 ps        -534.0 / -140.8 ps
   before repair
   ====================================  ========================  ========================

Of T34's 414 setup endpoints after the trees, 347 are liveness word
registers, whose late gated clocks had given their write paths time in
T32, and two are copies' enable pins.

Global route
------------

The global route's repair took 48 minutes::

   [INFO RSZ-0038] Inserted 1177 buffers in 560 nets.
   [INFO RSZ-0094] Found 1762 endpoints with setup violations.
   Total          6884223       1404043           20.40%            20 / 22 / 7197
   worst slack max -351.2
   worst slack min -188.9

Against T26's global route after its repair, overflow fell from 8,592 to
7,197 and hold at FF from -233.5 to -188.9 ps. Worst setup stayed near
T26's (-351.2 against -344.0 ps), but its TNS doubled (-54,941 against
-24,258 ps). Where the TNS lies at the global route was not counted.

Detailed route
--------------

The detailed route ran eleven rounds on ten threads in 10,880 s and ended
at 7,145 markers, against T26's 9,050::

   T34: 22694 11365 11074 8811 8562 8453 8333 8201 8055 7849 7145
   T26: 24698 13463 13439 10818 10454 10312 10076 9955 9825 9705 9050

By place, 4,560 markers lie over the east master pair (x = 375 to 425 um,
T26 5,830), 1,436 over the west pair (1,670), 525 beside the keep-out
(544) and 624 elsewhere (1,006). By kind, 3,187 are shorts (3,961) and
4,291 lie on M6 (5,320). The flow's detailed-route script was edited while
this route ran, and the stage stopped on the edited file's lines after it
had written its database and its summary, so the final stage, fill and GDS
were run by hand from ``6_2_route.odb``, as for T26. The ECO stage was not
run, for the same reason as T26's.

An ECO route that keeps the untouched nets' wires
-------------------------------------------------

The flow's ECO stage removes every signal wire after its repair and routes
again from the guides, which on the engine means a second detailed route
of about three hours. A version that removes only the wires of the nets
whose pins the repair changed was tried on T26's routed database. The
repair was as before (4,952 cells, 8,969 nets changed, the wires of 4,017
removed), but ``global_route -end_incremental`` then ran for 70 minutes on
one thread without ending and was stopped, so the detailed route was never
reached. The ECO stage is unchanged.

Sign-off
--------

Sign-off ran every check but lvs with the views of P14, with
``--record`` (``runs/signoff.csv`` now holds T34's figures)::

   SIGNOFF PARTIAL nhe_top (not signed off): 20 passed; open: macros, routing, ir, drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: lvs

The table below sets T34 against T26; the flat figures come from
``scripts/flat_timing.py`` on sign-off's netlist and parasitics.

.. table:: T34 against T26, sign-off and own checks

   ==========================================  ========================  ========================
   Figure                                      T26                       T34
   ==========================================  ========================  ========================
   Setup at SS, endpoints missing              -416.0 ps, 1,004          -430 ps, 1,075
   Setup at TT                                 -143.0 ps                 -178.3 ps
   Hold, worst corner                          -212.8 ps (SS)            -152.7 ps (FF, 653
                                                                         endpoints)
   Minimum pulse width                         -4.9 ps on 2 pins         met
   Port-register skew at SS                    83.2 ps                   met
   Clock-pin slew at TT                        486.6 ps, 209 pins        378.4 ps, 14 pins
   Slew pins over at SS / TT / FF              1,083 / 377 / 272         927 / 213 / 141
   Router markers (sign-off's check)           9,346                     7,392
   Short markers                               4,238                     3,428
   Deck markers                                2,900                     2,463
   Nets through the keep-out                   10                        3
   Flat insertion, SS                          738.1 ps                  616.6 ps
   Flat skew, SS / FF                          386.6 / 283.7 ps          258.6 / 190.1 ps
   Flat tap spread, SS / FF                    9.6 / 8.7 ps              7.1 / 6.0 ps
   Hold buffers, SLVT                          0.27%, 0%                 0.19%, 0%
   Band utilization, routed                    58.0%                     58.0%
   ==========================================  ========================  ========================

Hold now binds at the east pair's SRAM inputs at FF
(``u_master_tables.write_high_q[72]`` to ``g_l1[3]`` ``wd_in[72]``,
-152.7 ps). The band SRAMs' clock pins hang on one branch buffer per
band leaf, which stands over the slice's clock pin, 46 to 66 um from the
east pair's pins, and T26's extraction gave those pins 385 to 497 ps of
clock slew. A driver beside each SRAM clock pin, as the slice has, is the
next change for the tree stage; it has not been tried. The latest clock
pin is now a scan lockup latch at ``u_slice2``'s exit (616.6 ps flat), and
setup still binds on the error collector's take path.

T34 replaces T26 as the engine's figure of record.

.. image:: images/top_route_t34.png
   :alt: T34's routed engine
