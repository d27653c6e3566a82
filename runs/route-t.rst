route-t: the host side's soft resets on host_clk edges, laid out
================================================================

route-t is ``make gds FLOW_THREADS=8`` in a fresh clone with an empty build
folder at commit a15a411 (the mend of ``runs/host-reset-2.rst``). Synthesis to
GDS took 113 minutes (17:21 to 19:14; routing stage 65 minutes, ECO stage 18,
last-repair stage 5.5, GDS 12). The clone was then moved to 0fdd6f4, which
changed only tests, documents and the Makefile's own checks, and ``make signoff
SIGNOFF_FLAGS=--record`` ran sign-off (signoff-18) and the own checks without
running a stage again, since no stage's inputs had changed. A clone outside the
project's workspace with a link to the lock reference ran every check, the lock
check included.

Flow
----

========================================  ===================  ===================
Figure                                    route-s              route-t
========================================  ===================  ===================
synthesized cells (logic cells)           31,257 (26,001)      31,328 (26,075)
placement check global route overflow     0                    0
routing stage global routing overflow     11, 42 after repair  0, 19 after repair
setup after global routing and repair     -0.34 ns             -0.70 ns
router markers after detailed routing     0                    0
antenna rounds in the routing stage       71 to 9 to 4 to 2    249 to 37 to 0
ECO stage: host clock leaves at slow      0.026/0.026 ns       0.024/0.024 ns
ECO stage: nets routed again              2,444                2,427
ECO stage: other nets' wiring changed     643                  690
last-repair stage: open nets found        clk_core_branch_2_1  clk_core_branch_1_2,
                                                               clk_core_branch_2_0,
                                                               clk_core_branch_8_1
last-repair stage: test-mode hold         26 buffers, +0.054   112 buffers, +0.012
========================================  ===================  ===================

As on route-r and route-s, the ECO stage's antenna diodes went onto clock nets
with their own wide-wire rule and the router left them open, here three
branches. The last-repair stage found them in the extraction and routed them
again, and then repaired test-mode hold at the host port's registers with 112
buffers, to +0.012 ns on its own final extraction, so no further round was
needed::

  open nets: 3 clk_core_branch_1_2 clk_core_branch_2_0 clk_core_branch_8_1
  [INFO RSZ-0032] Inserted 112 hold buffers.
  open nets: 0 of 38968
  hold in test mode on the final extraction: 0.012 ns after 0 more rounds

signoff-18
----------

signoff-18 ends in **SIGNOFF OPEN**::

  PASS  lock         2 of 2 items passed
  PASS  crossings    17 of 17 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        57 of 57 items passed
  PASS  gatesim      16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          26 of 26 items passed
  OPEN  routing      5 of 6 items passed
  OPEN  drc          3 of 9 items passed
  SIGNOFF OPEN fogbank (not signed off): 27 passed; open: routing, drc; not applicable: frozen, rebuilt, levels, faults, record

Routing is open on top_layer and drc on the 27 density windows over the
receiver (AFil.g2 6, M1Fil.h 6, M2Fil.h 7, M3Fil.h 4, M4Fil.h 2, M5Fil.h 2),
the 'tool:' items of signoff-17, retried here unchanged. The figures were
recorded into ``runs/signoff.csv``. The crossings check takes the host reset
request as a synchroniser into ``u_host_reset``.

==================================  ==================  ==================
Figure                              signoff-17          signoff-18
                                    (route-s)           (route-t)
==================================  ==================  ==================
verdict                             OPEN                OPEN
checks passed                       26 (lock N/A)       27
setup, worst (func, slow)           +0.075 ns           +0.017 ns
hold, worst (test mode, fast)       +0.054 ns           +0.012 ns
hold, func (fast)                   (not read)          +0.050 ns
electrical items passed             28 of 28            28 of 28
DRC markers                         27                  27
cell area                           628,064 um2         631,908 um2
wire length                         2.796 m             2.799 m
power                               77.6 mW             77.5 mW
IR drop, VDD                        0.99%               0.97%
==================================  ==================  ==================

Setup and hold are met with less margin than on route-s. The worst setup
item is the host port's output window (``host_clk`` to ``host_data[9]``,
+0.017 ns), and the worst register-to-register setup is +0.200 ns
(``u_assoc.act_position[2]`` to a Kalman pipe register). The hold figure is
the one that the last-repair stage repaired to, from a FIFO entry to
``g_data[13].u_ddr.low_q`` in test mode, and sign-off reads the same 0.012 ns.

Own checks
----------

``make own-checks`` on signoff-18's database (run by ``make signoff``)::

  SCAN SHIFT PASS
  RESET XCHECK PASS
  RESET BRANCH PASS
  HOST RESET BRANCH PASS
  PASS slow: rx_clk 0.858/0.948 ns, outputs setup 5.142 hold 0.174 ns, inputs setup 3.000 hold 1.975 ns
  PASS slow: clk_core rx_clk 0.948, sinks 2.644 to 3.104 (late 3.260), skew 0.460 ns; host DDR leaves rise 0.027, fall 0.023 ns
  PASS slow: worst skew 0.834 ns at host_data[5] rise (window 0.900, specification 1.500)
  PASS fast: worst skew 0.577 ns at host_data[0] rise (window 0.900, specification 1.500)
  PASS receiver keep-out
  PASS AVDD and AVSS reach only the receiver and their own pads
  PASS DC electromigration of the grid and the supply pads
  PASS utilization of the free core (53.1 % of 1.191 mm2 free core)
  PASS density outside the receiver (0 of 30 density rules missed)
  PASS: no signal net wired above Metal5
  antenna_strict: FAIL, 16 markers in 31 rules

``make antenna-strict`` (the kit's deck with driver diffusion not counted)
marks two gates beside the SRAM banks of hypothesis 0, each with its two
polygons on Metal4 and every layer above: an input of ``_37141_``
(sg13g2_mux2_1, Metal4 ratio 168.7, cumulative 201.4) and one of the write
clock gate ``g_hyp[0].g_bank[1].u_write_gate.u_cell`` (sg13g2_slgcp_1, Metal4
179.3, cumulative 201.3), against 200. route-s had one such gate at 200.4.
Sign-off's antenna check passes both. A diode beside each gate was not tried,
since the mend allowed no other work, and the own row ``antenna_strict`` gives
the new figures.

The scan chains hold 1,088, 1,089, 1,089 and 1,089 flops (4,355 in all).
At the fast corner the clock skew over the flops reads 1.040 ns, which the
check lists for reference only, as on route-s (1.018 ns).

Hand-off, bond map and receiver windows
---------------------------------------

handoff-6 (``make handoff`` in the clone, on route-t's final database) wrote
the views and read each back::

  PASS gds
  PASS views
  PASS netlist
  PASS timing_func
  PASS timing_shift
  PASS timing_capture
  handoff read-back: PASS

``make bond-map RUN_NAME=route-t`` gave the same map as on route-s (four corner
wires at 63.0 to 69.4 degrees, so the script exits with FAIL as before), and
``make receiver-density RUN_NAME=signoff-18`` wrote the receiver's window
table from signoff-18's density report (the needed densities moved by up to
0.1 points).

release-6
---------

release-6 (``signoff run --release`` in the clone at 25bf75f, after
``runs/signoff.csv`` from signoff-18 was committed) gives SIGNOFF FAIL: 28
checks pass, lock (2 of 2) and record (20 of 20) among them, and routing and
drc fail on the two 'tool:' items, which the release bars do not accept as
open::

  SIGNOFF FAIL fogbank (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, rebuilt, levels, faults

Not run: the mutant seed draws on this RTL, and a single ``make signoff`` from
an empty folder at 0fdd6f4 (the stages ran at a15a411, and no stage's inputs
differ between the two commits).
