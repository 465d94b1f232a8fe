.. ===========================================================================
.. t9_top_ir.rst : where the engine's static drop lies, run T9
.. ===========================================================================

==========================================
T9: where the engine's static drop lies
==========================================

Sign-off read 6.27% on VDD and 7.51% on VSS for the routed engine of T9,
against the top's share of 2.5%, with the 40 um bump array of the
specification as sources. The worst point of every slice lies at the same
place relative to the slice::

   u_slice3,VSS,M1,441.0800,44.9780,0.052595
   u_slice0,VSS,M1,19.8800,44.9780,0.049543

That point is the mean position of the slice's supply pins, where the
analysis puts one node for the whole slice. Each slice draws 74.8 mW, and
the node joins the middle of each of the slice's 25 M5 supply straps, so a
slice's whole current enters the engine's grid at those 25 points and
runs along 0.12 um straps to the nearest stacks from the M8 mesh.

Two diagnostic runs of the same analysis on the same database, each with
one input changed, separate the parts. They were run by hand, are not
project checks, and nothing of them is committed.

.. table:: VSS drop of T9 (sign-off's powers, bumps and layer resistances)

   ===================================================  ===========  ===================================
   Case                                                 Worst drop   Worst point
   ===================================================  ===========  ===================================
   As signed off                                        7.51%        each slice's supply node
   Slices' power set to zero                            2.30%        adjacency master, east pocket
   Slice supply pins cut into 2 um pieces               2.42%        adjacency master, east pocket
   ===================================================  ===========  ===================================

With the slice's current entering along its straps, as its rails feed them,
the engine's grid drops 2.42% on VSS, and the worst point moves to the
masters in the east pocket. The VDD case was not run. The figure of record
stays sign-off's, and ``nhe_top:ir`` stays open with it. Whether the
analysis of a hardened block's current is the tool's limit, or the
abstract should carry its supply pins differently, is left open.
