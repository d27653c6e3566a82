Fogbank-LTP interface
=====================

Fogbank-LTP connects to the sensor through the sub-LVDS pads of its receiver,
to the host through a 16-bit DDR point port with a forwarded clock, and to a
controller through an SPI slave that reaches 8-bit registers. The function
behind these ports, the resets and the floorplan are specified in
*Fogbank-LTP specification*.

Chip ports
----------

Pad instances are named ``u_pad_<port>``, with the bit index appended for bus
bits (``u_pad_host_data_3``), and ``u_pad_<supply>_<n>`` for supplies. The
order of the pads on each side is given in *Fogbank-LTP specification*,
section Pad ring.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 24 36

   * - Port
     - Dir
     - Side
     - Pad cell
     - Function
   * - ``clk_core``
     - in
     - south
     - sg13g2_IOPadIn
     - core clock, also the receiver clock
   * - ``host_clk``
     - in
     - north
     - sg13g2_IOPadIn
     - host clock
   * - ``rst_n``
     - in
     - north
     - sg13g2_IOPadIn
     - chip reset, active low
   * - ``test_mode``
     - in
     - north
     - sg13g2_IOPadIn
     - test mode, 0 in functional use
   * - ``scan_en``
     - in
     - north
     - sg13g2_IOPadIn
     - scan shift enable, 0 in functional use
   * - ``spi_sclk``
     - in
     - north
     - sg13g2_IOPadIn
     - SPI clock, mode 0
   * - ``spi_csn``
     - in
     - north
     - sg13g2_IOPadIn
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - sg13g2_IOPadIn
     - SPI data in
   * - ``spi_miso``
     - out
     - north
     - sg13g2_IOPadOut16mA
     - SPI data out, 0 while ``spi_csn`` is high (no tristate)
   * - ``trigger``
     - in
     - north
     - sg13g2_IOPadIn
     - camera trigger, marks the next accepted profile
   * - ``irq``
     - out
     - north
     - sg13g2_IOPadOut16mA
     - interrupt, active high level
   * - ``host_data[15:0]``
     - out
     - east
     - sg13g2_IOPadInOut16mA
     - host words, DDR. In test mode ``host_data[3:0]`` are ``scan_in[3:0]``
       (pad output disabled) and ``host_data[7:4]`` are ``scan_out[3:0]``
   * - ``host_frame``
     - out
     - east
     - sg13g2_IOPadInOut16mA
     - first point of a profile, DDR
   * - ``host_valid``
     - out
     - east
     - sg13g2_IOPadInOut16mA
     - slot carries a word, DDR
   * - ``host_fclk``
     - out
     - east
     - sg13g2_IOPadInOut16mA
     - forwarded clock, edge-aligned with the host words
   * - ``rx_lvds_p[8:0]``, ``rx_lvds_n[8:0]``
     - in
     - south, west
     - sg13g2_IOPadAnalog
     - sub-LVDS inputs, pad to receiver only

All 19 host pads use the same bidirectional pad cell so that data and forwarded
clock see the same pad delay. Their output is enabled in functional use, and
``host_data[3:0]`` switch to input while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Supply
     - Pad cell
     - Pads
   * - VDD, VSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - six pairs (south 1, west 3, north 2)
   * - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - four pairs (one on each side)
   * - AVDD, AVSS
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - two each (south and west), core-side supply pins joined to the AVDD and
       AVSS nets, which reach only the receiver

Port timing
~~~~~~~~~~~

Every output is timed into a board load of 8 pF, which is above the
max_capacitance of the kit's pads, so the pad pins are listed as board loads.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port
     - Timing
   * - ``clk_core``
     - 102.4 MHz (9.765625 ns)
   * - ``host_clk``
     - 50 MHz (20 ns)
   * - ``host_data``, ``host_frame``, ``host_valid``
     - each pad changes within 1.5 ns of the ``host_fclk`` edge that launches
       it, on both edges, so a word is stable from 1.5 ns after one
       ``host_fclk`` edge to 1.5 ns before the next
   * - ``spi_sclk``
     - up to 10 MHz, high and low for at least 50 ns each, idles low
   * - ``spi_mosi``, ``spi_csn``
     - 10 ns setup and 10 ns hold to the rising edge of ``spi_sclk``
   * - ``spi_miso``
     - valid at most 25 ns after the falling edge of ``spi_sclk``
   * - ``spi_csn`` high time
     - at least 100 ns between transfers
   * - ``rst_n``
     - asynchronous, low for at least 100 ns
   * - ``trigger``
     - asynchronous, high for at least 20 ns and low for at least 20 ns
   * - ``irq``
     - changes on ``clk_core``, asynchronous to the host
   * - ``test_mode``, ``scan_en``
     - static in functional use
   * - scan
     - shift at 25 MHz on ``clk_core`` with ``test_mode`` at 1

The ``trigger`` figure gives the two-flop synchronizer two core cycles at each
level, so no edge is lost.

Receiver pins
-------------

``slink_rx`` has 84 interface pins on its east edge. Its timing is given in
*Fogbank-LTP specification*, section Receiver.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Pin
     - Dir
     - Connection
   * - ``rx_clk``
     - in
     - ``clk_core``
   * - ``rx_rst_n``
     - in
     - low while the datapath is in reset or RX_CTRL.rx_reset is 1
   * - ``rx_enable``
     - in
     - RX_CTRL.rx_enable
   * - ``rx_train``
     - in
     - RX_CTRL.rx_train
   * - ``rx_cfg[11:0]``
     - in
     - RX_CFG_HI[3:0] and RX_CFG_LO[7:0]
   * - ``rx_data[63:0]``
     - out
     - four candidates, candidate k in bits ``[16k+15:16k]`` as
       ``{strength[2:0], position[12:0]}``, strength 0 for an empty slot
   * - ``rx_valid``
     - out
     - column present
   * - ``rx_sop``
     - out
     - first column of a profile
   * - ``rx_locked``
     - out
     - link locked, also readable in RX_STATUS
   * - ``rx_error``
     - out
     - column received with an error, none of its candidates is valid
   * - ``rx_lvds_p[8:0]``, ``rx_lvds_n[8:0]``
     - in
     - analog, from their pads only
   * - AVDD, AVSS
     - supply
     - analog supply, from their pads only
   * - VDD, VSS
     - supply
     - core supply, on the east edge

Registers
---------

The registers are 8 bits wide at 7-bit addresses. Unmapped addresses read 0
and ignore writes. Bits not listed read 0 and ignore writes, and writes to
read-only registers are ignored. Configuration registers are cleared only by
``rst_n``. Counters, their shadows and STATUS are cleared by the datapath reset
(``rst_n`` or CTRL.core_reset).

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 9 57

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0xFB
     - chip identifier
   * - 0x01
     - VERSION
     - RO
     - 0x01
     - design version
   * - 0x02
     - CTRL
     - RW
     - 0x00
     - [0] enable, [1] core_reset, [2] host_reset
   * - 0x03
     - STATUS
     - RW1C
     - 0x00
     - sticky status bits, see below
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0x00
     - one enable per STATUS bit
   * - 0x05
     - MEAS_NOISE
     - RW
     - 0x10
     - ``r``, Q4.4 (1.0)
   * - 0x06
     - PROC_NOISE_POS
     - RW
     - 0x04
     - ``q0``, Q4.4 (0.25)
   * - 0x07
     - PROC_NOISE_VEL
     - RW
     - 0x01
     - ``q1``, Q2.6 (1/64)
   * - 0x08
     - GATE
     - RW
     - 0x90
     - ``gamma``, Q4.4 (9.0)
   * - 0x09
     - CONT_LIMIT
     - RW
     - 0x20
     - continuity limit in subpixels
   * - 0x0A
     - P00_INIT
     - RW
     - 0x40
     - initial ``P00``, Q4.4 (4.0)
   * - 0x0B
     - P11_INIT
     - RW
     - 0x40
     - initial ``P11``, Q2.6 (1.0)
   * - 0x0C
     - MISS_LIMIT
     - RW
     - 0x04
     - [2:0] miss limit
   * - 0x0D
     - RX_CFG_LO
     - RW
     - 0x00
     - ``rx_cfg[7:0]``
   * - 0x0E
     - RX_CFG_HI
     - RW
     - 0x00
     - [3:0] ``rx_cfg[11:8]``
   * - 0x0F
     - RX_CTRL
     - RW
     - 0x00
     - [0] rx_enable, [1] rx_train, [2] rx_reset (``rx_rst_n`` low while 1)
   * - 0x10
     - RX_STATUS
     - RO
     - live
     - [0] rx_locked, [1] sweep busy, 1 from the datapath reset until the sweep ends
   * - 0x11
     - PROFILES_LO
     - RO
     - 0x00
     - accepted profiles [7:0], a read latches [15:8] into the shadow
   * - 0x12
     - PROFILES_HI
     - RO
     - 0x00
     - shadow of accepted profiles [15:8]
   * - 0x13
     - DROP_COLS_LO
     - RO
     - 0x00
     - dropped columns [7:0], a read latches [15:8] into the shadow
   * - 0x14
     - DROP_COLS_HI
     - RO
     - 0x00
     - shadow of dropped columns [15:8]
   * - 0x15
     - DROP_PROFILES
     - RO
     - 0x00
     - dropped profiles
   * - 0x16
     - FIFO_PEAK
     - RO
     - 0x00
     - [6:0] peak FIFO occupancy since the datapath reset

CTRL.core_reset holds the datapath in reset for as long as it is 1. Either
bit also holds the host side and both FIFO sides in reset. While ``host_clk``
runs, the host side enters and leaves reset on ``host_clk`` edges some 30 to
70 ns after the bit is set and cleared, and the write side follows within two
core cycles (see Collisions and ordering). CTRL.enable lets fb_ingest accept
profiles.

The accepted profile counter is 16 bits and wraps. The dropped column counter
is 16 bits and the dropped profile counter 8 bits, and both saturate. A read of
a high byte returns the shadow latched by the last read of the matching low
byte, which is 0 after a reset. FIFO_PEAK counts as the write side does, so a
pair of which one word has been read still counts, and 64 means full.

STATUS and IRQ_ENABLE
~~~~~~~~~~~~~~~~~~~~~

A STATUS bit is set by its event and stays set until a write of 1 to it. ``irq``
is the registered OR of STATUS and IRQ_ENABLE, so it follows them one core cycle
later.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Set by
   * - 0
     - fifo_overflow
     - a write into a full FIFO
   * - 1
     - aborted
     - a profile ended because ``rx_locked`` went low
   * - 2
     - dropped_profile
     - a start refused by the 32-cycle rule or because ``rx_locked`` was low
   * - 3
     - short
     - a profile ended after 16 cycles without an accepted column
   * - 4
     - overlong
     - a column without ``rx_sop`` after a profile that ended at index 2,047,
       before the next presented column with ``rx_sop``, accepted or not
   * - 5
     - rx_error
     - an accepted column with ``rx_error`` set
   * - 6
     - trigger
     - the start of a profile that a trigger marked
   * - 7
     - profile_done
     - the end of any profile

SPI frames
----------

Frames are MSB first. ``spi_mosi`` is sampled on the rising edges of
``spi_sclk`` and ``spi_miso`` changes on the falling edges. Clock n is the n-th
rising edge after the fall of ``spi_csn``.

.. list-table:: Write, 16 clocks
   :header-rows: 1
   :widths: 16 42 42

   * - Clocks
     - ``spi_mosi``
     - ``spi_miso``
   * - 1 to 8
     - command ``{1, addr[6:0]}``
     - 0
   * - 9 to 16
     - ``data[7:0]``
     - 0

.. list-table:: Read, 24 clocks
   :header-rows: 1
   :widths: 16 42 42

   * - Clocks
     - ``spi_mosi``
     - ``spi_miso``
   * - 1 to 8
     - command ``{0, addr[6:0]}``
     - 0
   * - 9 to 16
     - ignored (dummy byte)
     - 0
   * - 17 to 24
     - ignored
     - ``data[7:0]``, bit 7 driven after the falling edge of clock 16

A write takes effect after clock 16 and a read samples its register after
clock 8. ``spi_miso`` returns to 0 after the falling edge of clock 24 and stays
0 while ``spi_csn`` is high and through a transfer that the slave ignores.
Clocks beyond the end of a frame are ignored. A transfer that ends before clock
16 of a write, or before clock 8 of a read, has no effect.

Host words
----------

Each ``host_clk`` cycle carries two slots. Slot A is driven during the high
phase that follows a rising ``host_clk`` edge and slot B during the low phase.
``host_fclk`` is high during slot A and low during slot B. A slot with
``host_valid`` at 0 is empty and carries ``host_frame`` and ``host_data`` at 0.
When a single word is ready it goes in slot A.

A profile of N accepted columns gives N point words in column order, the first
with ``host_frame`` at 1, followed by the two trailer words T0 and T1 with
``host_frame`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Word
     - Bits
     - Content
   * - point
     - [15:13]
     - status code, 0 to 5
   * -
     - [12:0]
     - position in subpixels
   * - T0
     - [15:13]
     - 7
   * -
     - [12]
     - 0
   * -
     - [11:5]
     - profile sequence number modulo 128
   * -
     - [4]
     - restart, first profile after a FIFO reset or overflow
   * -
     - [3]
     - trigger
   * -
     - [2]
     - error column seen
   * -
     - [1]
     - aborted
   * -
     - [0]
     - short
   * - T1
     - [15:13]
     - 7
   * -
     - [12]
     - 1
   * -
     - [11:0]
     - accepted column count, 1 to 2,048

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Status
     - Action of hypothesis 0
     - Position
   * - 0
     - idle
     - 0
   * - 1
     - update
     - claimed candidate
   * - 2
     - spawn
     - claimed candidate
   * - 3
     - coast, no candidate
     - prediction
   * - 4
     - coast, continuity check failed
     - prediction
   * - 5
     - retire
     - 0
   * - 6
     - not used
     -
   * - 7
     - trailer word
     -

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - An SPI write and a hardware update of one register in the same cycle
     - In STATUS, a hardware set and a write of 1 to the same bit leave the
       bit set, and the other bits clear as written. Counters, RX_STATUS and
       FIFO_PEAK are not writable, so the write is ignored and the update
       proceeds. The configuration registers and CTRL are written only over
       SPI.
   * - A read of a counter or of STATUS while it changes
     - The read returns the value held during the core cycle in which the
       register file takes the read request. An event registered at the end
       of that cycle shows in the next read. A low-byte read latches the high
       byte of the same value into the shadow, and the high-byte read returns
       that shadow.
   * - A FIFO write when the FIFO is full
     - The word is dropped and STATUS.fifo_overflow is set. The write side then
       discards everything, trailer words included, up to the next profile
       start. The words already in the FIFO are still delivered, and the next
       complete profile carries the restart flag in its trailer.
   * - Two hypotheses claiming one candidate
     - Active hypotheses claim before inactive ones, and among equals the
       lower-numbered hypothesis claims first. The other takes its next
       candidate in its own ranking (nearest gated one if active, strongest
       valid one if inactive), or none.
   * - A profile start during the sweep, while CTRL.enable is 0, or during a
       datapath reset
     - The start is ignored. During a reset nothing is counted. During the
       sweep or while disabled its columns are counted in DROP_COLS but the
       start is not counted in DROP_PROFILES. No profile starts until the
       sweep ends, and the rest of a profile that was under way when it ended
       is dropped up to the next ``rx_sop``.
   * - A profile start less than 32 cycles after the last accepted column
     - The whole profile is dropped. DROP_PROFILES counts it, its columns are
       counted in DROP_COLS, and STATUS.dropped_profile is set. A profile that
       was still open ends short.
   * - An SPI transfer in progress when ``rst_n`` rises
     - The rest of the transfer is ignored, up to the next fall of
       ``spi_csn``. The first complete frame after that works normally. A
       command that had completed before ``rst_n`` fell but had not reached the
       register file is lost.
   * - An SPI command that completes while the previous one is still being
       handed over
     - The holding register is overwritten only after the acknowledge, so the
       new command is dropped. A dropped write is lost and a dropped read
       returns the previous response. The handover takes at most four core
       cycles and two rising ``spi_sclk`` edges, so a host that keeps the 16
       and 24-clock frames never meets this case.
   * - A trigger during a profile
     - It marks the next accepted profile, not the current one. A trigger
       edge detected in the cycle of an accepted start marks the profile after
       that start.
   * - CTRL.core_reset set during a profile
     - The datapath is reset at once, so the points in flight are lost and
       the profile gets no trailer. Words already in the FIFO still leave
       whole until the host side enters reset, 30 to 50 ns after the core edge
       that sets the bit (70 ns when its synchronizer takes the request one
       edge late). Both FIFO sides are then cleared, and every slot is
       empty from the next rising ``host_clk`` edge (Fogbank-LTP
       specification, Ports during reset). When the bit is cleared the sweep
       runs, and the first profile after it carries sequence number 0 and the
       restart flag.
   * - CTRL.host_reset set during a profile
     - Words already in the FIFO still leave whole until the host side enters
       reset, as for CTRL.core_reset. Both FIFO sides are
       then cleared, and ``host_valid`` is 0 from the next rising ``host_clk``
       edge while the bit is 1. The datapath keeps tracking and counting, and
       the write side discards up to the next profile start, whose trailer
       carries the restart flag.
   * - CTRL.core_reset or CTRL.host_reset while ``host_clk`` is stopped
     - The pads hold the last words. The host side enters reset at the second
       rising edge after ``host_clk`` starts again, so the first two edges
       still launch words that the read side had seen before the clock
       stopped (none if the FIFO had drained), and both FIFO sides are
       cleared then. Words written while the clock is stopped never leave.
       Until the write side has been reset and released it discards, as after
       any FIFO reset.
   * - CTRL.enable cleared during a profile
     - No further column is accepted, so the open profile ends short after 16
       cycles and its trailer is written.
   * - A configuration write during a profile
     - The value takes effect in the cycle after the write in every stage
       that uses it, so a column in flight may see the old value in one stage
       and the new value in another. The order is free, and values should be
       changed while CTRL.enable is 0 or in blanking.
   * - ``rx_locked`` low in the cycle of a valid column
     - The column is dropped. If a profile is open it ends aborted.
   * - SRAM read and write of one column in the same cycle
     - This cannot occur. The 32-cycle start rule keeps two reads of one
       column at least 32 cycles apart, and the write-back follows its read by
       ten.
