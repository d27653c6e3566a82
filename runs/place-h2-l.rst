place-h2-l: the placed trial netlist
====================================

The chip as released in this stage: NUM_HYP = 2, the RTL of commit d3a2911
(bank-select repeater stage), and the flow scripts of the commit that adds
this record. ``NUM_HYP=2 make place check-floorplan FLOW_BUILD=build/flow_h2
FLOW_THREADS=8`` ran synthesis to placement in about four minutes.

The constraint check of the placement stage now passes. check_setup still
lists 24 endpoints without a clocked check, and the stage accepts exactly
three kinds, each by its start points: the analog receiver ports, the
forwarded clock's port, and the four scan chain heads and the trigger
synchronizer, which are reached only from trigger, host_data[3:0] (bounded by
set_max_delay in the SDC) and, through the readback of those four pads, from
their own DDR output flops. Any other unconstrained endpoint stops the stage.

::

  core                        1872.48 x 2233.98 um (4183083 um2)
  free core                    991767 um2
  utilization of free core       52.0 %
  die                            2548 x 2909 um
  clk_core slow: wns 0.699 ns, tns 0.00 ns
  placement checks passed
  PASS utilization              54.0 % of 0.991 mm2 free core (52 +- 3)
  all checks passed

=================================  =============  =============
Figure                             place-h2-j     place-h2-l
=================================  =============  =============
clk_core wns, slow (ns)            +0.80          +0.70
hold wns, fast, ideal clocks (ns)  -0.23          -0.25
utilization, placed (%)            53.7           54.0
overflow H / V (global route)      5,926 / 5,452  2,809 / 3,898
stage exit status                  1 (24 endpoints)  0
=================================  =============  =============

The overflow comes from the global router's congestion report after
placement, summed by direction. It is not zero, so detailed routing must not
start from this placement: the channel of the eastern column of pairs carries
the Kalman and prediction logic as well as the wires of the western channels,
which can only leave across the SRAMs on Metal5 (place-j.rst). That is the
first work of the routing stage. Hold is read with ideal clocks and belongs to
the clock tree stage.

Not checked here: timing at the fast corner beyond hold, the host port (which
needs the clock tree), and every layout check after placement.
