place-h3-e: placement pulled by the tie cells
=============================================

With the gaps blocked, the logic stayed in the channels, the east strip and the
band east of the receiver, but clk_core became worse::

  clk_core slow: wns -3.348 ns, tns -69.93 ns
  [WARNING GRT-0281] Net _36044_ has a large fanout of 5481 terminals.
  [WARNING GRT-0281] Net _36045_ has a large fanout of 2321 terminals.
  [WARNING GRT-0281] Net scan_en_in has a large fanout of 5221 terminals.

The worst path again ran from ``select_word`` to ``pred_word[179]``, through
an sg13g2_buf_1 driving 0.295 pF (1.54 ns) and an sg13g2_nor2_1 driving
0.140 pF (1.88 ns). Nets _36044_ and _36045_ are the single sg13g2_tiehi and
sg13g2_tielo that synthesis leaves: the tie-high drives the RESET_B pins of
4,643 flops without a reset and the SRAMs' constant inputs. With one net over
the whole die, the global placer drew thousands of flops towards one point,
and their logic with them. scan_en_in, held at 0 by case analysis, was left
unbuffered by repair_design.

Fixes in flow/5_place.tcl:

* repair_tie_fanout gives each tie load its own tie before global placement,
* the scan enable's case analysis is lifted for repair_design, which then
  buffers its 5,220 loads,
* the global route for the congestion figure is limited to 10 congestion
  iterations, after a run of over 15 minutes in FastRoute's maze routing was
  stopped.

================================  ==========  ==========
Figure (slow corner)              before      after
================================  ==========  ==========
clk_core wns (ns)                 -3.348      +0.22
clk_core tns (ns)                 -69.93      0.00
HPWL after legalization (um)      2,427,931   3,246,077
cell area (um2)                   see note    +56,600 of ties
================================  ==========  ==========

The run after the fix (place-h3-f) also had repair_timing -setup after
detailed placement. Its log shows that it found no clk_core endpoint to
repair, only the 21 host port outputs, so it was taken out again. One tie
for each load put the placed utilization at 59.2 %, outside 52 +- 3, so the
ties are merged by eights after global placement (place-h3-g).
