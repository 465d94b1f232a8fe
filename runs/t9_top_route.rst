.. ===========================================================================
.. t9_top_route.rst : engine routed to GDS for the first time
.. ===========================================================================

==============================================
T9: engine routed to GDS for the first time
==============================================

T9 takes the keep-out RTL of T7 from synthesis through the trees, global
and detailed route, fill and GDS, with the routed slice of run P7 as its
views (a copy of that run's LEF, Liberty, GDS and chain list). It ran on
four threads to global route and on six in detailed route. The route is
dirty, as planned for a first pass, so that every sign-off check of the
engine has a figure.

Changes since T8
----------------

* The master tables' read register (``raw_q``, 130 registers) is held
  during placement at the mean x of the east SRAMs whose words reach each
  bit, just west of the east level-1 pocket for the upper bits. The latest
  band register fell from 586.1 to 483.8 ps at the tree stage.
* The band registers are clocked at the tap plus 275 ps, the routed slice's
  mean register arrival at SS in P7 (was 250 ps, a placeholder).
* The local trees get no routing rule (``-apply_ndr none``), and the H-tree
  nets are routed without theirs in global route and get it back, with
  their own guides, before detailed route.

Trees
-----

.. table:: Band insertion at SS after the trees (``5_cts_clock.rpt``, placement parasitics)

   ====  =====  ========  =======  =======  =====
   Leaf  Tap    Reg mean  Reg min  Reg max  Skew
   ====  =====  ========  =======  =======  =====
   0     168.8  452.8     431.3    481.3    50.0
   1     168.5  449.4     434.3    475.2    40.9
   2     168.5  444.0     432.6    463.1    30.5
   3     168.9  449.7     424.1    483.8    59.6
   ====  =====  ========  =======  =======  =====

After the repair of the tree stage, setup is -148.1 ps (TNS -4,175 ps) and
hold +14.6 ps. The worst path runs from ``raw_q[110]`` to the master
tables' ``parity_q[0]``, whose register is clocked 77 ps earlier, through
two long wires of about 110 and 100 ps. Of the 40 worst endpoints, 17 are
liveness master word gate enables, 12 the error collector's
``take_key_q`` and 6 the master tables' syndrome registers.

Global route
------------

The first global route, with 30 overflow rounds, took the rule off
``htree_branch_west`` after its 30th round, 80 minutes in, and began its
rounds again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_branch_west

It was stopped. The route was run again with the H-tree rule off and 10
rounds, in 9 min 44 s::

   M2   1,706    M3   659    M4   3,691    M5   1,412    M6   7,020    M7   2,694
   Total overflow 17,182    wirelength 1,073,144 um
   grt: worst setup -540.0 ps, worst hold -303.2 ps before repair

The overflow is 15 times that of T7's placement route, which had 30 rounds
and no tree. M6 carries 7,020 of it. The stage report that follows the
route then crashed the timer (signal 11 in ``sta::Properties::getProperty``)
when it asked for the clock pins of the slices, which have no Liberty view
in the engine's flow. The database had been written. The clock pin query
now skips blocks without a view, which the final stage needed too.

Detailed route, fill and GDS
----------------------------

The detailed route was run by hand from that database, two rounds, with
the H-tree's three nets on their own guides and their rule given back::

   [INFO FLW-0074] route: 3 H-tree nets on their own guides, rule given back to 3
   [INFO DRT-0199]   Number of violations = 39512.   (round 0)
   [INFO DRT-0199]   Number of violations = 27755.   (round 1)

The final stage (fill, extraction, netlist) and the GDS merge with the
slice's GDS then ran from ``6_2_route.odb``. The ECO stage was not run on
the engine. The picture is ``runs/images/top_route_t9.png``.

Sign-off
--------

``signoff run signoff/nhe_top.toml -D slice=FOLDER --record``, with the
views of the repaired slice of run P9 (the same abstract as P7's, so the
engine's database stands) and the engine's GDS merged again with P9's GDS,
ran every check but lvs. Two earlier whole runs were stopped by the kernel
for memory (35.7 and 44.5 GB), and lvs run alone grew to 44.8 GB in 11
minutes and was stopped, so the engine's lvs has no figure
(``nhe_top:lvs``, a tool row). Two items were mended on the way and passed
when run alone: the register port's ignored address bits and the
crossings of ``nhe_reg_cdc`` are listed with their reasons, and the
slices' scan inputs, which synthesis ties low and the stitching wires into
the chains, are held low where equivalence compares the netlists.

The macro check reads the eight band SRAMs in the slices' notches as
overlaps, because the kit has no overlap layer and a slice's abstract is
therefore its whole outline. The floorplan check now tests every macro
against each slice's solid area. It was seen to fail on a copy of the
engine with one level-1 master moved onto ``u_slice0`` and a slice-exit
lockup latch clocked from ``reg_clk``::

   FAIL macro overlap: 1 overlaps: u_master_tables.g_l1\[0\].u_sram.u_macro and u_slice0
   FAIL scan chains: ... chain 0: scan_lockup_0_u_slice0 is not clocked from u_slice0's clk net

The second line is the chain check's lockup rule, which on the routed
engine now follows the latch's clock up through the band tree's buffers to
the slice's clock net, where it first required the same net and failed.

.. table:: Engine sign-off figures (T9, two-round route, no repair on routed wires)

   ==============================  ==========================================
   Figure                          T9
   ==============================  ==========================================
   Setup, SS                       -833.9 ps, scan_lockup_5_band to
                                   u_slice0/scan_in[5], 2,244 endpoints
   Hold, FF                        -250.1 ps, liveness master words
   Slew pins over, SS              2,784 (worst 1,152 ps)
   Clock-pin slew, TT              688.2 ps, 528 of 4,093 pins
   Port-register skew, SS          80.7 ps
   IR drop, VDD and VSS            6.27% and 7.51% at the slices' pins
   Routing check                   9,500 shorts, about 37,700 rule markers
   DRC markers (deck)              6,532 in 21 rules (V6 spacing 2,758)
   Hold buffers, SLVT              0.47%, 0% (own check)
   Band utilization                57.1% (own check)
   ==============================  ==========================================

The worst setup path is a scan path: in the functional mode a band lockup
latch's output reaches a slice's ``scan_in`` pin, whose Liberty arc the
slice's views carry, and is timed at 1 ns. That path is captured only
while ``scan_en`` is high, so the next pass gives it the same functional
mode false path, with its reason, that ``scan_out`` has.

Flat timing
-----------

``scripts/flat_timing.py`` on the sign-off netlists and parasitics of T9
and P9 (four slice copies, SS and FF, both modes)::

   func/SS   setup -893.1   hold -248.6   insertion 685.2   skew 324.7   taps 3.0
   func/FF   setup -364.7   hold -249.9   insertion 514.5   skew 264.8   taps 2.8

The H-tree taps lie within 3.0 ps of each other at SS and 2.8 ps at FF.
The latest register is a liveness master word at 685.2 ps, behind a gated
clock whose two-round route has 688 ps of slew.

The run was recorded and ended SIGNOFF FAIL with 20 checks passed: macros,
routing, ir, drc, slack, clocks, electrical and levels failed and lvs was
not run. Its pending rows were written while it ran. The deck also finds
M6.W.3 and M7.W.3 on the H-tree's double-width wires, the same even-width
rule as the slice's M4 and M5 markers.
