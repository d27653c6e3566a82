handoff-3: hand-off views of route-q read back
==============================================

``make -o build/flow/results/final.gds handoff FLOW_THREADS=4`` ran on
route-q's final database (commit b33f6ff; runs/route-q.rst), beside its
sign-off run, and wrote these views into ``build/handoff``:

===========================================  ==========  ===================================
View                                         Size        Read back by
===========================================  ==========  ===================================
``fogbank.gds``                              155 MB      KLayout: one top cell ``fogbank``, 2,551 x 2,909 um
``fogbank.lef``                              10 kB       OpenROAD: BLOCK 2,551 x 2,909 um, 54 pins, 6 of them supply
``fogbank_slow.lib``, ``_typ``, ``_fast``    20 kB each  OpenROAD: cell ``fogbank``, 54 pins, the LEF's pins
``fogbank.v``                                7 MB        Yosys: ``hierarchy -check``, 90,577 cells with fill
``fogbank_slow.spef``, ``_typ``, ``_fast``   44 MB each  OpenSTA with the netlist and each mode's SDC
``fogbank_func.sdc``, ``_shift``, ``_capture``           OpenSTA, each with the slow SPEF
===========================================  ==========  ===================================

New since handoff-2: the slow and fast SPEF files are each corner's own
extraction, with the kit's rules' capacitance scaled by sign-off's factors
(1.12 and 0.88), and the typical file is the nominal extraction; each
Liberty view reads its own corner's SPEF, in a session with that corner
alone.

The read-back printed ``handoff read-back: PASS``. Its timing step is a
read-back with the slow libraries and the slow SPEF, not a sign-off figure:
worst setup slack +0.095 ns in func (sign-off's signoff-13 reads its own
figure in runs/route-q.rst) and +13.642 ns in shift and capture, worst hold
slack +0.106 ns in each mode at slow. The Liberty views list the six supply
pins of the LEF as ordinary pins, not as ``pg_pin`` (a note of the
read-back), and OpenROAD warns (STA-1212) at two timing groups from an output
port in each Liberty view. Both sit on the ``host_fclk`` pin and are related
to ``host_fclk`` itself, the generated clock that the constraints define on
that port (rising_edge and falling_edge groups written by
``write_timing_model``), so the views hold no arc from ``host_clk`` to the
forwarded clock. Yosys reads
the pad ring's kit cells (bond pads, corners, fillers) as black boxes, as
the read-back reads no kit Verilog for them.
