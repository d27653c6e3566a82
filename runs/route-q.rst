route-q and signoff-13: own checks all pass, sign-off open on 'tool:' rows only
===============================================================================

route-q is ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8
SIGNOFF_JOBS=8`` in a fresh clone with an empty build folder, started at
commit 4c5f388 and run as one invocation. While the routing stage ran, the
clone was moved to b33f6ff, before the final stage began; between the two
only the final stage's script (the receiver load diodes) and the records
changed, so every stage ran from the content that b33f6ff holds.
Synthesis to GDS took 92 minutes beside other runs (detailed routing 25.7
minutes), and sign-off with the own checks 40 (20:39 to 22:51).

Flow
----

=============================================  ==================  ==================
Figure                                         route-p             route-q
=============================================  ==================  ==================
synthesised netlist                            (same file)         (same file)
routing stage global routing overflow          6, 49 after repair  6, 49 after repair
detailed routing                               0 markers           0 markers
antenna rounds in the routing stage            91 to 6 to 0        91 to 6 to 0
ECO stage: host clock leaves (flow's figure)   0.089 to 0.056 ns   0.089/0.078 to
                                                                   0.023/0.020 ns
ECO stage: diodes at the receiver's loads      (none)              69
ECO stage: nets routed again                   2,286               2,316
ECO stage: other nets' wiring changed          649                 637
ECO stage: second pass                         5 drivers upsized   3 drivers upsized
=============================================  ==================  ==================

Placement and the routing stage gave route-p's figures at 8 threads (the
placed picture and the congestion map came out byte for byte the same).
The host clock tuning (flow/host_tune.tcl; runs/eco-p.rst) took six steps::

  host clock leaves: spread 0.089 ns rising, 0.078 ns falling at slow before tuning
  host clock buffer host_clock_branch_buffer_1_0: sg13g2_buf_16 to sg13g2_buf_8
  host clock buffer host_clock_cluster_buffer_5: sg13g2_buf_8 to sg13g2_buf_16
  host clock buffer host_clock_branch_buffer_0_0: sg13g2_buf_16 to sg13g2_buf_8
  host clock buffer host_clock_cluster_buffer_4: sg13g2_buf_8 to sg13g2_buf_16
  host clock buffer host_clock_cluster_buffer_1: sg13g2_buf_8 to sg13g2_buf_16
  host clock buffer host_clock_cluster_buffer_2: sg13g2_buf_8 to sg13g2_buf_16
  host clock leaves: spread 0.023 ns rising, 0.020 ns falling at slow after tuning

The final stage now writes each corner's SPEF with sign-off's capacitance
factors (``final_slow.spef``, ``final_fast.spef``) and the nominal one
(``final.spef``); the own timing checks read the first two.

Sign-off
--------

signoff-13 (``--record``, which wrote ``runs/signoff.csv``) ends in
**SIGNOFF OPEN**: 26 checks pass, and routing, drc and electrical are open
on their 'tool:' pending rows only; nothing fails.

=========================================  ==================  ==================
Figure                                     signoff-12          signoff-13
                                           (route-p)           (route-q)
=========================================  ==================  ==================
verdict                                    OPEN                OPEN
checks passed                              26                  26
setup, worst                               +0.106 ns           +0.095 ns
hold, worst                                +0.019 ns           +0.020 ns
electrical items failed                    9 ('tool:')         9 ('tool:')
antenna nets, router markers               0, 0                0, 0
DRC beyond the receiver's windows          0                   0
LVS                                        clean               clean
wire length                                2,814,500 um        2,815,020 um
cell area                                  630,640 um2         630,998 um2
power                                      77.4 mW             77.4 mW
=========================================  ==================  ==================

The open items, each a 'tool:' row in signoff/pending, were tried again on
this run with signoff 1.6d and came out as before: the host_data ports'
capacitance in every mode and corner (8,292 fF against the board driver's
2,095 fF at slow), the density windows over the receiver's black box
(AFil.g2 6, M1Fil.h 6, M2Fil.h 8, M3Fil.h 4, M4Fil.h 2, M5Fil.h 2, M2.j 1),
and the 48 pad nets' joints to the bond pads on TopMetal2.

Own checks
----------

=========================  ==================  ===================================  ======
Check                      route-p             route-q                              Result
=========================  ==================  ===================================  ======
scan shift, reset X        pass                pass                                 pass
receiver boundary          pass                outputs hold 0.110 ns at slow        pass
clock latency, clk_core    late 3.191 ns,      late 3.272 ns, skew 0.414 ns         pass
                           skew 0.400 ns
host DDR leaves (50 ps)    0.055/0.047: fail   0.025 rising, 0.022 falling at slow  pass
host port skew             0.808 ns at slow    0.805 ns at slow (window 0.9)        pass
keep-out, analog supply    pass                pass                                 pass
electromigration           pass                worst segment 0.350 of its limit     pass
utilization                53.0%               53.0%                                pass
density                    pass                0 of 30 rules missed outside the     pass
                                                receiver
=========================  ==================  ===================================  ======

route-q's own checks read the SPEF with sign-off's slow and fast factors,
route-p's the nominal extraction at both corners, which is why clk_core's
late latency reads 81 ps more.

Beside sign-off, the kit's antenna deck with drivers not counted (the kit
notes in the sign-off command's help on closing) ran on route-q's GDS with
KLayout in 20 minutes and marked nothing in its 31 rule categories; on
eco-6, before the receiver load diodes, it marked three gates
(runs/eco-p.rst). ``scripts/antenna_strict.sh``, which ``make
antenna-strict`` and the own checks now run, gave the same on both GDS
files::

  antenna_strict: FAIL, 26 markers in 31 rules     (eco-6)
  antenna_strict: PASS, 0 markers in 31 rules      (route-q) ``make handoff`` wrote and read back the views
(runs/handoff-3.rst).
