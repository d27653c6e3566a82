route-s: the mended FIFO write-side reset laid out, and hold on the last-repair stage's own extraction
======================================================================================================

route-s is ``make gds FLOW_THREADS=8`` in a fresh clone with an empty build
folder at commit 7211708 (the write side's reset mend, ``runs/host-reset-1.rst``),
on a machine whose cache held no earlier build. Synthesis to GDS took 111
minutes (12:44 to 14:35, global routing 13.5 minutes, detailed routing 22.3).
The clone was then moved to d897062, which changed only the tests, the
documents and the sign-off crossing reasons, and ``make signoff
SIGNOFF_FLAGS=--record`` ran sign-off on it (signoff-16). signoff-16 failed on
test-mode hold. The last-repair stage was changed (commit 502bc35), the build
folder was copied into a second clone at that commit, and make reran only the
last-repair stage, the GDS stage and sign-off there (signoff-17), since every
earlier stage's inputs were unchanged.

Flow
----

========================================  =================  ===================
Figure                                    route-r            route-s
========================================  =================  ===================
logic cells (sign-off's count)            25,970             26,001
placement check global route overflow     0                  0
routing stage global routing overflow     4                  11, 42 after repair
setup after global routing, after repair  (not recorded)     -0.34 ns
router markers after detailed routing     0                  0
antenna rounds in the routing stage       73 to 4 to 1 to 0  71 to 9 to 4 to 2
ECO stage: host clock leaves at slow      0.025/0.020 ns     0.026/0.026 ns
ECO stage: nets routed again              2,381              2,444
ECO stage: other nets' wiring changed     694                643
ECO stage: antenna nets left              3                  1
last-repair stage: open nets found        clk_core_trunk_2   clk_core_branch_2_1
========================================  =================  ===================

As on route-r, the ECO stage's antenna diodes went onto a clock net with its
own wide-wire rule and the router left it open (``clk_core_branch_2_1``).
The last-repair stage found it in the extraction and routed it again.

signoff-16: test-mode hold
--------------------------

signoff-16 ends in **SIGNOFF FAIL**: 25 checks pass, slack fails, and
routing and drc are open on their 'tool:' rows only (the same 27 receiver
windows as signoff-15). LVS, antenna, electrical (28 of 28) and crossings
(17 of 17) pass. The failure::

  fail hold/shift/fast_1p32V_m40C: -0.042466 ns (at least 0), u_core.u_fifo.g_entry[2].stored[3]$_DFF_P_/Q to u_core.u_host_port.g_data[3].u_ddr.high_q$_DFF_PN0_/D; 6 of 9421 endpoints miss, by 0.1252 ns in all
  fail hold/capture/fast_1p32V_m40C: -0.042469 ns (at least 0), u_core.u_fifo.g_entry[2].stored[3]$_DFF_P_/Q to u_core.u_host_port.g_data[3].u_ddr.high_q$_DFF_PN0_/D; 6 of 9421 endpoints miss, by 0.1253 ns in all

The last-repair stage had repaired test-mode hold to +0.054 ns in its own
session. That repair was judged on the ECO database's extraction, in which
the open clock branch ``clk_core_branch_2_1`` had no wires. The host port's
registers in test mode are clocked from that branch through the host clock
mux, so once the branch was routed again their clock came later and six of
them missed hold. OpenROAD on the final database with the fast corner alone,
and with both corners loaded, gave the same -0.04 ns as sign-off, so the
stage's timing agrees with sign-off's once the parasitics are the final ones.

The stage now reads its own final extraction back, and while hold in the
shift mode is below 0 it repairs hold again, legalizes, routes the changed
nets, fills, writes and extracts once more, up to three rounds, failing
after that. On route-s one round was needed::

  hold before round 1: -0.042 ns
  [INFO RSZ-0032] Inserted 26 hold buffers.
  nets with changed pins: 52, nets without wires: 200
  antenna nets after the last repairs: 0
  open nets: 0 of 38677
  hold in test mode on the final extraction: 0.054 ns after 1 more rounds
  last repairs: 9.4 min

signoff-17
----------

signoff-17 (``make signoff SIGNOFF_FLAGS=--record`` in the second clone,
at 502bc35) ends in **SIGNOFF OPEN**::

  PASS  electrical   28 of 28 items passed
  PASS  slack        57 of 57 items passed
  PASS  crossings    17 of 17 items passed
  PASS  lvs          26 of 26 items passed
  OPEN  routing      5 of 6 items passed
  OPEN  drc          3 of 9 items passed
  SIGNOFF OPEN fogbank (not signed off): 26 passed; open: routing, drc; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads N/A because the clone lies outside the project's
workspace, where it has nothing to compare with. It passes in the checkout
(``make bench``, 2 of 2) and in release-5, which was run with that
reference in reach. Routing is open on top_layer and drc on the 27 density
windows over the receiver, the same 'tool:' items as signoff-15, with the
same window counts (AFil.g2 6, M1Fil.h 6, M2Fil.h 7, M3Fil.h 4, M4Fil.h 2,
M5Fil.h 2). The figures were recorded into ``runs/signoff.csv``.

=========================================  ==================  ==================  ==================
Figure                                     signoff-15          signoff-16          signoff-17
                                           (route-r)           (route-s, first)    (route-s)
=========================================  ==================  ==================  ==================
verdict                                    OPEN                FAIL                OPEN
checks passed                              27                  25                  26 (lock N/A)
setup, worst                               +0.072 ns           +0.075 ns           +0.075 ns
hold, worst                                +0.050 ns           -0.042 ns           +0.054 ns
electrical items passed                    28 of 28            28 of 28            28 of 28
antenna nets                               0                   0                   0
DRC markers                                27                  27                  27
cell area                                  632,293 um2         627,639 um2         628,064 um2
synthesized cells (logic cells)            31,305 (25,970)     31,257 (26,001)     31,257 (26,001)
wire length                                2.823 m             (not read)          2.796 m
power                                      77.4 mW             77.6 mW             77.6 mW
IR drop, VDD                               0.95%               0.99%               0.99%
=========================================  ==================  ==================  ==================

Own checks on signoff-17's database (``make own-checks``)::

  SCAN SHIFT PASS
  RESET XCHECK PASS
  RESET BRANCH PASS
  PASS slow: rx_clk 0.850/0.940 ns, outputs setup 5.055 hold 0.176 ns, inputs setup 2.916 hold 2.050 ns
  PASS slow: clk_core rx_clk 0.940, sinks 2.735 to 3.265 (late 3.429), skew 0.570 ns; host DDR leaves rise 0.026, fall 0.027 ns
  PASS slow: worst skew 0.821 ns at host_data[5] rise (window 0.900, specification 1.500)
  PASS receiver keep-out
  PASS AVDD and AVSS reach only the receiver and their own pads
  PASS DC electromigration of the grid and the supply pads
  PASS utilization of the free core
  PASS density outside the receiver
  antenna_strict: FAIL, 8 markers in 31 rules
  PASS: no signal net wired above Metal5

The eight markers are the two gate polygons of one input of ``_38735_``
(sg13g2_mux2_1, at 897.5, 1525 um, beside an SRAM bank of hypothesis 0's
state store), repeated on every layer from Metal4 up: a cumulative ratio of
200.4 against 200, with its driver's diffusion not counted. Sign-off's
antenna check passes it. On route-r the one such gate (hold14312) was at the
same x, 120 um higher. The miss stays listed (own row ``antenna_strict``);
a diode beside the gate was not tried.

Release run and hand-off
------------------------

release-5 (``signoff run --release`` on route-s, in the second clone at
502bc35, with the lock reference in reach) gives SIGNOFF FAIL: 28 checks
pass, lock (2 of 2) and record (20 of 20) among them, and routing and drc
fail on the two 'tool:' items, which the release bars do not accept as
open::

  SIGNOFF FAIL fogbank (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, rebuilt, levels, faults

handoff-5 (``make handoff`` in the second clone, on route-s's final
database) wrote the views and read each back (``handoff read-back: PASS``;
gds, views, netlist, timing in func, shift and capture). OpenROAD warned
STA-1212 six times at the ``host_fclk`` timing groups, as on handoff-4.
``make bond-map`` on route-s gave the same map as on route-r (four corner
wires at 63.0 to 69.4 degrees), and ``make receiver-density`` wrote the
receiver's window table from signoff-17's density report.

Not run
-------

- A single ``make signoff`` from an empty build folder at 502bc35. The
  stages up to the ECO stage ran from an empty folder at 7211708; their
  inputs are identical at 502bc35, and make reran the last-repair stage,
  the GDS stage and sign-off on a copy of that folder.
- The mutant seed draws (``--seed 1`` to ``--seed 3``) on the mended RTL.

The own checks and a hand-off also ran on signoff-16's database. They gave
the same figures as on signoff-17's except the kit's strict antenna deck,
which marked one gate at a cumulative Metal4 ratio of 200.4 against 200
(8 markers), and are superseded.
