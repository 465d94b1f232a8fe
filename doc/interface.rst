.. ===========================================================================
.. interface.rst : ports, registers and update rules of the engine
.. ===========================================================================

=========================================
Kazachok-NHE next-hop engine: interface
=========================================

1 Overview
==========

The engine resolves one lookup request per slice per cycle into an
adjacency. It holds four slices (``u_slice0`` to ``u_slice3``) that each
serve one ingress pipeline, and a top that owns the register port, the
update sequencer, the liveness master and the master copies of all tables.
All lookup, liveness and table state is clocked by ``clk`` (1.0 ns). The
register port runs on its own clock ``reg_clk`` (5.0 ns), asynchronous to
``clk``.

Cycle numbers below are ``clk`` cycles counted at the engine's ports. A
signal "in cycle k" is the value present at the port between rising edge k
and rising edge k+1, and is sampled by the engine at edge k+1.

2 Ports
=======

2.1 Lookup ports, per slice
---------------------------

``N`` is the slice number, 0 to 3. Every lookup port is synchronous to
``clk``. The ports of each slice are listed below.

.. table:: Lookup request and result ports

   ======================  ====  =====  ==========================================
   Port                    Dir   Width  Function
   ======================  ====  =====  ==========================================
   ``reqN_valid``          in    1      request offered
   ``reqN_ready``          out   1      request accepted when valid and ready
   ``reqN_ptr``            in    10     level-1 path-list index
   ``reqN_hash``           in    16     flow hash
   ``reqN_tag``            in    12     context tag, returned with the result
   ``resN_valid``          out   1      result present (no backpressure)
   ``resN_adj``            out   26     adjacency, zero unless status is ok
   ``resN_tag``            out   12     tag of the request
   ``resN_status``         out   2      0 ok, 1 drop, 2 error (3 is never given)
   ======================  ====  =====  ==========================================

A request is handshaken in cycle k when ``reqN_valid`` and ``reqN_ready``
are both high in cycle k. Its result is on ``resN_*`` in cycle k+14 with
``resN_valid`` high, exactly. ``resN_valid`` is low in every cycle that
carries no result. ``resN_adj``, ``resN_tag`` and ``resN_status`` are
undefined while ``resN_valid`` is low.

``reqN_ready`` is high in every cycle except:

- table-write and repair bubbles: one cycle per table write, on all four
  slices in the same cycle (section 5),
- core reset and initialisation (section 7).

``reqN_ready`` does not depend on ``reqN_valid`` in the same cycle.

2.2 Liveness event port
-----------------------

The liveness event port is listed below. It is synchronous to ``clk``.

.. table:: Liveness event port

   ======================  ====  =====  ==========================================
   Port                    Dir   Width  Function
   ======================  ====  =====  ==========================================
   ``live_valid``          in    1      event present; one event per cycle at most
   ``live_up``             in    1      1 sets the group up, 0 sets it down
   ``live_group``          in    10     group index
   ======================  ====  =====  ==========================================

The port has no ready and accepts an event in every cycle. Group index bits
above ``log2(LIVE_GROUPS)`` are ignored, so with 512 groups index 700 names
group 188.

2.3 Register port
-----------------

The register port is listed below.

.. table:: Register port

   ======================  ====  =====  ==========================================
   Port                    Dir   Width  Function
   ======================  ====  =====  ==========================================
   ``reg_clk``             in    1      register-port clock, 5.0 ns
   ``reg_rst_n``           in    1      register-port reset, active low
   ``reg_req``             in    1      transfer request (four-phase)
   ``reg_we``              in    1      1 write, 0 read
   ``reg_addr``            in    16     byte address; bits 1:0 are ignored
   ``reg_wdata``           in    32     write data
   ``reg_ack``             out   1      transfer acknowledge (four-phase)
   ``reg_rdata``           out   32     read data, valid while ``reg_ack`` is high
   ======================  ====  =====  ==========================================

All register-port signals are synchronous to ``reg_clk``. A transfer is a
four-phase handshake:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until ``reg_ack`` is high.
2. The engine raises ``reg_ack`` when the transfer has been carried out.
   For a read, ``reg_rdata`` is valid from that cycle until ``reg_ack``
   falls.
3. The requester lowers ``reg_req``.
4. The engine lowers ``reg_ack`` at the edge that samples ``reg_req`` low
   (``reg_req`` low in ``reg_clk`` cycle m, ``reg_ack`` low from cycle m+1).

The requester may raise ``reg_req`` again in the cycle after it samples
``reg_ack`` low. The engine starts a transfer only when its internal
acknowledge from the core has also returned low, so it may hold
``reg_ack`` low for several cycles after a new ``reg_req``.

2.4 Clock, reset and test
-------------------------

The clock, reset and test ports are listed below.

.. table:: Clock, reset and test ports

   ======================  ====  =====  ==========================================
   Port                    Dir   Width  Function
   ======================  ====  =====  ==========================================
   ``clk``                 in    1      core clock, 1.0 ns
   ``rst_n``               in    1      core reset, active low, asynchronous
   ``scan_en``             in    1      scan shift enable
   ``scan_mode``           in    1      test mode: bypasses the reset synchronizers
   ``scan_in``             in    9      scan inputs; bits 7:0 on ``clk``, bit 8 on ``reg_clk``
   ``scan_out``            out   9      scan outputs, same split
   ======================  ====  =====  ==========================================

``scan_en`` and ``scan_mode`` are held low in functional operation. In
capture mode (``scan_en`` low, ``scan_mode`` high) the engine works as in
functional operation, with each reset bypassing its synchronizer, so
``reqN_ready`` rises in cycle r+262 (section 7.1).
``scan_out`` carries chain data only while ``scan_en`` is high, and its value
is undefined and must not be sampled in functional operation.

3 Lookup function
=================

3.1 Tables
----------

Each slice holds a full copy of three tables, and the top holds a master
copy of each. Every word is protected by an extended Hamming SEC-DED code
(section 4).

.. table:: Tables

   ==========  =======  ==========  ===========  ===============================
   Table       Entries  Code        CMD table    Banks
   ==========  =======  ==========  ===========  ===============================
   Level 1     1,024    (128,120)   1            four 256x128, by index bits 9:8
   Level 2     512      (64,57)     2            two 256x64, by index bit 8
   Adjacency   512      (32,26)     3            two 256x32, by index bit 8
   ==========  =======  ==========  ===========  ===============================

3.2 Word formats
----------------

The data fields of each table are listed below, least significant bit first.

.. table:: Level-1 data word (120 bits)

   ============  ==================================================
   Bits          Field
   ============  ==================================================
   19i+8:19i     member i level-2 pointer (9 bits), i = 0 to 5
   19i+18:19i+9  member i liveness group (10 bits), i = 0 to 5
   116:114       member count, 0 to 6
   119:117       primary count, 0 to member count
   ============  ==================================================

Members 0 to primary count - 1 are primary, the rest up to member count - 1
are backups.

.. table:: Level-2 data word (57 bits)

   ==========  ==================================================
   Bits        Field
   ==========  ==================================================
   9i+8:9i     adjacency pointer i (9 bits), i = 0 to 3
   38:36       ECMP count, 1 to 4
   56:39       reserved, written as zero, ignored on read
   ==========  ==================================================

.. table:: Adjacency data word (26 bits)

   ==========  ==================================================
   Bits        Field
   ==========  ==================================================
   25:0        adjacency (egress port and rewrite index), as given on ``resN_adj``
   ==========  ==================================================

3.3 Resolution
--------------

For a request with pointer ``P`` and hash ``H``:

1. Read level-1 entry ``P``. If it is uncorrectable, the status is error.
2. If the member count is 0, or above 6, or the primary count is above the
   member count, the status is drop.
3. A member is live when its group's liveness bit is 1. The candidates are
   the live primary members in index order; if there is none, the live
   backup members in index order. With no candidate the status is drop.
4. With ``n`` candidates, the pick is candidate number
   ``(H[7:0] * n) >> 8`` (0 to n-1). Its level-2 pointer is used.
5. Read level-2 entry at that pointer. If it is uncorrectable, the status
   is error. If the ECMP count is 0 or above 4, the status is drop.
6. With ECMP count ``c``, the pick is adjacency pointer number
   ``(H[15:8] * c) >> 8``.
7. Read the adjacency entry at that pointer. If it is uncorrectable, the
   status is error. Otherwise the status is ok and ``resN_adj`` is its
   26-bit value.

The first level that gives error or drop decides the status, and the later
levels of that request are neither used nor reported. A corrected word
gives the same result as a clean one and is reported (section 4.2).
``resN_adj`` is zero when the status is drop or error.

3.4 Liveness
------------

Each slice and the top hold a liveness vector of ``LIVE_GROUPS`` bits, all
zero (down) after core reset. ``LIVE_GROUPS`` is 512 or 1,024 (the
``CONFIG`` register gives it). A group index in a level-1 word is taken
modulo ``LIVE_GROUPS``. With R the cycle in which ``reqN_ready`` rises at
the end of initialisation (section 7.1), an event given in cycle R-5 or later
is applied and one given earlier is ignored, so a group can already be up for
the first lookups. The boundary lies before R because the liveness master
takes events once the sequencer has finished, four cycles before the end of
the stall reaches the ports.

4 Error protection
==================

4.1 Code
--------

Every table word is stored as a codeword of ``W`` bits holding ``D`` data
bits, with ``r`` Hamming check bits and one overall parity bit
(``W = D + r + 1``).

.. table:: Code parameters

   ==========  ===  ===  ===  =========================
   Table       W    D    r    Codeword layout
   ==========  ===  ===  ===  =========================
   Level 1     128  120  7    data 119:0, check 126:120, parity 127
   Level 2     64   57   6    data 56:0, check 62:57, parity 63
   Adjacency   32   26   5    data 25:0, check 30:26, parity 31
   ==========  ===  ===  ===  =========================

Data bit ``i`` has the Hamming position ``pos(i)``, the (i+1)-th integer
from 3 upwards that is not a power of two (3, 5, 6, 7, 9, ...). Check bit
``j`` is the XOR of every data bit whose position has bit ``j`` set. The
parity bit is the XOR of all data and check bits, so every codeword has
even parity. The all-zero word is the codeword of all-zero data.

On a read, the syndrome ``s`` is the recomputed check bits XOR the stored
ones, and ``p`` is the XOR of all ``W`` stored bits.

.. table:: Decoding

   ===========  =======  ==============================================
   ``p``        ``s``    Outcome
   ===========  =======  ==============================================
   0            0        clean
   1            0        parity bit in error: data good, corrected
   1            2^j      check bit j in error: data good, corrected
   1            other    data bit with ``pos(i) = s`` inverted: corrected
   0            not 0    uncorrectable
   ===========  =======  ==============================================

Every non-zero syndrome names a bit, because each code uses all ``2^r - 1``
positions.

4.2 Error reports
-----------------

A slice decodes every word that a request uses. A corrected or
uncorrectable word on a request's path raises a report for that table and
entry. A slice passes at most one report per cycle to the top, level 1
first, then level 2, then adjacency. A report that is not passed is lost,
and sets the slice's sticky lost flag (STATUS, section 6).

4.3 Repair
----------

The top keeps a repair queue of four entries. Each slice's reports wait in
a slot of one report at the top, and the top takes one report per cycle
from the four slots, round robin, taking the first occupied slot at or after
the one that follows the slot last taken. A report can be taken in the cycle
in which it reaches its slot. One that reaches a slot still holding an
earlier report is lost, even when that report is taken in the same cycle,
and sets that slice's lost flag (STATUS). Every report taken is
counted in ``CNT_CORR`` or ``CNT_UNCORR``. A report taken is dropped, and
counted in ``CNT_DROP``, when it matches an entry in the queue, the repair
now running, or an entry marked hard, or when the queue is full. A dropped
or lost report is not kept: the next lookup that reads the entry reports it
again.

A repair reads the master word, corrects it and writes it back into the
master and into all four slices with one bubble (section 5). If the master
word is uncorrectable, nothing is written and no bubble is made,
``CNT_MUNC`` counts it and ``MUNC_LOG`` holds its table and entry.

A repair is running from the cycle that it leaves the queue until its write
has landed in the slices (section 5.1) and the drain time ``DRAIN`` has
passed after that. A repair that meets an uncorrectable master word stops
running when that word has been decoded (about six cycles after it leaves
the queue), so the next report on the entry marks it hard. From the end of
the running time, the entry is watched for ``HARD_WINDOW`` = 1,024 cycles.
The top watches the four most recent repairs, and a fifth replaces the
oldest. A report on a watched entry within its window marks the entry hard:
``CNT_HARD`` counts it (not ``CNT_DROP``), ``HARD_LOG`` holds it, the report
is not repaired, and later reports on the entry are dropped. The top holds
four hard entries. A fifth hard entry is only counted, neither logged nor
held, and its watch ends, so its next report is repaired again. A software
write of an entry clears its hard mark, which frees its place among the
four, and its watch. Core reset clears every mark and watch.

A lookup that read a word before the repair's write reports it at most 9
cycles after the landing (6 cycles, and 3 more while the other slices'
reports are taken), well inside the drain time of at least 17 cycles.
Such late reports are dropped as duplicates of the running repair and never
mark the entry hard.

5 Updates
=========

5.1 Table writes
----------------

Software writes a table entry with the staging registers ``DATA0`` to
``DATA3`` and a write to ``CMD``. The sequencer encodes the data, writes the
master copy and broadcasts the codeword to all four slices. A slice SRAM
has one port, so the sequencer first broadcasts a stall, which holds
``reqN_ready`` low on all four slices in the same cycle ``b``. The write
then uses the read slot that the missing request would have used. Requests
handshaken before cycle ``b`` see the old entry at every level; requests
handshaken after ``b`` see the new entry. The same holds for every slice,
with the same ``b``. The write lands in the slice SRAMs in cycle b+1 for
level 1, b+7 for level 2 and b+11 for adjacency, the cycles in which a
request handshaken in ``b`` would have read them. A write is landed once
that cycle has passed.

The register transfer that writes ``CMD`` is acknowledged only after the
write has landed in all four slices. While it waits, the register port
accepts no other transfer, so the staging registers cannot change under a
pending write.

The sequencer carries out one command (table write, readback) or repair at
a time, and starts the next one only after the drain time ``DRAIN`` has
passed after the previous one's landing. A readback is a command like a
write and takes its turn in the same way. A readback has no landing, so the
next operation does not wait for a drain after it. ``DRAIN`` is at least 17
cycles, the engine's 14 ranks and the three broadcast stages, so an entry
that a pointer rewrite has freed is rewritten only after every lookup that
could still read it has left the engine. A ``DRAIN`` write applies from the
next landing, and a drain under way keeps its length.

5.2 Two-phase updates
---------------------

Software changes a path list in two phases: it writes the new objects into
free entries, then rewrites the one pointer above them. After the CMD
transfer of the pointer rewrite is acknowledged, an entry that was freed by
it may be reused after ``DRAIN`` cycles.

A level-1 list is named by forwarding entries outside the engine. Software
must reuse a freed level-1 entry only after the ingress pipelines that
could still hold its index have drained too. The engine does not see those
pipelines and cannot enforce this.

5.3 Liveness updates
--------------------

A liveness event given in cycle ``e`` is seen by requests handshaken in
cycle ``e+2`` and later, on all four slices, and by none handshaken in
cycle ``e+1`` or earlier. It needs no bubble.

Software sets a group up or down with ``LIVE_SET``. The write is applied in
the first cycle with no event on ``live_*``, as if it were an event given
in that cycle (the group is taken modulo ``LIVE_GROUPS`` in the same way),
and its transfer is acknowledged after it has been broadcast. Because the
port has priority, events in every cycle would hold a ``LIVE_SET``, and with
it the register port, for as long as they last. The event source must
therefore leave at least one cycle without an event in every 64 cycles. When an event and a register
write name the same group, the later one applied wins; an event and a
register write in the same cycle are applied event first.

5.4 Conflicts
-------------

Requests that meet on one entry or resource are resolved as listed below.

.. table:: Requests that meet on one entry or resource

   ============================================  ==================================================
   Case                                          Outcome
   ============================================  ==================================================
   software write and queued repair, same entry  both run in the order that they reach the
                                                 sequencer; the repair rereads the master, so the
                                                 slices end with the software data either way
   software command and repair both waiting      they alternate; neither waits for more than one
                                                 operation of the other
   readback and write of the same entry          the register port carries one transfer at a time,
                                                 so a readback returns the data of every write
                                                 acknowledged before it
   liveness event and LIVE_SET, same cycle       event applied first, register write in the next
                                                 cycle with no event
   two slice reports on one entry, same cycle    one is queued, the other dropped and counted
   report on an entry whose repair is running    dropped and counted; never marks the entry hard
   software write of an entry marked hard        the write clears the mark
   ============================================  ==================================================

6 Registers
===========

Registers are 32 bits wide at byte addresses. Reads of unlisted addresses
return zero and writes to them are ignored; both are acknowledged. All
registers are reset by the core reset ``rst_n``. Writes to read-only
registers are ignored. Bits outside the listed fields, and every bit of a
write-only register, read 0, and writes to them are ignored.

.. table:: Register map

   =======  ===========  ====  =================================================
   Address  Name         Type  Fields
   =======  ===========  ====  =================================================
   0x0000   ID           RO    0x4E484501
   0x0004   CONFIG       RO    15:0 ``LIVE_GROUPS``
   0x0008   STATUS       RO    0 ready (initialisation done), 1 busy (a
                                 command or repair waiting or running, or the
                                 drain time not yet passed),
                                 5:2 lost flag of slices 3 to 0 (sticky, a
                                 report lost in the slice or at the top)
   0x000C   CONTROL      WO    0 clear the slices' lost flags (write 1)
   0x0010   DATA0        RW    staging data bits 31:0
   0x0014   DATA1        RW    staging data bits 63:32
   0x0018   DATA2        RW    staging data bits 95:64
   0x001C   DATA3        RW    staging data bits 119:96
   0x0020   CMD          RW    1:0 table (1, 2, 3; 0 does nothing), 4 read,
                                 25:16 entry index; reads return the fields
                                 of the last command written
   0x0024   DRAIN        RW    7:0 drain cycles, reset 17; a field value below
                                 17 is stored as 17
   0x0030   RDATA0       RO    readback data bits 31:0
   0x0034   RDATA1       RO    readback data bits 63:32
   0x0038   RDATA2       RO    readback data bits 95:64
   0x003C   RDATA3       RO    readback data bits 119:96
   0x0040   RSTAT        RO    0 corrected, 1 uncorrectable (last readback)
   0x0050   LIVE_SET     WO    9:0 group, 16 up
   0x0060   INJ_CTRL     RW    0 arm once, 1 persistent, 2 master, 6:3 slice
                                 mask (bit 3+N for slice N), 14:8 bit A, 15
                                 bit B enable, 22:16 bit B
   0x0064   INJ_ENTRY    RW    1:0 table, 25:16 entry index
   0x0070   HARD_LOG     RO    31 valid, 25:24 table, 9:0 entry (latest, kept
                                 when a software write clears the mark)
   0x0074   MUNC_LOG     RO    31 valid, 25:24 table, 9:0 entry (latest)
   0x0080   CNT_CORR     RW    corrected reports received
   0x0084   CNT_UNCORR   RW    uncorrectable reports received
   0x0088   CNT_REPAIR   RW    repairs written
   0x008C   CNT_DROP     RW    reports dropped
   0x0090   CNT_HARD     RW    entries marked hard
   0x0094   CNT_MUNC     RW    uncorrectable master words met by a repair
   0x0400   LIVE_WORD    RO    0x0400 + 4w: liveness bits 32w+31 to 32w,
                                 w = 0 to 31 (master vector)
   =======  ===========  ====  =================================================

Counters are 16 bits, saturate at 0xFFFF, and are cleared by a write of any
value. With 512 liveness groups, ``LIVE_WORD`` words 16 to 31 read zero.

6.1 Commands
------------

A write to ``CMD`` with bit 4 clear writes ``DATA`` (the low ``D`` bits,
section 4.1) to the entry of the named table, as in section 5.1. Index bit
9 is ignored for level 2 and adjacency. With bit 4 set, the entry is read
from the master copy and decoded: ``RDATA`` gets the corrected data (zero
above ``D``), and ``RSTAT`` its outcome. After an uncorrectable word,
``RDATA`` holds the stored data bits as read, uncorrected. In both cases the transfer is
acknowledged when the command is done. A write to ``CMD`` with table 0 is
acknowledged and does nothing.

6.2 Error injection
-------------------

``INJ_CTRL`` inverts bit A, and bit B when enabled, of the codeword that a
table write stores: in the master if bit 2 is set, and in each slice whose
bit is set in the mask.

- Arm once (bit 0): the next software table write is affected. The bit
  clears when that write is sent.
- Persistent (bit 1): every write to the entry named by ``INJ_ENTRY``,
  software writes and repairs alike, is affected until the bit is cleared.
  This stands in for a stuck bit.

Bit positions above ``W - 1`` of the written table are ignored. When bit A
and bit B name the same position, that bit is inverted once. When arm once
and persistent apply to the same write, the bits are inverted once. The entry
index of ``INJ_ENTRY`` ignores bit 9 for level 2 and adjacency, as
``CMD`` does. An armed injection is used only by a software table write,
never by a repair, a readback or initialisation.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` and must stay low for at least 16
cycles of ``clk``. While it is low and until initialisation ends:

- ``reqN_ready`` and ``resN_valid`` are low,
- the register port accepts no transfer: a transfer in progress is neither
  acknowledged nor carried out until initialisation has ended, and then it
  is carried out against the reset register state.

Note that a ``CMD`` write cut by a core reset is therefore carried out with
the staging registers as reset, so it writes the all-zero word. Software
must repeat its staging writes and the command after a core reset.

If ``rst_n`` is first low in cycle f, the slices' reset is asserted from
cycle f+3, or from f+4 when the synchronizer takes one more cycle.
``reqN_ready`` is low from that cycle on, and ``resN_valid`` from the cycle
after it (f+4 or f+5). The last result appears in cycle f+3 (or f+4), so
requests handshaken from cycle f-10 (or f-9) up to the last cycle with
``reqN_ready`` high, f+2 (or f+3), give no result.

After ``rst_n`` rises, the sequencer writes the all-zero codeword into
every entry of every copy, 256 cycles for all SRAMs in parallel, then
raises ``reqN_ready`` on all four slices in the same cycle and sets
STATUS.ready. If ``rst_n`` is first high in cycle r, ``reqN_ready`` rises in
cycle R = r+264 or r+265. After initialisation every lookup gives drop (member
count 0), and every liveness bit is down unless an event from cycle R-5 on set
it (section 3.4).

A read-data holding register on the core side has no reset, so a read
whose acknowledge the register side has already caught returns the data
that it stood for.

7.2 Register-port reset
-----------------------

``reg_rst_n`` is synchronized to ``reg_clk`` and must stay low for at least
4 cycles of ``reg_clk``. It resets the register side, and, through a
synchronizer into ``clk``, aborts the core's side of any transfer: work
that the sequencer or the liveness master has already taken completes,
but it is not acknowledged. A command or ``LIVE_SET`` that is still waiting
to be taken is discarded. A new transfer that starts after the reset waits
until the sequencer has finished the old command. After ``reg_rst_n`` rises, the register side accepts a new
transfer only once it has seen the core's acknowledge low. A ``reg_req``
that is still high when the reset ends starts a new transfer. Tables,
liveness and lookups are not affected.

7.3 Both resets
---------------

The two resets may be asserted in any order and may overlap. Each has the
effect above. After both have ended and initialisation is done, the first
transfer is accepted normally.
