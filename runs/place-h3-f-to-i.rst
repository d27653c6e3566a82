place-h3-f to place-h3-i: ties, timing repair and the SRAM straps
==================================================================

place-h3-f gave each tie load its own tie (repair_tie_fanout) in the placement
stage, buffered the scan enable, and ran repair_timing -setup after detailed
placement. clk_core met timing at the slow corner (+0.22 ns), but the 7,800
tie cells (5,480 high, 2,320 low, 56,600 um2) put the placed utilization of
the free core at 59.2 %, outside 52 +- 3::

  FAIL utilization              59.2 % of 1.167 mm2 free core (52 +- 3)

place-h3-g merged the ties again, eight loads to a tie in name order, before
global placement, and dropped repair_timing. clk_core fell to -2.315 ns
(tns -100.95 ns) on the same kind of path as in place-h3-e, and check_setup
counted 341 unconstrained endpoints where 24 were expected: 317 SRAM inputs
on the new tie nets were no longer seen as constant. An attempt to merge the
ties after global placement instead ended in a segmentation fault inside
repair_design (``odb::dbModITerm::getParent``), in two forms of the edit.

place-h3-h moved repair_tie_fanout, one tie for each load, into the scan
stage, so that the floorplan measures the cell area with the ties in it. The
core grew from 1,868.64 to 1,906.56 um wide at the same 52 %. clk_core then
met at the slow corner before any timing repair::

  clk_core                                0.80      (after repair_design)
  [INFO RSZ-0094] Found 19 endpoints with setup violations.   (all host_data)
  clk_core                                0.79      (after repair_timing)

repair_timing found no clk_core endpoint to repair and worked only on the
host port outputs, which fail by 9 ns against the forwarded clock while
clocks are ideal, so it was taken out of the placement stage.

The global route of place-h3-h overflowed in a regular grid of gcells over
every SRAM: each crossing of a TopMetal1 strap with an SRAM supply pin carried
a stacked via with a Metal5 pad as tall as the pin, which took about half of
Metal5 over the SRAMs. place-h3-i replaced the stacks by a 1.2 um Metal5 strap
on every supply pin row, with Via4 down to the pin every 5 um and TopVia1 up
at each TopMetal1 strap. check_power_grid first found 175, then 384
unconnected SRAM pin shapes: the VDDARRAY! shapes differ from VDD! in some
rows, and the grid stops its TopMetal1 straps 26 um short of the receiver
keep-out, below the first pin rows of the SRAMs beside it. Both were fixed in
flow/4_pdn.tcl.

=====================  ==========  ==========  ==========  ==========
Run                    h3-f        h3-g        h3-h        h3-i
=====================  ==========  ==========  ==========  ==========
clk_core wns (ns)      +0.22 (1)   -2.315      +0.80       +0.80
hold wns, fast (ns)    -0.24       -0.25       -0.24       -0.25
utilization (%)        59.2        n/a         54.0        n/a
overflow, H + V        stopped     n/a         20,152      26,205
=====================  ==========  ==========  ==========  ==========

(1) after repair_timing. Hold is read with ideal clocks and is for the tree
stage. The overflow is the sum over the global router's congestion report.
The Metal5 straps removed the grid of overflow over the SRAMs, but the total
did not fall, because most of it lies in the channel of the second column of
pairs (see place-j.rst and place-lm.rst).
