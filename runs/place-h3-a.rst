place-h3-a: cells stuck between SRAM pairs
==========================================

First placement of the NUM_HYP = 3 netlist (twelve SRAMs, six pairs two wide
and three high above the receiver). Detailed placement stopped::

  Total Placement Failures:         32
  [INFO DPL-0034] Detailed placement failed on the following 32 instances:
  [ERROR DPL-0036] Detailed placement failed.

A debug session placed the same netlist globally and printed the locations of
the named cells among the 32: all lay at x = 1,191 um, y = 1,150 to 1,500 um,
in the 20 um gap between the right SRAM of one pair and the left SRAM of the
next. The global placer had filled that gap, which is 2,116 um tall and has no
room beside it, so the legalizer found no free site within its reach.

Fix: the gap between two pairs gets a hard placement blockage in
flow/3_floorplan.tcl. It stays open for routing.

================================  ==========  ==========
Figure                            before      after
================================  ==========  ==========
cells not legalized               32          10
================================  ==========  ==========
