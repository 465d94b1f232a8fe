.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

===========================================
Kazachok-NHE next-hop engine: design review
===========================================

1 Plan review
=============

The plan was reviewed before any design work, against the requirements
only. Concrete cases were worked through it step by step (area and pins
against the floorplan, budgets across boundaries and corners, the clock and
power plans and the design's own hazards), and only faults that could be
shown with a failing case were kept. Each is listed below with its fix and
the test or run that covers it. A row stays open until that run has passed.
Rows closed by a bench run were closed on the signoff bench check of both
levels, where all twelve runs pass; the rows that need the layout stay
open.

.. table:: Plan review

   ===  ========================================  ========  ========================================  ====================================  ======
   ID   Failing case                              Severity  Fix, or reason for none                   Test or run                           Status
   ===  ========================================  ========  ========================================  ====================================  ======
   R1   A request handshaken in cycle 0 gave its  serious   Exactly 14 ranks, SRAM reads included,    Every bench run checks each result    closed
        result in cycle 15, because the plan had            with the bubbles at ranks 2, 8 and 12.    in exactly cycle k + 14
        a fifteenth rank. A spare rank also                                                           (``test=workload``). The pipeline
        moved the write offsets.                                                                      model uses the same ranks (``make
                                                                                                      model``).
   R2   A stuck bit in a level-1 entry that is    serious   Reports that match a queued or running    ``test=repair``, with a persistent    closed
        read every cycle reports every cycle,               repair are dropped. An entry that fails   and a transient error in one entry
        fills the repair queue with copies,                 again soon after its repair is marked     under full traffic, checking
        costs a bubble per repair and starves               hard and no longer repaired. Every        repairs, hard log, counters and
        the other slices' reports.                          dropped report is counted.                lookup rate.
   R3   A core reset alone during a register      serious   The in-reset level crosses into           ``test=core_reset`` at every cycle    closed
        transfer returned cleared read data with            ``reg_clk``, the port withholds the       of a read and of a write, with an
        a normal acknowledge, or ran a held                 acknowledge and completes a cut transfer  access in the first cycle after the
        request during the zero fill.                       afterwards. The read-data holding         reset and after initialisation.
                                                            register has no reset.                    ``test=both_resets``.
   R4   With a table command waiting out its      serious   ``reg_rst_n`` crosses into ``clk`` and    ``test=reg_reset`` at every cycle of  closed
        drain, a short ``reg_rst_n`` pulse and              aborts the core side. After its reset     a transfer at the minimum length,
        an immediate new write let the old                  the register side starts nothing until    with an access in the first cycle
        acknowledge complete the new transfer,              the acknowledge is low.                   after it.
        which was never done.
   R5   The liveness words' clock gates stay      serious   ``nhe_clock_gate`` opens while the        Four-state reset simulation           open
        shut during ``rst_n``, so each slice                synchronized reset is asserted.           (``scripts/xcheck.sh``), sign-off's
        keeps its power-up vector and the four                                                        gate-level simulation from random
        slices disagree.                                                                              and all-ones starts,
                                                                                                      ``test=init_equal``.
   R6   A pair of level-1 banks puts 534 pins     serious   The level-1 channels are 14 um logic      Global-route congestion map of the    open
        into a 12 um channel that opens only to             channels holding the first bank-select    placed slice (``runs/``).
        the south, about 396 nets for some 427              level and the SRAM input buffers, with
        usable tracks before any hold buffer.               taps placed by script.
   R7   Ranks 7 and 10 exceeded 1.0 ns at SS.     serious   Hash products for every count are formed  Placed timing of the slice at SS      open
        Rank 10 chained correction, a multiply              early and carried. Level-2 correction     with scan flops, clock gates, 5% OCV
        and a 4:1 multiplexer, about 1.4 ns in              and ECMP pick take ranks 10 and 11, and   and 30 ps uncertainty (``runs/``).
        RVT.                                                the adjacency correction joins the
                                                            result register.
   R8   The 3,920 SRAM inputs need about 50 ps    serious   The SRAM clock pins are driven from a     The project's hold-buffer area        open
        of hold at every corner. Repaired one by            branch about 50 ps earlier than the       script on the routed design at both
        one they take some 19,600 buffers, about            registers.                                levels, which runs after the first
        12% of the cell area against 8%.                                                              route.
   R9   At a 50 um bump pitch the top's grid      serious   The limit is shared as 0.5% in a slice    Sign-off's IR check at both levels,   open
        dropped about 3.1% over the SRAMs                   and 2.5% in the top. The bump pitch is    which runs at sign-off.
        against a 2% share.                                 derived from the SRAM load, 40 um or
                                                            less.
   m1   A request that read an old forwarding     minor     The interface chapter requires software   Interface chapter, section 5.2. No    closed
        entry can reach the engine after its own            to wait for the ingress pipelines too.    test, because the engine cannot see
        drain and read a reused level-1 list.                                                         the ingress pipelines.
   m2   With 800 groups a member can name group   minor     ``LIVE_GROUPS`` is 512 or 1,024.          Parameter check in the liveness       closed
        900, which has no flop.                                                                       vector, which stops every
                                                                                                      elaboration with another value.
   m3   An ECMP count of 7 picks pointer 6, past  minor     Counts above their maximum, and a         ``test=badcount``.                    closed
        the four pointers.                                  primary count above the member count,
                                                            give the drop status.
   m4   ``reqN_ready`` stayed high, unstated,     minor     The interface chapter states those        ``test=core_reset`` in mid-traffic.   closed
        for the cycles in which ``rst_n`` passes            cycles and what happens to requests
        the synchronizer.                                   accepted in them (section 7.1).
   m5   There were no rows for the south port     minor     The slices stand 3 um above the engine's  ``scripts/check_floorplan.py`` in     open
        buffers.                                            south edge.                               CI.
   m6   The band's row of rotated masters had     minor     Superseded by F1, since the masters now   ``scripts/check_floorplan.py`` in     open
        about 16 um of slack for ten gaps.                  stand upright in the pockets.             CI.
   ===  ========================================  ========  ========================================  ====================================  ======

2 Review of the floorplan change
================================

The floorplan was changed after the plan review, because a second reading
of the plan found the rotated band masters (F1) and two update faults (F2,
F3). The changed floorplan was then reviewed in the same way, against the
requirements, the plan and the specification's floorplan, clocking and
power chapters, by a reviewer with no part in it. Its findings are F4 to
F8. F9 comes from the engine's global route in run T5, F10 from sign-off's
drc of runs P9 and T9, and F11 from the engine's global route in run T9.

.. table:: Floorplan change review

   ===  ========================================  ========  ========================================  ====================================  ======
   ID   Failing case                              Severity  Fix, or reason for none                   Test or run                           Status
   ===  ========================================  ========  ========================================  ====================================  ======
   F1   The band's masters lay rotated by 90      serious   Every slice has the same notched          Orientation check in                  open
        degrees, which cannot be built in a                 outline. The band reaches down into the   ``scripts/check_floorplan.py``.
        FinFET process, where all fins run in               notches and its masters stand upright.    Legality of the top's macros inside
        one direction.                                      Macros stand only in R0, R180, MX or MY.  the slice outline at the first
                                                                                                      top-level floorplan.
   F2   Software could not tell when a table      serious   ``CMD`` is acknowledged only after the    ``test=update``.                      closed
        write had taken effect, so it could                 write has landed in all four slices. The
        reuse a freed entry too early, and the              port carries one transfer at a time, so
        staging registers could change under a              the staging registers cannot change
        pending write.                                      meanwhile.
   F3   A lookup that read a bad word before its  serious   A repair runs until ``DRAIN`` cycles      ``test=repair`` and                   closed
        repair landed reports after the landing,            after its landing, reports in that time   ``test=conflicts``.
        which marked a repaired soft error hard.            are duplicates, and the hard window
                                                            starts then.
   F4   The band's masters stand inside each      serious   Top cells stay out of the pockets and     Run T3 (placement legal against the   open
        slice's bounding box. Sign-off's macro              the pocket logic moves into the strip.    real outlines, no cell in a slice
        check compares bounding boxes, the kit's            Masters are fixed in the pockets and the  box) and the first whole sign-off
        LEF has no overlap layer to describe a              slice abstract leaves the notch free of   run of the top (later).
        notch, and the detailed placer treats               obstructions. If sign-off's macro check
        the whole box as taken, so no top cell              fails on the notch, it is listed as a
        can be placed in a pocket.                          tool fault with an own outline check in
                                                            its place.
   F5   SRAM lead (50 ps), band against slice     serious   Size the lead from the hold that it       Own skew script across the            open
        (30 ps) and tap spread (10 ps) add to 90            covers, 37 to 38 ps, with the skew        hierarchy (``scripts/flat_timing``),
        ps of the 100 ps skew, which counts SRAM            budget of specification section 9.4.      after routing. Runs P4 and C1 lose
        pins, so 15 ps of spread between                                                              the lead at FF or on routed wires.
        separately built SRAM branches breaks
        it.
   F6   The band came to 56% and the outline was  minor     Strip and notch depth on whole rows. The  ``scripts/check_floorplan.py`` and    closed
        off the 0.27 um row grid.                           built floorplan has a 14.85 um strip and  run F1.
                                                            a band at 53.9%.
   F7   About 310 nets leave the level-2 and      minor     At least 12.5 um of rows below the        Global route of the slice (runs P3    open
        adjacency channel below the stacks, and             stacks, checked against each synthesis.   to P6, 46 overflow left in P6). 
        10 um of rows there carries only 208 M4             The built slice has 10.8 um, and run P2
        tracks.                                             shows overflow over the level-2 stack.
   F8   Sign-off computes utilization over the    minor     The project's floorplan check holds the   ``scripts/check_floorplan.py`` (run   closed
        core rectangle, which counts the notch,             52% over the outline less the notch, and  P1: 50.1%).
        so the slice reads about 46% where the              the sign-off figure is read with that
        specification counts 52%.                           note.
   F9   About 1,050 band nets cross the keep-out  serious   A band centre stage on each side of the   Global route of the engine after      open
        in the engine's global route (run T5,               keep-out, each with its own registers     the change. Run T7: 1,143 overflow
        3,927 overflow). One centre fed all four            and injection masks. The read merge ORs   at the placement's global route,
        stages with data and a shared injection             the two west level-1 banks into a kept    against 3,927 in T5. Not routed.
        mask, and the read merge mixed west and             net before the east words.
        east banks in its gates.
   F10  The plan's double-width clock rules       minor     The H-tree, the slice's SRAM branch and   Sign-off's drc: no width marker       open
        (H-tree on M6 and M7, the slice's SRAM              its long trunk nets take three times the  at the slice (run P14). The engine
        branch and long trunk nets) draw wires              minimum width with double spacing.        keeps 10 M6.W.3 markers on its
        at an even multiple of the minimum                                                            two-round route (run T12).
        width, which the kit's deck rejects
        (108 markers in run P9).
   F11  The engine's global route after the       serious   The east bank of each pair turns (MY) to  Global route of the engine (runs      open
        trees leaves 17,182 overflow, most of it            face the gap between slices, open on      T9, T10, T12, T14 to T19). T14 left
        over the level-1 master pairs, whose 534            every layer: 5,291 overflow (run T14).    5,291 overflow. Band logic held by
        pins face a 3.6 um channel. Over a                  A 5.6 um channel made it worse (run       the pockets moved it about without
        master M6 is the only horizontal layer,             T10), and rows in the channel need        lowering it (T13, T15 to T18).
        and 233 of each master's 266 nets lead              straps of their own (run T11).
        west to the 17 um band strip.
   ===  ========================================  ========  ========================================  ====================================  ======

3 Noted without fault
=====================

Write bubbles travel in order with the lookups, so the two-phase ordering
holds inside the engine even without the drain timer. The drain timer is
kept because the specification calls for it.
