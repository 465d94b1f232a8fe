.. ===========================================================================
.. t29_top_port_buffers.rst : port buffers of the request inputs, T29 to T32
.. ===========================================================================

==================================================
T29 to T32: port buffers of the request inputs
==================================================

Sign-off's ``port_buffers`` item failed in T19 and in T26: the 156 request
inputs (``req0`` to ``req3``: hash, pointer, tag and valid) meet the
slices' pins with no buffer between. ``buffer_ports`` passes over an input
whose only loads are a hardened block's pins; it buffered 63 inputs and
201 outputs. The specification's slice budgets (section 13.3 Slice ports)
assume a port buffer on every request. All four runs started from T19's
scan database with the views of slice run P14, on five threads.

.. table:: Runs

   ====  ======================================  =======================  ===========
   Run   Placement script                        Placed setup, band       Overflow
                                                 instances                before repair
   ====  ======================================  =======================  ===========
   T29   port buffers inserted before the        -200.3 ps, 22,327        13,146
         global placement (commit a1c27e6)                                (24,266 after)
   T30   as T29, on six threads                  -200.3 ps, 22,327        stopped
   T31   the script before a1c27e6               -156.7 ps, 21,521        5,469
   T32   port buffers inserted once the band is  -156.7 ps, 21,521        5,210
         placed, fixed under their pins
   ====  ======================================  =======================  ===========

* **T29.** Every port was buffered after the stitch, but the 156 new cells
  changed the timing-driven placement of the whole band, and its global
  route after the trees overflowed by 13,146 before repair and 24,266
  after it (setup -638.5 ps after repair).
* **T30** repeated T29 on six threads and gave the same placement, stitch
  and tree figures to the digit, so the thread count did not cause it.
  (T13 to T24b had run on six threads, T26's global route and T27 on five.)
  Stopped at its global route.
* **T31**, the committed script before the change, repeated T14's
  placement, T24b's trees and T24b's global route exactly (-156.7 ps placed,
  -104.0 ps after the trees, 5,469 overflow, -487.0 / -217.1 ps), so the
  figure of record T26 is what the Makefile builds. Stopped in its repair.
* **T32** inserts the buffers after the last legalization of the
  placement and fixes each under its pin in the port strip, which holds
  port buffers alone: the band's placement, its stitch (13,421 um of scan
  wire) and every port buffered, as T31 plus the 156 buffers. After the
  trees, setup was -104.0 ps (TNS -917.6 against -897.7 ps), and its global
  route before repair gave 5,210 overflow, -489.2 ps of setup and
  -194.6 ps of hold, against T24b's 5,469, -487.0 and -217.1 ps.

Kept: T32's script (the placement and the port-buffer procedure, which
now takes a list of buffers to place).
