.. ===========================================================================
.. t10_top_channel.rst : master pair channel, run T10
.. ===========================================================================

==========================================
T10: a wider channel between master pairs
==========================================

T10 tested one cause of the engine's global-route overflow. It started
from T9's synthesis and the views of slice run P9, on six threads, and was
judged at global route, which it did not pass.

Cause
-----

T9's global route left 17,182 overflow after the trees. Binned by x over
the band (y above 150 um), the horizontal overflow lay almost all over the
two pairs of level-1 masters, at x = 75 to 125 um (pair 0 and 1 in the
pocket above ``u_slice0``) and x = 375 to 400 um (pair 2 and 3 above
``u_slice2``)::

   x (um)        75     100    125    150    ...   375    400
   T9  H        2,808  2,973    271    811    ...  2,621    529

Each pair stands upright in a 37.1 um pocket with its 534 pins facing a
3.6 um channel. Over an SRAM only M5 and M6 are open to the engine, and M6
is the one horizontal layer. Of the 266 nets of ``g_l1[0]`` and of
``g_l1[1]``, 233 lead to cells west of the pair, in the 17 um band strip
above ``u_slice0``, and 136 of them (write data and address) join all four
level-1 masters.

Change and result
-----------------

T10 moved the east bank of each pair out of its pocket, as far as the
H-tree node in the strip above the gap between slices allows, which
widened the channel from 3.6 to 5.6 um. A shift to an 11 um channel
stopped the tree stage, because the bank then covered the level-1 node's
row (``FLW-0046 htree: no row for htree_west at 136.212 um``).

.. table:: Global route after the trees, 10 overflow rounds

   =====  ======  =====  ======  =====  ======  =====  ======  ==========
   Run    M2      M3     M4      M5     M6      M7     Total   Setup (ps)
   =====  ======  =====  ======  =====  ======  =====  ======  ==========
   T9     1,706   659    3,691   1,412  7,020   2,694  17,182  -540.0
   T10    3,118   740    5,386   1,967  10,578  3,466  25,255  -613.3
   =====  ======  =====  ======  =====  ======  =====  ======  ==========

The overflow grew, and stayed over the pairs (H 2,963 and 3,320 at x = 75
and 100 um, 4,910 and 2,088 at 375 and 400 um). The channel's width is
not what limits the route: the pairs' nets cross the masters on M6 to
reach the band strip, whose rows lie in the top 17 um of the 84 um
masters. The change was taken back, and T10 was not routed further.

Rows in the channel
-------------------

A second attempt (T11) gave the 5.6 um channel rows, so that the pair's
write-data registers and read merge could stand between the banks, as the
slice's level-1 channels hold their first bank select. Its power grid
stage stopped::

   [WARNING PSM-0038] Unconnected shape on net VDD at (112.698um, 108.261um) - (112.806um, 108.279um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The grid generator keeps its M5 straps off a slice's whole bounding box,
which contains the pocket, so the channel's rails below the band strip
reach no strap. Such a channel needs straps of its own with stacks to the
M8 mesh. T11 was stopped there and the change taken back.

Still open
----------

The band needs a floorplan that gives the masters' pins room, for example
rows in a channel wide enough to hold the first read selection and the
write-data buffers, as the slice's level-1 channels do, which also means
moving the H-tree's level-1 nodes or widening the notches. That is a
change to the plan, and is left for the next floorplan of the engine.
