route-n and signoff-9: the release 1.1 closure scripts from an empty build folder
===================================================================================

route-n is ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8
SIGNOFF_JOBS=8`` in a fresh clone of commit bd286c0 whose build folder was
empty at the start: synthesis, scan, floorplan, grid, placement, clock
tree, routing, the final stage (then ``ECO_REPAIR=0``), GDS, sign-off
signoff-9 and the project's own checks, in one invocation on 8 cores. An
earlier start of the same commit ended with its machine during the routing
stage, and nothing of it was kept. Synthesis to GDS took 56 minutes and
sign-off 21, with 22 minutes of detailed routing.

What bd286c0 changed against route-m (5cd4550): the 1.9 um gap between
the hypotheses' SRAM columns, layer RC fitted to sign-off's extraction, a
second repair round on the routes, the SPI test clock delayed to the
registers' mean in shift, fanout splits of clock roots and signal nets over
8, two forwarded-clock delay buffers, Metal5 fill at 4 um on a 5.5 um
pitch, buffers of their own for the DDR test multiplexers' select pins and
up to three antenna rounds after detailed routing.

Flow
----

=========================================  ==================  ==================
Figure                                     route-m             route-n
=========================================  ==================  ==================
routing stage global routing               (not logged)        6.3 min
clk_core setup after the repair rounds     -0.51 ns            -0.21 ns (fitted RC)
detailed routing                           0 markers, 22.8 min 0 markers, 21.7 min
antenna nets after detailed routing        58                  67
antenna round after detailed routing       none                stopped, DRT-0352
final stage slack, clk_core, slow setup    (not logged)        +0.64 ns
=========================================  ==================  ==================

The antenna round after detailed routing stopped in the router::

  [INFO GRT-0006] Repairing antennas, iteration 2.
  [INFO GRT-0012] Found 2 antenna violations.
  [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
  ...
  [ERROR DRT-0352] Input route guides are congested.
  antenna round 1: failed 1, antenna nets -1, router markers 0
  antenna round 1 not kept: DRT-0352

The second of the three repair iterations put jumpers on two nets, whose
new guides came out flagged as congested, and the router refuses such
guides. The stage took the first routed database back, as written, so the
run went on with 67 antenna nets. A trial on that database (4 threads) with
one iteration of diodes only (``repair_antennas -iterations 1 -diode_only
-ratio_margin 10``) inserted 129 diodes, left no net with congested guides
and took 67 nets to 1 with no router marker in 7.0 minutes. The routing
stage's rounds and the ECO stage's antenna rounds now insert diodes only.

Sign-off
--------

signoff-9 (``--record``) ends in SIGNOFF FAIL: 23 checks pass, and slack
and clocks fail only on their stale pending rows ("nothing fails under the
pending row"), so both classes pass on this database for the first time.
It wrote ``runs/signoff.csv`` in its clone; route-o's record replaces it.

=========================================  ==================  ==================
Figure                                     route-m (signoff-7) route-n (signoff-9)
=========================================  ==================  ==================
setup, worst mode and corner               -1.379 ns           +0.001 ns
hold, worst mode and corner                -0.069 ns           +0.011 ns
port register skew, test modes             1.634 ns            passes
router markers in sign-off                 0                   0
LVS                                        clean               clean
antenna nets                               58                  67
DRC NW.b1 markers                          264                 2
power                                      77.8 mW             77.3 mW
cell area                                  619,674 um2         625,456 um2
=========================================  ==================  ==================

Still open in signoff-9:

- antenna: 67 nets, worst ``_08082_`` on Metal3 (ratio 243.53 against
  200) and two SRAM mask pins on Metal4 (235.19, 227.37).
- drc: NW.b1 at (1680.39, 1886.41) and (1680.39, 1190.89) um, the lower
  corners of hypothesis 1's left SRAMs. The markers run diagonally from
  the SRAM's corner at x 1679.585 um to a cell at x 1681.2 um in the row
  just under it, 1.76 um apart where the rule asks 1.8 um between NWells of
  different nets. The pin halo covered the SRAM's own rows only, so the
  halo now reaches 2 um past both ends. The density windows over the
  receiver are unchanged (AFil.g2 6, M1Fil.h 6, M2Fil.h 8, M3Fil.h 4,
  M4Fil.h 2, M5Fil.h 2, M2.j 1), 'tool:' rows.
- electrical, at slow: slew on 26 pins (``u_pad_spi_miso/c2p`` 4.22 ns
  against 2.5, from an and2_1 2.3 mm away on a net that spi_csn's clock
  reaches through ``shift_rst_n``; register outputs of the Kalman write
  words up to 3.30 ns; SRAM address and mask pins up to 1.006 ns against
  0.595, one of them behind a tie cell 0.5 mm away), capacitance on 32 pins
  (the host_data ports' 8.29 pF against the board driver's 2.10 pF, and
  register and repeater outputs up to 526 fF against 300), the p2c pins of
  the spi_sclk and spi_csn pads (550 and 533 fF against 512), and fanout up
  to 21 on four repeaters of the routing stage's repair.
- routing: only top_layer, the 'tool:' row of the pad nets.

Own checks
----------

=========================  ==========================================  ======
Check                      Figure                                      Result
=========================  ==========================================  ======
scan shift                 every chain                                 pass
reset X check              no control output unknown                   pass
receiver boundary          both corners                                pass
clock latency              clk_core late 3.257 ns, skew 0.431 ns;      fail
                           host DDR leaves 0.084 ns rise, 0.072 fall
                           against 0.05 at slow (fast 0.037, 0.033)
host port skew             0.824 ns at slow against 0.9 ns             pass
keep-out, analog supply    nothing inside, AVDD/AVSS to the receiver   pass
electromigration           every row matched, none over                pass
utilization                free core                                   pass
density                    every rule outside the receiver             pass
=========================  ==========================================  ======

The DDR leaves of the host port come from one hand-built tree whose
branches have equal planned lengths (1,015.2 um from the root to every
leaf). On the routed database the leaves of host_data[0] and [1] arrive at
1.649 ns and those of host_data[8] to [10] at 1.732 ns, in groups of the
tree's cluster buffers, so the routes of some branches are longer than
planned. route-m met the 50 ps; route-n does not. The host port skew
itself, the specification's figure, passes with 76 ps to spare (route-m
failed it at 0.937 ns).
