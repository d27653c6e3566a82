Fogbank-LTP integration
=======================

Fogbank-LTP is a single flat die in IHP SG13G2, 2,551 x 2,909 um, with a ring
of 72 pads of 80 um width and a 70 x 70 um bond pad in front of each. The
sensor-link receiver ``slink_rx`` is a black box from the mixed-signal team in
the south-west corner of the core, and its 22 pads sit in the ring beside it.
The chip is packaged in a 72-lead QFN. The function, registers and word
formats are given in *Fogbank-LTP specification* and *Fogbank-LTP interface*.
This manual gives what the board, the mixed-signal team and the package house
need.

Measured figures come from the final database of run route-t (laid out at
commit a15a411) and its sign-off run signoff-18, unless the text or table names
another run. The design is not signed off. The sign-off command ends in
SIGNOFF OPEN on signoff-18, and the only open items are 'tool:' items that
the project's README lists. The hand-off views were rebuilt from route-t's
final database and read back (handoff-6), and the bond map was generated
from it. Figures that rest on the receiver's abstract views, or on a
typical-only model, are marked as estimates.

Ports and pads
--------------

Every output is timed into a board load of 8 pF. The timing column gives the
requirement from *Fogbank-LTP interface*, section Port timing.

.. list-table::
   :header-rows: 1
   :widths: 22 7 12 22 37

   * - Port
     - Dir
     - Side
     - Pad cell
     - Timing at the pad
   * - ``clk_core``
     - in
     - south
     - sg13g2_IOPadIn
     - 102.4 MHz, also the receiver clock
   * - ``host_clk``
     - in
     - north
     - sg13g2_IOPadIn
     - 50 MHz
   * - ``rst_n``
     - in
     - north
     - sg13g2_IOPadIn
     - asynchronous, active low, see Resets
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - sg13g2_IOPadIn
     - static 0 in functional use
   * - ``spi_sclk``
     - in
     - north
     - sg13g2_IOPadIn
     - up to 10 MHz, mode 0, high and low for at least 50 ns each, idles low
   * - ``spi_csn``, ``spi_mosi``
     - in
     - north
     - sg13g2_IOPadIn
     - 10 ns setup and 10 ns hold to rising ``spi_sclk``, and ``spi_csn``
       high for at least 100 ns between transfers
   * - ``spi_miso``
     - out
     - north
     - sg13g2_IOPadOut16mA
     - valid at most 25 ns after falling ``spi_sclk``, 0 while ``spi_csn``
       is high (no tristate)
   * - ``trigger``
     - in
     - north
     - sg13g2_IOPadIn
     - asynchronous, at least 20 ns high and 20 ns low
   * - ``irq``
     - out
     - north
     - sg13g2_IOPadOut16mA
     - level, changes on ``clk_core``
   * - ``host_data[15:0]``, ``host_frame``, ``host_valid``
     - out
     - east
     - sg13g2_IOPadInOut16mA
     - DDR, each pad changes within 1.5 ns of the ``host_fclk`` edge that
       launches it
   * - ``host_fclk``
     - out
     - east
     - sg13g2_IOPadInOut16mA
     - forwarded clock, 50 MHz, edge-aligned with the words
   * - ``rx_lvds_p[4:0]``, ``rx_lvds_n[4:0]``
     - in
     - south
     - sg13g2_IOPadAnalog
     - sub-LVDS, pad to receiver only
   * - ``rx_lvds_p[8:5]``, ``rx_lvds_n[8:5]``
     - in
     - west
     - sg13g2_IOPadAnalog
     - sub-LVDS, pad to receiver only

Every digital input is timed with the board driver sg13g2_IOPadOut16mA as
its driving cell, except the bidirectional ``host_data`` pads. These carry
the 8 pF board load, and the driver is given there as its transition into
8 pF and the pad pin: 3.166 ns rising and 3.005 ns falling at slow, 2.067 and
1.922 ns at typical, 1.466 and 1.371 ns at fast, from the kit's I/O Liberty
(``make board-transition`` compares the constraints with the tables). The
scan inputs on these pads have a tester budget of 16 ns plus the driver's
slowest delay into 8 pF, 3.95 ns.

In test mode ``host_data[3:0]`` turn into inputs (``scan_in[3:0]``) and
``host_data[7:4]`` carry ``scan_out[3:0]``. The project's host port check
measures the pads within 0.834 ns of ``host_fclk`` at the slow corner,
within its 0.9 ns window, and 0.577 ns at the fast corner (route-t).

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Supply
     - Pad cell
     - Pads
     - Sides
   * - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 6 pairs
     - south 1, west 3, north 2
   * - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 4 pairs
     - one on each side
   * - AVDD, AVSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 2 pairs
     - south and west, receiver segment of the ring

The pad order of each side is given in *Fogbank-LTP specification*, section
Pad ring, and the lead of each pad in *Fogbank-LTP bond map*.

Clocks
------

The functional clocks are mutually asynchronous. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Clock
     - Mode
     - Period
     - Source
   * - ``clk_core``
     - func
     - 9.765625 ns
     - south pad beside the receiver pads, also ``rx_clk``
   * - ``clk_core``
     - shift, capture
     - 40 ns
     - same pad, with the host and SPI domains switched to it
   * - ``host_clk``
     - func
     - 20 ns
     - pad at the east end of the north side
   * - ``spi_sclk``
     - func
     - 100 ns at least
     - north pad, stops between transfers
   * - ``host_fclk``
     - func
     - 20 ns
     - generated from ``host_clk`` on its own east pad

The clock tree meets its limits on route-t at the slow corner, and the
project's clock latency check passes. The latest flop sees ``clk_core``
3.260 ns after the pad against 3.5 ns, and the skew is 0.460 ns against
0.8 ns.

Resets
------

``rst_n`` is asserted asynchronously, and each clock domain leaves reset
through a two-flop synchronizer on its own clock. The SPI shift logic is
released by the next fall of ``spi_csn`` instead.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Scope
   * - ``rst_n`` pad
     - 100 ns low
     - everything but the SRAM contents, which the sweep of 1,024 cycles
       after the release overwrites
   * - CTRL.core_reset
     - 1.6 us, set and cleared by two SPI writes
     - ``clk_core`` datapath, both FIFO sides, and the receiver through
       ``rx_rst_n``
   * - CTRL.host_reset
     - 1.6 us, as above
     - host domain and, through the FIFO, the FIFO write side
   * - RX_CTRL.rx_reset
     - as above
     - the receiver alone, through ``rx_rst_n``

The 100 ns cover the slowest release that ``rst_n`` starts, which is the host
synchronizer and then the FIFO write side (about 60 ns). Shorter pulses are
outside the specification and are not verified. The soft resets reach the host
side on ``host_clk`` edges, so the host port's pads change only with
``host_fclk`` through them, and the host side takes a soft reset given while
``host_clk`` is stopped when the clock starts again.

Test
----

Test mode is entered with ``test_mode`` at 1. All asynchronous resets then
come directly from ``rst_n``, the host and SPI domains run on ``clk_core``, and
the four scan chains shift at 25 MHz while ``scan_en`` is 1. The tester
strobes each output 30 ns after its launching edge, so ``spi_miso``, which
changes on falling edges, is strobed 10 ns before a falling edge of
``clk_core`` and the other outputs 10 ns before a rising one. The chain lengths
below come from the scan shift check on the final database of route-t,
since the specification gives only the balance of 5%.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 16 28

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Note
   * - 0
     - ``host_data[0]``
     - ``host_data[4]``
     - 1,088
     -
   * - 1
     - ``host_data[1]``
     - ``host_data[5]``
     - 1,089
     -
   * - 2
     - ``host_data[2]``
     - ``host_data[6]``
     - 1,089
     -
   * - 3
     - ``host_data[3]``
     - ``host_data[7]``
     - 1,089
     - 16 falling-edge flops

The 4,355 flops are all chained. The scan shift check passes on the final
netlist of route-t. Setup of ``spi_miso`` in shift and capture is met
(signoff-18).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Rail
     - Voltage
     - Use
   * - VDD, VSS
     - 1.2 V (1.08 to 1.32 V)
     - core logic, SRAMs, the receiver's digital side
   * - IOVDD, IOVSS
     - 3.3 V (3.0 to 3.6 V)
     - pad ring, one ring for the whole die
   * - AVDD, AVSS
     - 1.2 V assumed, see Receiver
     - receiver and its 18 analog pads only

The voltage ranges are those of the kit libraries at the slow and fast
corners used for sign-off. The pad ring is split on the south and west sides,
so that the receiver's pads and the south-west corner form a segment of their
own, and AVDD and AVSS reach only the receiver. The core grid is a ring of
5 um on TopMetal1 and TopMetal2 around the core, stripes of 2.2 um at 75.6 um
pitch on both top metals, and Metal1 rails along the rows.

The figures below belong to the runs that are named and must be replaced by
those of the run that is handed off.

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Figure
     - Limit
     - Value
     - Run
   * - static IR drop, VDD
     - 3% of the rail
     - 0.972 % (VSS 0.889 %)
     - signoff-18
   * - DC electromigration, worst grid segment or supply pad
     - 1.0 of the limit of the technology LEF
     - 0.351 of the limit, with every row of the current map matched
     - route-t
   * - power
     -
     - 77.5 mW, estimate
     - signoff-18

The receiver's views carry no power data, so the power and the IR drop leave
out its current. The IR drop and electromigration checks include the AVDD
and AVSS rails, but without that current they find next to no drop or
current on them.

Receiver
--------

``slink_rx`` is 1,040 x 720 um at R0, 30 um inside the core's south and west
edges, with a keep-out of 30 um on every side. Its 84 interface pins face the
core on its east edge on Metal3, its VDD and VSS pins are on TopMetal2 on its
east edge, and its analog pins face the pads on its south and west edges. The
pin list is in *Fogbank-LTP interface*, section Receiver pins.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Figure
     - Requirement
     - route-t, estimate
   * - ``rx_clk`` latency from the ``clk_core`` pad, slow
     - about 1.2 ns, at most 1.7 ns
     - 0.858 ns, late 0.948 ns
   * - outputs after ``rx_clk``
     - 1.8 to 3.9 ns
     - view's fixed values
   * - setup and hold margin of the core's captures, slow
     -
     - 5.142 ns and 0.174 ns
   * - setup and hold margin at the receiver's inputs, slow
     - 3.4 ns setup, 0.2 ns hold
     - 3.000 ns and 1.975 ns after them
   * - setup and hold margin of the core's captures, fast
     -
     - 5.252 ns and 0.994 ns
   * - setup and hold margin at the receiver's inputs, fast
     - 3.4 ns setup, 0.2 ns hold
     - 4.806 ns and 0.682 ns after them

The margins come from the project's receiver boundary check on route-t. They
rest on the receiver's Liberty views, which are abstract, so they are
estimates. The keep-out and the AVDD and AVSS checks pass on route-t.

Assumptions for the mixed-signal team
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver's views (LEF, Liberty at three corners, behavioural model) hold
the figures below as assumptions. Each needs the mixed-signal team's
confirmation or a corrected view.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Item
     - Assumed in the views
     - To confirm
   * - AVDD voltage
     - AVDD equals VDD at every corner (1.08, 1.20 and 1.32 V). Its pads are
       core-voltage supply pad cells (sg13g2_IOPadVdd).
     - AVDD voltage and range, and whether the core supply pad cell is
       suitable for it
   * - Antenna areas
     - 0.3146 um2 of gate on Metal3 for each of the 16 digital inputs,
       1.4136 um2 of diffusion on Metal3 for each of the 68 outputs, none
       for the 18 analog inputs
     - the real gate and diffusion areas, and the protection of the analog
       inputs
   * - Output transition
     - one table for every output and corner: rise 0.03 to 0.49 ns and fall
       0.025 to 0.40 ns over 0.001 to 0.3 pF, with max_capacitance 0.3 pF
     - the drive of the outputs at each corner
   * - Output delay and clock tree
     - 3.9 ns latest and 1.8 ns earliest after ``rx_clk``, independent of
       load and corner, from a fixed internal clock tree of 1.8 ns
     - both figures at every corner
   * - Input timing
     - 3.4 ns setup and 0.2 ns hold at every corner, 0.005 pF on every input
     - both figures and the pin capacitances
   * - ``rx_rst_n``
     - timed as a synchronous input (setup and hold) in the Liberty views,
       while the behavioural model clears the outputs asynchronously
     - whether the reset is synchronous or asynchronous, since an asynchronous
       reset needs recovery and removal arcs
   * - Empty slot
     - a candidate with strength 0 is an empty slot, and a column with
       ``rx_error`` set carries no valid candidate. The behavioural model
       does not produce this code itself, the testbench does.
     - the slot code and the content of the other bits of an empty slot
   * - Outputs in reset
     - all outputs, ``rx_locked`` included, are 0 while ``rx_rst_n`` is low
     - the reset values
   * - Configuration
     - ``rx_enable``, ``rx_train`` and ``rx_cfg[11:0]`` are only sampled by
       the behavioural model and have no modelled effect
     - their function, and any timing after a change
   * - Supply pins and current
     - AVDD on TopMetal1 (south edge) and TopMetal2 (west edge), AVSS on
       TopMetal1 (south edge), four VDD and four VSS pins of 8 um on
       TopMetal2 (east edge), and no power data
     - pin positions and widths, and the current on each supply
   * - Obstructions
     - Metal1 to TopMetal2 blocked over the whole block except the pin
       openings
     - which layers may cross the block

Bond map
--------

The lead of every pad is given in *Fogbank-LTP bond map*, which the bond map
script generates from the routed database. Its package model (10 x 10 mm
body, 0.5 mm lead pitch, lead fingers extended to bond points 1.5 mm outside
the die edge at 0.25 mm pitch, 3.6 x 3.6 mm die-attach pad) and its bonding
rules (3.5 mm longest wire, 45 degrees from the pad row's normal, 0.2 mm
least pitch at the lead) are assumptions for the package house to confirm.

The east side holds 21 pads for 18 leads and the north and west sides fewer
than 18, so four wires bond around a corner. On route-t these four break the
angle rule by 18.0 to 24.4 degrees (AVSS to lead 18, ``host_data[0]`` to lead
36, IOVSS and IOVDD to leads 55 and 56). Every wire is within 2.201 mm. No
position of these pads on their rows meets the rule (the least angle each
could reach is 63.0 to 69.4 degrees), so the package house must accept these
wires or propose a lead frame that serves the corners.

The bond map is written with::

  openroad -python -exit -no_splash scripts/bond_map.py --db <database> --run <run>

It ends with a non-zero status when any wire breaks a rule.

Fill and density
----------------

The GDS stage (``flow/stream_fill.py``) fills Activ, GatPoly and every metal
inside the seal ring, outside the receiver and its keep-out. No fill goes
over a cell on a layer that its LEF obstructs (Metal1 to Metal4 over the
SRAMs, every metal over the pad cells), except Metal2 over the spacer and
corner cells of the pad ring, which draw no Metal2. Metal fill keeps 0.45 um
from every drawn shape of its layer, signal wires included (the kit's
least space is 0.42 um), and 0.45 um from other fill. Fill lies in the GDS
alone, so the extracted parasitics and the timing do not include it.

The die's densities on route-t, from the kit's density run in the GDS
stage:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Layer
     - Die density
     - Kit limits
   * - Activ
     - 35.73%
     - 35% to 55%
   * - GatPoly
     - 16.76%
     - at least 15%
   * - Metal1
     - 37.24%
     - 35% to 60%
   * - Metal2
     - 38.27%
     - 35% to 60%
   * - Metal3, Metal4, Metal5
     - 48.29%, 49.67%, 50.31%
     - 35% to 60%
   * - TopMetal1, TopMetal2
     - 46.07%, 40.81%
     - 25% to 70%

Metal2 holds 3.3 points above its limit because of the 0.594 mm2 of ring
cells that it fills (33.12% without them on route-q). No signal wire runs
over the ring's cells, which obstruct every routing layer, so that fill lies
beside supply shapes only. The core's fill is the same as before, so the
estimate of what the ring fill adds to the worst setup paths is 0 fF.

Density over the receiver
~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver's layout is not in this GDS, so every 800 um density window
that overlaps its outline fails in the die's density check until the
receiver's own layout is merged. The table gives, for each such window and
layer, the least density that the receiver's layout must hold inside its
outline for the window to pass, computed from the rest of the window by
``make receiver-density``.

.. include:: receiver_density.rst

Hand-off views
--------------

``make handoff`` writes the views of the final database into
``build/handoff``. It needs the streamed GDS, which ``make gds`` writes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``fogbank.gds``
     - layout with seal ring and fill
   * - ``fogbank.lef``
     - abstract of the die, with occupied layers bloated
   * - ``fogbank_slow.lib``, ``fogbank_typ.lib``, ``fogbank_fast.lib``
     - timing models at the slow, typical and fast corners, each written in a
       session with that corner alone and that corner's SPEF
   * - ``fogbank.v``
     - netlist of the final database
   * - ``fogbank_slow.spef``, ``fogbank_typ.spef``, ``fogbank_fast.spef``
     - parasitics of the final database; the kit's extraction rules hold one
       model, whose capacitance the slow and fast files scale by 1.12 and
       0.88 as the sign-off timing does, and the typical file is nominal
   * - ``fogbank_func.sdc``, ``fogbank_shift.sdc``, ``fogbank_capture.sdc``
     - constraints of each mode as read on the final database

Every Liberty model takes its wire parasitics from the extraction of the
final database at its corner, and its receiver arcs from the receiver's abstract views, so
the typical and fast models and every receiver path are estimates. The views
list the supply pins as ordinary pins, not as ``pg_pin``. The SDC views
carry the host data pads' board transition of the slow corner, since they
are written in a session with that corner alone. Each view of route-t's
final database was read back once by the tool that uses it (handoff-6): the GDS by KLayout, the LEF and the Liberty models by OpenROAD,
the netlist by Yosys, and the netlist with each mode's SDC and the SPEF by
OpenSTA. OpenROAD warns (STA-1212) at the two timing groups of the
``host_fclk`` pin in each Liberty model. They are related to ``host_fclk``
itself, the generated clock that the constraints define on that port, so
the models carry no arc from ``host_clk`` to ``host_fclk``, and the
forwarded clock's delay must be taken from the netlist and SPEF.
