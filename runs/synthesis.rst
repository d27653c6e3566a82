First synthesis at full size
============================

The full-size RTL was synthesized with flow/config.mk at both accepted sizes
(NUM_HYP = 2 and 3), with ABC's area script and the slow-corner Liberty of the
cells, pads, SRAMs and receiver. The RTL was that of commit a00b44b with the
working-tree edits of fb_format and fb_ingest present at the time. Cell
counts exclude pads, SRAMs and the receiver, and the logic count also leaves
out the buffers and tie cells that ABC adds, since the flow removes the
buffers before scan replacement.

Results
-------

========================  =============  =============
Figure                    NUM_HYP = 2    NUM_HYP = 3
========================  =============  =============
logic cells               25,161         34,811
logic cell area (um2)     399,088        530,326
flops                     4,110          5,140
buffers and ties          5,057          7,117
buffer and tie area (um2) 46,339         62,274
SRAMs                     8              12
cell area after scan      458,350        604,609
========================  =============  =============

Choice
------

The rule for this stage is to take the value nearest the planned 32,000
cells, which is NUM_HYP = 3 (34,811 logic cells, 2,811 over, against 6,839
under for NUM_HYP = 2). NUM_HYP stays at 2 all the same, because at 3 the
floorplan cannot meet two targets of the requirements that rank above the
cell count, which the requirements call an estimate: the die is to be near
square, and the free core is to be used at 52 %. The floorplan script sizes
the core from the cell area after scan at 52 % of the free core, and twelve
SRAMs in pairs at R90 and R270 can only stand two pairs wide above the
receiver, three pairs high:

=======================  ====================  ====================
Floorplan                NUM_HYP = 2           NUM_HYP = 3
=======================  ====================  ====================
core (um)                1,791.84 x 2,181.06   1,819.20 x 2,899.26
die (um)                 2,467 x 2,857         2,495 x 3,575
die aspect ratio         1.16                  1.43
free core (mm2)          0.882                 1.164
=======================  ====================  ====================

A layout three pairs wide is near square but leaves the free core at about
35 % utilization. Both sizes stay buildable (``NUM_HYP=3 make place``), and
placement of both is recorded in place-j.rst: NUM_HYP = 3 also met clk_core
at placement (+0.49 ns) on a 2,582 x 3,575 um die.

After the repeater stage of commit d3a2911 the counts are 25,338 (NUM_HYP = 2)
and 34,997 (NUM_HYP = 3) logic cells (runs.csv, syn-h2-2 and syn-h3-2).

The figures of the first table came from commit a00b44b with the working-tree
edits of fb_format and fb_ingest of that time, before the chip top passed
NUM_HYP to fb_core (commit c6d9638); the NUM_HYP = 3 count then came from a
run-time copy of fb_core with its default changed.
