.. ===========================================================================
.. t26_top_routed.rst : the routed engine with repair on its global route, T26
.. ===========================================================================

==========================================================
T26 routed: leaf copies and repair on the global route
==========================================================

T26's detailed route (:doc:`t21_top_vector`) was stopped in the last of its
eleven rounds. It was run again from the same repaired global route
(``6_1_grt.odb``) on ten threads, and repeated the first ten rounds
exactly; the eleventh ended at 9,050 markers::

   Number of violations = 24698, 13463, 13439, 10818, 10454, 10312, 10076,
                          9955, 9825, 9705, 9050
   detailed route     10860 s

The final stage, fill and GDS followed, and then sign-off with every check
but lvs, as for T19 (``signoff run signoff/nhe_top.toml --only ...``, the
list of ``SIGNOFF_ONLY_nhe_top``, ``-D build=build/top_t26 -D
slice=build/slice_p14``), the own floorplan and cell checks, and flat
timing (``scripts/flat_timing.py``). The ECO stage was not run, as for
T19: its repair and its second full route would not end within the time
left. This is the first routed engine with the leaf copies of T24b and
the repair on the global route, both committed (20d5c6c, 695c068).

Sign-off::

   SIGNOFF FAIL nhe_top (not signed off): 20 passed; failed: record; open:
   macros, routing, ir, drc, slack, clocks, electrical, levels; not
   applicable: frozen, antenna, rebuilt, faults; not run: lvs

The record check failed because its figures were T19's; a second run with
``--record`` renewed ``runs/signoff.csv``.

.. table:: T26 against T19, sign-off and own checks

   ==========================================  ========================  ========================
   Figure                                      T19                       T26
   ==========================================  ========================  ========================
   Setup at SS, endpoints missing              -490.6 ps, 1,982          -416.0 ps, 1,004
   Setup at TT                                 -                         -143.0 ps, 13 endpoints
   Worst setup path                            liveness master update    error collector take
   Hold, worst corner                          -179.5 ps (TT)            -212.8 ps (SS), -212.0 ps
                                                                         (TT, 327 endpoints),
                                                                         -211.5 ps (FF, 707)
   Minimum pulse width                         met                       -4.9 ps at SS on 2 word
                                                                         clock pins
   Slew pins over at SS / TT / FF              1,980 / 832 / 579         1,083 / 377 / 272
   Capacitance pins over                       9                         0
   Clock-pin slew at TT                        477.7 ps, 459 pins        486.6 ps, 209 pins
   Port-register skew at SS                    90.5 ps                   83.2 ps
   Router markers (sign-off's check)           5,020                     9,346
   Shorts                                      1,937                     3,576
   Deck markers                                1,916 in 15 rules         2,900 in 16 rules
   Static drop, VDD / VSS                      6.27% / 7.51%             6.27% / 7.51%
   Cell area, band utilization                 3,397.4 um2, 56.4%        3,702.9 um2, 58.0%
   Hold buffers (own check)                    0.36%                     0.27%
   Nets through the keep-out (own check)       9                         10
   ==========================================  ========================  ========================

.. table:: Flat timing, both levels extracted, P14's slice

   ==================  ===========================  ===========================
   Figure              T19                          T26
   ==================  ===========================  ===========================
   Setup, SS           -490.6 ps, TNS -399,987 ps   -416.0 ps, TNS -83,856 ps
   Hold, SS / FF       -168.6 / -178.6 ps           -212.8 / -211.5 ps
   Insertion, SS       656.4 ps                     738.1 ps
   Skew, SS / FF       315.6 / 224.2 ps             386.6 / 283.7 ps
   H-tree taps, SS/FF  3.1 / 2.7 ps                 9.6 / 8.7 ps
   Scan hold at the    -64.1 / -83.7 ps             -103.8 / -118.4 ps
   slice boundary,
   SS / FF
   ==================  ===========================  ===========================

Findings
--------

* The global route's repair did its work on the routed wires: setup TNS
  fell to a fifth, half the endpoints left the setup list, and the
  liveness master's update paths no longer lead. The error collector's
  take path leads at -416.0 ps, as the global route foretold (-344.0 ps),
  and :doc:`t27_top_collector` shows why moving its registers alone does
  not mend it.
* The repair's 1,313 buffers cost the route: the markers rose from 4,823
  to 9,050, about 5,950 of them over the east master pair (3,400 in T19),
  1,960 over the west pair (630) and 540 beside the keep-out (530).
* The clock got worse. Insertion rose by 82 ps and skew by 71 ps at the
  liveness master's gated words, and the H-tree taps spread by 9.6 ps,
  just within their 10 ps. The tree's M6 and M7 wires cross the same
  crowded pairs, which may explain it; that was not traced. Hold followed the skew (-212.8 ps), and two word clock
  pins, at 486.6 ps of slew, now miss their minimum pulse width.
* The 156 request inputs reach the slices' pins with no port buffer
  (sign-off's ``port_buffers`` item, failed in T19 too): ``buffer_ports``
  passes over an input whose only loads are a hardened block's pins.

ECO repair without its route
----------------------------

The ECO stage's repair alone (``flow/eco.tcl`` up to its legalization,
run by hand and not committed) was run on T26's routed database with its
extraction. It took about three minutes, against about three hours for
the second full route that the stage then runs::

   [INFO FLW-0050] eco: worst setup -416.0 ps, worst hold -207.2 ps on extracted wires
   [INFO RSZ-0094] Found 2782 endpoints with setup violations.
   [INFO RSZ-0046] Found 1948 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4489 hold buffers.
   [INFO FLW-0051] eco: 4952 cells added, worst setup -275.5 ps, worst hold -30.4 ps after repair

The 4,489 hold buffers come to about 327 um2, near the limit of 8% of the
engine's cell area, so the liveness words' hold must be met by their clock
rather than by buffers, and the engine's ECO needs a route that keeps the
untouched nets' wires to fit a session.

T26 replaces T19 as the engine's figure of record, since it is what the
committed flow builds. It is not better in every figure: hold, the clock
and the route are worse, setup and slew better.

.. image:: images/top_route_t26.png
   :alt: T26's routed engine
