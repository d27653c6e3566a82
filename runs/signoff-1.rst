signoff-1: the first whole sign-off run
=======================================

``signoff run signoff/fogbank.toml -j 10 --out build/signoff/full`` on the
database of route-c: the RTL of commit 01143fa, the flow scripts of commit
55a00c3 (clock gates kept on the tree, branch balance, chains stitched branch
by branch), global routing with 10 congestion iterations and detailed routing
with 8, the final stage without ECO repair (``ECO_REPAIR=0``). All three modes
(func, shift, capture) were timed at the slow, typical and fast corners. The
run took about 25 minutes, most of it DRC (1,184 s) and LVS (683 s)::

  SIGNOFF FAIL fogbank (not signed off): 18 passed; failed: grid, routing,
  antenna, ir, drc, lvs, slack, clocks, electrical, sdc, goals, record; not
  applicable: frozen, rebuilt, levels, faults

The GDS stage itself stopped on its own check: 130 routed shapes lie within
4.9 um of the seal ring, at the east die edge, where global routing detoured
through the pad ring. The GDS that this run read was streamed by a run-time
copy of ``flow/stream_fill.py`` in which that check only warns, and the
density step was left out (``DENSITY=0``). It is not a GDS to hand off.

Passed: lock, design, bench (8 runs), coverage, mutants, gatesim (the
synthesized and the final netlist, 8 runs from three random starts and from
all ones), size, equiv, rtl, structure, crossings, placement, macros, power
(93.5 mW), parasitics, corners, constrained, exceptions.

=============  ===================================================================
Check          Failing items and worst figures
=============  ===================================================================
grid           634 supply pins on no net: the cells that the clock tree stage
               creates through odb (trunk, gate buffers, balance cells)
ir             not run for the same cells
routing        19,102 router markers: shorts with the pad ring's rails, and 9,845
               Min_Area markers, because the final stage extracted parasitics
               before writing the database, which drops the router's patches
antenna        239 nets, worst ratio 267.65 against 200
drc            35,183 markers in 29 rules: M2.d 27,146 and M3.d 4,678 (the
               dropped patches), M5.b 455, TM1.b 648 and TM1.a 362 (power grid
               and receiver feeds), Pad.fR exit lengths, density windows over the
               empty receiver, M2.j global Metal2 density
lvs            26 shorts, among them one cell's VDD with VSS
slack          func, slow: setup -9.205 ns (619 endpoints), hold -1.906 ns; spi
               recovery -6.55 ns; host port output setup -3.40 ns
clocks         clock pin slew 1,589 ps at typical (745 pins over 150 ps); port
               register skew 5.04 ns in shift and capture (falling-edge spi flops)
electrical     slew and capacitance at the analog rx_lvds ports (board driver
               and load); fanout 16 on two clock roots
sdc            spi and test-mode budgets given against the mean clock arrival
               instead of the pin edge, 5.67 ns apart after the tree
goals          bench_max_latency_cycles 122 (at most 12), from the bench's host
               run; the other runs give 11 and 12
record         no row in runs/signoff.csv yet
=============  ===================================================================

Fixes taken into the next run: the clock tree stage ties the supply pins of
the cells it creates; the final stage writes the database and the DEF before
extraction and fails on any unconnected supply pin; the routing stage blocks
the pad ring on Metal1 to Metal5 up to 2 um short of the pads' inner edge;
the constraints count the spi and tester budgets from the pin edge.

Not fixed and still open: the congestion at the array's lower edge, the
clock pin slew and skew, the host port tree, antenna repair, the bench's
host-run latency figure, and the density of Metal2 and over the receiver,
whose GDS is not ours.
