place-r1 to place-r4: SRAM columns per hypothesis
=================================================

After place-h2-l the global router still overflowed, mostly in the channel of
the eastern pairs and at its lower mouth. Counting the nets that cross the
array's lower edge (y = 1,150 um) in the placed database gave 641, of which
557 had their upper pins only in the eastern half. Vertical tracks there exist
only in the eastern channel (120 um with its halos) and the east strip, about
480 tracks after the router's margins. The largest group, 173 nets, ran from
the state store's registers in that channel to its own registers further
south: with the pairs two by two by bank, the read and write words of four
pairs met at the mouth of one channel.

place-r1 tried the placer's routability mode alone. It made the overflow
worse and cost 1 ns of setup, so it was dropped.

place-r2 puts one hypothesis in each column of pairs (bank 0 above bank 1),
lets the channel run through the gap between the banks, and widens the
channels from 60 um to 100 um. The east strip is held at 60 um at least, which
keeps the free core at 52.0%.

place-r3 fenced each hypothesis's state store registers into its channel
(odb regions, inclusive and then exclusive). The global placer diverged both
times (GPL-0305, step length NaN), so the fences were dropped.

place-r4 is place-r2's floorplan with the RTL of commit 01143fa (bank select
gate split per hypothesis), built by ``make place`` in ``build/flow``.

::

  core                        1875.36 x 2233.98 um (4189517 um2)
  free core                    991801 um2
  utilization of free core       52.0 %
  die                            2551 x 2909 um
  sram array                  1801.48 x 1400.98 um
  clk_core slow: wns -0.576 ns, tns -3.06 ns

=============================  ==========  ==========  ==========  ==========
Figure                         place-h2-l  place-r1    place-r2    place-r4
=============================  ==========  ==========  ==========  ==========
clk_core wns, slow (ns)        +0.70       -0.30       +0.64       -0.58
overflow, all gcells           6,707       9,460       7,827       8,720 (1)
overflow where capacity > 0    3,580       4,086       1,570       816 (1)
=============================  ==========  ==========  ==========  ==========

(1) From the routing stage's global route (route-a), with smaller layer
margins (0.3, 0.2, 0.1, 0.1 on Metal2 to Metal5) and 30 congestion
iterations, so not directly comparable with the placement stage's figure.

Where the capacity is zero the router has sent wires through blocked gcells,
most of them in the pad ring beside the east and west edges of the core. Those
are detours of nets that found no room in the channels, and they are the
first thing to remove before detailed routing can be clean. Not checked here:
the placement figures of place-r1 to place-r3 beyond the table.
