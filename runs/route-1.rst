route-a to route-c: the first routed databases
==============================================

route-b's clock tree had left 89 of the 93 clock gates without a clock
(``runs/cts-trunk.rst``), so its timing and clock figures below leave out
most registers and are kept only as a record. route-c is the database that
the first whole sign-off run read (``runs/signoff-1.rst``).

The first pass through the routing stage, on the clock tree database of
cts-b (``build/flow``, RTL of commit 01143fa). It was meant to show every
class of violation, not to be clean.

route-a ran global routing with 30 congestion iterations and antenna repair
before detailed routing. After inserting 288 diodes, antenna repair spent
more than ten minutes on one thread rerouting them through the congested
channels and was stopped. Global routing had left 816 overflows where tracks
exist and 7,904 in gcells of zero capacity, most of them in the pad ring
beside the east and west edges of the core.

route-b (``flow/7_route.tcl`` as committed, 10 congestion iterations, no
antenna repair before detailed routing, ``ROUTE_ITERATIONS=8``) routed in
about 28 minutes at 12 threads. The detailed router was run from the saved
global route (``7_groute.odb``) in a second session, because the first one
stopped on DRT-0509 (``-bottom_routing_layer`` is no longer an option). The
final stage then ran with ``ECO_REPAIR=0``, so no ECO repair is in this
database::

  [INFO DRT-0199]   Number of violations = 40050.   (initial route)
  [INFO DRT-0199]   Number of violations = 20994.   (1st optimization)
  [INFO DRT-0199]   Number of violations = 4825.    (8th optimization)
  [INFO ANT-0002] Found 254 net violations.
  [INFO ANT-0001] Found 302 pin violations.

=========================================  ===============================
Router marker                              Count
=========================================  ===============================
Short, Metal3 / Metal4 / Metal5 / Metal2   2,800 / 1,030 / 864 / 48
Metal spacing                              78
Cut short, Via2                            5
=========================================  ===============================

About 3,900 of the 4,825 markers lie in the pad ring (x below 400 um and
above 2,200 um, and the north edge), where the global router's detours went
over the I/O cells. The cause is the same shortage of vertical tracks at the
array's lower edge as in place-r2, and the fix belongs in the floorplan and
global routing, not in more detailed routing iterations.

Timing on the routed database, OpenRCX with the platform's rules, read for
both corners (5% OCV)::

  slow setup: clk_core -1.66 ns, asynchronous -5.30 ns, host_fclk -8.12 ns
  fast hold:  clk_core -1.00 ns, asynchronous -0.63 ns, host_fclk -5.70 ns

The project's own checks on this database (``build/checks``):

======================  ======  ===================================================
Check                   Result  Figures
======================  ======  ===================================================
receiver boundary       pass    slow: outputs setup 5.219 ns, hold 0.429 ns; inputs
                                setup 2.283 ns, hold 1.928 ns. fast: outputs hold
                                0.826 ns, inputs hold 0.858 ns. rx_clk 0.725 ns (slow)
clock latency, skew     fail    slow: sinks 2.146 to 6.005 ns (late 6.306 ns), skew
                                3.859 ns; host DDR leaves 0.733 ns apart
host port skew          fail    slow: 3.660 ns at host_data[11]; fast: 2.013 ns
utilization             fail    61.7% of 0.998 mm2 free core (target 52 +- 3%)
four-state reset        pass    68 control outputs known after reset (RTL)
scan shift, final net   fail    chains 1 to 3 shift out unknown values; the chain
                                trace reports an unconnected clock source for FIFO
                                entry flops whose CLK is connected, so the trace or
                                the netlist is wrong; not yet diagnosed
======================  ======  ===================================================

Utilization rose from 52.0% at the floorplan to 61.7% through the clock tree
(buffers of the trunk, the tree and 467 hold buffers) and repair. Not run on
this database yet: the keep-out, AVDD/AVSS and electromigration checks, which
need the GDS and sign-off's IR analysis, and the whole sign-off run.

route-c
-------

route-c routed the database of cts-g (gates kept on the tree, 2,871 hold
buffers) with the same settings as route-b. The extra cells made global
routing worse (overflow 11,244, 3,344 of it where tracks exist), and detailed
routing ended at 9,132 markers after 8 iterations, with 241 antenna nets.
Timing on the extracted database::

  slow setup: clk_core -7.45 ns, asynchronous -5.40 ns, host_fclk -8.63 ns
  fast hold:  clk_core -1.80 ns, host_fclk -5.65 ns

=====================  ======  ==============================================
Check                  Result  Figures (route-c)
=====================  ======  ==============================================
receiver boundary      pass    slow: outputs setup 2.813 ns, hold 0.334 ns;
                               inputs setup 0.687 ns, hold 3.389 ns
clock latency, skew    fail    slow: sinks 3.245 to 6.206 ns (late 6.517 ns),
                               skew 3.718 ns, rx_clk 0.723 ns
host port skew         fail    slow: 4.257 ns at host_data[15]
utilization            fail    67.0% of 0.998 mm2 free core
scan shift, final net  pass    four chains of 1,075 to 1,076 flops, 1,075
                               shift cycles each, pattern intact
four-state reset       pass    no control output unknown after reset
receiver keep-out      pass    nothing of ours over the receiver or in its
                               keep-out but the straight pin connections
AVDD and AVSS          fail    joined to VDD and VSS by router wires across
                               the receiver's ring segment
electromigration       fail    not run: sign-off wrote no IR current files
ECO repair             fail    the stage's repair stops (EST-0104, RSZ-0074),
                               so the final database is the routed one
=====================  ======  ==============================================

The scan shift failure of route-b came from the unclocked gates, and is gone.
