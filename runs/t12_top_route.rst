.. ===========================================================================
.. t12_top_route.rst : engine routed again with the current scripts, run T12
.. ===========================================================================

==================================================
T12: engine routed again with the current scripts
==================================================

T12 takes the engine through the same stages as T9 with this session's
scripts: the H-tree at three times the minimum width, and the slices' scan
inputs with a functional-mode false path. Its placement, trees and global
route repeat T9's (17,182 overflow, -540.0 ps at global route, 543 s on six
threads), since the tree's rule is off during global route. Detailed route
ran its two rounds (39,484 and 26,853 markers, 2,850 s), fill and
extraction followed from the routed database, and the GDS was merged with
the GDS of slice run P13, whose abstract equals P9's and P14's.

Sign-off ran every check but lvs, with the views of P13, and was recorded::

   SIGNOFF PARTIAL nhe_top (not signed off): 20 passed; open: macros, routing, ir, drc, slack, clocks, electrical, levels; not run: lvs

.. table:: Engine sign-off figures (two-round route, no repair on routed wires)

   ==============================  ==================  ==================
   Figure                          T9                  T12
   ==============================  ==================  ==================
   Setup, SS                       -833.9 ps           -610.9 ps
   Hold, FF                        -250.1 ps           -248.3 ps
   Slew over 320 ps, SS (pins)     2,784               2,772
   Clock-pin slew, TT              688.2 ps            687.7 ps
   Routing shorts                  9,500               9,467
   DRC deck markers                6,532               6,484
   Width markers (M4, M6, M7)      41, 19, 6           0, 10, 0
   IR drop VDD / VSS               6.27% / 7.51%       6.27% / 7.51%
   ==============================  ==================  ==================

The scan path that set T9's setup is gone. The worst path is now a band
path of the dirty route, and the figures otherwise repeat T9's, because the
route is still the two-round route on 17,182 overflow (record of T10).
The levels check read the slice run of P13, which failed on its -5.4 ps.

Flat timing (``scripts/flat_timing.py``) of T12's netlist and parasitics
with the four slices of P14::

   session, ps     setup WNS    setup TNS     hold WNS     hold TNS    insertion         skew         taps
   func/SS            -610.9    -464068.7       -248.4     -10220.0        690.8        327.2          6.5
   func/FF            -258.2      -2351.3       -250.0     -33238.9        518.2        272.4          5.9

The H-tree's taps stay within 6.5 ps at SS and 5.9 ps at FF (T9 with P9:
3.0 and 2.8 ps), so the tap target holds with the triple-width tree.
Insertion and skew are set by the liveness master words' gated clocks on
the dirty route, as in T9. The engine's floorplan check fails on 31 nets
of the two-round route that cross the keep-out on M1 to M7; T9's database
fails it the same way, which T9's record did not list.
