Placement stage checks on bad inputs
====================================

flow/5_place.tcl collects its failures in a list and exits with status 1 after
writing the placed database and its reports, so that a failing run still
leaves everything to look at. It fails on:

* a constraint that matches nothing: every message of read_sdc that says
  ``not found`` or ``no valid objects`` (the messages are captured in
  flow/load.tcl),
* an unconstrained endpoint, an unclocked register, a combinational loop or a
  generated clock problem, from ``check_setup -verbose``; the receiver's
  analog ports, host_fclk and the endpoints reached only from the bounded
  asynchronous inputs are accepted,
* an illegal placement (check_placement) or a cell that cannot be legalized,
* a macro outside the core, off the 5 nm grid, not fixed, or overlapping
  another,
* a supply pin of any instance left without a net after global_connect.

The constraint items were run on the placed database of place-h3-l with the
project's constraints and with two altered copies of them. The macro and
supply items were run, with the same code, on a copy of that database with one
SRAM moved 100 um west onto its neighbour and the VDD pin of
``u_core.u_scan_out_0`` disconnected (global_connect was left out for this
run, since it would join the pin again).

==========================================  ======  ==================================================================
Input                                       Status  Lines
==========================================  ======  ==================================================================
constraints/func.sdc                        0       constraint checks passed
func.sdc plus a false path from a port      1       FAIL sdc: [WARNING STA-0366] port 'no_such_input' not found.
that does not exist                                 FAIL sdc: [WARNING STA-0471] no valid objects specified for -from.
func.sdc without the SPI input delays       1       FAIL check_setup: unconstrained endpoint
                                                    u_core.u_spi.shift_in[0]$_DFF_PN0_/D (from spi_mosi)
SRAM moved onto its neighbour, one VDD      1       FAIL macros ...g_bank\[0\].u_sram_low.u_sram and
pin disconnected                                    ...g_bank\[0\].u_sram_high.u_sram overlap
                                                    FAIL 1 supply pins unconnected
==========================================  ======  ==================================================================

The checks were run by extracting the sections of flow/5_place.tcl into a
scratch script, not by a full placement run, which takes about ten minutes.
The check_placement and legalization items were seen failing in the real runs
place-h3-a to place-h3-c.
