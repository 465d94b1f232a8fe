.. ===========================================================================
.. integration.rst : notes for placing the engine on the chip
.. ===========================================================================

================================================
Kazachok-NHE next-hop engine: integration notes
================================================

1 Block
=======

The engine is handed over as one hard block, ``nhe_top``, with its four
slices hardened inside it. The chip carries two engines, each with its own
ports, register port and clock pins, and nothing is shared between them.
The outline is a rectangle of 553.23 x 192.51 um (specification, section
10.4 Engine), as routed in run T58. The engine is not signed off, and the
specification gives the figures of its recorded runs (section 17 Status).
The ports and the register map are defined in the interface chapter.

2 Clocks
========

The engine takes two clocks, listed below.

.. table:: Clocks

   ===========  =====================  ==============================================
   Clock        Pin                    Requirement from the chip
   ===========  =====================  ==============================================
   ``clk``      centre of north edge   free-running during ``rst_n`` and through the
                                       initialisation that follows it
   ``reg_clk``  north edge, with the   free-running during ``reg_rst_n``,
                register port          asynchronous to ``clk``
   ===========  =====================  ==============================================

Both clocks must also run while the other domain is in reset, because each
reset crosses into the other domain and its handshake must clear there. In
scan shift both clocks run at 10 ns.

The engine's clock tree starts at its ``clk`` pin. Its port budgets are
counted from the mean arrival of ``clk`` at its registers, so the engine's
insertion delay (specification, section 9.4 Budgets) lies between the chip's
clock at the pin and the timing of the engine's ports. The Liberty view
carries it.

3 Resets
========

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
active low, may be asserted asynchronously and are synchronized inside the
engine, and either may be asserted alone, in any order or together. Each
must be held low for at least the minimum length in the interface chapter
(section 7 Resets), with its clock running. After ``rst_n`` rises the
engine initialises its tables, and ``STATUS.ready`` and ``reqN_ready`` rise
when it is done. ``scan_mode`` bypasses the synchronizers, so it must be low
in functional operation.

4 Register port
===============

The register port is a four-phase request and acknowledge on ``reg_clk``
with a 16-bit byte address and 32-bit data (interface chapter, section 2.3
Register port). It carries one transfer at a time. A transfer can be held
for a long time, through a core reset and the initialisation after it, and
while a table command waits for its write to land in all four slices. The
requester must therefore not time a transfer out. Each engine has its own
port, and the chip's register fabric places it in the chip's address map.

5 Lookup ports
==============

Each slice's request and result ports stand on the south edge directly
below that slice, where its ingress pipeline sits. A result follows its
request after a fixed latency (interface chapter, section 2.1 Lookup ports)
and has no backpressure, so the receiver must take one result a cycle from
each slice. ``reqN_ready`` drops for one cycle on all four slices at each
table write or repair, and stays low through a core reset and the
initialisation.

A freed level-1 entry may be reused only after every ingress pipeline that
could still hold its index has drained, on top of the engine's own drain
(interface chapter, section 5.2 Two-phase updates). The engine cannot see
those pipelines. Chip integration must therefore give software the longest
time, in ``clk`` cycles, from a forwarding lookup in each ingress pipeline
to its request at the engine's port.

Liveness events come from the chip's link-fault monitor on ``live_*`` at the
north edge, at most one a cycle, with no ready.

6 Test
======

The engine is fully scanned. Its test ports are listed below.

.. table:: Test ports

   ==================  ===============================================================
   Port                Use
   ==================  ===============================================================
   ``scan_en``         shift enable, also the test enable of every clock gate
   ``scan_mode``       test mode, bypasses the reset synchronizers
   ``scan_in[7:0]``    chains 0 to 7 on ``clk``, each through the band and all four
                       slices
   ``scan_in[8]``      chain 8 on ``reg_clk``
   ``scan_out[8:0]``   chain outputs, in the same order
   ==================  ===============================================================

The modes are listed below.

.. table:: Test modes

   ==========  ===========  =============  ===============================
   Mode        ``scan_en``  ``scan_mode``  Clocks
   ==========  ===========  =============  ===============================
   functional  0            0              functional periods
   shift       1            1              both at 10 ns
   capture     0            1              functional periods at most
   ==========  ===========  =============  ===============================

Scan ports have 40% of the clock period for their input and output delay in
every mode. Each chain leaves a partition through a lockup latch, so the
chip's test controller can connect the chains directly.

7 Floorplan
===========

7.1 Port sides
--------------

The engine's ports stand on the edges listed below.

.. table:: Port sides

   =====  ========================================================================
   Edge   Ports
   =====  ========================================================================
   South  ``reqN_*`` and ``resN_*`` below slice N, slice 0 at the west
   North  ``clk`` at the centre, ``rst_n``, ``live_*``, ``reg_*``, ``scan_*``
   =====  ========================================================================

7.2 Keep-out
------------

A keep-out of 25 x 25 um is left for the die's process and thermal monitor,
in the band above the second slice (``u_slice1``) and reaching down from the
north edge. The engine places no cells in it and routes nothing on M1 to M7
there, while its M8 and M9 power mesh crosses it. The keep-out opens onto the
north edge, so the monitor's wires can leave it northward without crossing
the engine. Its position is given in the specification (section 10.4
Engine). Placing the monitor inside the engine's outline must be shown to be
legal in the chip's floorplan, as the engine's own top must show for its
band pockets.

7.3 Band pockets
----------------

The engine's top logic and master SRAMs stand in a band along the north
edge, which reaches down into pockets cut from the north-east corner of each
slice. The pockets lie inside the engine and do not change its rectangular
outline.

7.4 Layers
----------

The engine uses M1 to M7 for signals and M8 and M9 for its power mesh over
its whole area. The chip therefore routes no signals over the engine.

8 Power
=======

The engine has one supply, ``VDD`` and ``VSS``, and is fed from the chip's
bumps on its M9 straps. The bumps over the engine must form an array of
alternating ``VDD`` and ``VSS`` at a pitch of 40 um or less (specification,
section 11.3 Bump pitch). The engine's static IR limit of 3% per rail counts
from its bumps, and any drop above the bumps belongs to the chip. The SRAM
power used for the IR analysis rests on the specification's estimates of 8,
5 and 3 mW per SRAM. Sign-off's power check takes its activity from the
testbench's workload run and reads 373.7 mW for the engine (run T58) and
74.8 mW for one slice (run P22), SRAMs included. Both figures rest on the
SRAM models and are estimates.

9 Views
=======

The Makefile builds every view from a clean checkout with the installed
tools. None is kept in the repository. The hand-off contains the views
listed below.

.. table:: Hand-off views

   ===========  ====================================================================
   View         Contents
   ===========  ====================================================================
   GDS          layout of the engine with its slices and SRAMs
   LEF          abstract with the outline, pins and obstructions on M1 to M9,
                and the keep-out left open on M1 to M7
   Liberty      timing model at SS, TT and FF in the functional mode,
                counted from the ``clk`` and ``reg_clk`` pins
   Netlist      gate-level Verilog with scan chains and clock gates
   SPEF         extracted parasitics of both levels
   SDC          constraints for each mode, ``func`` and ``shift``, one file each
   ===========  ====================================================================

The Liberty models are written with the functional constraints, which hold
``scan_en`` low, and at the engine ``scan_mode`` too, so those pins have no
timing arcs in the models. Shift-mode timing across a level is taken from
its netlist, SPEF and shift-mode SDC.

The SRAMs have a typical timing view only, so every timing figure that rests
on them is an estimate.
