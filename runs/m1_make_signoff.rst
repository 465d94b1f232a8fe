.. ===========================================================================
.. m1_make_signoff.rst : make signoff from a clean checkout, run M1
.. ===========================================================================

===============================================
M1: ``make signoff`` from a clean checkout
===============================================

M1 ran ``make signoff FLOW_THREADS=5`` in a fresh clone of commit 1eedb76,
with an empty build folder. It was stopped in the engine's detailed route,
after about 2 h 53 min of run time, because the engine's ECO stage, GDS and
sign-off could not end in the time left for it. It was paused for 24 minutes
while run T20 took its cores, which these times leave out.

Slice
-----

Synthesis to views took 1 h 59 min of run time, of which the ECO stage
(repair on the routed database and its detailed route) took 56 minutes.
Sign-off then ran with ``--record`` for 9.5 minutes::

   SIGNOFF OPEN nhe_slice (not signed off): 21 passed; open: routing, drc, lvs, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   figures: bench_lookups_per_ns=4 synth_cells=12052 die_area_um2=22565 core_area_um2=22494 cell_area_um2=2318.5 wire_length_um=2.5008e+05 power_mw=74.752 period_ns=1 setup_slack_ns=0.021236 hold_slack_ns=0.00589 timed_endpoints=12370 exceptions=1 excepted_endpoints=0

The figures equal those of run P14, which was made stage by stage by
hand, so the Makefile rebuilds the slice's result from committed files.
The lock check is not applicable in a clone outside the project's folder,
which holds no copy of the locked limits to compare. The open checks carry
P14's figures (``signoff/pending``).

Engine
------

The engine was built from the same commit, with the facing master pairs
of run T12. Its global route after the trees repeated T12's 17,182
overflow exactly, and the run was stopped in its two-round detailed route.

Not run
-------

The engine's detailed route, ECO stage, GDS, views and sign-off, and
every own check of ``make signoff`` (floorplan, cells, flat timing, scan
flush, four-state reset), which run after both levels are built.
