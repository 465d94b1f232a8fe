.. ===========================================================================
.. t6_top_route.rst : engine global route after the trees, stopped
.. ===========================================================================

=================================================
T6: engine global route after the trees, stopped
=================================================

T6 was to take the T5 netlist through routing to a GDS, however dirty, so
that every sign-off check of the engine had a figure. It ran ``make route
LEVEL=nhe_top FLOW_THREADS=4`` at commit d6b5ba0 with the routed P5 slice's
views (``SLICE_BUILD`` pointed at a copy of them), and was stopped in its
global route.

Changes since T5
----------------

* ``scan_out[7:0]`` are false paths in the functional mode only, with the
  reason in the specification's exceptions table. They had read -348 to
  -351 ps on the stitched T5 engine.
* The tree stage repairs setup and hold on placement parasitics after the
  trees.

Trees and repair
----------------

The floorplan was taken again from the routed slice's abstract, the grid
was unchanged, and placement gave the same figures as T5 (+1.1 ps setup on
ideal clocks, +56.5 ps hold). Stitching made 9 chains through 3,882 flops
with 41 lockup latches.

.. table:: After the trees (``5_cts_timing.rpt``, placement parasitics, SS)

   ============  ==========  ==========
   Item          T5          T6
   ============  ==========  ==========
   Worst setup   -347.9 ps   +8.5 ps
   TNS           -7,613 ps   0
   Worst hold    -33.2 ps    +14.8 ps
   ============  ==========  ==========

The band registers lay at 395.1 to 457.6 ps, as in T5.

Global route
------------

The global route of ``flow/global_route.tcl`` (30 rounds) had not ended
after 3 h 30 min and was stopped. T5's route of the placement took 1 h 15
min. Its report was written again several times from its start, each time
with a new round of extra iterations, and it took the non-default rule off
eight clock nets to relieve congestion, among them the H-tree's west
branch::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_bc_pipe.centre_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_branch_west

An H-tree branch routed without its double width and spacing would no
longer match the east branch. The engine was therefore not routed, and no
engine GDS or sign-off run exists yet. The next route starts from the RTL
of T7, whose placement route overflowed 1,143 against T5's 3,927
(``t7_top_keepout_rtl.rst``).

Not done
--------

Detailed route, fill, GDS merge with the slice, the engine's sign-off run
and flat timing were not run. The rule that the global router may drop
from the H-tree was not yet protected.
