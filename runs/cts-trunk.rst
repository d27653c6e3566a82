cts-a and cts-b: the clk_core trunk and the clock gates
=======================================================

The clock tree stage (``flow/6_cts.tcl``, ``flow/6_cts_timing.tcl``) places a
trunk of three ``sg13g2_buf_16`` cells from the ``clk_core`` pad to the centre
of gravity of the pad net's sinks, hands the sinks to the tree builder from
there, and gives the receiver's clock pin a branch of its own from the first
trunk buffer.

In cts-a (build ``flow_p2``) each clock gate was moved onto its registers.
Gated branches then started at a leaf of the balanced tree and came out far
late, since the registers of one gate (a stage of a Kalman pipe, say) spread
over up to 2 mm::

  slow: 4226 register pins, min 2.18 p10 4.29 median 5.36 p90 7.05 max 8.23
  g_hyp.u_kalman                           1177  3.97 .. 8.23
  u_state_store.g_hyp                       572  3.73 .. 5.91

(nanoseconds from the clock source, which includes 1.67 ns of the board
driver into 8 pF and the pad). The bank select gate alone clocked 128
registers in both channels, 1 mm apart, so it was split per hypothesis in the
RTL (commit 01143fa).

In cts-b (``make cts`` in ``build/flow``) every clock gate starts at the end
of the trunk. The project's clock report (``scripts/timing_report.sh
clock_latency``, estimated parasitics, latency from the pad pin) reads::

  FAIL slow: clk_core rx_clk 0.753, sinks 2.167 to 4.947 (late 5.194), skew 2.780 ns; host DDR leaves rise 0.600, fall 0.553 ns
  FAIL fast: clk_core rx_clk 0.321, sinks 1.218 to 2.885 (late 3.029), skew 1.666 ns; host DDR leaves rise 0.259, fall 0.238 ns

and the stage's own timing after repair::

  slow setup: clk_core +0.95 ns, host_fclk -6.19 ns, asynchronous -0.16 ns
  fast hold:  clk_core +0.08 ns, host_fclk -5.43 ns
  [INFO RSZ-0032] Inserted 467 hold buffers.

The late tail is the state store's gated registers in the channels, whose
own trees run from the trunk end up to 1.5 mm into the array. Skew (2.78 ns
against 0.8 ns), the late latency (5.19 ns against 3.5 ns) and the host DDR
leaves (0.60 ns against 50 ps) fail. The receiver pin arrives at 0.75 ns,
inside its limit, but 1.8 ns after it the receiver's registers lie below the
core's window. The host port needs a tree of its own over the DDR cells and
their edge multiplexers, which the tree builder does not see as sinks.

cts-c to cts-f: the gates lost their clock
------------------------------------------

The scan shift simulation of route-b's netlist shifted unknown values out of
three chains. Tracing one chain's clock back from a FIFO entry flop stopped at
its clock gate, whose CLK pin had no net. Counted on each database::

  5_place: 0 of 93 gates without CLK
  6_cts_tree: 89 of 93 gates without CLK

cts-b had stacked all 93 gates on one point, and the tree builder's
clustering dropped 89 of them from the tree. So route-b's registers behind
those gates were unclocked, its clock and timing figures leave them out, and
they are not comparable with later runs. The tree stage now stands the gates
in a grid 15 um apart and fails if any clock pin has lost its net.

With the gates clocked, the gated registers (about 3,700 of 4,200) came out
3 ns later than the ungated ones (cts-c). Three changes followed, each read
from the expanded clock paths:

- cts-d: the gates hang on a net of their own (``clk_core_gates``), which
  leaves the trunk ahead of its last buffer. On the trunk's last net the tree
  builder had balanced them with the SRAM clock pins across the array.
- cts-e: each gate drives a ``sg13g2_buf_16`` beside it. The gate cell alone
  drove up to 0.19 pF to the root of its own tree, with 1.16 ns of slew.
- cts-f: branches whose registers' mean latency lies early get delay cells
  ahead of that buffer, round by round, up to the latency that nine tenths of
  the registers reach. A first version also counted the receiver's pin, whose
  branch leaves the first trunk buffer, and so delayed the whole tree in each
  round.

===============================  ===========  ===========  ===========
clk_core registers, slow, from   cts-c        cts-e        cts-f
the clock source (ns)
===============================  ===========  ===========  ===========
earliest                         4.10         4.18         about 5.0
latest                           9.27         6.66         6.5
bulk                             7.0 to 8.5   4.0 to 5.5   5.5 to 6.0
===============================  ===========  ===========  ===========

The source figures include 1.67 ns of the board driver into 8 pF and 0.14 ns
of the pad. In cts-f the hold repair still added 3,876 buffers. The scan
chains were stitched in order of clock name and place, so a chain hopped
between branches of the tree at every few flops, and each hop needs hold
delay in shift. The chains are now stitched branch by branch (cts-g).
