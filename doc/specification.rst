.. ===========================================================================
.. specification.rst : design, floorplan, clocking and budgets of the engine
.. ===========================================================================

============================================
Kazachok-NHE next-hop engine: specification
============================================

1 Design
========

Kazachok-NHE is the prefix-independent-convergence next-hop engine of a
service-provider router ASIC, which carries two of them. It resolves a lookup
request into an adjacency through two levels of shared path lists. A request
names a level-1 path list. The engine keeps the members of that list whose
liveness group is up, prefers primary members to backups, picks one member
by flow hash, reads the level-2 ECMP list that the member names, picks one
adjacency pointer by flow hash and reads the adjacency. One table write
therefore repoints every prefix that shares a list, and one liveness event
fails over every list that uses the group.

The engine contains four identical slices and a top. Each slice serves one
ingress pipeline at one request per cycle and holds its own copy of every
table, so the engine resolves up to 4.0 billion lookups per second, less one
request slot per slice for each table write. The top contains the register
port, the update sequencer, the liveness master, the master copies of all
tables and the broadcast bus that keeps the four slice copies equal. The
ports, the register map, the lookup function and every outcome that software
or a testbench can observe are defined in the interface chapter and are not
repeated here.

The engine is built in ASAP7 at 1.0 GHz with OpenROAD. Its levels are listed
below with their planned sizes, which are estimates until the first
synthesis.

.. table:: Levels and planned size

   ======  ================================================  ============  =======  ============================
   Level   Module and instances                              Cells (est.)  SRAMs    Sign-off configuration
   ======  ================================================  ============  =======  ============================
   Engine  ``nhe_top``                                       110,000       40       ``signoff/nhe_top.toml``
   Slice   ``nhe_slice``, ``u_slice0`` to ``u_slice3``,      24,000 each   8 each   ``signoff/nhe_slice.toml``
           west to east
   Top     ``nhe_top`` less its slices                       14,000        8        as the engine
   ======  ================================================  ============  =======  ============================

2 Tables and memories
=====================

Every copy of the tables uses eight SRAMs in three shapes, listed below. The
entries, codes and banking of each table are given in the interface chapter
(section 3.1 Tables), and the word formats and the code in its sections 3.2
Word formats and 4.1 Code.

.. table:: SRAMs of one table copy

   ==========  ===================  =====  =============  ====
   Table       Macro                Count  Size (um)      Pins
   ==========  ===================  =====  =============  ====
   Level 1     ``fakeram_256x128``  4      16.72 x 84.00  267
   Level 2     ``fakeram_256x64``   2      16.72 x 42.00  139
   Adjacency   ``fakeram7_256x32``  2      8.36 x 42.00   75
   ==========  ===================  =====  =============  ====

One copy covers 7,725 um2. The slices hold four copies and the top holds the
fifth, 40 SRAMs in all. Every signal pin of a macro lies on its west edge on
M4, the macro obstructs M1 to M4, and its supply pins are horizontal M4 bars
across its whole width. The kit gives one typical timing view (0.7 V, 25 C)
with a clock-to-output delay of 218 ps and a setup and hold time of 50 ps on
every input.

The SRAMs are used through the wrappers ``nhe_sram_256x128``,
``nhe_sram_256x64`` and ``nhe_sram_256x32``. The kit's Verilog models OR a
write into the old word and return unknown data while chip enable is low,
so simulation uses the project's own behavioural models under the macros'
names.

3 Slice pipeline
================

3.1 Ranks
---------

The slice has exactly 14 register ranks from its request port to its result
port, the three SRAM reads included, and no stall after the request
register. A request handshaken in cycle k is held by rank r in cycle k + r,
so its result is at the ports in cycle k + 14. The latency and the write
offsets of section 5.1 depend on this numbering, so a rank that timing needs
is found by moving work between the ranks below and never by adding one. The
work of each rank is listed in the table below.

.. table:: Slice ranks

   ====  ========================================================================
   Rank  Work
   ====  ========================================================================
   1     Request register at the south edge (valid, pointer, hash, tag)
   2     Level-1 SRAM read, pick products for every candidate count registered
   3     Bank select by pointer bits 9:8, 128-bit word register
   4     SEC-DED (128,120) correction, six members, both counts and the one-hot
         word selects of the six liveness ports registered, level-1 report
   5     Liveness first stage, in which each port registers the 32-bit word of
         the vector that its select names, list checks
   6     Liveness second stage, in which each port selects its bit, candidate
         set (live primaries, or live backups when no primary is live)
         registered
   7     Member pick, level-2 pointer registered
   8     Level-2 SRAM read
   9     Bank select by pointer bit 8, 64-bit word register
   10    SEC-DED (64,57) correction, ECMP count and four pointers registered,
         level-2 report
   11    ECMP pick, adjacency pointer registered
   12    Adjacency SRAM read
   13    Bank select by pointer bit 8, 32-bit word register
   14    SEC-DED (32,26) correction, status and result register at the south
         edge, adjacency report
   ====  ========================================================================

The first level of the level-1 bank select (pointer bit 8) is placed in the
logic channels between the level-1 banks (section 10.2), which halves the
read-data nets that leave each pair of banks.

3.2 Member selection
--------------------

Members and adjacency pointers are picked by multiply-high range reduction
of 8 hash bits by the candidate count, as the interface chapter defines
(section 3.3 Resolution). The count is known only at rank 6 for members and
at rank 10 for ECMP lists, and a multiplier after it does not fit the cycle
at the slow corner. The products for every possible count (1 to 6 for
members, 1 to 4 for ECMP lists) are therefore formed from the request
register, registered with rank 2 and carried along. Ranks 7 and 11 only
select the product for the actual count, and rank 7 then takes the candidate
of that number in index order.

3.3 Status and reports
----------------------

The status of each request follows the interface chapter (section 3.3
Resolution). Ranks 4, 10 and 14 raise a report for their table and entry
when the word was corrected or uncorrectable and the request had not already
ended with drop or error. The slice registers at most one report a cycle on
``err_*``, level 1 first, then level 2, then adjacency. When it drops one, it
sets its sticky lost flag ``err_lost``. ``bc_clr_lost`` clears the flag, and
a report dropped in the cycle of the clear sets it again.

4 Slice ports and broadcast bus
===============================

4.1 Slice ports
---------------

The slice's ports are listed below. The south-edge ports carry the lookup
interface of the engine (interface chapter, section 2.1) without the slice
number.

.. table:: Slice ports

   =================  ====  =====  =====  ================================================
   Port               Dir   Width  Edge   Function
   =================  ====  =====  =====  ================================================
   ``clk``            in    1      north  core clock, at the slice's centre
   ``rst_n``          in    1      north  synchronous reset from the band, active low
   ``req_*``          both  40     south  request and ready, as ``reqN_*``
   ``res_*``          out   41     south  result, as ``resN_*``
   ``bc_stall``       in    1      north  holds ``req_ready`` low two cycles later
   ``bc_wr_valid``    in    1      north  table write present
   ``bc_wr_table``    in    2      north  0 all tables (initialisation), 1 level 1,
                                          2 level 2, 3 adjacency
   ``bc_wr_addr``     in    10     north  entry index, bits 7:0 for table 0
   ``bc_wr_data``     in    128    north  codeword, low bits for the narrower tables
   ``bc_live_valid``  in    1      north  liveness update present
   ``bc_live_up``     in    1      north  1 sets the group up, 0 sets it down
   ``bc_live_group``  in    10     north  group index
   ``bc_clr_lost``    in    1      north  clears the lost flag
   ``err_valid``      out   1      north  error report present
   ``err_table``      out   2      north  1 level 1, 2 level 2, 3 adjacency
   ``err_entry``      out   10     north  entry index
   ``err_uncorr``     out   1      north  1 uncorrectable, 0 corrected
   ``err_lost``       out   1      north  sticky lost flag
   ``scan_en``        in    1      north  scan shift enable, clock gate test enable
   ``scan_in``        in    8      north  scan chain inputs
   ``scan_out``       out   8      north  scan chain outputs
   =================  ====  =====  =====  ================================================

4.2 Broadcast bus
-----------------

The bus carries stalls, table writes, liveness updates and the lost-flag
clear from the top to the slices. The sequencer and the liveness master
drive it from registers in cycle t. It is registered in a band centre stage
in cycle t + 1, in the band directly above each slice in cycle t + 2 and at
the slice input in cycle t + 3. Every slice sees the same number of stages,
so whatever is sent in one cycle acts in all four slices in one cycle.

There are two centre stages with the same inputs and the same registers,
one west of the keep-out for ``u_slice0`` and ``u_slice1`` and one east of
it for ``u_slice2`` and ``u_slice3``. They are kept apart in synthesis. A
single centre would send its 128 data bits and 128 injection mask bits
across the keep-out to the stages on its far side. With one centre on each
side, only the centres' inputs cross it, once each.

Error injection (interface chapter, section 6.2 Error injection) inverts the
selected codeword bits in the master write and, for each slice whose mask
bit is set, in the bus stage above that slice. The sequencer keeps one copy
of the bit positions for each centre. Each centre decodes its mask from its
own copy as it registers the write, and each stage inverts the masked bits
when its slice's bit is set. The master write decodes its mask with the
codeword in the same way. The slices therefore receive different codewords
only while injection is armed.

5 Updates
=========

5.1 Table writes
----------------

Software writes an entry through the staging registers and ``CMD``
(interface chapter, sections 5.1 Table writes and 6.1 Commands). The
sequencer encodes the data, writes the master copy and broadcasts the
codeword. Every slice SRAM has one port, so the write takes the read slot of
one request. The sequencer first sends a stall in cycle t, which holds
``req_ready`` low on all four slices in cycle b = t + 4. It sends the write
so that it meets the table's read rank in the slot of the missing request,
with the offsets listed below.

.. table:: Write offsets after a stall in cycle t

   ==========  ==================  ==================  =========
   Table       Write on the bus    Landing             Read rank
   ==========  ==================  ==================  =========
   Level 1     t + 2               b + 1               2
   Level 2     t + 8               b + 7               8
   Adjacency   t + 12              b + 11              12
   ==========  ==================  ==================  =========

Landing is the cycle in which the write is at the slice SRAM's inputs. The
SRAM takes it at the rising edge that ends that cycle, the edge at which it
would have read for the request of the bubble. Requests handshaken before b
read the old entry and requests handshaken after b read the new one, in all
four slices alike. Table 0 writes the same row of all eight SRAMs of every
copy and is used only by the initialisation (section 8.2).

The transfer that writes ``CMD`` is acknowledged only after the write has
landed in all four slices. The register port carries one transfer at a time,
so the staging registers cannot change while a write is pending, and an
acknowledged write is in effect for every request handshaken after its
bubble.

5.2 Drain
---------

The sequencer runs one table write or repair at a time and sends the next
stall no earlier than ``DRAIN`` cycles after the previous landing. The floor
of ``DRAIN`` covers the engine's depth, its 14 ranks and the three bus
stages, so an entry freed by a pointer rewrite is rewritten only after every
lookup that could still read it has left the engine. Writes and their
bubbles travel in order with the lookups, so the ordering inside the engine
would hold without the drain as well. The drain stays because the
specification calls for it, and it also bounds the request slots that writes
take. With the floor, back-to-back level-1 writes take at most one slot in
22 and adjacency writes at most one in 32.

5.3 Two-phase updates
---------------------

Software changes a path list in two phases and reuses a freed entry only
after the drain, as the interface chapter requires (section 5.2 Two-phase
updates). A freed level-1 entry is reused only after the ingress pipelines
have drained too. The engine does not see those pipelines and cannot enforce
that rule.

5.4 Protocol models
-------------------

The ordering of writes, repairs, acknowledgements and lookups is checked by
two Murphi models, which ``make model`` runs outside CI. One models the
register commands and the sequencer, and the other models the pipeline cycle
by cycle with all three tables, the stall bubble and the drain timer. Their
sizes, what they leave out and what they found are recorded in the models
chapter, and each counterexample becomes a testbench case.

6 Liveness
==========

Each slice holds the liveness vector in ``LIVE_GROUPS`` flops, arranged in
32-bit words with one clock gate per word. It has one write port from the
bus and six read ports, one for each member of a level-1 list. A read takes
two ranks. Rank 4 registers a one-hot word select for each port, so that
every select flop drives one word of one port. Rank 5 registers the selected
32-bit word, and rank 6 takes the bit. These read multiplexers and their
select fan-out are the slice's largest logic and its hardest timing, so this
unit is built and timed first.

A liveness event takes the steps listed below. It needs no bubble, and it
reaches all four slices in the same cycle.

.. table:: Liveness event given in cycle e

   =======  ===================================================================
   Cycle    Step
   =======  ===================================================================
   e + 1    event in the port register
   e + 2    master vector updated, update driven onto the bus
   e + 3    band centre stage on the slice's side
   e + 4    band stage above each slice
   e + 5    slice input register, the vector takes the update at the end of
            the cycle
   e + 6    first cycle in which rank 5 reads the new value (for the request
            handshaken in cycle e + 2)
   =======  ===================================================================

A ``LIVE_SET`` write enters the master in the first cycle with no event and
takes the same path. Its group and state are copied into a register beside
the master vector a cycle before, from write data that holds through the
transfer, so the copy adds no cycle. After core reset every group is down.

7 Error reporting and repair
============================

7.1 Collection
--------------

``nhe_err_collect`` registers each slice's report in the band above that
slice. It drops a report that matches a queued repair, the running repair or
an entry marked hard, takes the others round robin into a four-entry repair
queue, and counts what it receives and drops (interface chapter, section 4.3
Repair).

7.2 Repair
----------

A repair reads the master entry, corrects it and writes it into the master
and into all four slices through the same stall and bubble as a software
write, so it costs one request slot. An uncorrectable master word is logged
and not repaired. When a software command and a repair both wait, they
alternate.

7.3 Running time and hard window
--------------------------------

A repair runs from the cycle in which it leaves the queue until ``DRAIN``
cycles after its landing, and reports on its entry in that time are dropped
as duplicates. A lookup that read the bad word before the landing can still
be in the pipeline and report the same error after the landing, as late as
the pipeline depth allows. If the hard window started at the landing, such a
late report of a soft error that had just been repaired would mark the entry
hard and stop its repairs. ``DRAIN`` is at least the engine's depth, so every
such report falls inside the running time. The hard window (``HARD_WINDOW``)
starts at the end of the running time, and a report in it comes from a
lookup that read the repaired word, which shows a persistent fault.

8 Resets and initialisation
===========================

8.1 Core reset
--------------

``rst_n`` passes a two-flop synchronizer in ``nhe_reset_sync``, then one
register in the band for each band unit, one for each broadcast centre and
one for each slice, which drives that slice's ``rst_n``. The copies load in
the same cycle and are kept apart in synthesis, so that each can be placed
among the registers that it resets. ``scan_mode`` bypasses the
synchronizer. ASAP7 scan flops have no asynchronous reset, so every register
of the engine takes a synchronous reset. ``nhe_clock_gate`` opens while the
synchronized reset is asserted, so that the registers behind a closed gate
(the liveness words) see a clock edge in reset. The bus stall is held high
through reset. The effect at the ports, and the cycles in which
``reqN_ready`` and ``resN_valid`` fall, are given in the interface chapter
(section 7.1 Core reset).

8.2 Initialisation
------------------

After the synchronized reset ends, the sequencer writes the all-zero
codeword into rows 0 to 255 of every SRAM of every copy, one row a cycle
with table 0 on the bus. It then raises ``reqN_ready`` on all four slices in
the same cycle and sets ``STATUS.ready``. The all-zero word decodes clean
with a member count of 0, so every lookup gives drop until software writes
the tables. The core's "in reset or initialising" level is synchronized into
``reg_clk``, and the register side accepts no transfer while it is set.

8.3 Register-port reset
-----------------------

``reg_rst_n`` passes a two-flop synchronizer in ``reg_clk`` (bypassed by
``scan_mode``) and resets the register side. Its synchronized level also
passes a two-flop synchronizer into ``clk`` and aborts the core side of a
transfer. After it ends, the register side starts nothing until it has seen
the core's acknowledge low.

8.4 Minimum lengths
-------------------

The minimum length of each reset is given in the interface chapter (section
7 Resets). The core reset must pass its synchronizer and the band register,
three or four cycles, and then hold for at least one edge at every register.
Every valid bit in the pipeline is reset on that edge, and the clock gates
are open. The register side is held off by the in-reset level, which lasts
through the initialisation and is far longer than its two-cycle crossing, so
the core reset need not cover that crossing itself. The register-port reset
must pass its own synchronizer and reset the register side. Its synchronized
level then lasts at least as long as the reset and is many times longer than
the crossing into ``clk``, which aborts the core side.

9 Clocking
==========

9.1 Clocks and modes
--------------------

The engine has two clocks. ``clk`` enters at the centre of the north edge,
and ``reg_clk`` at the register-port pins on the north edge. The modes are
listed below.

.. table:: Modes

   =====  ===================================================  ========================
   Mode   Clocks                                               Settings
   =====  ===================================================  ========================
   func   ``clk`` and ``reg_clk`` at their periods             ``scan_en``, ``scan_mode``
          (interface chapter, section 1), asynchronous          low
   shift  both at 10.0 ns                                      ``scan_en`` high
   =====  ===================================================  ========================

9.2 H-tree
----------

``clk`` drives a scripted H-tree on M6 and M7 at three times the minimum
width and double spacing. The kit's rule deck rejects a wire on M4 to M7
at an even multiple of the minimum width, so the double width of the plan
is drawn as the next odd multiple. The root buffer stands in the band strip directly below the pin.
Level-1 branches run west and east to nodes at one and three quarters of the
engine's width, and level-2 branches run to four leaf buffers above the
slice centres. The positions at the floorplan of section 10 are listed
below, measured from the engine's west edge.

.. table:: H-tree nodes

   ==============  =========================  ======================================
   Node            x (um)                     Drives
   ==============  =========================  ======================================
   Root            276.6                      two level-1 branches
   Level 1         136.2, 417.0               two level-2 branches each
   Leaves          66.0, 206.4, 346.8, 487.2  one slice ``clk`` pin and one band
                                              local tree each
   ==============  =========================  ======================================

The buffers stand in the lowest row of the band strip and the east half is
the mirror image of the west about the root's output pin. The root and the
level-1 nodes are BUFx16f cells and the leaves BUFx12f cells. Each level-1
branch is 165.8 um long along its path and each level-2 branch about 70 um.
The branches are routed by the router on M6 and M7 under a double-width,
double-spacing rule, inside route guides that the tree script writes for
every segment.

The keep-out stands on the straight path of the west level-1 branch. That
branch runs west in the strip to the keep-out, drops on M7 below it, passes
under it on M6 over ``u_slice1`` and returns to the strip. The east branch
carries the mirror image of that detour over ``u_slice2``, so both level-1
branches have the same length, layers, vias and loads. Every leaf has the
same two loads, its slice's ``clk`` pin and the root buffer of the band
local tree above that slice. A tap is the ``clk`` pin of a slice.

The routed branches are not exact mirror images, because the router's
vias and layer changes at the root's pins differ between the two sides.
The engine's threshold stage therefore gives single tree buffers the R, L
or SL flavour, one at a time, wherever that narrows the tap spread at the
worse of SS and FF. All flavours of a cell share its outline and pins, so
no wire changes.

9.3 Local trees and the SRAM branch
-----------------------------------

Each slice builds its own tree from its ``clk`` pin. The band's local tree
above each slice is built to a latency target equal to that slice's mean
insertion from its ``clk`` pin to its registers, so that band and slice
registers are clocked together. That is the hold plan for the broadcast bus
and the error report at the slice ports. The engine's threshold stage then
gives the band's clock delay cells the SLVT flavour as one group, which
brings every band branch about 25 ps earlier at SS and lowers the skew
across the hierarchy, because the band's registers are its latest sinks.

The 3,920 data, address and control inputs of the engine's SRAMs need their
hold time at every corner. Repaired one by one, at about five buffers a pin,
they would take some 19,600 buffers, about 12% of the cell area. The SRAM
clock pins are therefore taken off the register tree before clock tree
synthesis and driven from a branch that arrives earlier than the registers.
That moves the hold margin onto the address and data paths, which have
several hundred picoseconds of setup slack, and gives the read paths the same
time. ``reg_clk`` has its own small tree near the north edge.

The slice's tree is built from LVT buffers (BUFx4, BUFx8 and BUFx12f) with
sink clusters of at most 16 registers within 20 um, and is held against
later repair once the SRAM branch is attached. Each SRAM clock pin has its
own LVT BUFx12f driver in the nearest row, fed by a second BUFx12f beside
the tree buffer that lands it nearest its target. The feed drives up to
150 um of wire, so it is as strong as the driver. The level-2 and adjacency pins stand up to
86 um up the plain channel, which has no rows, so these nets are routed at
three times the minimum width and double spacing, as is every trunk net
ahead of the clock gates whose pins span more than 60 um. The rule deck
rejects a wire at an even multiple of the minimum width.

Double spacing is kept on the slice's trunk ahead of the clock gates. The
nets below a gate take the default rule, because below the liveness word
gates they run among the read multiplexers, where the wider rule made the
detailed route several times slower. The band's local trees also take the
default rule. The H-tree keeps its own rule through routing, because its
route guides and rule are applied again after global routing.

A band leaf whose registers lie on both sides of a master or the keep-out,
or spread over more than the 40 um cluster diameter, is cut into runs along
x. Each run is driven by a copy of the leaf buffer, fed from the leaf's own
input net and placed among the run's registers, so that no leaf wire
crosses a master and every register keeps its level in the tree.

A band clock gate is cut the same way before the trees are built. The
placer lays the liveness master's vector out along its read multiplexers,
so each word's registers spread over up to 190 um of the strip. Every
further run of a gate's registers gets a copy of the gate, which takes the
same clock, enable and test enable and stands among the run, so each run
has a short tree of its own below an identical gated clock.

The band SRAMs' clock pins stand at the top of the gaps and channels
between the masters, 46 to 100 um from the leaf. Each has its own BUFx12f
driver in the nearest row, fed by a BUFx12f beside an ungated band tree
buffer within 60 um whose arrival lands the pin the SRAM lead ahead of its
column's registers. A tree buffer that the legalizer has set across a
master, or more than half the cluster diameter from its registers, is
moved back among them.

9.4 Budgets
-----------

The clock limits and their split between the levels are listed below.
Insertion is measured from the engine's ``clk`` pin, and skew over every
clock pin of both levels, SRAMs included.

.. table:: Clock limits and budgets

   ================================================  ===================
   Item                                              Value
   ================================================  ===================
   Insertion to any register                         595 ps at most
   H-tree, ``clk`` pin to a slice ``clk`` pin        about 150 ps
   Slice and band local trees                        the rest
   Skew, SRAM clock pins included                    100 ps at most
   Band registers against the slice below them       within 30 ps
   SRAM clock pins ahead of the registers            35 to 40 ps
   Tap arrivals                                      within 10 ps, at SS
                                                     and at FF
   ================================================  ===================

Skew counts the SRAM clock pins, so the lead of the SRAM branch, the offset
between band and slice and the tap spread add up inside the 100 ps. With a
lead of 38 ps, 30 ps between band and slice and 10 ps between taps, 22 ps is
left for the spread within each branch. The lead is therefore sized from the
hold that it covers at the fast corner rather than set at the 50 ps that the
SRAM views ask for, and the remaining hold is repaired on the data paths.

10 Floorplan
============

10.1 Rules
----------

SRAMs stand only in R0, R180, MX or MY. All fins of the FinFET process run
in one direction, so a macro rotated by 90 degrees cannot be built. The four
slices stand in one row in the same orientation, ``u_slice0`` at the west.
Utilization counts standard cells, taps and macros over the region's area
less any keep-out. The targets are 52% in each slice and 55% in the band,
with the engine about 3:1 and plain channels of at most 12 um. The floorplan
check in CI (``scripts/check_floorplan.py``) holds the placed design to these
rules and to the keep-out, pin sides and layers below.

Every slice has the same notched outline, a rectangle with a pocket cut from
its north-east corner. The band is a strip along the north edge of the
engine together with the four pockets, which reach down into the slices'
notches. The band's masters stand upright on the pocket floors, because the
strip is too low for an 84 um SRAM, and the top of the strip runs whole over
them.

10.2 Slice
----------

The slice's elements are listed below from west to east. The level-1 banks
stand in one row along the north edge, west of the notch, in pairs whose
pins face a logic channel. The channel holds the first bank-select level and
the SRAM input buffers. Under the notch the two level-2 banks stand stacked
and the two adjacency banks stand stacked, facing a plain channel.

.. table:: Slice elements from west to east

   ===============  ================================  ======
   x (um)           Element                           Orient
   ===============  ================================  ======
   0.00 - 16.72     level-1 bank 0                    MY
   16.72 - 30.72    logic channel
   30.72 - 47.44    level-1 bank 1                    R0
   47.44 - 64.16    level-1 bank 2                    MY
   64.16 - 78.16    logic channel
   78.16 - 94.88    level-1 bank 3                    R0
   94.88 - 111.60   level-2 banks, stacked            MY
   111.60 - 123.60  plain channel
   123.60 - 131.96  adjacency banks, stacked          R0
   ===============  ================================  ======

The notch is as wide as the level-2 and adjacency stacks with their channel,
37.08 um. Its depth follows from the band (section 10.3), 73.44 um or 272
rows. The stacks hang from the notch floor.
Their channel opens only to the south, because the notch closes it to the
north and M5 cannot carry its nets west over the SRAMs. About 310 nets leave
it and turn west on M2 and M4 below the stacks, so the outline keeps at least
10 um of rows there. The logic fills the rest of the slice, with the request
and result registers at the south edge.

The slice's height follows from the utilization target, as derived below at
the planned cell count.

.. table:: Slice outline (estimate)

   =======================================================  ===========
   Item                                                     Value
   =======================================================  ===========
   SRAMs, one copy                                          7,725 um2
   Standard cells, 24,000 at about 0.11 um2                 2,640 um2
   Taps                                                     120 um2
   Region at 52%                                            20,163 um2
   Notch, 37.08 x 73.44 um                                  2,723 um2
   Width, two level-1 pairs and the notch                   131.96 um
   Height, (20,163 + 2,723) / 131.96                        173.4 um
   Rows below the stacks, 173.4 - 73.44 - 84                16.0 um
   =======================================================  ===========

10.3 Band
---------

The band strip runs along the engine's north edge. Each pocket is as wide as
the notch, and with the strip it must hold an upright 84 um master. A 12 um
strip over a 73.44 um notch gives 85.44 um. The pockets hold the elements
listed below.

.. table:: Band pockets

   ============  ====================================================================
   Pocket above  Contents
   ============  ====================================================================
   ``u_slice0``  master level-1 banks 0 and 1 (both MY), a 3.64 um channel between
                 them, bank 1's pins facing the gap to ``u_slice1``
   ``u_slice1``  the 25 x 25 um keep-out at the north edge and the west level-1
                 branch's detour, no cells
   ``u_slice2``  master level-1 banks 2 and 3 (both MY), as above ``u_slice0``
   ``u_slice3``  master level-2 banks stacked (MY), a 12 um plain channel, master
                 adjacency banks stacked (R0)
   ============  ====================================================================

Each master stands on its pocket's floor, so the stacks end 6.7 um below
the core's top edge and the strip's top rows run over them, with cells and
every routing layer. Hung from the top edge instead, the stacks cut the
strip into four pieces, and a net between pieces could pass a stack only
on M6. The global router kept such nets at the strip's height, and its
first route overflowed by 2,348 over the east pair alone (run T36b, 3,742
in all). On the floors the first route overflowed by 1,136 in all (run
T43).

Both banks of a master level-1 pair face east. The west bank's pins reach
the 3.64 um channel between the banks on M4 and leave on M5 and M6 over the
masters, which the top may route across. The east bank's pins face the gap
between slices, which is open on every layer from M1 to M7, so its nets
reach the strip above the gap without crossing a master. Facing each
other, the two banks put 534 pins into the channel, and all their nets
left over the masters on M6, the only horizontal layer there. The
engine's global route after the trees then left 17,182 overflow (run
T12), against 5,291 with the east bank turned (run T14).

Every master input (enable, write enable, address and write word) is
registered in the strip beside its pocket, and the read words are masked
per bank and merged by OR in the strip. The merge ORs the two west level-1
banks first into a word that synthesis keeps as its own net, and ORs that
word with the east words into the read register's input. Merged in one
expression, the gates would mix west and east banks and take a bit across
the keep-out up to three times, where the west word crosses it once.

No top cell stands inside a slice's bounding box, pockets included, so the
pockets hold only the masters and the keep-out. The bus stage above each
slice stands in the strip over that slice. Each band centre stage
(section 4.2) stands in the strip's top rows beside the stack between its
two slices, on the keep-out's side, where its input bus comes from, so that
only its bus to the far slice crosses the stack. The master read register
stands over the east pair in the top rows. These registers are held in
place before the band's global placement, and the rest of the band is
placed around them. Held only in a second placement, they came after the
first had fixed every other register, and the liveness vector and the
master tables changed sides of the keep-out with small changes of the
netlist (runs T44 and T45). Held first, the engine's first global route
overflowed by 145 (run T46). The register-port logic stands near the
centre pins. In T46 the placer put the liveness vector west of the
keep-out and the master tables' write logic east of it. The band's area at the
first estimate is derived below.

.. table:: Band area (estimate)

   =======================================================  ===========
   Item                                                     Value
   =======================================================  ===========
   Strip, 12.00 x 539.84 um                                 6,478 um2
   Pockets, 4 x 37.08 x 73.44 um                            10,893 um2
   Keep-out                                                 -625 um2
   Region                                                   16,746 um2
   SRAMs, one copy                                          7,725 um2
   Standard cells, 14,000 at about 0.11 um2                 1,540 um2
   Taps                                                     120 um2
   Utilization                                              56%
   =======================================================  ===========

The built strip is sized from the netlist's cell area, times the growth of
1.25 that placement gave the top, on the 2.16 um row step nearest 55%. With
17,441 top cells it is 17.01 um high, and the placed band comes to 54.8% of
19,723 um2 (run T3).

10.4 Engine
-----------

The slices stand 3 um apart, 1.5 um from the east and west edges and 3 um
above the engine's south edge. The strip below them holds the port buffers,
one for every input and output, the request inputs included, whose only
loads are slice pins (their buffers were missing up to run T26).
With these gaps the slice centres fall at one, three, five and seven eighths
of the width, where the tree's leaves are. The regions are listed below.

.. table:: Engine regions (estimate)

   ============================  =============================  ===============
   Region                        x (um)                         y (um)
   ============================  =============================  ===============
   Engine                        0 - 539.84                     0 - 188.43
   Port buffer strip             0 - 539.84                     0 - 3.00
   ``u_sliceN`` (N = 0 to 3)     1.50 + 134.96 N, 131.96 wide   3.00 - 176.43
   Notch of ``u_sliceN``         its last 37.08 um              102.99 - 176.43
   Band strip                    0 - 539.84                     176.43 - 188.43
   Keep-out                      231.34 - 256.34                163.43 - 188.43
   ============================  =============================  ===============

The built engine, with the slices of section 10.2 and the strip of section
10.3, is 553.23 x 192.51 um (2.87:1). Its slices stand at a pitch of
140.40 um, the strip spans 175.50 to 192.51 um, and the keep-out spans
245.59 to 270.59 um in x and 167.51 to 192.51 um in y (run T43). The keep-out stands in the pocket
above ``u_slice1``, from the north edge down. Band nets pass it by
descending beside it into the pocket, so it stands where its west window
in the pocket, 10.3 um, is as wide as its east window, 1.8 um of pocket
and the 8.37 um gap to ``u_slice2``. Centred in the pocket, with 6 um
windows, the west window alone overflowed (run T41). It is a
placement blockage and a routing blockage on M1 to M7, and M8 and M9 may
cross it.

10.5 Pins
---------

The engine's pins are placed by script from the data flow. Each slice's
request and result pins are on the south edge directly below it, in the
order of the slice's own pins. The register port, liveness events, reset and
test pins are on the north edge east of ``clk``, which is at its centre,
because the keep-out west of the centre leaves no way to pins above it on
M1 to M7. The slice's
pins are on M5. Requests take the west half and results the east half of its
south edge. On its north edge west of the notch, ``clk`` is at the slice's
centre in the second logic channel, with the bus, reset and scan inputs west
of it and the error report and scan outputs east of it. They reach the logic
over the level-1 row on M5.

10.6 Open points
----------------

Three points remain open after the engine's placement and global route:

- The band's masters stand inside each slice's bounding box. The top's
  cells are kept out of every box and its placement is legal against the
  real outlines (run T3), but the sign-off macro check of the whole engine
  has not yet run.
- The west bank of each master level-1 pair depends on the top's M5 and M6
  over the masters for pin escape, and the engine's global route still
  overflows over the pairs and beside the keep-out (runs T14 to T26).
- The band's cells can stand only in the strip less the keep-out, because
  the pocket above ``u_slice1`` lies inside the slice's bounding box. Up
  to run T39 the masters cut the strip and the overflow over them moved
  threefold with small changes of the netlist (runs T21 to T39). With the
  masters on the pocket floors the first global route overflows by about
  a third of T36b's (runs T42 and T43).

11 Power
========

11.1 Grid
---------

The engine has one supply domain, ``VDD`` and ``VSS``. The grid is listed
below by layer.

.. table:: Power grid

   =======  ===============================================  ====================
   Layer    Shapes                                           Region
   =======  ===============================================  ====================
   M1, M2   rails along the rows                             every region
   M5       vertical straps, 0.12 um, a pair every 5.4 um    every region
   M8       horizontal straps, 2.0 um, one per rail every    whole engine
            6.0 um
   M9       vertical straps, 2.0 um, one per rail every      whole engine
            6.0 um
   =======  ===============================================  ====================

The M5 straps cross the SRAMs' M4 supply bars and are joined to them by
vias. The band's masters stand upright like the slices' SRAMs, so their bars
are joined the same way. Each slice's grid ends at M5, and its straps are its
supply pins. The top joins them from M8 by via stacks at every strap
crossing, with three cuts a level. A stack as tall as the M8 strap blocked
half of the M6 rows over the slices every 5.4 um. The M8 and M9 straps are
at the kit's widest 2.0 um and its 1.0 um spacing for wide metal. The chip
feeds the engine at bumps on M9.

The slice's abstract gives each supply strap as abutting 2 um pieces of the
same metal. The static IR analysis draws a hardened block's current from the
middle of each of its pin shapes, so a strap given as one shape took its
slice's current down the single stack at its middle.

11.2 Static IR drop
-------------------

The static drop is at most 3% of the supply on each rail. The drops of the
two levels add, so the limit is shared out as 0.5% inside a slice, whose grid
is fed along all its M5 straps, and 2.5% in the top's grid. At the typical
supply of 0.7 V these are 3.5 mV and 17.5 mV.

11.3 Bump pitch
---------------

The bumps are modelled as a square array of pitch p with ``VDD`` and ``VSS``
alternating, so each rail has one bump per 2 p^2 of area. At 40 um that share
is a square of about 57 um, no larger than an SRAM block, so the pitch is
derived from the densest load and not from the engine's average. At the
specification's SRAM estimates of 8, 5 and 3 mW the 40 SRAMs draw 240 mW.
Over their own outlines the level-1 rows draw 4.0 W/mm2, and the 37.08 um
columns that hold level-2 and adjacency banks or a master level-1 pair draw
about 5.1 W/mm2. With 1.0 W/mm2 allowed for logic until the workload run
gives its power, the design density is 6.0 W/mm2, or a current density J of
8.6 A/mm2 at 0.7 V.

Each bump feeds a disc of radius R = p sqrt(2/pi) through the M8 and M9
mesh, from a contact of radius a = 5 um. With a sheet resistance Rs per rail
the drop at the disc's edge is::

   dV = (J Rs / 2) (R^2 ln(R/a) - (R^2 - a^2) / 2)

Each rail has a third of both mesh layers, so Rs is 0.401 ohm/sq / 0.333 =
1.2 ohm/sq, where 0.401 ohm/sq is the sheet resistance that sign-off uses for
M8 and M9. The mesh drop at each pitch is listed below.

.. table:: Mesh drop against bump pitch (estimate)

   =========  =======  =====
   Pitch      Drop     Share
   =========  =======  =====
   30 um      3.2 mV   0.46%
   40 um      7.2 mV   1.03%
   45 um      9.9 mV   1.41%
   50 um      13.0 mV  1.86%
   =========  =======  =====

Each crossing of an M8 strap and a slice M5 strap feeds 5.4 x 6.0 um, about
0.28 mA. With three cuts a level, the via stack from M8 down to M5 drops
2.6 mV (0.37%). At 40 um the top's grid then uses 1.40% and leaves 1.10% for
the band's own straps and rails, so the bump pitch is 40 um. On T46's
layout with its grid rebuilt
(diagnostic G1), the east masters, 25 um from their nearest bumps, dropped
2.95% on a grid of 8.0 um straps with four cuts and 2.00% on the grid above.

12 Layers
=========

The layers are used as listed below.

.. table:: Layer use

   ======  =================================  ========================================
   Layer   Slice                              Top
   ======  =================================  ========================================
   M1-M5   signals, rails and straps          signals, rails and straps
   M6      not used                           signals, H-tree, master pin escape
   M7      not used                           signals, H-tree
   M8-M9   not used                           power only
   ======  =================================  ========================================

The top's long wires over the slices run on M6 and M7. Nothing is routed on
M1 to M7 inside the keep-out. The top's M6 tracks stand at 0.068 um rather
than the layer's 0.064 um pitch. At 0.064 um the pad of the M6 to M7 via is
wider than 0.8 of the pitch, so the global router takes M6 for a fat-via
layer and halves its capacity over every M5 obstruction, which is every
slice's whole body.

In the slice, clock nets are routed on M4 and M5 only, whose resistance
(about 20 ohm/um) is the one that the tree is built for.

13 Timing budgets
=================

13.1 Corners and margins
------------------------

Timing is closed flat across both levels with extracted parasitics at the
corners listed below.

.. table:: Corners

   ======  ======================  ===================
   Corner  Supply, temperature     Checks
   ======  ======================  ===================
   SS      0.63 V, 100 C           setup and hold
   FF      0.77 V, 0 C             setup and hold
   TT      0.70 V, 25 C            power, static IR
   ======  ======================  ===================

The clock uncertainty is 30 ps for setup and 10 ps for hold. On-chip
variation is a 5% derate, early and late, on cells and nets. The SRAMs have
only their typical view, which is read at every corner with a 10% derate
early and late in place of the 5%. Figures that rest on the SRAM timing are
therefore estimates.

13.2 Engine ports
-----------------

The engine's port budgets are the specification's, counted from the mean
clock arrival at the registers. They are listed below. Every minimum delay
is 0.

.. table:: Engine port budgets

   ===========================================  ==================================
   Ports                                        Budget
   ===========================================  ==================================
   ``reqN_*`` inputs                            400 ps input delay
   ``reqN_ready``, ``resN_*``                   500 ps output delay
   ``live_*``                                   450 ps input delay
   ``reg_*``                                    2.0 ns input and output delay,
                                                on ``reg_clk``
   ``scan_*``, and every port in shift          40% of the period
   ===========================================  ==================================

13.3 Slice ports
----------------

The slice's budgets are derived from the engine's, after the top's port
buffers and wires, and are counted from the same mean arrival. Requests and
results pass a port buffer and about 3 um of wire in the top, allowed 50 ps.
The bus, reset and error report connect to band registers above the slice,
which keep 300 ps on each side for their clock-to-output time or setup, the
wire to the north pins and the band-to-slice skew of section 9.4. The
reset copy drives only its own stage and the slice pin, about 60 ps of
clock-to-output time and 30 ps of wire at SS, so it is allowed 150 ps with
the skew. The engine's stages read the slices as abstracts without timing,
so a reset stage after the ECO stage times the band side against the
slices' views on the extracted wires. It sizes the buffers and inverters
between each reset copy and its slice's ``rst_n``, and may give them and
the copy the L flavour, while hold at FF stays above the 15 ps margin. The
slice gates ``req_ready`` with ``rst_n``, which leaves 270 ps
for that path across the slice (1,000 less 30 of uncertainty, 150 and 550).
The budgets are listed below, and every minimum delay is 0, so that data at a
slice port may change at the mean clock arrival and not before.

.. table:: Slice port budgets

   ==========================  =========================  ==============================
   Ports                       Budget                     Derivation
   ==========================  =========================  ==============================
   ``req_*`` inputs            450 ps input delay         400 + 50
   ``req_ready``, ``res_*``    550 ps output delay        500 + 50
   ``bc_*``                    300 ps input delay         band side, 670 ps left
                                                          to the slice
   ``rst_n``                   150 ps input delay         band side, 820 ps left
                                                          to the slice
   ``err_*``                   300 ps output delay        band side, 670 ps left
                                                          to the slice
   ``scan_*``                  40% of the period          as the engine
   ==========================  =========================  ==============================

13.4 Exceptions
---------------

The timing exceptions are listed below with their reasons. There are no
other false paths and no multicycle paths.

.. table:: Timing exceptions

   ==================================  =====================  ===========================================
   Paths                               Exception              Reason
   ==================================  =====================  ===========================================
   ``clk`` to ``reg_clk`` and back     maximum delay 1.0 ns,  The clocks are asynchronous. The four-phase
                                       hold not checked       handshake keeps the data stable for at least
                                                              two cycles of the receiving clock while the
                                                              request crosses, and one core period bounds
                                                              the spread between its bits.
   ``rst_n``, ``reg_rst_n`` inputs     maximum delay 1.0 ns,  The inputs are asynchronous and each is
                                       hold not checked       taken through a two-flop synchronizer.
   ``scan_out[7:0]`` outputs, func     false path             The outputs are undefined while ``scan_en``
   mode only                                                  is low (interface chapter, section 2.4).
                                                              The tester samples them in the shift mode
                                                              alone, which times them at 10 ns. The
                                                              chain's last lockup latch launches them on
                                                              the falling edge.
   Slices' ``scan_in[7:0]`` pins,      false path             They feed only the SI pins of scan flops,
   func mode only                                             which take SI only while ``scan_en`` is
                                                              high. The band's lockup latches launch them
                                                              on the falling edge. The scan flush
                                                              simulation loads two copies of the netlist
                                                              alike, runs them with ``scan_en`` low and
                                                              opposite scan inputs, and requires equal
                                                              unloaded chains.
   ==================================  =====================  ===========================================

14 Test
=======

Both clock domains are fully scanned with ASAP7 scan flops, so every
register uses a synchronous reset. Clock gates are ICG cells behind
``nhe_clock_gate``, with the test enable on ``scan_en``. ``scan_mode``
bypasses the reset synchronizers, so that both resets act directly in test.
Each partition stitches its chains by location, and the top joins them into
the chains listed below.

.. table:: Scan chains

   =======  =============  ===========  =============================================
   Chains   Ports          Clock        Path
   =======  =============  ===========  =============================================
   0 to 7   bits 7:0       ``clk``      band, then ``u_slice0`` to ``u_slice3``,
                                        1,873 to 1,878 flops each, 331 or 332 of
                                        them in each slice
   8        bit 8          ``reg_clk``  register side in the band, 87 flops
   =======  =============  ===========  =============================================

A lockup latch at each partition exit holds the last bit for half a cycle,
because the next partition's clock can arrive later than the last flop's and
the half cycle covers that skew.
No chain ends on a synchronizer's first stage. That stage must resolve into
the second within one cycle, and the path to ``scan_out`` would load it.
Each first stage is therefore followed in its chain by its own second stage.
A lockup latch at a slice's exit is clocked from the net on that slice's
``clk`` pin, and one at the band's exit from the net of the band's last
flop. The chains are checked by an own shift simulation of the written
netlist (run S1). A second simulation loads two copies of the netlist
alike through the chains, runs them 16 cycles with ``scan_en`` low and
opposite scan inputs, and unloads them. The unloaded chains must be equal,
which shows that no register takes a scan input in the functional mode
(first run on the stitched netlists of runs P10 and T9).

15 Cell limits
==============

Synthesis maps to RVT cells, and timing repair may use LVT cells. SLVT
cells enter only in the engine's threshold stage, which swaps routed cells
between flavours of one outline and holds SLVT to 10% of the engine's
cells. The project's own check holds every level to the specification's
limit of at most 25% SLVT cells. Hold buffers must stay under 8% of the
standard-cell area at each level, which the project's own script counts on
the routed design.

16 Sizing parameter
===================

``LIVE_GROUPS`` moves the slice's size most and leaves the throughput
unchanged. It is 512 or 1,024, set in ``nhe_pkg``, and the RTL stops
elaboration for any other value. A count that is not a power of two would
leave indexes without a flop. A count of 2,048 would need 11-bit group
indexes, or 126 data bits where the (128,120) code leaves 120. The slice
is synthesized with each value, and the value whose placed cell count comes
nearest 24,000 is kept. The value is 1,024. With 512 the first read stage
selects among 16 words. ``CONFIG`` reports the value to software.

17 Status
=========

Both levels are routed to GDS, and neither is signed off. The recorded
runs are built from synthesis on the current RTL. The slice's is P22,
repaired on its routed database by the ECO stage and LVT swaps. The
engine's is T58, which takes T54's routed database through the engine's
ECO, reset and threshold stages, and is signed off with P22's views. The
sign-off figures are listed below.

.. table:: Recorded runs at sign-off

   ============================  ==================  ========================
   Figure                        Slice, run P22      Engine, run T58
   ============================  ==================  ========================
   Routed outline                132.03 x 170.91 um  553.23 x 192.51 um
   Setup, SS                     +22.3 ps            0.0 ps
   Setup, TT and FF              met                 met
   Hold, FF                      +9.7 ps             +9.6 ps
   Pins over the slew limit, SS  148                 245
   Static IR drop                0.31%               2.00% and 1.96%
   Power, bench workload         74.8 mW             373.7 mW
   ============================  ==================  ========================

Flat with P22's netlist and parasitics, T58 meets setup (+3.7 ps at SS)
and hold (+13.4 ps at SS, +9.6 ps at FF), its insertion delay is 488.5 ps
and its H-tree taps arrive within 7.9 ps at SS and 2.5 ps at FF. Its skew
is 125.7 ps against the specification's 100 ps, from the slices' SRAM
clock pins to the band's registers. The engine is also open on its slew
pins, its 218 router markers with 45 LVS shorts at them, and 432 DRC
markers, and the slice on its port-register skew (53.3 ps), the slew at
one clock pin, 114 router markers with 5 LVS short groups at them, and 2
DRC markers. Figures that rest on the SRAMs' typical-only models and
abstracts, power included, are estimates.
The runs are recorded in ``runs/``, and every open item stands in
``signoff/pending``.
