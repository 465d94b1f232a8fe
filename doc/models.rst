.. ===========================================================================
.. models.rst : Murphi models of the update protocol
.. ===========================================================================

===============================================
Kazachok-NHE next-hop engine: protocol models
===============================================

1 Models
========

The update ordering is checked with two Murphi models before the sequencer
RTL is written. ``model/update_protocol.m`` holds the register port and the
sequencer as processes that exchange messages. ``model/lookup_pipeline.m``
holds one slice pipeline per slice cycle by cycle, with all three tables, the
broadcast bus, the write bubbles, the repairs and the drain timer. Both are
checked with rumur at the smallest size at which requests meet, and every
message or event that a state does not expect is an error.

1.1 Update protocol model
-------------------------

The model contains the requester on ``reg_clk``, the register side of
``nhe_reg_cdc``, the core side of the port, the sequencer with the master
copy, two slices, the error collector and the liveness master. A transfer is
a ``CMD`` write, a ``CMD`` readback or a ``LIVE_SET``. The four-phase
handshake crosses the clocks as level changes: the request and the
register-port reset through one synchronizer stage each, the acknowledge
through two, and the core's "in reset or initialising" level through one.
The core reset and the register-port reset may each be asserted at any point
of a run.

The model carries the following sizes.

.. table:: Update protocol model sizes

   ==============================  ============================================
   Item                            Size
   ==============================  ============================================
   Table entries                   1, with data values 0 (reset) and 1
   Slices                          2, symmetric
   Transfer numbers                3, symmetric, compared for equality only
   Resets per run                  1 core reset and 1 register-port reset
   Master word                     clean, correctable or uncorrectable
   Repair queue                    1 entry, the only table entry
   Liveness groups                 1
   ==============================  ============================================

The checks of the model are listed below.

.. table:: Update protocol model checks

   =========  ==================================================================
   Class      Check
   =========  ==================================================================
   Ownership  The sequencer runs one operation at a time and takes no command
              during initialisation or while another command runs.
   Data       A readback returns the last acknowledged write, or the write that
              a register-port reset abandoned. After every write and repair
              both slices equal the master.
   Order      An acknowledge is taken only for the transfer that it belongs
              to. A transfer is carried out at most once between core resets,
              never during initialisation and never after its acknowledge has
              been taken. Read data reaches the register side unchanged
              across a core reset.
   Progress   Software writes and repairs alternate, so neither waits for more
              than one of the other. Once the resets are spent, every transfer
              completes and every queued repair runs (rumur ``liveness``),
              and no state is stuck.
   =========  ==================================================================

1.2 Lookup pipeline model
-------------------------

The model advances one ``clk`` cycle per rule. Each slice has 14 ranks, and a
request enters in every cycle in which ``req_ready`` is high, so the pipeline
is always full. Both slices receive the same request stream. A table write
follows the timing below, where the stall leaves the sequencer in cycle t.

.. table:: Pipeline timing in the model

   ==================  ==========  =============  ==========================
   Table               Bus cycle   Landing cycle  Read by request from cycle
   ==================  ==========  =============  ==========================
   Stall               t           b = t + 4      (``req_ready`` low in b)
   Level 1             t + 2       b + 1          k + 1, rank 1
   Level 2             t + 8       b + 7          k + 7, rank 7
   Adjacency           t + 12      b + 11         k + 11, rank 11
   ==================  ==========  =============  ==========================

A corrected or uncorrectable word is detected at rank 4, 10 or 14. The
report passes the slice's ``err_*`` register, the register above the slice,
the band centre and the collector's input register for that slice, so the
collector takes it four cycles after detection at the earliest. The
collector takes one report a cycle, round robin. A report that is not taken
waits in its input register, and one arriving behind it is dropped.

The model contains two entries of each table, two slices and a repair queue
of two. Every object carries a one-bit version that changes each time it is
built, and every pointer names the version of its target. Software builds new
objects in free entries, relinks the live level-1 or level-2 entry to them,
and moves the ingress to a new level-1 list. It reuses a freed entry in the
first cycle after the acknowledge of the write that freed it, which is
stricter than the rule in the interface chapter.

Each check of the model is listed below.

.. table:: Lookup pipeline model checks

   ==========  =================================================================
   Class       Check
   ==========  =================================================================
   Snapshot    At every level a lookup sees exactly the writes whose bubbles
               entered the pipeline before it, so every result comes from one
               table state between two writes.
   Objects     Every object that a lookup reaches has the version that the
               pointer above it named, and the ingress names only built lists.
   SRAM port   A write lands in its own bubble and never meets a lookup.
   Slices      Both slices hold the same tables at the end of every cycle, and
               equal the master between writes.
   Hard marks  A report from a lookup that read the word before the repair's
               write never marks the entry hard.
   Progress    Software writes and repairs alternate.
   ==========  =================================================================

The model runs in two scenarios. In ``UPDATES`` software updates the tables
two-phase and no word goes bad. In ``REPAIRS`` one entry at a time goes bad on
the live path, in either slice or in both, and software only rewrites live
entries with their own content, which meets queued and running repairs on
the same entry.

2 Runs
======

``make model`` builds the checkers in ``build/model_check/`` and runs each
with a limit of 300 s. A run passes only when rumur reports no error. A run
that fails to build, stops on an error or reaches the limit fails the
target. The checkers are generated by rumur v2025.02.02 with four threads and
compiled by gcc 12.4 with ``-O2 -mcx16``. The figures below are from one run
of ``make model``, which took 4 min 50 s in all.

.. table:: Model runs

   ========================  =============  ============  ===========  ========
   Check                     States         Rules fired   State bits   Time
   ========================  =============  ============  ===========  ========
   ``update_protocol``       13,048,740     85,337,444    141          167 s
   ``pipeline_updates``      5,437,504      6,033,792     808          53 s
   ``pipeline_repairs``      2,344,904      5,092,082     808          56 s
   ========================  =============  ============  ===========  ========

The liveness proof takes about 100 s of the protocol model's time.

``make model-faults`` rebuilds the models with one fault each (the constant
``FAULT``) and passes only when every checker stops on its own
counterexample. A fault checker that finds no error or that times out fails
the target. Both targets run outside CI.

3 Limits
========

The models leave out the following.

- The register map beyond the table command, the readback and ``LIVE_SET``.
  A readback and the register read of ``RDATA`` are one transfer in the
  model.
- Transfer timing. The model assumes that the core sees every request level
  (it samples five times per ``reg_clk`` cycle), that the register-port reset
  lasts until the core has seen it, has seen the request low, and the
  dropped acknowledge has entered the synchronizer, and that initialisation
  lasts until the register side has seen the busy level and the dropped
  acknowledge and the core has seen the request level that followed. The
  minimum lengths of section 7 of the interface chapter cover these round
  trips.
- More than one reset of each kind per run.
- Liveness events other than those offered while a ``LIVE_SET`` waits in the
  port, and event timing against lookups.
- A hard window of fixed length. The window may end in any step of the
  protocol model and never ends in the pipeline model, which covers every
  length up to ``HARD_WINDOW``.
- In the protocol model, reports of a word from before its repair reach the
  collector before the drain time ends. The pipeline model checks this.
- Four slices. The pipeline model has two, with one request stream, so the
  round-robin wait that it checks is one cycle, not three.
- Errors during two-phase updates, and two-phase updates during repairs. A
  single model with both, with software free to act in every cycle and with
  a liveness property, did not finish within ten minutes. It was split into
  the two scenarios, software in ``UPDATES`` acts in the first cycle after an
  acknowledge or when the engine is quiet, and the pipeline model checks no
  liveness property. A command given during the drain time starts when the
  drain ends, as one given in the first cycle after the acknowledge does, so
  the restriction removes no order of writes. A repair writes the master's
  own word, so for the snapshot check it is a write that changes nothing, and
  its bubble and landing are checked in ``REPAIRS``.
- More than one bad entry at a time, and a second report on one slice in one
  cycle.

4 Decisions
===========

The models needed the decisions below. Each must be stated in the interface
chapter.

.. table:: Decisions for the specification

   ===  ===============================================================  =============
   ID   Decision                                                         Section
   ===  ===============================================================  =============
   M1   The register side lowers its request to the core when it takes   2.3, 7.1
        the core's acknowledge, not when ``reg_req`` falls. A requester
        may hold ``reg_req`` high for longer than a core reset and its
        initialisation, and the transfer must not be carried out again.
   M2   After a register-port reset, the core side accepts no new        7.2
        transfer until the command that the reset aborted has finished
        in the sequencer. The RTL keeps this because the sequencer
        takes a command only when it is idle and the drain has passed,
        so a command started after the abort waits for the old one.
   M3   The acknowledge synchronizer into ``reg_clk`` has no reset.      7.2
        Otherwise the wait for the acknowledge low after a
        register-port reset ends at once.
   M4   A write whose acknowledge the register side took before a core   7.1
        reset is cleared by that reset, even when ``reg_ack`` rises
        after it. A read taken before the reset returns the data from
        before it. Software reloads the tables after ``STATUS.ready``.
   M5   The model serves a readback whenever no write is in flight.      5.1, 5.4
        The RTL treats a readback as a command that waits for the
        drain and takes turns with repairs. Both give the same order
        of reads and writes, which is what the model checks.
   M6   A repair that meets an uncorrectable master word writes          4.3
        nothing and opens the hard window when it stops running, so
        the next report on the entry marks it hard. The model stops
        it at once.
   M7   A software write of an entry closes its hard window as well as   4.3
        clearing its hard mark.
   M8   Each slice's report waits in one collector input register        4.2, 4.3
        until it is taken round robin. A report arriving behind it is
        lost and sets the slice's lost flag. The model counts it as
        dropped. Either way it stays out of the queue.
   M9   A report reaches the collector four cycles after its detection   4.3
        rank (4, 10 or 14) at the earliest. The last lookup that reads
        a word before its repair lands reads it one cycle before the
        landing, so its report is taken at most 6 + (slices - 1) = 9
        cycles after the landing, a bound that ``DRAIN`` covers.
   M10  Inside the engine the bubble order alone keeps every lookup on   5.2
        one table state. The model reuses a freed entry in the first
        cycle after the acknowledge, and shows no fault of order even
        with ``DRAIN`` = 7. The drain time is needed by the hard-window
        rule (M9), and the acknowledge after landing is needed by the
        ingress (counterexample C9).
   M11  A ``LIVE_SET`` waits for a cycle with no event, so events in     5.3
        every cycle hold it, and the register port, without bound. The
        models check only that it can complete. The interface chapter
        therefore requires gaps in the event stream.
   ===  ===============================================================  =============

5 Counterexamples
=================

Each fault of ``make model-faults`` and the counterexample that rumur finds
for it are listed below, with the bench case that the counterexample calls
for.

.. table:: Counterexamples and bench cases

   ===  ============================  ============================================  ============================================
   ID   Fault                         Counterexample                                Bench case
   ===  ============================  ============================================  ============================================
   C1   ``NO_CORE_ABORT``: the core   A register-port reset cuts a transfer that    Register-port reset at its minimum length
        ignores the register-port     the core has started. The next                while a ``CMD`` write waits for the drain,
        reset.                        transfer's request rises while the core is    then a write in the first cycle after it.
                                      still busy with the old command (the R4       Both writes are checked by readback and the
                                      fault of the plan review).                    second is acknowledged exactly once.
   C2   ``ABORT_FORGETS``: the core   After the reset the core accepts the next     As C1, with the cut write held behind a
        side returns to idle at the   transfer and hands its command to the         repair and its drain, so that the aborted
        abort.                        sequencer while the aborted command still     command finishes after the new request.
                                      runs.
   C3   ``NO_ACK_LOW_WAIT``: the      A register-port reset abandons a transfer     Register-port reset in each ``reg_clk``
        register side starts a        that the core then carries out. Its           cycle after the core raises its
        transfer with the             acknowledge is still high in the              acknowledge, then a readback in the first
        acknowledge still high.       synchronizer when the reset ends, and the     cycle after the reset. The data must be
                                      next transfer takes it.                       that of the new readback.
   C4   ``START_IN_INIT``: the core   A request held through a core reset reaches   Core reset in each cycle of a ``CMD`` write
        starts a transfer during      the sequencer during initialisation (the R3   transfer. No acknowledge before
        initialisation.               fault).                                       ``STATUS.ready``, and the entry holds the
                                                                                    write after it.
   C5   ``RDATA_RESET``: the read     The core raises the acknowledge of a          Core reset in each ``clk`` cycle between the
        holding register is reset.    readback, a core reset follows within the     core's acknowledge and ``reg_ack`` of a
                                      synchronizer delay, and the register side     readback. The data is that from before the
                                      takes cleared data.                           reset.
   C6   ``REQUEST_FOLLOWS_PORT``:     The requester holds ``reg_req`` after         Hold ``reg_req`` high for longer than a core
        the request to the core       ``reg_ack`` while a core reset and its        reset and initialisation after ``reg_ack``
        falls with ``reg_req``.       initialisation pass, and the core carries     of a ``CMD`` write, with the reset inside.
                                      out the acknowledged transfer again.          The entry reads zero after ``STATUS.ready``
                                                                                    and ``reg_ack`` rises once.
   C7   ``REPAIR_EARLY_READ``: a      A repair queued on an entry rewrites the      Queue a repair on an entry under traffic,
        repair takes the master       slices and master with old data after a       then write the entry through ``CMD`` before
        word when it is queued.       software write of the same entry, and the     the repair runs. Readback and every slice
                                      readback differs.                             return the software data.
   C8   ``SHORT_DRAIN``: ``DRAIN``    A level-1 word goes bad in slice 0 and,       The same level-1 word bad in two slices,
        of 7.                         during its repair, in slice 1. The last       transient, under full traffic on every
                                      report from slice 0 waits one cycle for its   slice. After the repair ``CNT_HARD`` is 0
                                      turn, is taken 7 cycles after the landing,    and ``HARD_LOG`` is not valid. ``DRAIN``
                                      after the repair stopped running, and marks   written below 17 reads back 17.
                                      the entry hard. ``DRAIN`` of 8 passes.
   C9   ``ACK_AT_STALL``: the         Software builds level-1 entry 1, takes the    Write a free level-1 entry and, in the first
        ``CMD`` write is              acknowledge at the stall and moves the        cycle after ``reg_ack``, offer requests
        acknowledged at the stall.    ingress to it. A request handshaken two       naming it on every slice. Every result comes
                                      cycles after the stall reads the entry        from the new list.
                                      before the write lands.
   C10  ``EARLY_ADJ_WRITE``: the      The adjacency write lands in cycle b + 10     Full traffic while writing each table on the
        adjacency write goes on the   and meets the adjacency read of the request   live path. The request in b - 1 gets the old
        bus at t + 11.                handshaken in b - 1.                          result and the request in b + 1 the new one.
   C11  ``SLICE_SKEW``: slice 1's     The first write lands one cycle later in      One request stream on all four slices during
        bus is one stage longer.      slice 1, and the slices hold different        a table write. ``reqN_ready`` is low in the
                                      tables for a cycle.                           same cycle on every slice, and the results
                                                                                    are equal in every cycle.
   ===  ============================  ============================================  ============================================

The ``DRAIN`` value at which C8 disappears was found with ``DRAIN`` of 6, 7,
8 and 9. It was not run with four slices, where the same count gives 10.
