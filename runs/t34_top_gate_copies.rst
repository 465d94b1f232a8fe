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
