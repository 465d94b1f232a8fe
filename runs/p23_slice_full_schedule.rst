.. ===========================================================================
.. p23_slice_full_schedule.rst : slice ECO route on the router's whole schedule
.. ===========================================================================

===================================================
P23: slice from synthesis, ECO route of 64 rounds
===================================================

P22's ECO stage removes every signal wire and routes the slice again from
the guides. Its route stopped at round 24 of the router's 64 with 112
markers, 83 of them shorts on M4 at the SRAM pin edges, and sign-off then
counted 114 markers and 5 LVS short groups. The rounds after 24 weigh
markers most and work only where markers remain, so the ECO stage now
runs all 64 (``ECO_ROUTE_ITERATIONS``, commit fa2c2a3). Nothing else
changed: P23 was built from synthesis with P22's settings, on six
threads, with its detailed route on ten and its ECO stage on eight.

P23 repeats P22 up to the ECO route's round 24. Its global route has 50
overflow, its detailed route leaves 30 markers (2,847 s), and its ECO
stage reads -108.9 ps of setup and -18.2 ps of hold on extracted wires,
adds 840 cells and estimates -1.0 and +15.0 ps after repair, as P22 did.

.. table:: ECO route markers by round, numbered from 0 as the router numbers them

   ======  ======  ========
   Round   P22     P23
   ======  ======  ========
   0       -       12,474
   10      -       180
   24      112     112
   30      -       53
   44      -       30
   56      -       24
   63      -       running
   ======  ======  ========

Not done
--------

The ECO route was in its last rounds, which work on whole guide tiles
and take about ten minutes each, when this record was written. The
threshold stage, views and sign-off of P23 were not run, so P22 stays
the slice's record.
