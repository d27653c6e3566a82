First synthesis at full size
============================

The full-size RTL was synthesized with flow/config.mk at both accepted sizes
(NUM_HYP = 2 and 3), with ABC's area script and the slow-corner Liberty of the
cells, pads, SRAMs and receiver. Cell counts exclude pads, SRAMs and the
receiver, and the logic count also leaves out the buffers and tie cells that
ABC adds, since the flow removes those buffers before scan replacement.

Results
-------

The first pair of runs used commit a00b44b with the working-tree edits of
fb_format and fb_ingest of that time, before the chip top passed NUM_HYP to
fb_core (commit c6d9638), so its NUM_HYP = 3 count came from a run-time copy
of fb_core with its default changed. The second pair used commit d3a2911,
which registers the selected SRAM word once more after the bank select.

=========================  ===========  ===========  ===========  ===========
Figure                     a00b44b, 2   a00b44b, 3   d3a2911, 2   d3a2911, 3
=========================  ===========  ===========  ===========  ===========
logic cells                25,161       34,811       25,338       34,997
logic cell area (um2)      399,088      530,326      410,283      543,032
flops                      4,110        5,140        4,321        5,415
buffers and ties           5,057        7,117        4,938        7,079
buffer and tie area (um2)  46,339       62,274       44,177       61,846
SRAMs                      8            12           8            12
=========================  ===========  ===========  ===========  ===========

Choice
------

The rule for this stage is to take the value nearest the planned 32,000
cells, which is NUM_HYP = 3 (34,997 logic cells at d3a2911, 2,997 over,
against 6,662 under for NUM_HYP = 2). NUM_HYP stays at 2 all the same,
because at 3 the floorplan cannot meet two targets of the requirements that
rank above the cell count, which the requirements call an estimate: the die
is to be near square, and the free core is to be used at 52 %. The floorplan
script sizes the core from the cell area after scan replacement and tie
splitting at 52 % of the free core, and twelve SRAMs in pairs at R90 and R270
can only stand two pairs wide above the receiver, three pairs high. A layout
three pairs wide is near square but leaves the free core at about 35 %
utilization.

Both sizes stay buildable (``NUM_HYP=3 make place``). With the flow of
place-h3-m and place-h2-l, from commit d3a2911:

=========================  ====================  ====================
Figure                     NUM_HYP = 2           NUM_HYP = 3
=========================  ====================  ====================
cell area after scan       515,578 um2           680,313 um2
core (um)                  1,872.48 x 2,233.98   1,916.16 x 2,948.40
die (um)                   2,548 x 2,909         2,592 x 3,624
die aspect ratio           1.14                  1.40
free core                  0.992 mm2             1.309 mm2
utilization after placing  54.0 %                54.1 %
clk_core wns, slow         +0.70 ns              +0.61 ns
global route overflow      6,707                 13,408
=========================  ====================  ====================

NUM_HYP = 3 also doubles the routing overflow at placement, all of it in and
beside the channel of the eastern column of pairs.
