route-f: timing repair on global routes, antenna diodes and 20 router iterations
================================================================================

route-f is the routing stage (``flow/7_route.tcl``) on the clock tree of
cts-h with the small tree buffers (commit 485d9c3), run with 8 threads. It is
the database of signoff-2.

Cause and fixes
---------------

In signoff-1 the worst setup paths were nets that global routing had made
long (an ``sg13g2_inv_1`` driving 1,164 fF, 5.0 ns), because nothing
repaired after global routing, and 239 nets broke the antenna rule, because
the stage had no antenna repair. The stage now:

- puts an ``sg13g2_antennanp`` beside every signal input of the SRAMs and the
  receiver (447 diodes), since their abstracts carry no antenna areas inside;
- runs ``repair_design``, setup repair, removal of rebuffer chains of five
  cells or more, and hold repair on the global routes' parasitics, then
  legalizes inside an incremental global route;
- repairs antennas before detailed routing (three iterations, 10% ratio
  margin, congestion allowed), which took one minute;
- stops detailed routing after 20 iterations.

Global routing::

  Total          1351606        509707           37.71%             9 / 13 / 5109

Slack on global-route parasitics, ``clk_core`` (ns):

==========================  ==============  ============
                            before repair   after repair
==========================  ==============  ============
setup, slow                 -4.27           +0.03
hold, fast                  -0.48           -0.15
buffers / delay cells       4,984 / 729     5,157 / 1,038
==========================  ==============  ============

Antenna repair before detailed routing found 249, then 32, then 4 nets and
inserted 320 diodes and 150 jumpers. Detailed routing took 49.5 minutes::

  [INFO DRT-0199]   Number of violations = 45658.
  [INFO DRT-0199]   Number of violations = 16517.
  ...
  [INFO DRT-0199]   Number of violations = 1126.
  antenna nets after detailed routing: 66

A second round of diodes and routing for those 66 nets stopped with
``[ERROR DRT-0352] Input route guides are congested.``, so the stage now ends
after the first round and reports the nets that remain.

What is left
------------

Of the 1,126 markers, 1,040 lie over the SRAMs: 501 Metal4 shorts and 378
Metal5 shorts against VDD and VSS, and 171 Metal5 spacing markers. The SRAM
view blocks Metal1 and Metal3 whole but Metal4 only in stripes, so global
routing counts Metal4 over the macros as free, and the router then cannot
leave the macros' Metal4 supply pins alone. The rest (86) lie in the channel
of hypothesis 1. The real shortage is the channels' vertical capacity
(review finding L6): global routing overflows at the mouth of that channel,
and the capture words of hypothesis 1 detour east over its SRAMs. A Metal4
routing blockage over the SRAMs would turn these shorts into global routing
overflow, which only a floorplan change removes.

The ECO stage renamed two nets (``host_fclk_delay_0`` and ``_1``) that shared
their names with the forwarded clock's delay buffers, because the written
netlist was illegal Verilog and the scan shift simulation stopped in
iverilog. The GDS stage streamed and filled the layout, and its density
check found Metal2 at 31.25% against 35% over the die and window misses
(AFil.g2, M1Fil.h to M5Fil.h, M2.j). Those stand in the stage's report and
go to sign-off's DRC.

Routed figures
--------------

The project's reports on ``build/flow/results/final.odb`` with
``final.spef``::

  PASS slow: rx_clk 1.073/1.186 ns, outputs setup 5.032 hold 0.317 ns, inputs setup 3.533 hold 1.642 ns
  PASS fast: rx_clk 0.447/0.494 ns, outputs setup 5.174 hold 0.985 ns, inputs setup 4.906 hold 0.620 ns
  FAIL slow: clk_core rx_clk 1.186, sinks 2.533 to 3.336 (late 3.503), skew 0.803 ns; host DDR leaves rise 0.058, fall 0.049 ns
  PASS slow: worst skew 0.818 ns at host_data[4] rise (window 0.900, specification 1.500)
  PASS fast: worst skew 0.572 ns at host_data[2] rise (window 0.900, specification 1.500)
  PASS utilization of the free core: 53.4 % of 1.163 mm2 free core (target 52 +- 3 %)

The clock tree was balanced on placement estimates, and the routed wires
widened the spread from 0.61 to 0.80 ns. The latest sinks (hypothesis 0's
Kalman registers in the channel of hypothesis 1) miss the 3.5 ns limit by
3 ps and the skew limit by 3 ps, and the DDR leaves match within 58 ps
against 50 ps. Balancing on the routed database needs the ECO stage's
repair, which still stops (``runs/eco-1.rst``).

======================  ==================  ==================
Figure                  route-c             route-f
======================  ==================  ==================
router markers          9,132               1,126
antenna nets            241                 66
clock skew, slow        3.72 ns             0.80 ns
late latency, slow      6.52 ns             3.50 ns
host port skew, slow    4.26 ns             0.82 ns
utilization             57.5 %              53.4 %
======================  ==================  ==================

route-c's utilization is counted as the requirement defines it (the 67.0% of
its record counted the plain blockages as blocked).
