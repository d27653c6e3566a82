place-h2-j and place-h3-j: both sizes after the repeater stage
===============================================================

Both sizes were synthesized again from commit d3a2911, which registers the
selected SRAM word once more after the bank select, and placed with the flow
as it then stood (ties split in the scan stage, Metal5 straps on the SRAM
pins, no timing repair at placement).

=======================  ================  ================
Figure                   NUM_HYP = 2       NUM_HYP = 3
=======================  ================  ================
logic cells (synthesis)  25,338            34,997
cell area after scan     515,578 um2       680,313 um2
die                      2,554 x 2,857 um  2,582 x 3,575 um
utilization, placed      53.7 %            54.0 %
clk_core wns, slow       +0.80 ns          +0.49 ns
clk_core tns, slow       0.00 ns           0.00 ns
hold wns, fast, ideal    -0.23 ns          -0.25 ns
overflow H / V           5,926 / 5,452     10,668 / 9,848
=======================  ================  ================

clk_core meets at placement in both, and the bank-select path no longer
leads. Both placements still fail the flow's constraint check on the 24
endpoints that the functional constraints leave unconstrained (receiver
ports, host_fclk, the four chain heads fed from host_data[3:0], and the
trigger synchronizer), so the stage exits with status 1.

Congestion sits in the channel of the eastern column of pairs and in
horizontal bands on Metal5 across the SRAMs to each side of it. The array
stood flush on the receiver keep-out, so the western channels had no way
south except across the SRAMs, on Metal5, to the eastern channel and the
east strip, and the eastern channel also held Kalman and prediction logic.
