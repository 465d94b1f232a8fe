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
   63      -       23
   ======  ======  ========

The last rounds, from round 57 on, worked on whole guide tiles and on
stubborn tiles, took up to half an hour each on one or two busy threads,
and moved the count between 23 and 26. The stage took 15,857 s on eight
threads (P22: 10,678 s on six).

The route's 23 markers are 14 shorts, 4 spacings and 6 Rect_Only
markers on two clock nets (``clk`` and ``sram_clock_6``)::

   Short  M4  94.98  44.74 - 71.76  u_l2 bank 0 rdata[44..57] against VDD, VSS and the SRAM   13
   Short  M4  64.17  90.00          u_l1.selected[106] against the second pair's first bank     1

Thirteen of the shorts are the eight level-2 read-data nets that the
guide script reports (FLW-0122) as keeping M4 guides inside the level-2
stack. They enter the SRAM at its west edge, 48 nm from its supply bars,
as they did in the first route (30 markers), so more rounds do not clear
them. The 52 channel shorts of P22 at x 110 to 120 um are gone.

Sign-off
--------

Sign-off (signoff 1.6d with --record, P23's views) had finished 23 of its
checks when this record was written; drc, ir, antenna, gatesim, mutants
and the rest were still running. Its routing and LVS checks confirm the
router's count, and its slack check finds the hold misses that the new
wires bring.

.. table:: P23 against P22 in sign-off

   ==================================  =================  =================
   Figure                              P22                P23
   ==================================  =================  =================
   Router markers                      114 (85 shorts)    23 (13 shorts)
   LVS short groups                    5                  2
   Setup at SS                         +22.3 ps           +22.7 ps
   Hold at FF                          +9.7 ps            -9.7 ps, 55 ends
   Port-register skew at SS            53.3 ps, 4 over    63.2 ps, 51 over
   Slew pins at SS / TT / FF           148 / 38 / 27      150 / 39 / 28
   ==================================  =================  =================

The two LVS groups are VDD with ``rdata[50]``, ``rdata[53]`` and
``rdata[55]`` of the first level-2 bank, and VSS with its ``rdata[56]``,
at the shorts above. The hold misses are SRAM write-data inputs, worst
``write_data[20]`` to the first level-2 bank's ``wd_in[20]``. The ECO
stage repairs hold on the extracted wires of the first route, which P22
and P23 share, and then routes the slice again. P23's rounds after 24
changed the wires that the repair was made for, and the threshold stage
read the same -9.7 ps and does not repair hold. The
latest port register, ``u_live.g_word[18].word[20]``, arrives at 335.8 ps
against a mean of 272.6 ps.

Not done
--------

P23 misses hold at FF and its port skew rose, so it does not replace P22
as the slice's record, although its routing is cleaner. A hold repair on
the routed database (buffers on the 55 SRAM inputs and a route of only
their nets, as the engine's stages do) was not written. The guide script
leaves the eight level-2 read-data nets alone, because they do not come
from the north edge; moving their guides was not tried.
