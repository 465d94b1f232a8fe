.. ===========================================================================
.. p22r_slice_route_repair.rst : slice markers routed again on P22, stopped
.. ===========================================================================

============================================
P22R: slice markers routed again, stopped
============================================

P22's ECO stage routed the slice again from the wires of 13,635 nets and
left 112 markers (83 shorts, 52 of them on M4 at x 111 um between the
supplies, the level-2 SRAM's obstruction and the channel buffers' nets).
P22R tried a stage after the threshold swaps that removes the wires of the
nets named in a marker and of the nets within one gcell of it (393 nets),
and routes them again on the kept wires of the other 15,100 nets with the
ECO stage's guide, seam and route code. The stage is not committed.

.. table:: Router violations in the first round on P22's 6_4_vt.odb

   ============================================  ==================  ==========
   Variant                                       First round         End
   ============================================  ==================  ==========
   No wire removed (one distant net routed)      110                 -
   393 nets, guides moved off the SRAMs          34,744              3,470
   393 nets, plain guides                        9,180 at 30%        stopped
   393 nets, the global route's own guides       6,025               stopped
   ============================================  ==================  ==========

The kept wires are sound, since the dry route finds 110 of the 112. The
hand-made guides were the cause of the first result. On the global route's
guides the count fell in each round (411, 308, 217, 203, 195, 189, 184,
181, 172, 165, 157, 154), and the run was stopped after 12 of its 24 rounds
and 2 h 03 min on two threads, with 95 M4 shorts still among the last 157.
Each round visits the whole slice, so a full run takes about 2.5 h on two
threads. Whether the stage ends below 112, or near P19's 48, was not
found out, and P22 stays the slice's recorded run.
