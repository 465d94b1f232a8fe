.. ===========================================================================
.. t33_top_words.rst : liveness master words without gates, T33 to T33c
.. ===========================================================================

=====================================================
T33 to T33c: the liveness master's word clocks
=====================================================

T26's clock misses all sat at the liveness master's words. Its extraction,
read at SS with every register's clock pin, put the 20 latest arrivals and
the 24 worst clock-pin slews on word registers, and the worst tree ran
through 84 fF of gated-clock wire::

   clkbuf_1_0_0_u_live_master.g_word[13].u_gate.gclk/Y   84.1 fF
   clkbuf_2_1__f_u_live_master.g_word[13].u_gate.gclk/A  slew 692.4 ps, wire 209.4 ps
   u_live_master.g_word[13].bits_q[31]/CLK               arrival 729.4 ps
   u_live_master.g_word[5].bits_q[31]/CLK                slew 496.7 ps

The placer lays the vector out along the read multiplexers, not by word.
In T26's placement each of words 0 to 15 spread over 165 to 190 um of the
strip, from x = 308 to 509 um, across the east master pair, and each bit
over 60 to 290 um. A gate's tree therefore spans the pair whichever way
the words are grouped.

T33: words without gates
------------------------

T33 took the gates out of the master vector in the RTL (each word's
registers on the free-running clock, the word select in their enable) and
ran the engine's flow from synthesis with the views of P14, on five
threads. The trees met their targets on placement estimates (band leaf
skew 32 to 49 ps, setup +9.5 ps, hold +14.8 ps), but the placement moved:
the vector went west, to x = 9 to 331 um across the west pair and the
keep-out, and 523 master-table registers went east of the east pair (289
in T32). The global route before repair::

   Total          6884342       1538295           22.34%            18 / 20 / 9778
   [INFO FLW-0031] grt: worst setup -968.7 ps, worst hold -234.0 ps before repair

The net count across the east pair rose from 1,168 to 1,283 and its
overflow from about 2,850 to 5,180. Synthesis gave 20,186 cells against
17,968, because each register's enable now carries the word select.

T33b and T33c: the vector held in one gap
-----------------------------------------

Both held the vector's registers as an array (a column a bit, a row a
word) in one gap of the strip, T33b between the keep-out and the east pair
and T33c between the east pair and the level-2 stack. A placement region
for the vector and its gates was tried first and the global placer
diverged (``GPL-0304``), because the region counted 86,335 um2 of fixed
cells in its 1,825 um2.

.. table:: T33 to T33c at placement and global route

   =====  ====================  ===============  =============  =====================
   Run    Vector                Placed setup     Band util.     Global route
   =====  ====================  ===============  =============  =====================
   T32    gated words, free     -156.7 ps        55.3%          5,210 overflow
   T33    no gates, free        +0.4 ps          56.1%          9,778 overflow
   T33b   held, east of the     -113.9 ps        58.8%          stopped in overflow
          keep-out                                              rounds
   T33c   held, east of the     -403.3 ps        60.8%          stopped in overflow
          east pair                                             rounds
   =====  ====================  ===============  =============  =====================

The held arrays left their next-state logic outside the gap (T33b's worst
path ends on a word register behind 98.7 ps of wire), and both global
routes took the H-tree tap net's rule off and began their rounds again, as
T21c did. They were stopped after about 25 minutes without a figure.

Outcome
-------

Not kept. The RTL and the placement script are as before. The clocks of
the words are mended in the tree stage instead (:doc:`t34_top_gate_copies`),
which leaves the band's placement as it is.
