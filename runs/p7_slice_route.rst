.. ===========================================================================
.. p7_slice_route.rst : slice routed with the channel fixes, SRAM feeds, ECO trials
.. ===========================================================================

=================================================================
P7: slice routed with the channel fixes, SRAM feeds, ECO trials
=================================================================

P7 takes the P6 placement (the same ``4_place.odb`` byte for byte) through
a new SRAM clock branch, global and detailed route, fill, GDS, views and a
whole sign-off run. The ECO stage was tried twice on the P5 database in the
same session. Scripts are those of commit d2f893d, on eight threads.

SRAM clock branch
-----------------

In P6 the far banks' clock pins came 55 to 105 ps after their 234 ps
target, even when fed from the root net. Each feed was a BUFx8 RVT beside
its tree buffer, driving up to 150 um of channel wire to a BUFx12 RVT
driver. Both are now BUFx12f LVT cells, and each branch keeps the tap of
the round (of three) that landed it nearest its target, because a new tap
on a shared tree net moves the other branches. A feed placed halfway to
its driver was tried first and dropped, because it put the long wire on
the tree net and made the latest registers 45 ps later (346 against 302
ps).

.. table:: Tree stage at SS, placement parasitics (``5_cts.log``)

   ===============  ============  ============  ============
   Pins             P6            halfway feed  P7
   ===============  ============  ============  ============
   SRAM clock pins  219.2-339.6   228.7-281.7   230.8-279.9
   Registers        261.2-301.8   257.4-346.4   260.9-301.5
   All, spread      120.4         117.7         70.7
   ===============  ============  ============  ============

Route
-----

Global route ended with 41 overflow (P6 46), setup -309.4 ps and hold
-110.1 ps before repair (P6 -533.5 and -165.8), in 20 minutes.

The detailed route of ``make route`` (24 rounds) ran about 15 minutes a
round from the fourth round on, at under two cores' worth of CPU, and stood
at 244 markers after 14 rounds, 3 h in. It was stopped, and the route was
run again by hand with ``DETAIL_ROUTE_ITERATIONS=6`` in a folder of its own,
then filled, streamed and written out as views one corner a session with
``FINAL_SOURCE=6_2_route.odb``. The ECO stage was left out::

   [INFO DRT-0199]   Number of violations = 15539.   (round 0)
   [INFO DRT-0199]   Number of violations = 669.     (round 5)
   router markers     588    detailed route  4677 s

Sign-off
--------

``signoff run signoff/nhe_slice.toml -D build=build/slice_p7r --record``
passed 20 checks and ended SIGNOFF OPEN, with slack, electrical, clocks,
routing, lvs, drc and ir failing and each listed in ``signoff/pending``. Its
figures are in ``runs/signoff.csv``.

.. table:: Sign-off figures, P5 and P7 (both before any repair on routed wires)

   ===============================  ====================  ====================
   Figure                           P5 (24 rounds)        P7 (6 rounds)
   ===============================  ====================  ====================
   Setup, SS                        -126.7 ps             -198.2 ps
   Hold, FF                         -130.0 ps             -65.6 ps
   Hold endpoints missed, FF        94                    453
   Slew pins over, SS               1,014                 1,158
   Port-register skew               140.3 ps              106.3 ps
   Clock-pin slew, TT               217.8 ps              63.1 ps (4 pins)
   Clock skew, slice alone          171.5 ps              144.7 ps
   Router markers                   112                   588
   LVS shorts                       2                     30
   DRC markers (deck)               43                    100
   VSS drop                         0.500%                0.542%
   Power                            74.8 mW               74.8 mW
   ===============================  ====================  ====================

The clock figures are the gain of the channel fix and the new branch. The
flop that P5 left in the wrong channel no longer sets the clock slew, and
the SRAM pins are no longer the latest clock pins. The port-register skew
is now set by the second level-1 write copy's gated branch
(``l1_write_data[1]`` clocked at 381 ps against a mean of 275 ps).

The worst setup path starts at ``rst_n`` and ends at a liveness word's clock
gate enable (``u_live.g_word[26].u_gate.u_icg/ENA``). The worst hold paths
run from the level-1 pair select into the write copies' scan inputs, and the
slews over the limit are on the level-1 write data inputs (983 ps). All of
these are what the routed-database repair is for, which did not run here.

The routing, LVS and DRC figures come from stopping the router after six
rounds: the 30 shorts, one of them between VDD and VSS, lie in the dense
area near x = 47 to 53 um, y = 40 to 62 um, among the liveness word gates.

The VSS drop rose from 0.500% to 0.542%, still at ``sram_clock_driver_5``
on the north edge. The LVT driver that the branch now uses draws more
current there than the RVT one did. Its row has no strap of its own near
the pocket edge, which was not looked at further.

ECO trials on P5
----------------

.. table:: ECO stage on the P5 routed database, four threads

   ============================  ==============================================
   Variant                       Result
   ============================  ==============================================
   incremental global route      guides missed moved pins on 2,534 nets, the
   (previous session)            detailed router stopped in round 0
   every wire removed, full      repair: setup -126.7 to -39.2 ps, hold -143.1
   global route                  to +15.0 ps (estimates, 881 cells, 253 slew
                                 nets mended); round 0 18,057 markers, round 1
                                 normal progress; stopped for time
   touched nets only (2,061)     global route of those nets in 7 min, then
   lose wires, global route of   978,067 markers in round 0; stopped
   the unrouted nets
   ============================  ==============================================

The committed stage removes every wire (``flow/eco.tcl``). It costs a full
detailed route, about as long as the stage before it, so the whole slice
flow needs two detailed routes. Why the router read nearly a million
markers when the untouched wires were kept was not found.

Not done
--------

The ECO stage did not run to its end on any database, so no repaired slice
exists. The 24-round route of P7 was not finished. No hold-buffer count was
taken on routed wires. The picture is ``runs/images/slice_route_p7.png``.
