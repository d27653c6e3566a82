route-r: the board model and the ring's Metal2 fill through the flow, and the last-repair stage
===============================================================================================

route-r is ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8
SIGNOFF_JOBS=8`` in a fresh clone with an empty build folder, started at
commit 550e4b9 (board model at the host data pads, Metal2 fill over the
ring). Before sign-off began the clone was moved to 070d40f, which changed
only the pending rows and the records. Synthesis to GDS took 117 minutes
(00:01 to 01:58, global routing 18.9 minutes beside the fill-1 DRC run), and
sign-off 39 minutes. Its sign-off, signoff-14, failed on the ECO stage's
database. The last-repair stage (``flow/8_fix.tcl``, commit b1de3d7) was
then added, and ``make signoff`` was run again in the same clone and build
folder. Make reran only the new stage, the GDS stage and sign-off, since
the inputs of every earlier stage were unchanged. That second sign-off is
signoff-15.

Flow
----

=============================================  ==================  ==================
Figure                                         route-q             route-r
=============================================  ==================  ==================
placement                                      (same picture and congestion map, byte for byte)
test-mode tree stage, hold buffers             (not recorded)      6, worst 0.112 to
                                                                   0.120 ns
scan input host_data[1] hold at the tree       (not timed with     +1.12 ns slow,
stage                                          this model)         +0.38 ns fast
routing stage global routing overflow          6, 49 after repair  4
antenna rounds in the routing stage            91 to 6 to 0        73 to 4 to 1 to 0
ECO stage: host clock leaves (flow's figure)   0.023/0.020 ns      0.025/0.020 ns
ECO stage: nets routed again                   2,316               2,381
ECO stage: other nets' wiring changed          637                 694
ECO stage: antenna nets left                   0                   3
=============================================  ==================  ==================

The new constraints changed the test-mode tree stage's hold repair, which
inserted 6 buffers, so the routed database differs from route-q's from the
tree stage on, though placement is the same.

signoff-14: the ECO stage's database
------------------------------------

signoff-14 ends in **SIGNOFF FAIL**: 22 checks pass, and routing, antenna,
drc, lvs, parasitics, slack and electrical fail. The host_data capacitance
items pass in every mode and corner, and M2.j passes (Metal2 38.32% in the
kit's density run). The failures, from the report::

  fail opens: 1 of 39105 signal nets open: clk_core_trunk_2 (clk_core_balance_spi_0/A on Metal1 at 2001.720 1135.745 um does not reach clk_core_trunk_buffer_2/X)
  fail rule/M5.d: 1 of 'Min. Metal5 area (µm²) = 0.144' at (2002.08, 1121.40) in fogbank
  fail nets: 3 nets break an antenna rule: u_core.u_predict.pred_column[60] on Metal3 at _44941_/A (ratio 587.19, at most 200.00), net11395 on Metal3 at _44958_/B (ratio 494.24, at most 200.00), net11402 on Metal3 at u_core.u_predict.gate_zp[2]$_DFF_P_/D (ratio 321.98, at most 200.00)
  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core.u_predict.gate_in_range[3]$_DFF_P_/Q 697.9 fF (at most 600), u_core.u_state_store.g_hyp[0].g_bank[1].u_sram_low.u_sram/B_DOUT[11] 99.76 fF (at most 64)
  fail slew/func/slow_1p08V_125C: 1 pins over; worst wire14515/A 2.523 ns (at most 2.507)
  fail hold/shift/fast_1p32V_m40C: -0.08416 ns (at least 0), u_core.u_fifo.g_entry[34].stored[0]$_DFF_P_/Q to u_core.u_host_port.g_data[0].u_ddr.high_q$_DFF_PN0_/D; 6 of 9430 endpoints miss, by 0.2313 ns in all

LVS and the parasitics check failed on the same open net. Causes, from the
ECO stage's log and its final DEF:

- The ECO stage's antenna repair put two diodes (ANTENNA_402, ANTENNA_403)
  on ``clk_core_trunk_2``, a clock trunk net with its own wide-wire rule, so
  the net lost its wires and was routed again. The router left the Metal2
  wire over the pin of ``clk_core_balance_spi_0`` without a via to Metal1,
  and the Metal5 trunk without the piece from 1955.4 to 2002.1 um, whose
  lone via landing is the M5.d marker.
- Three rounds of the antenna repair, one diode a net at a time, left two
  nets, and the second pass three.
- The ECO stage's upsizing finds pins by pattern, which the bus brackets
  inside instance names defeat (the SRAM output), and the register
  ``gate_in_range[3]`` was already sg13g2_sdfrbpq_2, the largest size. The
  buffer ``wire14515`` is a load of the same net.
- The ECO stage repairs hold in the functional constraints only. The six
  misses are functional registers timed in the test modes at fast.

The own checks that finished before the run was stopped passed on this
database (receiver boundary, clock latency, host port skew, keep-out,
AVDD and AVSS, EM, utilization). The density check and the kit's antenna
deck did not run on it.

Last-repair stage
-----------------

``flow/8_fix.tcl`` runs after the ECO stage on its database, in the shift
mode's constraints, with the ECO stage's own procedures:

- ``scripts/spef_opens.py`` finds the nets whose extracted resistor network
  leaves a pin apart (route-r: ``clk_core_trunk_2``; route-q: none). Their
  wires are removed and routed again.
- Each gate on an antenna net gets a diode beside its input (15 diodes on 3
  nets).
- Each net over a slew or capacitance limit gets an sg13g2_buf_8 beside its
  driver, outside the edge for an SRAM, that drives all of its loads (3
  nets).
- ``repair_timing -hold`` with a margin of 0.05 ns, in the shift mode (18
  hold buffers, -0.084 to +0.050 ns in the stage's own estimate).

Only the nets whose pins changed are routed again (46), the stage checks the
antennas once more (0), and it fails if its final extraction shows an open
net (0 of 38,822). It took 5.2 minutes after an extraction of 1.8.
A trial of the stage without the buffer step, on the same database, also
ended with no open and no antenna net.

signoff-15
----------

signoff-15 (``--record``, which wrote ``runs/signoff.csv``) ends in
**SIGNOFF OPEN**: 27 checks pass, and routing and drc are open on their
'tool:' pending rows only; nothing fails::

  PASS  antenna      1 of 1 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        57 of 57 items passed
  PASS  lvs          26 of 26 items passed
  OPEN  routing      5 of 6 items passed
  OPEN  drc          3 of 9 items passed
  SIGNOFF OPEN fogbank (not signed off): 27 passed; open: routing, drc; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ==================  ==================  ==================
Figure                                     signoff-13          signoff-14          signoff-15
                                           (route-q)           (route-r, ECO)      (route-r, repaired)
=========================================  ==================  ==================  ==================
verdict                                    OPEN                FAIL                OPEN
checks passed                              26                  22                  27
setup, worst                               +0.095 ns           +0.075 ns           +0.072 ns
hold, worst                                +0.020 ns           -0.084 ns           +0.050 ns
electrical items passed                    19 of 28            16 of 28            28 of 28
host_data capacitance items                9 fail ('tool:')    pass                pass
antenna nets                               0                   3                   0
open nets (routing, LVS)                   0                   1                   0
DRC markers                                29                  28                  27
Metal2 over the die (kit's run)            33.12%              38.32%              38.32%
cell area                                  630,998 um2         631,847 um2         632,293 um2
wire length                                2.815 m             2.826 m             2.823 m
power                                      77.4 mW             77.4 mW             77.4 mW
IR drop, VDD                               0.95%               0.95%               0.95%
=========================================  ==================  ==================  ==================

The 27 DRC markers are the density windows over the receiver's black box:
AFil.g2 6, M1Fil.h 6, M2Fil.h 7, M3Fil.h 4, M4Fil.h 2, M5Fil.h 2. M2.j is
gone, and one window of M2Fil.h passes with the ring's fill. The routing item
left open is top_layer, whose 48 items are the pad nets' ports on TopMetal2
over their bond pads. The figures were recorded into ``runs/signoff.csv``.

Own checks on signoff-15's database (``make own-checks``)::

  SCAN SHIFT PASS
  RESET XCHECK PASS
  PASS slow: rx_clk 0.856/0.946 ns, outputs setup 4.773 hold 0.116 ns, inputs setup 3.014 hold 2.013 ns
  PASS slow: clk_core rx_clk 0.946, sinks 2.700 to 3.109 (late 3.265), skew 0.410 ns; host DDR leaves rise 0.030, fall 0.025 ns
  PASS slow: worst skew 0.824 ns at host_data[4] rise (window 0.900, specification 1.500)
  PASS receiver keep-out
  PASS AVDD and AVSS reach only the receiver and their own pads
  PASS DC electromigration of the grid and the supply pads
  PASS utilization of the free core
  PASS density outside the receiver
  PASS: no signal net wired above Metal5
  antenna_strict: FAIL, no readable report ([Errno 2] No such file or directory: 'build/checks/antenna_strict/antenna.lyrdb')

The kit's antenna deck had run through, but KLayout took the relative report
path from the GDS's folder and could not write it there, so the check failed
as it must without its report. ``scripts/antenna_strict.sh`` now makes both
paths absolute (commit fa4a432), and ``make antenna-strict`` was run again on
the same GDS::

  antenna_strict: FAIL, 10 markers in 31 rules
  'Ant.b_Metal3' polygon: (897.74,1645.105;897.74,1645.525;897.87,1645.525;897.87,1645.105)
  [#sum_m1_m3] float: 201.903846154

The ten markers are the two gate polygons of one cell, the hold delay cell
hold14312 (sg13g2_dlygate4sd3_1) on ``write_data[6]`` of an SRAM bank,
repeated on every layer from Metal3 up: a cumulative ratio of 201.9 against
200, with its driver's diffusion not counted. Sign-off's antenna check
passes it, and route-q had no marker. The miss stays listed (own row
``antenna_strict``); a diode beside that gate would mend it, and was not run
in this session.

``make top-layer`` stands in for the routing top_layer row: 39,126 signal
nets, the highest wiring on Metal5 (1,615 nets), and 72 port shapes on
TopMetal2. With a TopMetal1 strap added to ``host_valid`` in a copy of
route-q's database it failed (``FAIL: 1 signal nets wired above Metal5:
host_valid``).

Release run and hand-off
------------------------

release-4 (``signoff run --release`` on route-r, at b1de3d7) gives SIGNOFF
FAIL: 28 checks pass, and routing and drc fail on the two 'tool:' items,
which the release bars do not accept as open::

  SIGNOFF FAIL fogbank (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, rebuilt, levels, faults

handoff-4 (``make handoff`` on route-r) wrote the views and read each back
(``handoff read-back: PASS``; gds, views, netlist, timing in func, shift and
capture). OpenROAD warned STA-1212 six times at the ``host_fclk`` timing
groups, as on handoff-3. The SDC views carry the slow corner's board
transition at the host data pads. ``make bond-map`` on route-r gave the same
map as on route-q (four corner wires at 63.0 to 69.4 degrees).

Not run on route-r: a clean ``make signoff`` at b1de3d7 from an empty build
folder (make reran the last-repair stage, the GDS stage and sign-off in the
build folder that the clean run at 550e4b9 had filled, and every earlier
stage's inputs are the same at both commits).
