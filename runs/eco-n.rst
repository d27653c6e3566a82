eco-n: the ECO stage on route-n's routed database
================================================

Trials of the final stage with ``ECO_REPAIR=1`` (``flow/run_stage.sh
8_eco``), each in a scratch build folder on 3 to 7 threads, on the routed
database of route-n after one antenna round of diodes only (67 antenna nets
to 1, 0 router markers; runs/route-n.rst). They decided what the stage
does in route-o. The electrical counts below are the flow's own
(``report_check_types`` with test_mode and scan_en released, slow and fast
loaded), which include the host_data ports and the 21 pad pins that face
the board; sign-off leaves the pad pins to their delay tables.

What sign-off's electrical check showed on route-n (signoff-9), and why the
routing stage's repair left it:

- ``u_pad_spi_miso/c2p``, 4.22 ns of slew: spi_miso is the AND of the MISO
  register and ``shift_rst_n``, which spi_csn's clock reaches, so the timer
  takes the pad's net for a clock net and repair_design leaves it. Its
  and2_1 stands 2.3 mm from the pad.
- the p2c pins of the spi_sclk and spi_csn pads (533 and 550 fF against
  512): clock nets from the pad to the clock multiplexers.
- an SRAM mask pin behind a tie cell 0.5 mm away (0.90 ns against 0.476 at
  typical); ties more than 200 um from their pin: 980.
- register and repeater outputs up to 526 fF against 300, and SRAM address
  pins up to 0.741 ns against 0.595, on nets whose routes are longer than
  the global routes that the repair saw.
- four repeaters of the routing stage's repair with 10 to 21 loads.

The resizer in the ECO session reads no SPEF (``EST-0027 no estimated
parasitics. Using wire load models.``), so the first trial's repair_design
found 5 slew and 7 capacitance violations of the 55 and 47 that the
extracted wires give.

=====  ===============================================  ==========================================
Trial  What the stage did                               Result
=====  ===============================================  ==========================================
eco-1  extraction, repair_design, hold repair,          0 markers, antenna 1 to 0, 6.5 + 6.3 min
       incremental routing, antenna round (the          of routing; electrical 55/47/13 to
       stage of bd286c0 with diode-only rounds)         46/45/1; 84 nets routed again, 144 other
                                                        nets' wiring changed by the router
eco-2  + buffers beside the spi_sclk and spi_csn        stopped: the ties went to the SRAM's
       pads, ties beside their pins, spi_miso's gate    lower corner rather than the pin's edge
       freed of spi_csn's clock for the repair,         (1,230 moved, 8.9 min of incremental
       resizer estimates from the placement             global routing, 6,228 markers at the
                                                        third router pass)
eco-3  + the next drive strength for drivers over a     stopped for the same tie placement; 25
       limit on the extracted wires                     drivers upsized
eco-4  ties beside the macro edge that holds their      0 markers, antenna 1 to 0, 4.3 + 3.5 min
       pin; host clock leaves tuned by resizing         of routing; host clock leaves 0.089 to
       cluster and leaf buffers                         0.038 ns apart at slow (flow's figure);
                                                        electrical 55/47/13 to 40/37/1, left:
                                                        three SRAM input pins (0.52 to 0.54 ns
                                                        against 0.38 at fast) and one resizer
                                                        buffer with 13 loads; clk_core setup
                                                        +0.64 to +0.63 ns, hold +0.03 to +0.02
=====  ===============================================  ==========================================

From eco-4 the stage also gives each SRAM input that the extracted wires
leave over its slew limit a buffer of its own beside the SRAM edge, moves
ties more than 50 um from their pin, and splits signal nets that still have
more than 8 loads after the repair (commit c1b2102).

The router changes the wiring of nets that the stage did not route again
(144 in eco-1, 421 in eco-4): detailed routing moves neighbours to make
room. The record of the own eco row keeps that.
