route-p and signoff-12, with route-o2 and signoff-11: sign-off open on 'tool:' rows only
=========================================================================================

route-p is ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=7
SIGNOFF_JOBS=7`` in a fresh clone with an empty build folder, started at
commit a39a332 and run as one invocation. While synthesis and the routing
stage ran, the clone was moved to d01ae1c, before the final stage began;
between a39a332 and d01ae1c only the final stage's scripts, the pending
rows and the records changed, so every stage ran from the content that
d01ae1c holds. Synthesis to GDS took about 130 minutes beside other runs,
and sign-off 30.

route-o2 is route-o's routed database (runs/route-o.rst) taken through the
final stage, GDS and sign-off again at 60d6db4 (``make -o
build/flow/results/7_route.odb signoff``, no record). Its own checks were
started by that make without the ``-o`` and began to rebuild the routing
stage, because the routing stage's scripts had changed since route-o; that
make was stopped before anything was written, and the own checks ran with
the routed, final and GDS files held old (``make -k -o ... own-checks``).

Flow
----

=============================================  ==================  ==================
Figure                                         route-o             route-p
=============================================  ==================  ==================
placement check global route overflow          0                   0
clk_core setup after placement, slow           +0.529 ns           +0.529 ns
routing stage global routing overflow          6, 49 after repair  6, 49 after repair
detailed routing                               0 markers, 21.1 min 0 markers, 29.4 min
antenna nets after detailed routing            91                  91
antenna rounds in the routing stage            DRT-0352            91 to 6 to 0, no marker
ECO stage: host clock leaves (flow's figure)   0.077 to 0.049 ns   0.089 to 0.056 ns
ECO stage: nets routed again                   2,538               2,286
ECO stage: other nets' wiring changed          658                 649
ECO stage: second pass                         (none)              5 drivers upsized
=============================================  ==================  ==================

The routing stage's first antenna round wrote the guides of 91 nets again
unflagged (flow/guides.tcl) and then routed without a marker::

  nets with congested guides written again unflagged: 91
  antenna round 1: failed 0, antenna nets 6, router markers 0
  nets with congested guides written again unflagged: 6
  antenna round 2: failed 0, antenna nets 0, router markers 0

Placement and global routing gave the same figures at 7 threads as
route-o at 8.

Sign-off
--------

signoff-12 (``--record``, which wrote ``runs/signoff.csv``) ends in
**SIGNOFF OPEN**: 26 checks pass, and routing, drc and electrical are open
on their 'tool:' pending rows only; nothing fails. signoff-11 on route-o2
gives the same classes and figures within a few picoseconds; it failed the
record check alone, because its clone held signoff-7's recorded figures.

=========================================  ==================  ==================  ==================
Figure                                     signoff-10          signoff-11          signoff-12
                                           (route-o)           (route-o2)          (route-p)
=========================================  ==================  ==================  ==================
verdict                                    FAIL (electrical)   FAIL (record)       OPEN
checks passed                              26                  26                  26
setup, worst                               +0.110 ns           +0.087 ns           +0.106 ns
hold, worst                                +0.020 ns           +0.021 ns           +0.019 ns
electrical items failed                    12 (9 'tool:')      9 ('tool:')         9 ('tool:')
antenna nets, router markers               0, 0                0, 0                0, 0
DRC beyond the receiver's windows          0                   0                   0
LVS                                        clean               clean               clean
wire length                                2,812,010 um        2,808,300 um        2,814,500 um
cell area                                  630,475 um2         630,430 um2         630,640 um2
power                                      77.4 mW             77.4 mW             77.4 mW
=========================================  ==================  ==================  ==================

The open items, each a 'tool:' row in signoff/pending: the host_data ports'
capacitance in every mode and corner (the board driver that the locked
limits give every pad, held to its own 2.10 pF against the 8 pF board load
that they also give), the density windows over the receiver's black box
(AFil.g2, M1Fil.h to M5Fil.h, M2.j), and the pad nets' joints to the bond
pads on TopMetal2.

Own checks
----------

=========================  ===================================  ==================  ======
Check                      route-o2                             route-p             route-p
=========================  ===================================  ==================  ======
scan shift, reset X        pass                                 pass                pass
receiver boundary          pass                                 pass                pass
clock latency, clk_core    late 3.184 ns, skew 0.403 ns         late 3.191 ns,      pass
                                                                skew 0.400 ns
host DDR leaves (50 ps)    0.047 rising, 0.036 falling: pass    0.055 rising,       fail
                                                                0.047 falling
host port skew             0.812 ns at slow: pass               0.808 ns at slow    pass
keep-out, analog supply    pass                                 pass                pass
electromigration           pass                                 pass                pass
utilization                53.0%                                53.0%               pass
density                    pass                                 every rule outside  pass
                                                                the receiver
=========================  ===================================  ==================  ======

The host clock tuning of the ECO stage reached 0.049 ns on route-o2 and
0.056 ns on route-p in its own figure (late arrival at slow on the scaled
extraction, the larger of the two edges), and the check, which holds the
mid value on the nominal extraction, read 0.047 and 0.055 ns. The tuning
stops where no single resize of the six latest or earliest leaves or their
cluster buffers narrows the spread; on route-p that leaves the rising edge
5 ps over the project's 50 ps. The host port skew, the specification's
figure that this target serves, passes with 92 ps to spare.
