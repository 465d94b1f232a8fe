.. ===========================================================================
.. p10_slice_widths.rst : legal clock wire widths and split write data, runs P10 to P13
.. ===========================================================================

=====================================================
P10 to P13: legal clock wire widths and write data
=====================================================

P9 met setup and hold but left three causes in sign-off. P10 to P13 each
change the slice's placement or tree stage and were judged at global route.
P10 to P12 ran on eight threads, P13 on four to global route and on eight
after it.

Causes
------

* **Deck width rule.** 86 M4.W.3 and 22 M5.W.3 markers: the kit's deck
  rejects an M4 to M7 wire at an even multiple of the minimum width, and
  the double-width rule of the SRAM branch and of the seven long trunk
  nets drew exactly that.
* **Write-data slew.** 255 pins over 320 ps at SS, worst 809 ps at
  ``l1_write_data[223]``. A port buffer (``input147``, BUFx4) stood below
  the level-1 banks and drove the write-data registers in both level-1
  channels through 67 fF of wire. The ECO stage's repair left it alone.
* **VSS drop at an SRAM driver.** 0.540% at ``sram_clock_driver_5`` at the
  west end of a level-1 channel. The nearest ground strap there lies over
  the halo, outside the channel's rows, so the driver's rail reached the
  next strap 5 um away.

Runs
----

.. table:: Changes, and global route before repair (setup is the stage's worst, with scan enable free)

   =====  ===================================================  ========  ============  ==========
   Run    Change                                               Overflow  Setup (ps)    Hold (ps)
   =====  ===================================================  ========  ============  ==========
   P9     double width on the SRAM branch and long trunk nets  47        -166.8        -26.6
   P10    five times the width (the kit's next legal width),   493       -389.7        -31.8
          drivers on a ground strap, moved buffers split
   P11    three times on the SRAM branch, repeaters every      85        -191.6        -62.4
          100 um on tree nets
   P12    three times on the SRAM branch and long trunk nets,  76        -230.3        -38.2
          port buffers split at the channel feet
   P13    every buffer with 250 ps of slack split               59        -153.0        -22.5
   =====  ===================================================  ========  ============  ==========

In P10 the global router took the five-times rule off all seven wide trunk
nets, ``clk`` among them, and off three SRAM nets, each time starting its
rounds again (1,196 s, M4 overflow 454)::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1__leaf_clk

Splitting the moved internal buffers also put a stage on the bank select
net (``channel_split_4``, 240 ps). P11's repeaters made some gated
branches late: the registers spread from 274 to 460 ps at SS (P9 at this
stage: 78 ps). P12 split only port buffers, and missed the write-data nets
that repair had already buffered once below the banks (``input36`` to
``place2123``, 1,034 ps of slew). P13 splits any buffer whose loads stand
in both channels and whose output has 250 ps of slack on ideal clocks, 278
of them, and its placement has the best global route of the five. The
global router still took the rule off two SRAM nets (``sram_clock_1`` and
``sram_clock_feed_net_7``), which then route at the minimum width.
P10 to P12 were stopped, P12 after its first round of detailed route.

P13 and P14: routed and signed off
----------------------------------

P13's detailed route ended at 90 markers after 24 rounds (2,566 s). Its
ECO stage repaired from -107.5 ps setup and -25.3 ps hold on extracted
wires to -38.8 and +15.0 ps (732 cells, 2,827 s), and left 119 markers.
Sign-off of P13 read setup -5.4 ps at SS on seven endpoints, all behind
the request ports (``req_ptr[9]`` to ``l1_read_index[11]``), hold +5.9 ps.

P14 adds a stage after the ECO: every RVT cell on a path within 15 ps of
missing setup takes its LVT twin, unless its own paths have less than
20 ps of hold, and the swaps are written into the routed database read
afresh (``flow/eco_vt.tcl``, ``flow/eco_vt_apply.tcl``). The twins' layouts
differ only in their threshold-voltage layers, so no wire moves. The first
attempt wrote the database of the session that had extracted the wires;
that database streamed with wires missing and drew 1,715 M3 corner-spacing
markers, so the swaps now go into a database that was never extracted::

   [INFO FLW-0080] eco: round 0, 9 paths within 15 ps, 49 cells swapped, setup 22.5 ps, hold 5.9 ps
   [INFO FLW-0083] eco: 49 cells swapped to LVT in 6_4_vt.odb

.. table:: Sign-off of the slice (``signoff run signoff/nhe_slice.toml -D build=FOLDER --record``)

   ====================================  ================  ================  ================
   Figure                                P9                P13               P14
   ====================================  ================  ================  ================
   Setup, SS (ps)                        +2.2              -5.4              +21.2
   Hold, FF (ps)                         +6.8              +5.9              +5.9
   Slew over 320 ps, SS (pins)           255 (worst 809)   182 (worst 523)   176 (worst 524)
   Port-register skew, SS (ps)           63.8              61.2              61.2
   Clock-pin slew, TT (ps)               69.1 (5 pins)     61.1 (1 pin)      61.1 (1 pin)
   IR drop, VSS                          0.540%            0.283%            0.283%
   DRC deck markers                      114               4                 4
   LVS shorts                            3                 3                 3
   Router markers                        112               119 (router)      129
   ====================================  ================  ================  ================

The deck's width markers are gone, and the worst static drop is now 0.27%
on VDD and 0.28% on VSS, at two SRAM feed buffers. The slews fell by a third. What
is left over 320 ps is mostly the level-1 read path (``_16985_``) and the
new channel-foot buffers, whose input nets still run up to 60 um of the
channel. The shorts and Rect_Only markers are the route's: the shorts lie
where bus and channel nets meet the SRAMs' M4 supply bars at the banks'
pins, and the Rect_Only markers on the two triple-width trunk nets, where a
wide wire meets a via. The 4 deck markers are bends on M4 and M5.
