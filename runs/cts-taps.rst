cts-h: clk_core taps, clock gate clones and the host_clk tree
=============================================================

The clock tree of route-c (cts-g) missed every latency target. Its own
report on the extracted route-c database read::

  FAIL slow: clk_core rx_clk 0.723, sinks 3.25 to 6.21 (late 6.52), skew 3.72 ns
  host_port_skew: 4.257 ns at host_data[15] against the 0.9 ns window

Reading the expanded clock paths gave four causes (review findings L1 to L4
and L7). The tree builder was given the trunk's last net and buffered it
again, with a macro root 2.1 mm from the trunk end and 16 stages to some SRAM
pins. All 93 clock gates stood at the trunk end, so a gate whose registers
spread over 1.8 mm had a tree as wide, and the balance target (the 90th
percentile) lay at 4.06 ns. The receiver branch was tuned with its delay
cell at the receiver's origin. The host DDR cells were placed anywhere.

Changes
-------

- ``flow/6_cts.tcl`` splits the leaves (flops and SRAM clock pins, gated
  or not) into 15 local groups by k-means, puts a tap buffer at each, and
  runs one buffered branch from a hub to each tap. A clock gate whose
  registers fall under several taps is cloned at each (182 clones of 93
  gates). The tree builder gets only the tap nets, the leaf nets and the other
  clock domains (``-clk_nets``), so it builds local trees and leaves the
  trunk and branches as placed. The designed cells are legalized before the
  tree builder runs and then held FIRM: one tap buffer had moved 234 um when
  it was legalized afterwards.
- ``flow/6_cts_timing.tcl`` balances taps first and then every leaf group
  to a target of at least 3.0 ns from the pad, and puts the receiver
  branch's delay cells beside its buffer.
- ``flow/6_cts_test.tcl`` repairs hold in the shift and capture modes, each
  with its own constraints.
- ``flow/host_port.tcl`` places every DDR cell FIRM beside its pad before
  global placement, builds a placed ``host_clk`` tree with one leaf buffer per
  DDR cell, and delays the forwarded clock by two ``sg13g2_buf_2`` ahead of its
  pad. Without them the data window sat 0.19 ns after the forwarded edge at
  slow (0.983 ns late skew on host_data[6]).
- ``scripts/timing_setup.tcl`` sets the clocks propagated before it
  estimates parasitics. With ideal clocks the estimate had left out the clock
  wires, and the report read 0.65 ns less latency than the flow.
- ``scripts/host_port_skew.tcl`` takes the spread of the clock path that data
  and forwarded clock share off both skews, as common path pessimism removal
  does.
- ``scripts/clock_latency.tcl`` holds the ``clk_core`` targets at the slow
  corner, where the specification sets them, and lists the fast corner for
  reference.

Results
-------

The project's reports on the clock tree stage's database
(``build/flow/results/6_cts.odb``, estimated parasitics), from the flow of
the commit that adds this record::

  PASS slow: clk_core rx_clk 1.196, sinks 2.735 to 3.290 (late 3.455), skew 0.556 ns; host DDR leaves rise 0.031, fall 0.029 ns
  PASS fast: clk_core rx_clk 0.502, sinks 1.350 to 1.746 (late 1.834), skew 0.928 ns; host DDR leaves rise 0.016, fall 0.014 ns
  PASS slow: worst skew 0.854 ns at host_data[6] rise (window 0.900, specification 1.500)
  PASS fast: worst skew 0.578 ns at host_valid rise (window 0.900, specification 1.500)
  PASS slow: rx_clk 1.082/1.196 ns, outputs setup 5.233 hold 0.295 ns, inputs setup 3.163 hold 1.951 ns

===============================  ======================  ======================
Figure                           cts-g (route-c, SPEF)   cts-h (estimated)
===============================  ======================  ======================
flop and SRAM latency, slow      3.25 to 6.21 ns         2.74 to 3.29 ns
late latency, slow               6.52 ns                 3.46 ns
skew with the receiver, slow     3.72 ns                 0.56 ns
rx_clk                           0.72 ns                 1.20 ns
host DDR leaves                  not built               31 ps
host port skew, slow             4.26 ns                 0.85 ns
hold buffers, func               2,871                   579
hold buffers, shift / capture    not repaired            101 / 0
===============================  ======================  ======================

The SRAM clock pins now lead their write registers by 0.0 to 0.3 ns, inside
the 0.5 ns that the plan allows. At the fast corner the skew with the
receiver's registers is 0.93 ns, because the receiver's internal 1.8 ns does
not scale with the corner while the core tree does. The specification sets
the skew at slow, and hold at the receiver boundary passes at fast (0.788 ns
on its outputs).

The two columns are not measured alike: cts-g's figures come from the
extracted route-c database, cts-h's from placement estimates. The routed
figures of cts-h are in the record of the next routing run.
