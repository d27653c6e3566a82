eco-p: the ECO stage on route-p's databases
===========================================

Trials on the databases of route-p (runs/route-p.rst), each in a scratch
build folder, which decided what the final stage of commit 4c5f388 does.

Host clock tuning
-----------------

On route-p, sign-off's run passed and the project's clock latency check
failed on the DDR clock leaves of the host port: 0.055 ns apart on the
rising edge at slow against 50 ps (0.047 ns falling). The leaves of each
DDR cell sit on one leaf buffer, so the spread is one between leaf buffers.
The falling edge reaches the edge multiplexers' selects 0.84 to 0.90 ns
after the rising edge, by the leaf's size and load (0.901 ns behind the
``buf_8`` leaf of ``host_frame``, 0.839 ns behind ``buf_4`` leaves), so
that equal rising arrivals would leave the falling ones 58 ps apart. The
route-p stage tuned by the late rising arrival of each leaf buffer's
loads, moving only the three earliest and three latest leaves and their
cluster buffers; it stopped at 0.056 ns in its own figure, where no single
such move narrowed the spread.

``flow/host_tune.tcl`` takes every cluster, leaf and branch buffer of the
host tree one size up or down, scores a move by the larger of the rising
spread (flops and selects) and the falling spread (selects) of the late
arrivals at slow at the check's own pins, takes the best move, and tries
pairs of the twelve best moves where no single move narrows it.

=========================  ==============================================  ===============================
Trial                      What ran                                        Result
=========================  ==============================================  ===============================
tune on route-p's final    the tuning alone, on route-p's final database   late spreads 0.058/0.049 to
                           and nominal SPEF, slow only, no routing         0.032/0.030 ns in 7 moves (6 s)
eco-6                      the final stage of 4c5f388 at 4 threads on      tuning 0.089/0.078 to
                           route-p's routed database, then the GDS stage   0.023/0.020 ns (slow, sign-off's
                                                                           1.12 capacitance factor) in 6
                                                                           steps; own clock latency PASS:
                                                                           DDR leaves 0.025/0.022 ns at
                                                                           slow, 0.014/0.016 at fast; host
                                                                           port skew 0.807 ns (pass)
=========================  ==============================================  ===============================

eco-6 routed 2,273 nets again and changed the wiring of 623 others (route-p:
2,286 and 649); 0 antenna nets after both passes; flow figures at the end
of the stage with the final SPEF per corner: setup slack at slow
clk_core 0.38 ns, hold at fast 0.04 ns.

Nets held while the changed ones route
--------------------------------------

The own eco row stands because the detailed router also redraws nets that
the stage did not route again. A trial held the other nets as fixed
shapes: on route-p's final database, 201 nets spread over the net list lost
their wires, and every other routed signal net (36,054) took its wire's
shapes as special wiring (``dbSWire``, built in 5 s), became a special net
and lost its guides (with guides, the router stopped at DRT-0218, "Guide is
not connected to design"). Then incremental global routing and
``detailed_route -droute_end_iter 8`` at 3 threads:

- iteration 0 left 7,411 violations, and iteration 8 still 90 (65 Metal
  Spacing, 25 Short), all between a routed net and a held one, such as
  ``_01140_`` against ``clk_core_balance_245_net``: with its neighbours
  fixed, the router finds no clean path for a net it would otherwise make
  room for;
- writing the result back to the database crashed the router (signal 11 in
  ``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``),
  on the access points of the held nets' pins.

A second trial did the same in a session read from route-q's final DEF
with the LEFs (the kit notes of the sign-off command's help on closing say
that an ODB session crashes where a DEF session does not), with one global
routing of the free nets (the held nets being special) ahead of detailed
routing at 3 threads. It did not crash, but iteration 0 left 7,287
violations and iteration 8 still 7,005, and the held nets came out of the
router without their regular wiring (the DEF written after releasing them
gave each of the 36,054 held nets no routes), so the held wiring would have
to be copied back from the input as well.

So the stage keeps the plain incremental router, and the own eco row stays
open with its count: three ways of routing the ECO's nets (the incremental
router with the changed nets unrouted, held nets in the stage's own
session, held nets in a session from the DEF) either redraw neighbours or
leave markers.

The kit's antenna deck with drivers not counted
-----------------------------------------------

Sign-off's antenna check (check_antennas on the routed wires) reads the
receiver's abstract view, and the kit's own antenna deck counts a driver's
diffusion as a diode. The copy of the kit's deck that counts only real
diodes (``sg13g2_antennanp``, drivers not counted; see the kit notes of
the sign-off command's help on closing) ran on eco-6's GDS with KLayout in
13 minutes. It marked three gates, each the input of a hold buffer that the
receiver drives:

====================  ==============  ===================  ===========
Gate                  Net             Where (um)           Worst ratio
====================  ==============  ===================  ===========
``hold13733/A``       ``rx_valid``    1438.7, 703.7        242.2 (M1 to M3)
``hold13824/A``       ``rx_locked``   1459.8, 730.3        537.4 (M1 to M5)
``hold13687/A``       ``rx_data[15]`` 1438.7, 737.9        325.5 (M1 to M4)
====================  ==============  ===================  ===========

against 200 (the kit notes accept up to 220 for this stricter reading).
The receiver is a black box in the GDS, so no driver diffusion of its own
discharges its output wires, and the routing stage put diodes only at the
macros' inputs. From commit b33f6ff, the ECO stage puts a diode
beside every gate input on a receiver output net (69 on eco-6's final
database; legalized with at most 10.6 um of displacement).
