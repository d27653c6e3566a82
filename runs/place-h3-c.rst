place-h3-c: a cell inside the receiver keep-out
===============================================

One cell remained::

  [INFO DPL-0035]  u_core.u_ingest.col_cand\[13\]$_DFF_P_
  [ERROR DPL-0036] Detailed placement failed.

The saved database showed the flop at (354.8, 557.2) um, in the 30 um strip
of the keep-out west of the receiver. That strip had rows under its hard
placement blockage, and the global placer left the flop there. The nearest
free row lay 1,083 um east or 563 um north, beyond even the widened reach.

Fix: flow/3_floorplan.tcl cuts every row inside the keep-out back to its east
edge, so that no part of the keep-out holds a row. The hard blockage stays,
for the check and for later stages.

================================  ==========  ==========
Figure                            before      after
================================  ==========  ==========
cells not legalized               1           0
================================  ==========  ==========
