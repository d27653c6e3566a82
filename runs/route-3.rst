route-g: tree buffers at their loads, SRAM pins balanced alone, Metal2 and Metal4 blocked over the SRAMs
=====================================================================================================

route-g is the flow of route-f with three changes, run in ``build/flow3`` from
the same placed database with 8 threads:

- ``flow/6_cts.tcl`` moves every leaf buffer of the local trees to the centre
  of its clock pins before legalization, and every other tree buffer that
  stands on a macro or blockage to the centre of its loads. In route-f's
  tree, 594 buffers stood over SRAMs and blockages, and 630 of the 1,035 leaf
  buffers ended farther than 150 um from their loads' centre; one leaf buffer
  of six channel registers stood in the east strip, 420 um away, with 0.29 pF
  of wire (453 ps of clock slew at typical). After the move, 12 leaf buffers
  are farther than 150 um.
- ``flow/6_cts_timing.tcl`` balances each SRAM clock pin on its own, with its
  delay cells at the pin. The tree builder gives the SRAM pins a subtree
  beside the registers', and hypothesis 1's bank 1 pins came out at 2.46 ns
  against a 3.0 ns target.
- ``flow/7_route.tcl`` blocks Metal2 and Metal4 over each SRAM up to 1 um
  from its edge. The SRAM view blocks them only between its supply stripes,
  and 879 of route-f's markers were Metal4 and Metal5 shorts there.

Clock tree stage (estimated parasitics)::

  PASS slow: clk_core rx_clk 1.187, sinks 2.779 to 3.266 (late 3.429), skew 0.487 ns; host DDR leaves rise 0.031, fall 0.029 ns

Hold cells: 650 in func (547 in route-f's tree, since the SRAM pins no longer
lead their input registers), 137 in shift and 7 in capture.

Routing::

  Total          1348835        500961           37.14%             9 / 11 / 5328
  [INFO DRT-0199]   Number of violations = 361.
  step detailed routing: 63.7 min
  antenna nets after detailed routing: 83

==========================  ==========  ==========
Figure                      route-f     route-g
==========================  ==========  ==========
router markers              1,126       361
Metal4 shorts               501         0
antenna nets                66          83
clk_core setup after GRT    +0.03 ns    -0.02 ns
utilization                 53.4 %      53.3 %
==========================  ==========  ==========

All 361 remaining markers are shorts, 359 of them on Metal5, where the
global router still crosses the SRAMs and the Metal5 supply straps over them.
The antenna nets rose by 17, since routes that crossed the SRAMs on Metal4
now stay longer on Metal5. The GDS stage's density report is unchanged
(global Metal2 below 35 %, windows over the receiver).
