place-h3-l and place-h3-m: routing room around the SRAM array
=============================================================

In place-h3-j the array stood 2.5 um above the receiver keep-out, so the
western channels had no way south except across the SRAMs on Metal5. The
congestion map showed the overflow in the eastern channel and in horizontal
bands across the SRAMs beside it.

place-h3-l left a 50 um gap between the keep-out and the array, with a hard
placement blockage, for wires only. The floorplan counts the gap with the
array's blocked area, so the die grew from 3,575 to 3,624 um in height at the
same 52 %. clk_core improved a little (+0.49 to +0.61 ns), but the overflow
did not move (20,516 to 20,338). The western channel's traffic was not the
main load.

The horizontal bands lay across SRAMs, where Metal5 is the only signal layer
and where every supply pin row carried a 1.2 um Metal5 strap, about 14 % of
the layer before spacing. place-h3-m narrowed the straps to 0.62 um, the
Metal5 enclosure of TopVia1, and kept the gap. The placement did not change,
and the horizontal overflow fell by 43 %::

  place-h3-l  Horizontal gcells 9149 overflow 9742,  Vertical gcells 7314 overflow 10596
  place-h3-m  Horizontal gcells 5125 overflow 5555,  Vertical gcells 5736 overflow 7853

=====================  ==========  ==========  ==========
Figure                 h3-j        h3-l        h3-m
=====================  ==========  ==========  ==========
clk_core wns (ns)      +0.49       +0.61       +0.61
overflow H             10,668      9,742       5,555
overflow V             9,848       10,596      7,853
die height (um)        3,575       3,624       3,624
=====================  ==========  ==========  ==========

The same flow at NUM_HYP = 2 (place-h2-l) gave +0.70 ns and an overflow of
2,809 horizontal and 3,898 vertical. The rest sits in the eastern channel,
which also holds Kalman and prediction logic: a density cap on the channels
was tried (place-h2-k) and stopped. The supply current of 0.62 um straps has
not been checked against the DCCURRENTDENSITY limits, and no detailed route
was run.
