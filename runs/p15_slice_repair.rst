.. ===========================================================================
.. p15_slice_repair.rst : slew and clock repair on the routed slice, run P15
.. ===========================================================================

==================================================
P15: slew and clock repair on the routed slice
==================================================

P14 met setup and hold at sign-off and left five checks open: slew,
clocks, routing, LVS and DRC. P15 started from the ECO database of P13,
which P14 also used, and changed only the stage after it. That stage made
P14's LVT swaps and then, in the same fresh session, repaired slew, moved
the latest clock gates and split the longest gated leaf nets on the
extracted wires, and routed again only the nets that it changed. Every
P15 stage ran on six threads. No P15 database met setup and hold, so P14
stays the slice's best run and the flow's scripts were left as P14 ran
them.

Causes
------

* **Slew.** The ECO stage repairs on the extracted wires of the route
  before it, then removes every wire and routes afresh, so the nets that
  it judged are not the nets that it leaves. Most pins over 320 ps are
  inputs of channel-foot buffers and of cells in the level-1 channels,
  whose nets cannot cross the banks: every layer below M5 is blocked over
  an SRAM, and M5 runs north to south. ``net150`` drives
  ``channel_split_258`` and ``channel_split_259``, 28 and 21 um from
  ``input150``, yet its route runs down to the rows near the south edge
  and back (45 fF, 484 ps at ``channel_split_259/A``). The repair's
  Steiner estimate crosses the banks, so it sees no need for a buffer.
* **Port-register skew.** The liveness words are clocked two buffer
  levels below their clock gate. Every register more than 45 ps from the
  port registers' mean in P14 is in word 8, 25 or 29, whose gates hang
  from ``clkbuf_leaf_1_clk`` (57 ps after ``clkbuf_1_1__f_clk``) or from
  the tree builder's ``delaybuf_0_clk`` and ``delaybuf_1_clk``.
* **Clock-pin slew.** ``clknet_2_3__leaf_u_live.g_word[13].u_gate.gclk``
  reaches four of its pins through about 60 um of wire, 67 ps at SS,
  where its other pins see 34 ps.
* **M4 shorts.** A net that must pass from one level-1 channel to the
  other, or along a bank's pin edge, was given an M5 track just inside
  the SRAM outline and turned onto M4 over the pins and supply bars. The
  global router left its 46 M4 overflow on the same nets, each a
  horizontal step over a bank where M2 and M4 have no capacity.

Changes tried
-------------

The stage after the ECO kept the SPEF of its extraction and read it in a
fresh session over the never extracted database, then:

* gave the clock gate of every word whose latest register was more than
  30 ps past the registers' mean its LVT twin (threshold layers only),
* moved the clock pin of a gate still more than 45 ps past the mean onto
  the input net of the buffer that fed it, and removed a buffer left
  without loads,
* gave a leaf net with a clock pin over 58 ps at SS a second buffer of
  the same size, fed from the same net and placed among its pins over
  50 ps, which it then drove,
* ran ``repair_design`` with a 20% margin, setup repair with 5 ps and
  hold repair with 10 ps (scan enable free for hold only),
* legalized only the new and changed cells, gave new guides to the
  changed nets and to those that the ECO's route had left markers on,
  removed only their wires and routed them in 12 passes.

The first round's own lines::

   [INFO FLW-0085] eco: registers' mean 271.9 ps, 16 clock gates later than 30 ps past it take LVT
   [INFO FLW-0086] eco: u_live.g_word\[25\].u_gate.u_icg at 327.4 ps moved from clknet_leaf_1_clk to clknet_1_1__leaf_clk
   [INFO FLW-0087] eco: 3 clock gates moved up, 0 buffers removed, latest gated register 41.0 ps past the mean of 268.5
   [INFO FLW-0088] eco: clknet_2_3__leaf_u_live.g_word\[13\].u_gate.gclk, 67.0 ps of clock slew, 4 far pins moved to clock_split_1
   [INFO RSZ-0034] Found 208 slew violations.
   [INFO RSZ-0038] Inserted 64 buffers in 200 nets.

A net that the repair adds has no extracted wire and is judged as bare
pins, so the first round's buffers came out too small for the wires that
they got: setup -62.4 ps (``bc_wr_addr[9]`` to a write copy's clock gate
through ``wire3798``, a BUFx2 driving 36.7 fF at 241 ps of slew) and hold
-9.6 ps at FF in its final report. A second round was therefore run on
the first round's database with its own extraction. It made 21 more LVT
swaps, moved three more gates, which removed ``clkbuf_leaf_1_clk``, and
added 117 hold buffers::

   [INFO FLW-0080] eco: round 0, 6 paths within 15 ps, 21 cells swapped, setup -0.9 ps, hold -9.6 ps
   [INFO FLW-0087] eco: 3 clock gates moved up, 1 buffers removed, latest gated register 41.8 ps past the mean of 269.0
   [INFO RSZ-0032] Inserted 117 hold buffers.

What failed
-----------

The second round was run three times, and each result missed timing.

* **With slew repair.** Its ``repair_design`` found 117 pins and added
  five buffers. One of them (``wire3853``, 49.4 fF) took ``req_ptr[4]``
  to ``l1_read_index[14]`` to -155.1 ps. The route first stopped in its
  fourth pass on a net that had kept its wire::

     Error: checkConnectivity break, net sram_clock_feed_net_7
     [ERROR DRT-0206] checkConnectivity error.

  The first round had already left that net open, which its router did
  not report and sign-off's LVS found (``sram_clock_feed_7/Y`` on M1 at
  48.044 84.744 um does not reach ``sram_clock_driver_7/A``).

  With the wires of every net with a non-default rule removed as well it
  finished, but the SRAM branch then routed differently and the SRAMs'
  clock pins came 15 to 23 ps later at SS (mean 241.5 against 221.6 ps),
  which left -5.4 ps of hold at FF (``u_adj`` bank 0's ``ce_in`` at
  -4.4 ps).
* **Without slew repair.** The same break stopped the route again. With
  only ``sram_clock_feed_net_7`` routed afresh it finished with 100
  markers and +19.1 ps of setup, but the trunk net
  ``clknet_1_1__leaf_clk``, which now carried four moved gates and had
  lost its wire, was routed mostly on M2 and M3 (260 M2 and 18 M4
  segments) despite its rule. The gate ``g_l1_copy[0].u_write_gate``
  saw 766 ps of clock slew, registers reached 505 ps at SS, and hold
  read -192.6 ps. Why its guides lost the clock layers was not found.
* **M5 strips at the SRAM pin edges.** A strip 0.96 um wide inside each
  SRAM along its pin edge was blocked on M5, clear of the straps, and the
  96 signal nets whose guides crossed a strip were routed again. No M5
  was left above the pins, so every pin had to be reached on M4 from the
  channel. The route was stopped after 13 passes at 225 markers, against
  115 without the strips at the same pass.
* **Parasitics of changed nets.** ``estimate_parasitics -placement``
  followed by ``read_spef`` stopped ``repair_design`` with EST-0104
  (inconsistent parasitics state), and ``estimate_parasitics
  -global_routing`` needs a whole global route in the session (EST-0005),
  so the repair ran on the SPEF alone.

Figures
-------

The first round's database was filled and signed off
(``signoff run signoff/nhe_slice.toml -j 6 -D build=build/slice_p15/r1
--out build/so_slice_p15``). The table sets it against P14, with the
second round's last attempt from its final report. The verdict::

   SIGNOFF FAIL nhe_slice (not signed off): 20 passed; failed: parasitics, slack, clocks, record; open: routing, drc, lvs, electrical

The clocks check failed only because nothing fails under its pending row
any more, and the record check because setup moved away from P14's
recorded figure.

.. table:: Sign-off of the slice

   ====================================  ==================  ==================  ==================
   Figure                                P14                 P15, first round    P15, second round
   ====================================  ==================  ==================  ==================
   Setup, SS (ps)                        +21.2               -55.9 (3 ends)      +19.1 (report)
   Hold, FF (ps)                         +5.9                -9.6 (3 ends)       -192.6 (report)
   Slew over 320 ps, SS / TT / FF        176 / 74 / 55       93 / 56 / 39        99 at SS (report)
   Port-register skew, SS                61.2 ps, 31 over    passes              not signed off
   Clock-pin slew, TT                    61.1 ps, 1 pin      passes              not signed off
   Router markers                        129                 115                 100
   Shorts (routing check)                46                  60                  not signed off
   M4 short markers                      102                 123                 not signed off
   Rect_Only markers                     21                  39                  not signed off
   LVS                                   3 shorts            4 shorts, 1 open    not signed off
   DRC deck markers                      4                   8                   not signed off
   Hold buffers, share of cell area      4.46%               4.61%               4.96%
   SLVT share                            0%                  0%                  0%
   Cell area (um2)                       2,318               2,329               2,338
   ====================================  ==================  ==================  ==================

Open
----

The first round cleared the clock items: every gated word now lands
within the port-register skew limit and no clock pin is over 60 ps at TT
(38 ps of skew and 57 ps of clock-pin slew at SS by the flow's own
measure). It also halved the slew misses. It lost setup and hold, left
``sram_clock_feed_net_7`` open, and its route is worse than P14's: 123 M4
short markers, 149 M4 and 75 M5 spacing markers, most beside the trunk
and SRAM-branch nets whose wide wires were kept while their neighbours
were routed again, and ``clknet_1_1__leaf_clk`` partly on M2 once
``u_live.g_word[25]``'s gate was moved onto it.

Still open, with the causes above: the slew of nets that must go around
the level-1 banks, which needs buffers placed along their routes rather
than along a Steiner tree; the M4 shorts at the banks' pin edges; the
Rect_Only and bend markers where a wide clock wire meets a via; and the
three LVS shorts. A repair after the ECO stage needs parasitics for the
nets that it adds, so the next attempt should run it on global-route
estimates after a full global route in that session, or in the ECO stage
itself before its route. The moved gates and the split leaf nets belong
in the tree stage, where their nets are routed with everything else.

The second round's routed slice is pictured in
``runs/images/slice_route_p15.png``.

Not run: the second round's final database was not signed off (it went
through fill, GDS, views and the routed abstract, whose LEF equals P14's),
the first round's database got no views, and neither went into an
engine-level run. The flow's scripts were returned to the state in which
P14 ran.
