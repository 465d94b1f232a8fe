.. ===========================================================================
.. t7_top_keepout_rtl.rst : broadcast centres and read merge split at the keep-out
.. ===========================================================================

=============================================================
T7: broadcast centres and read merge split at the keep-out
=============================================================

Run T5 traced most of the band nets that cross the keep-out to the netlist
(``t5_top_keepout.rst``). Two RTL changes were made from it, and the engine
was synthesized, placed and globally routed again with the settings of T5
(run B) and the placement stage of commit d6b5ba0.

Changes
-------

.. table:: RTL changes

   ==================================  ========================================================
   File                                Change
   ==================================  ========================================================
   ``rtl/top/nhe_bc_pipe.sv``          a centre stage on each side of the keep-out, one for
                                       ``u_slice0`` and ``u_slice1`` and one for ``u_slice2``
                                       and ``u_slice3``, each with its own registers, clock gate
                                       and injection-mask decode, kept apart in synthesis
   ``rtl/top/nhe_master_tables.sv``    the two west level-1 banks ORed first into a kept net,
                                       which is then ORed with the east words
   ==================================  ========================================================

Cycles, ports and register functions are unchanged. ``signoff run
signoff/nhe_top.toml --only lock,design,bench,mutants`` passed the design
(14 of 14), the bench (16 of 16, 4.0 lookups per ns) and the mutants (30 of
30 caught). In the netlist both centres hold 172 registers each, slice
stages 0 and 1 read only the west centre and 2 and 3 only the east one, and
all 128 bits of ``u_master_tables.l1_west_word`` survive with one load each.
The old netlist had 310 gates that mixed west and east read words.

.. table:: Synthesis

   ======================  ==========  ==========
   Item                    T5          T7
   ======================  ==========  ==========
   Standard cells          17,441      17,956
   Flip-flops              3,882       4,052
   Standard-cell area      2,447.7     2,530.2 um2
   ======================  ==========  ==========

Global route
------------

``make congestion LEVEL=nhe_top FLOW_THREADS=2`` (30 rounds, 1 h 24 min),
with the routed P5 slice's abstract. The final line of the report::

   Total   6884560   1806530   26.24%   9 / 9 / 1143

.. table:: Overflow by layer at the placement's global route

   =====  ======  ======
   Layer  T5 (B)  T7
   =====  ======  ======
   M2     679     62
   M3     408     6
   M4     319     148
   M5     573     220
   M6     375     397
   M7     1,573   310
   Total  3,927   1,143
   =====  ======  ======

Overflow fell by 71%, most of it on M7 over ``u_slice1`` and on M2 to M5
through the keep-out, where T5 had carried the crossing nets. Wirelength
fell from 1,224,714 to 1,197,300 um. Band utilization is 55.3%.

Setup
-----

Placed setup on ideal clocks went from +1.1 ps to -265.3 ps (TNS -2,290 ps).
The worst paths run inside the error collector, from ``pointer_q`` to
``take_key_q``, through two long wires of about 45 fF that cost 258 and 301
ps::

   353.5 v place14463/Y (BUFx12_ASAP7_75t_L)
   611.6 v place14460/Y (BUFx12f_ASAP7_75t_L)
   ...
   871.9 v wire18198/Y (BUFx16f_ASAP7_75t_L)
  1173.2 v _25687_/Y (OR3x1_ASAP7_75t_L)
  -265.3   slack (VIOLATED)

The error collector takes reports from all four slices and was spread
across the band by the new placement. No tree, repair or stitching was run
on this netlist, so it is not known how much of this the repair after the
trees removes.

Trees and repair
----------------

``make cts LEVEL=nhe_top FLOW_THREADS=4`` then stitched the placement (9
chains, 4,052 flops, 41 lockup latches) and built the trees with the repair
after them (commit d6b5ba0), in 1 min 56 s.

.. table:: Band insertion at SS after the trees (``5_cts_clock.rpt``, placement parasitics)

   ====  =====  ========  =======  =======  =====
   Leaf  Tap    Reg mean  Reg min  Reg max  Skew
   ====  =====  ========  =======  =======  =====
   0     168.8  422.0     406.2    472.7    66.5
   1     168.5  432.3     375.1    557.3    182.2
   2     168.5  420.6     408.0    454.3    46.3
   3     168.9  435.8     411.0    514.9    103.9
   ====  =====  ========  =======  =======  =====

After repair, setup is -153.2 ps (TNS -1,630 ps) and hold +15.1 ps. Leaves
1 and 3 carry late registers (557 and 515 ps) that T5 did not have. They
were not traced here. The centre registers are placed freely, and the
placement stage holds only the slice stages over their pins, so a rule that
holds each centre on its side of the keep-out is the first thing to try.

T8: centres held between their slices
--------------------------------------

In run T8 the placement stage held each centre register midway between the two
slice pins of its field (commit 5b14907, 344 registers). The same commands
were run again in the same folder.

.. table:: After the trees, centres held (``5_cts_clock.rpt``, ``5_cts_timing.rpt``)

   ==========================  =========  =========
   Item                        T7         T8
   ==========================  =========  =========
   Placed setup, ideal clocks  -265.3     -151.8 ps
   Leaf 1 latest register      557.3      470.0 ps
   Leaf 2 latest register      454.3      586.1 ps
   Leaf 3 latest register      514.9      478.3 ps
   Setup after repair          -153.2     -117.5 ps
   Hold after repair           +15.1      +15.0 ps
   ==========================  =========  =========

Leaf 1 is mended. A listing of register clock arrivals over 500 ps (a
scratch query, not kept) puts every late one on the master tables' read
register gate::

   net18447                                     10  586.1  u_master_tables.raw_table_q[1]
   clknet_4_0__leaf_u_master_tables.raw_clk      9  523.4  u_master_tables.raw_table_q[0]
   clknet_4_12__leaf_u_master_tables.raw_clk     8  509.0  u_master_tables.raw_q[110]

That register takes the west word and three east words, so the placer
spreads its 130 flops across the keep-out, as T5 found for the same gate
(574 ps). Holding ``raw_q`` east of the keep-out, beside the east pockets,
is the next change to try. No global route was run on this placement. Its
layout picture is ``runs/images/top_place_t7_held.png``.

Not done
--------

The crossing count was not taken again, the overflow is not yet under
1,000, the late leaf registers were not traced, and the netlist has not
been routed.
