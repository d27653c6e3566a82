route-o and signoff-10: the ECO stage on, NW.b1 gone, antennas repaired
========================================================================

route-o is ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8
SIGNOFF_JOBS=8`` in a fresh clone with an empty build folder, started at
commit a334e8b. Synthesis to the routing stage ran from a334e8b. The final
stage first ran from 626d944 and stopped in legalization (below); the clone
was then set to 45f9405, whose routing stage is the same as a334e8b's, and
``make signoff`` was invoked again, which ran the final stage, the GDS,
sign-off signoff-10 and the own checks. signoff-10 read the pending rows of
d8ac13e, put into the clone's tree. Synthesis to GDS took about 80 minutes
with other runs on the remaining cores; sign-off took 28 minutes.

What a334e8b and 45f9405 changed against route-n: diode-only antenna rounds,
the SRAM pin halos 2 um past the SRAMs' corners, and the ECO stage on by
default with the steps tried in runs/eco-n.rst (clock pad buffers, tie
cells beside their pins, spi_miso's gate freed of spi_csn's clock for the
repair, SRAM inputs buffered, drivers upsized on the extracted violations,
host clock leaves tuned, fanout splits, legalization of resized FIRM cells,
unflagged guides).

Flow
----

=============================================  ==================  ==================
Figure                                         route-n             route-o
=============================================  ==================  ==================
placement check global route overflow          (not rerun)         0
clk_core setup after placement, slow           (not logged)        +0.529 ns
routing stage global routing overflow          (not logged)        6, 49 after repair
clk_core setup after the repair rounds (GRT)   -0.21 ns            -0.85 ns
detailed routing                               0 markers, 21.7 min 0 markers, 21.1 min
antenna nets after detailed routing            67                  91
antenna round in the routing stage             DRT-0352            DRT-0352
ECO stage                                      off                 on
antenna nets after the ECO stage               (67)                0
final stage slack, clk_core, slow setup        +0.64 ns            +0.76 ns
final stage slack, clk_core, fast hold         +0.03 ns            +0.06 ns
=============================================  ==================  ==================

The routing stage's antenna round stopped again with DRT-0352, with diodes
only, after rerouting 91 nets in the stage's own session. The same round
from the routed database in a new session (trial, 7 threads) inserted 108
diodes, flagged no guide and took 91 nets to 3 with no router marker in 5.9
minutes. The routing stage now writes flagged guides again unflagged before
the router pass (a39a332); route-o ran without that, and the ECO stage
repaired the 91 nets.

The ECO stage's first run stopped::

  [WARNING DPL-0004] Placed in rows check failed (1).
   host_clock_leaf_buffer_host_fclk
  [ERROR DPL-0033] detailed placement checks failed.

The host clock tuning had resized a leaf buffer that the host port fixes
(FIRM), which the legalizer does not move. Resized FIRM cells now move and
are fixed again after (45f9405). In the second run the stage moved 2,047
tie cells beside their SRAM pins, buffered three SRAM address pins, upsized
17 drivers, brought the host clock leaves from 0.077 to 0.049 ns apart (the
flow's figure, late at slow), routed 2,538 nets again in 4.5 minutes of
detailed routing and two antenna rounds of about 4 minutes each, and left
no antenna net and no router marker. The router also changed the wiring of
658 nets that the stage did not route again.

Sign-off
--------

signoff-10 (``--record``) ends in SIGNOFF FAIL: 26 checks pass, electrical
fails, and routing and drc are open on their 'tool:' rows only.

=========================================  ==================  ==================
Figure                                     route-n (signoff-9) route-o (signoff-10)
=========================================  ==================  ==================
setup, worst mode and corner               +0.001 ns           +0.110 ns
hold, worst mode and corner                +0.011 ns           +0.020 ns
antenna nets                               67                  0 (pass)
DRC NW.b1 markers                          2                   0
DRC, other than the receiver's windows     0                   0
LVS                                        clean               clean
clocks, slack, sdc, ir, power              pass                pass
electrical items failed                    18 of 28            12 of 28
wire length                                3,243,750 um        2,812,010 um
cell area                                  625,456 um2         630,475 um2
power                                      77.3 mW             77.4 mW
=========================================  ==================  ==================

The wire length fell by 13%: the tie cells, one for each constant pin of
the SRAMs, had been placed up to 0.5 mm from their pins.

electrical: 9 of the 12 failed items are the host_data ports' capacitance
at each mode and corner (the 'tool:' rows). The three others are slew at
slow in each mode: 8 pins at 2.508 to 2.517 ns against 2.507 (``_52463_/A``
the worst), and at slow the capacitance items also hold three register
outputs at 307 to 319 fF against 300
(``u_core.g_hyp[1].u_kalman.wr_word[29]``). The ECO stage extracted with
the kit's nominal rules, while sign-off times slow with 1.12 times their
capacitance, so the stage did not see these pins. It now extracts each
corner with sign-off's factors and runs a second pass on the routed result
(20bd0b0); that pass, tried alone on route-o's final database, rerouted 6
nets and left no antenna net in 7.5 minutes.

Own checks
----------

=========================  ==========================================  ======
Check                      Figure                                      Result
=========================  ==========================================  ======
scan shift                 every chain                                 pass
reset X check              no control output unknown                   pass
receiver boundary          both corners                                pass
clock latency              clk_core late 3.186 ns, skew 0.404 ns,      fail
                           rx_clk 0.939 ns; host DDR leaves 0.051 ns
                           rising, 0.056 ns falling against 0.05
host port skew             0.794 ns at slow against 0.9 ns             pass
keep-out, analog supply    nothing inside, AVDD/AVSS to the receiver   pass
electromigration           every row matched, none over                pass
utilization                53.0% of 1.191 mm2                          pass
density                    every rule outside the receiver             pass
=========================  ==========================================  ======

The host clock tuning balanced the rising edge at every sink but not the
selects' falling edge, and took the late arrival at slow, where the check
holds the mid value. The tuning now balances both edges (60d6db4); on
route-o's final database it takes the falling spread from 0.059 to 0.048
ns in the flow's figure.
