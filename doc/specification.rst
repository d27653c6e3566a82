Fogbank-LTP specification
=========================

Fogbank-LTP is a laser-line profile tracker for inline inspection cameras, built
on a sealed IHP SG13G2 die around a sensor-link receiver (``slink_rx``). The
receiver delivers one column of a 2,048-column triangulation sensor per core
cycle, with up to four peak candidates per column. For each column the chip
keeps a position-velocity Kalman track for each line hypothesis (the direct line
and a secondary reflection), chooses a candidate for each hypothesis, and sends
one 16-bit point per column to the host over a 50 MHz DDR port. The track state
of each column lives in two-port SRAMs and is read, predicted, associated,
updated and written back once per profile. Configuration and status are reached
over SPI.

The chip top is ``fogbank``. It holds the pad ring, the receiver instance
``u_rx`` and the digital core ``fb_core`` (instance ``u_core``). The design is
signed off as one flat level, with the receiver as a black-box macro.

The core clock runs at 102.4 MHz. A profile takes 2,560 cycles (2,048 columns
and 512 cycles of blanking), which gives the sensor's 40,000 profiles per
second. There is no backpressure anywhere in the core, and one column is
accepted per cycle.

Ports, registers and the SPI and host word formats are specified in
*Fogbank-LTP interface*.

Parameters
----------

``NUM_HYP`` sets the number of hypotheses, and with it the number of Kalman
pipes and SRAM groups. It can be 2 or 3. The chip ships with the value chosen
from the first synthesis.

NUM_HYP = 2

Hypothesis 0 is the direct line, hypothesis 1 the secondary reflection and
hypothesis 2, when present, a third track. Only hypothesis 0 is sent to the host.

Receiver
--------

``slink_rx`` is a 1,040 x 720 um black box from the mixed-signal team, placed
in the south-west corner of the core. Its 22 bond pads (nine sub-LVDS pairs,
two AVDD and two AVSS) sit in the ring beside it, and its 84 interface pins
face the core on its east edge. Its clock ``rx_clk`` is ``clk_core``.

Its outputs change at most 3.9 ns and at least 1.8 ns after ``rx_clk``. The
1.8 ns is its fixed internal clock tree, and no credit is taken for its output
registers. Its inputs need 3.4 ns of setup and 0.2 ns of hold to ``rx_clk``.
These figures hold at all corners. The receiver's configuration inputs come
from the register file, and its reset input ``rx_rst_n`` is described under
Resets.

Function
--------

A column carries four candidates. Candidate k sits in bits
``[16k+15:16k]`` of ``rx_data`` as ``{strength[2:0], position[12:0]}``, with
candidate 0 in the low bits. The position is a 13-bit unsigned subpixel integer
(0 to 8,191). Strength 0 marks an empty slot. A candidate is valid when its
strength is not 0 and the column's ``rx_error`` is 0.

For each accepted column the core reads the state of that column for each
hypothesis, as left by the previous profile, and predicts it forward by one
profile. Each active hypothesis is gated around its prediction and takes the
nearest gated candidate that no hypothesis ahead of it has claimed. The
choice is then checked for continuity against the point that the same
hypothesis chose in the previous column. The result updates, spawns, coasts or
retires the track, and the new state is written back to the same column. The
direct hypothesis gives the column's output point.

Pipeline
--------

Edges are counted from the cycle in which a column is at the receiver pins.
Edge n is the n-th rising edge of ``clk_core`` after that.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Unit
     - Registered result
   * - 1
     - fb_ingest
     - column word, valid, first column of a profile, error, column index
       ``[10:0]``, candidate valid mask, read request
   * - 2
     - fb_state_store
     - SRAM port B latches the read address (bank ``index[10]``, word
       ``index[9:0]``)
   * - 3
     - fb_state_store
     - read data, registered at the SRAM pins with no logic in between
   * - 4
     - fb_state_store
     - word of the addressed bank, selected and registered once more
   * - 5
     - fb_predict
     - unpacked fields, ``p'``, ``P00'``, ``P01'``, ``P11'``
   * - 6
     - fb_predict
     - ``S``, gate threshold ``T``, candidate offsets ``|d_k|``
   * - 7
     - fb_assoc
     - gated mask and distance ranking per hypothesis, strength ranking for
       spawning
   * - 8
     - fb_assoc
     - claim, continuity check, action, output point
   * - 9
     - fb_format
     - point moved toward the east side
   * - 10
     - fb_format
     - point written to fb_out_fifo

The latency from the receiver pins to the FIFO write port is 10 cycles for all
columns. The camera's trigger logic allows 12. Edge 4 is a repeater stage that
the first placement called for: the capture flops stand at the pins of SRAM
pairs up to a millimetre apart, and the bank select, the wire to the
prediction logic and the prediction did not fit one cycle together. Two cycles
are left for further repeater stages.

fb_kalman (one per hypothesis) works from edge 6 to the write-back. The updated
state word is written through SRAM port A at edge 13, which is also the edge at
which port A latches its address.

Edge 8 is the only loop closed in one cycle. The continuity check of a column
needs the point chosen in the previous column, so the four candidate distances
to the previous point are compared in parallel and edge 8 holds one compare and
a priority select.

State word and number formats
-----------------------------

Each hypothesis keeps 64 bits per column. All fields are fixed point, and
``X_raw`` below is the stored integer.

.. list-table::
   :header-rows: 1
   :widths: 26 12 8 22 32

   * - Field
     - Bits
     - Width
     - Format
     - Range
   * - p, position
     - [63:46]
     - 18
     - unsigned Q13.5
     - 0 to 8,191.97
   * - v, velocity (subpixels per profile)
     - [45:34]
     - 12
     - signed Q7.5
     - -64 to 63.97
   * - P00
     - [33:24]
     - 10
     - unsigned Q6.4
     - 0 to 63.94
   * - P01
     - [23:15]
     - 9
     - signed Q4.5
     - -8 to 7.97
   * - P11
     - [14:6]
     - 9
     - unsigned Q3.6
     - 0 to 7.98
   * - misses
     - [5:3]
     - 3
     - unsigned
     - consecutive coasts
   * - hits
     - [2:0]
     - 3
     - unsigned, saturating at 7
     - 0 marks an inactive track

The all-zero word is an inactive track, and the reset sweep writes it to every
address.

The configuration values are 8-bit registers.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Value
     - Register
     - Format
     - Note
   * - ``r_raw``
     - MEAS_NOISE
     - Q4.4
     - 0 is treated as 1
   * - ``q0_raw``
     - PROC_NOISE_POS
     - Q4.4
     -
   * - ``q1_raw``
     - PROC_NOISE_VEL
     - Q2.6
     -
   * - ``gamma_raw``
     - GATE
     - Q4.4
     -
   * - ``cont_limit``
     - CONT_LIMIT
     - integer subpixels
     -
   * - ``p00_init_raw``
     - P00_INIT
     - Q4.4
     - stored directly as ``P00_raw``
   * - ``p11_init_raw``
     - P11_INIT
     - Q2.6
     - stored directly as ``P11_raw``
   * - ``miss_limit``
     - MISS_LIMIT
     - integer, 1 to 7
     - 0 is treated as 1

Format derivation
~~~~~~~~~~~~~~~~~

The field widths and their quantization errors come from the model's error
analysis (model/error_analysis.py).

The analysis runs the fixed-point tracker and a double-precision Kalman filter
side by side on synthetic lines with a measurement noise of 1 subpixel (sigma)
at the reset values of the registers. Both take the same association decisions,
so only the arithmetic differs. Its output (``python3 model/error_analysis.py``,
fixed seed) is:

.. code-block:: text

   Fixed point against double precision, default registers, noise sigma 1 subpixel
   32 profiles of 2048 columns, seed 7, 92936 updates compared (both hypotheses)

   field format                LSB max |diff|   RMS diff  mean diff      peak peak/range    sat
   p     unsigned Q13.5   0.031250    0.19884    0.07189   -0.06223 5305.8750     0.648      0
   v     signed Q7.5      0.031250    0.21039    0.05695   -0.03507    3.9062     0.061      0
   P00   unsigned Q6.4    0.062500    0.08089    0.01864   -0.01257   21.0625     0.329      0
   P01   signed Q4.5      0.031250    0.03374    0.00692    0.00221    4.0625     0.508      0
   P11   unsigned Q3.6    0.015625    0.05087    0.04066    0.03886    1.0625     0.133      0
   K0    unsigned Q0.10   0.000977    0.03695    0.00695    0.00022    0.9512     0.952      0
   K1    signed Q1.10     0.000977    0.02527    0.01370    0.01230    0.3115     0.156      0
   y     signed Q6.5      0.031250                                                           0

   reciprocal table: worst relative error 0.00782 (S_raw = 67) over 1..2047, 0.00782 (S_raw = 67) over 1..1278
   position against the true line (direct hypothesis, update within 5 subpixels):
     fixed RMS 0.9702, float RMS 0.9531 subpixels over 58840 updates

The position field keeps the largest difference to floating point below a
quarter of a subpixel, and no field saturates at the reset values. The floor
shifts bias P11 upward by about 2.5 LSB and the position downward by about
0.06 subpixel, both far below the measurement noise. Five fraction bits of
position and velocity keep the error of one update (``K0 * y``) below the LSB
of the 13-bit output. The covariance ranges hold the steady state with about
a factor of two to spare (P00 peaks at 21 of 64). With P11_INIT at its maximum,
P01 saturates after the third coast in a row, which only widens the gate.

Arithmetic
----------

All intermediate arithmetic is exact integer arithmetic. ``sat(x, lo, hi)``
clamps ``x`` to the range ``[lo, hi]``, and ``>>`` on a signed value is an
arithmetic shift, which rounds toward minus infinity. ``v_raw`` is sign-extended
wherever it meets an unsigned field.

Prediction
~~~~~~~~~~

Prediction is registered at edge 5. Both position terms have 5 fraction bits.
The covariance sums are formed with 6 fraction bits and floored back to the
stored format.

::

    p1_raw   = sat(p_raw + v_raw, 0, 2^18 - 1)
    P00p_raw = sat((4*P00_raw + 4*P01_raw + P11_raw + 4*q0_raw) >> 2, 0, 1023)
    P01p_raw = sat((2*P01_raw + P11_raw) >> 1, -256, 255)
    P11p_raw = sat(P11_raw + q1_raw, 0, 511)
    zp       = p1_raw >> 5

``zp`` is the 13-bit integer prediction used by gating and coasting.

Gating
~~~~~~

Gating is registered at edge 6. ``S_raw`` is Q7.4 and takes 11 bits (1 to
1,278). ``T`` is an integer in subpixels squared.

::

    S_raw   = P00p_raw + r_raw
    T       = (gamma_raw * S_raw) >> 8
    d_k     = z_k - zp                       (signed)
    a_k     = min(|d_k|, 63)
    gated_k = valid_k and |d_k| <= 63 and a_k*a_k <= T

Kalman gain
~~~~~~~~~~~

The reciprocal of ``S_raw`` comes from a 64-entry table indexed by the six bits
below the leading one. The table holds the reciprocal at the middle of each
interval, so its values run from 2,032 (i = 0) down to 1,028 (i = 63).

::

    e      = index of the leading one of S_raw          (0 to 10)
    m      = S_raw << (10 - e)                          (1024 to 2047)
    i      = (m >> 4) & 63
    RT[i]  = floor(2^21 / (1024 + 16*i + 8))
    K0_raw = min((P00p_raw * RT[i]) >> (1 + e), 1023)               (Q0.10)
    K1_raw = sat((P01p_raw * RT[i]) >> (2 + e), -2048, 2047)        (signed Q1.10)

The gains are computed in parallel with association, so they are ready whatever
the action.

Update
~~~~~~

The measurement update is applied on UPDATE only. ``z_c`` is the claimed
candidate's position.

::

    y_raw   = sat(32*z_c - p1_raw, -2048, 2047)                     (Q6.5)
    p_new   = sat(p1_raw + ((K0_raw * y_raw) >> 10), 0, 2^18 - 1)
    v_new   = sat(v_raw + ((K1_raw * y_raw) >> 10), -2048, 2047)
    P00_new = ((1024 - K0_raw) * P00p_raw) >> 10
    P01_new = ((1024 - K0_raw) * P01p_raw) >> 10
    P11_new = sat(P11p_raw - ((K1_raw * P01p_raw) >> 9), 0, 511)
    hits    = min(hits + 1, 7)
    misses  = 0

The other actions write the following words.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Action
     - Word written back
   * - SPAWN
     - ``p = 32*z_c``, ``v = 0``, ``P00 = p00_init_raw``, ``P01 = 0``,
       ``P11 = p11_init_raw``, ``hits = 1``, ``misses = 0``
   * - COAST
     - ``p = p1_raw``, ``v = v_raw``, ``P00 = P00p_raw``, ``P01 = P01p_raw``,
       ``P11 = P11p_raw``, hits unchanged, ``misses = misses + 1``
   * - RETIRE
     - all zeros
   * - IDLE
     - all zeros

Association
-----------

Candidate choice
~~~~~~~~~~~~~~~~

Within each column the active hypotheses claim first, in the order h = 0, 1,
2, and the inactive hypotheses then claim in the same order. An inactive direct
hypothesis therefore never spawns on the candidate that an active secondary
hypothesis tracks, which is usually the reflection. Without this order the
secondary hypothesis could never change an output word.

An active hypothesis (``hits`` not 0) takes the gated candidate with the
smallest ``a_k`` among those not claimed ahead of it. A tie goes to the lowest
slot.

An inactive hypothesis skips the gate. It takes the valid candidate with the
largest strength among those not claimed ahead of it, and a tie again goes to
the lowest slot.

A candidate counts as claimed as soon as a hypothesis takes it, whether or not
the continuity check then passes. The ranking by distance and by strength is
done at edge 7 so that edge 8 only has to skip claimed slots.

Continuity
~~~~~~~~~~

Each hypothesis keeps the position of the candidate that it claimed in the
previous accepted column (``prev_z[h]``, 13 bits) and a flag (``prev_ok[h]``)
that says whether there was one.

::

    check_ok = (not prev_ok[h]) or |z_c - prev_z[h]| <= cont_limit

After each column, a hypothesis that claimed a candidate stores it in
``prev_z[h]`` and sets ``prev_ok[h]``, also when its check failed. A hypothesis
without a candidate clears ``prev_ok[h]``. At the first column of a profile
``prev_ok`` is taken as 0, so the check always passes there. The continuity
registers are cleared by the datapath reset.

Actions and status codes
~~~~~~~~~~~~~~~~~~~~~~~~

The action of each hypothesis follows from its state, its candidate and the
check. The status and position columns give the output point when h = 0.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 12 10 14

   * - State
     - Candidate
     - Check
     - Action
     - Status
     - Position
   * - active
     - yes
     - pass
     - UPDATE
     - 1
     - ``z_c``
   * - active
     - yes
     - fail
     - COAST
     - 4
     - ``zp``
   * - active
     - no
     -
     - COAST
     - 3
     - ``zp``
   * - inactive
     - yes
     - pass
     - SPAWN
     - 2
     - ``z_c``
   * - inactive
     - yes
     - fail
     - IDLE
     - 0
     - 0
   * - inactive
     - no
     -
     - IDLE
     - 0
     - 0

A COAST whose new miss count (``misses + 1``) is at least ``miss_limit`` becomes a
RETIRE, with status 5 and position 0. Status 6 is not used, and status 7 marks
trailer words. The output point is ``{status[2:0], position[12:0]}`` of
hypothesis 0. Columns with ``rx_error`` set flow through the pipe like any
other column but have no valid candidate.

Framing
-------

fb_ingest turns the receiver's column stream into profiles. A column is
presented when ``rx_valid`` is 1. A presented column is either accepted,
which gives it an index and one output point, or dropped.

Profile start
~~~~~~~~~~~~~

A profile starts with a column that has ``rx_sop`` set, provided that all of
the following hold:

- ``rx_locked`` is 1,
- CTRL.enable is 1 and the datapath is out of reset,
- the reset sweep has ended,
- at least 32 cycles have passed since the last accepted column.

The 32 cycles are counted from the edge that accepted the last column. With
that column at the receiver pins in cycle 0, a start in cycle 32 is accepted and
one in cycle 31 is not. The first profile after a datapath reset has no earlier
column and is always allowed.

A start that fails only the 32-cycle rule or the ``rx_locked`` condition begins
a dropped profile. It is counted in DROP_PROFILES, sets STATUS.dropped_profile,
and its columns are dropped up to the next ``rx_sop``. A start that arrives
during the sweep or while CTRL.enable is 0 is not a dropped profile, and only
its columns are counted as dropped.

The 32-cycle rule keeps a read of one column from overtaking the pending
write-back of the same column. Two reads of one column index are at least 32
cycles apart, and a write-back follows its read by ten cycles, so the read
always sees the previous profile's state.

Columns in a profile
~~~~~~~~~~~~~~~~~~~~

Accepted columns take the indices 0, 1, 2 and so on in arrival order. Cycles
with ``rx_valid`` at 0 inside a profile are allowed and take no index. A
column is dropped and counted in DROP_COLS when it arrives beyond index 2,047,
before the first accepted start, after its profile has ended, while
``rx_locked`` is 0, during the sweep or while CTRL.enable is 0. Nothing is
counted while the datapath is in reset.

STATUS.rx_error is set by an accepted column with ``rx_error`` set.
STATUS.overlong is set by a presented column that arrives while ``rx_locked``
is 1, without ``rx_sop``, after a profile that ended at index 2,047 and before
the next presented column with ``rx_sop``, accepted or not.

Profile end
~~~~~~~~~~~

An open profile ends in one of three ways:

- normally, with the column of index 2,047,
- aborted, in the first cycle in which ``rx_locked`` is 0 (a column presented
  in that cycle is dropped),
- short, when none of the 16 cycles after the last accepted column brings an
  accepted column.

Each end raises STATUS.profile_done, and the aborted and short ends also raise
STATUS.aborted and STATUS.short. fb_ingest then sends an end event with the
profile's flags and accepted column count to fb_format, which turns it into the
two trailer words.

When an aborted and a short end fall in the same cycle, the profile ends
aborted.

The end event travels through the pipeline like a column at the pins in the
cycle that ends the profile, which is the cycle after the column of index 2,047
for a normal end. T0 reaches the FIFO at edge 10 of that cycle and T1 one edge
later. With the last accepted column at the pins in cycle 0, a short end falls
in cycle 16, and an aborted end no later, because the profile is closed after
that. Its trailer therefore reaches the FIFO by edges 26 and 27. The earliest
accepted start is in cycle 32, and its first point reaches the FIFO at edge 42,
so a trailer always completes before the first point of the earliest accepted
start.

A start that arrives while a profile is open is always less than 32 cycles
after the last accepted column, so it begins a dropped profile. The open
profile then receives no more columns and ends short.

Trigger
~~~~~~~

``trigger`` is synchronized into ``clk_core`` by two flops, and its rising edge
sets a pending flag. The next accepted profile start takes the flag, which sets
STATUS.trigger and the trigger flag of that profile's trailer. A trigger edge
detected in the same cycle as an accepted start marks the profile after it.
Several trigger edges before one start mark that profile once. The datapath
reset clears the pending flag. A trigger that is high when the datapath reset
ends counts as a rising edge.

State memory
------------

Each hypothesis has four ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` macros behind
``fb_sram_2p``. Bit ``index[10]`` of the column index selects the bank and
``index[9:0]`` the word. Each bank holds the low half ``[31:0]`` and the high
half ``[63:32]`` of the state word in one macro each. Port B reads and port A
writes, both on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Pin
     - Port A (write)
     - Port B (read)
   * - CLK
     - ``clk_core``
     - ``clk_core``
   * - MEN
     - write stage valid and bank selected, or the sweep (both banks)
     - read request and bank selected
   * - WEN
     - 1
     - 0
   * - REN
     - 0
     - 1
   * - ADDR
     - word index of the write, or the sweep address
     - word index of the read
   * - DIN
     - state word half, or 0 during the sweep
     - 0
   * - BM
     - all ones
     - all ones
   * - DLY
     - 1
     - 1
   * - BIST inputs
     - inactive (``BIST_EN`` 0, others 0)
     - inactive

MEN follows the valid bit of its stage and is not held off by a
profile-level blanking flag. The write-backs of the last ten columns of a
profile fall in blanking, and a blanking gate would lose them.

The slow-corner clock-to-output of the macro is 7.48 ns of the 9.77 ns period,
so ``DOUT`` goes straight into flops placed at the macro pins. ``DIN`` and
``ADDR`` need up to 1.04 ns of hold at the slow corner and have negative setup,
so the macro clock pins may lead their launching flops by up to 0.5 ns within
the skew budget.

Reset sweep
~~~~~~~~~~~

After each datapath reset, fb_state_store writes the inactive word to all
addresses of all macros through port A. Both banks are written in parallel, so
the sweep takes 1,024 cycles. RX_STATUS shows it as sweep busy, and fb_ingest
accepts no profile until it ends. SRAM contents are not trusted after power-up.

Output formatter and FIFO
-------------------------

fb_format takes the point of hypothesis 0 from edge 8, moves it east at edge 9
and writes it to fb_out_fifo at edge 10. One point is written per accepted
column, and each FIFO entry holds one word and its frame bit. The frame bit is
1 on the point of index 0 and 0 on all other points and on trailer words.

Trailer
~~~~~~~

After the last point of a profile, fb_format writes two trailer words, T0 with
the profile's flags and sequence number and T1 with its accepted column count.
After a normal end they take the two cycles right after the last point, and
after a short or aborted end they are written as soon as the end event reaches
the write stage. The flags are:

- short and aborted (see Profile end),
- error column seen, when an accepted column of the profile had ``rx_error``
  set,
- trigger (see Trigger),
- restart, on the first profile written after a FIFO reset or an overflow,
- the profile sequence number modulo 128, which counts accepted profiles since
  the datapath reset, starting at 0.

Because a datapath reset also resets the FIFO, the first profile after any
reset carries the restart flag. The bit layout of both words is given in
*Fogbank-LTP interface*, section Host words.

FIFO
~~~~

fb_out_fifo is an asynchronous FIFO from ``clk_core`` to the host domain with
64 entries of 17 bits (frame bit and word). It takes one write per core cycle
and gives up to two reads per host cycle, which is 100 Mword/s at 50 MHz.

The write pointer is a 7-bit Gray count that advances by at most one per core
cycle and is synchronized into ``host_clk`` by two flops. The read side reads
one or two entries per host cycle, so its full pointer can step by two. Only
``read_pointer[6:1]`` is sent back, in Gray code, because it advances by at most
one per host cycle. The write side therefore counts a pair of which one word
has been read as occupied. Its occupancy count is also the value reported in
FIFO_PEAK. A reset clears both pointers and both pointer synchronizers
together, so the one-step rule of the Gray pointers holds between clock edges
outside reset, and a pointer may return to zero from any value while in reset.

The depth follows from the worst backlog of a profile that starts with the FIFO
empty.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Contribution
     - Entries
     - Running total
   * - Rate difference over the columns, 2,048 x (1 - 100/102.4)
     - 48
     - 48
   * - Trailer words written after the last point
     - 2
     - 50
   * - Write pointer synchronization, reads start up to three host cycles
       (60 ns) late
     - 6
     - 56
   * - Read pointer synchronization, the write side sees reads up to three core
       cycles (29.3 ns) late, which can hide two host reads of two words
     - 4
     - 60
   * - Half-read pair counted as occupied
     - 1
     - 61

The peak count is at most 61 of the 64 entries. The three spare entries cover a
host clock up to 0.15% slow. The sum assumes that the FIFO has drained when the
next profile starts. At the sensor's profile period the host drains the backlog
within about 65 of the 512 blanking cycles.

Overflow and restart
~~~~~~~~~~~~~~~~~~~~

A write into a full FIFO drops the word and sets STATUS.fifo_overflow. From then
on the write side discards everything, trailer words included, up to the next
point with the frame bit set. After a reset of either FIFO side the write side
discards in the same way. The first profile written after either event carries
the restart flag in its trailer.

Host port
---------

The host port sends two FIFO words per ``host_clk`` cycle on 16 data pads with
two qualifiers, all through DDR output cells.

- Word A is driven during the high phase that follows a rising ``host_clk``
  edge and word B during the low phase.
- ``host_valid`` is 1 in a slot that carries a word and 0 in an empty slot. In
  an empty slot ``host_frame`` and ``host_data`` are also 0.
- ``host_frame`` is 1 on the first point of a profile.
- When only one word is available it goes in slot A and slot B is empty.
- The trailer words T0 and T1 follow the profile's last point in the same
  stream.

``host_fclk`` is forwarded from an ``fb_ddr_out`` cell with constant inputs (1
in the high phase, 0 in the low phase), so it is edge-aligned with the data and
has the same path as the data pads. It rises when word A is launched and falls
when word B is launched. It keeps running while the host domain is in reset.

Host-side timing
~~~~~~~~~~~~~~~~

A write at ``clk_core`` edge W updates the Gray write pointer. The first
``host_clk`` rising edge after W, h1, samples it in the first synchronizer flop
and the edge h1 + T in the second (T = 20 ns). At edge h1 + 2T the read logic
sees the pointer and registers up to two words into the output pair. Word A
appears on the pads during the high phase after that edge and word B during the
low phase.

For a word written into an empty FIFO, the pad time is therefore
``t_pad = h1 + 2T`` with h1 in ``(t_W, t_W + T]``. The write edge lies in
``[t_pad - 3T, t_pad - 2T)``, and its latest possible value is the last
``clk_core`` edge before ``t_pad - 2T``. The testbench cannot see the FIFO write
port and uses this bound on the first point of each profile, which is written
into a FIFO that blanking has drained, to measure the pipeline latency.

SPI slave and register file
---------------------------

The SPI slave (``fb_spi_slave``) runs in mode 0 on ``spi_sclk``, MSB first, up
to 10 MHz. The register file (``fb_regs``) runs on ``clk_core``. The frames,
the register map and the pin timing are specified in *Fogbank-LTP interface*.

- A write takes 16 clocks, a command byte with bit 7 set and a data byte.
- A read takes 24 clocks, a command byte with bit 7 clear, one dummy byte and
  the data byte on ``spi_miso``.
- ``spi_miso`` changes on falling edges of ``spi_sclk``, and the first data bit
  is driven after the falling edge that ends the dummy byte. It is 0 while
  ``spi_csn`` is high, during the command and dummy bytes, and after the data
  byte.
- Clocks beyond a complete frame are ignored. A transfer with fewer clocks than
  its command needs is ignored. A read is performed once its command byte is
  complete, so a read cut short after 8 clocks still latches a counter's high
  byte into its shadow.

Handshake
~~~~~~~~~

A completed command (address and data of a write, or the address of a read) is
copied into a holding register that ``spi_csn`` does not clear. A request toggle
then hands it to ``clk_core`` through a two-flop synchronizer, and ``fb_regs``
performs the access as a one-cycle pulse (``cmd_valid``). An acknowledge toggle
returns through two ``spi_sclk`` flops that ``spi_csn`` does not clear either.
The holding register is overwritten only after the acknowledge has returned. A
command that completes while the previous one is still being handed over is
dropped, so a write is lost and a read returns the previous response.

The core side takes a command within four core cycles (about 40 ns) of the
``spi_sclk`` edge that completes it, and the SPI side sees the acknowledge two
rising ``spi_sclk`` edges later. The next command completes at least eight
rising edges later, so a host that keeps the frame lengths never meets the busy
case.

The read response (``rsp_data``) is held stable from the cycle after the access
until the next one. The SPI side loads it at the falling edge that ends the
dummy byte, at least 750 ns after the request, so it crosses without a
synchronizer. The load takes ``rsp_data`` only while the handover is idle, as
the acknowledge synchronizer reports it. The SPI side keeps a copy of the
last response that it loaded, and a read that was dropped, or whose own
handover has not completed when the dummy byte ends (which needs
``clk_core`` to be stopped), returns that copy, the previous response.
``rst_n`` clears the copy, so such a read made after ``rst_n`` and before any
other read has completed returns 0.

Armed flop
~~~~~~~~~~

The shift logic is held in reset asynchronously while ``rst_n`` is low, while
``spi_csn`` is high, and while the armed flop is clear. The armed flop is
cleared by ``rst_n`` and set by the falling edge of ``spi_csn``. A transfer that
is in progress when ``rst_n`` rises is therefore ignored up to the next fall of
``spi_csn``, and the first transfer that starts after the reset works in full.
The shift logic is never released by a synchronizer on ``spi_sclk``, because
that clock stops between transfers. In test mode the armed flop is bypassed by
a mux and the shift logic is reset from ``rst_n`` alone.

Resets
------

All resets are asserted asynchronously, except that the soft resets enter the
host side on ``host_clk`` edges, as described below. Each clock domain leaves
reset through a two-flop synchronizer (``fb_reset_sync``) on its clock, except
the SPI shift logic, which is released by ``spi_csn`` as described above.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - configuration registers, CTRL, the datapath, counters and STATUS, the
       host domain, both FIFO sides, the SPI shift logic, holding register and
       handshake (the sweep runs after the release)
     - SRAM contents, which the sweep overwrites
   * - CTRL.core_reset
     - the ``clk_core`` datapath while the bit is 1 (ingest, state store,
       predict, association and continuity registers, Kalman pipes, format,
       trigger pending flag, sequence number, counters, shadows, STATUS),
       the host side through the host reset request and, through the FIFO
       rule, the FIFO write side, and the receiver through ``rx_rst_n``. The
       sweep restarts when the bit is cleared.
     - configuration registers, CTRL, IRQ_ENABLE, the SPI slave and handshake
   * - CTRL.host_reset
     - the host side through the host reset request while the bit is 1, and
       through the FIFO rule the FIFO write side
     - the datapath, registers, counters and STATUS
   * - host side (FIFO rule)
     - both FIFO sides (the write side then discards up to the next profile
       start)
     - everything outside the FIFO

The soft resets reach the host side as a request. ``host_reset_request`` is a
``clk_core`` register that is set in the core cycle after either bit is set,
and the host reset synchronizer takes it through its two flops. The host side
therefore enters reset just after the second rising ``host_clk`` edge that
samples the request, and leaves it just after the second edge that samples its
end. Only ``rst_n`` asserts the host side's reset asynchronously. The request
is held after both bits are cleared until the FIFO write side has entered
reset, so a soft reset given while ``host_clk`` is stopped takes effect at the
second edge after the clock starts again.

The host side's reset is asserted asynchronously into the FIFO write side,
which enters reset just after the host side, and it is released there through
the write side's synchronizer, two core cycles after the host side. The write
side's level and flags are not defined while its reset spreads, so from the
edge that sets CTRL.host_reset, and while a request is pending, until the
write side is released, fb_format reads the FIFO as restarting and not full and
FIFO_PEAK holds. A profile that starts in that time, the cycle of the release
included, is discarded whole. ``rx_rst_n`` is low while the datapath is in
reset or RX_CTRL.rx_reset is 1.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 100 ns. Assertion is asynchronous, so each
flop that ``rst_n`` clears takes its reset value without a clock edge, and the
synchronizers then hold each domain for two edges of its clock after
``rst_n`` rises. The minimum is chosen so that the reset also spans the slowest
clocked release that it starts. The host reset synchronizer takes two
``host_clk`` periods (40 ns) after ``rst_n`` rises, and the FIFO write side,
which the FIFO rule holds until the host side is out of reset, follows two core
cycles later, about 60 ns in all. The end of a soft reset passes through
``host_reset_request`` first, which adds one core cycle (about 69 ns). 100 ns
covers both with margin and is ten core cycles, as many as the edges from the
receiver pins to the FIFO. The SPI side needs no minimum
length, because it is cleared asynchronously and released by the next fall of
``spi_csn``. Shorter pulses clear the same flops, but they are outside the
specification and are not verified.

The soft resets are register bits. A bit is set by one SPI write and cleared by
the next, and the second write completes at least 16 ``spi_sclk`` periods after
the first, so each soft reset lasts at least 1.6 us, more than 160 core cycles. That is
far more than the 69 ns of the longest release chain, or the three host
periods and one core cycle (about 70 ns) that the request can take to reach the
host side. A FIFO-side reset lasts as long as the reset that causes it.

Ports during reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

- The receiver interface accepts no column while the datapath is in reset, and
  no profile until the sweep that follows has ended.
- The host port's output registers are cleared asynchronously by ``rst_n``
  alone, so every host pad but ``host_fclk`` is 0 while ``rst_n`` is low. A
  soft reset ends the FIFO's reads at the rising ``host_clk`` edge at which the
  host side enters reset, and the words launched at that edge are the last.
  Every slot is empty from the next rising edge, and ``host_valid`` stays 0
  while either FIFO side is in reset, so the pads change only with
  ``host_fclk``. With h1 the first rising edge that samples the request, the
  host side enters reset at h1 + T and the slots are empty from h1 + 2T
  (T = 20 ns). h1 comes one core cycle and up to one host period after the edge
  that sets the bit, or one host period later when the first flop takes the
  request late. While ``host_clk`` is stopped the pads hold the last words.
- The SPI slave ignores the bus while ``rst_n`` is low and up to the next fall
  of ``spi_csn`` after it rises. The register file leaves reset two core
  cycles after ``rst_n`` rises, long before the first command after the reset
  can complete (eight ``spi_sclk`` periods), so no SPI command reaches the
  registers while they are in reset. The soft resets leave the SPI slave and
  registers working, which is how the bits are cleared.
- ``irq`` is 0 while the datapath is in reset, because STATUS is cleared.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Clock
     - Mode
     - Period
     - Source
   * - ``clk_core``
     - func
     - 9.765625 ns
     - pad on the south side beside the receiver pads, also ``rx_clk``
   * - ``host_clk``
     - func
     - 20 ns
     - pad at the east end of the north side
   * - ``spi_sclk``
     - func
     - 100 ns
     - pad on the north side
   * - ``host_fclk``
     - func
     - 20 ns
     - generated on the ``host_fclk`` port from ``host_clk``
   * - ``clk_core``
     - shift, capture
     - 40 ns
     - pad, with the host and SPI domains switched to it

The three functional clocks are mutually asynchronous, and so are ``rst_n``,
``trigger`` and ``irq``. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps.

``fb_clock_mux`` selects ``clk_core`` for the host domain and for the SPI
domain when ``test_mode`` is 1. The SPI flops that drive ``spi_miso`` use the
falling edge of the selected SPI clock.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 24 44

   * - Signal
     - Direction
     - Method
   * - ``trigger``
     - pad to ``clk_core``
     - two-flop synchronizer, rising edge detect
   * - FIFO write pointer
     - ``clk_core`` to host
     - 7-bit Gray, two flops
   * - FIFO read pair pointer
     - host to ``clk_core``
     - ``read_pointer[6:1]`` in Gray, two flops
   * - FIFO entries
     - ``clk_core`` to host
     - written before the pointer that exposes them
   * - SPI request
     - SPI to ``clk_core``
     - toggle and two flops, with the holding register stable while pending
   * - SPI acknowledge
     - ``clk_core`` to SPI
     - toggle, two flops
   * - SPI read response
     - ``clk_core`` to SPI
     - stable for at least 750 ns before it is sampled
   * - resets
     - ``rst_n``, soft resets in ``clk_core``
     - asynchronous assertion, two-flop release per domain
   * - host reset request
     - ``clk_core`` to host
     - two flops of the host reset synchronizer, for assertion and release,
       held until the write side's reset answers it
   * - host side reset
     - host to ``clk_core``
     - asynchronous assertion into the write side, two-flop release

``rx_locked`` and the other receiver outputs are synchronous to ``clk_core``
and need no synchronizer.

Clock gating
~~~~~~~~~~~~

Clock gates are ``sg13g2_slgcp_1`` cells behind ``fb_clock_gate``, with ``SCE``
on ``scan_en``. They cover the pipeline groups, the FIFO entries and the
register writes. Each gate is enabled by the valid bits of its stage, so
the pipes drain into blanking. A profile-level blanking enable would freeze the
tail of the pipe, as it would the SRAM write-backs.

Clock tree
~~~~~~~~~~

Latency is measured from the clock pad.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Sink
     - Target
     - Limit
   * - ``rx_clk`` pin of the receiver
     - 1.2 ns
     - 1.7 ns
   * - every flop and SRAM on ``clk_core``
     - 3.0 ns +/- 0.4 ns
     - 3.5 ns

Skew is limited to 0.8 ns, with the receiver's registers counted at ``rx_clk``
arrival plus 1.8 ns (its fixed internal tree), so they sit in the middle of the
window. Because the receiver outputs may change 1.8 ns after ``rx_clk``, the 68
captures in fb_ingest fail hold by up to 0.8 ns with derates at these targets.
They have more than 6 ns of setup slack, so hold is met with delay cells at
fb_ingest's inputs or by clocking those flops early within the window.

The far sinks are 2.5 mm from the pad, in the SRAM channels and the east
strip, so ``clk_core`` is distributed in three levels, all placed by the clock
tree script (flow/6_cts.tcl):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Structure
   * - Trunk
     - ``sg13g2_buf_16`` cells from the pad north and across to a hub, one
       every 550 um at most, on wires of twice the width and spacing. The
       hub is the free point that keeps the longest way from the pad through
       the hub to a tap shortest.
   * - Branches
     - One buffered branch from the hub to each tap, across at the hub's
       height and then along the tap's column, so that its vertical part
       stays in a channel. At most six branches hang on each splitter buffer
       at the hub, because of the kit's fanout limit of 8.
   * - Taps
     - Sixteen local groups of the flops and SRAM clock pins, found by
       k-means on their locations. A tap buffer stands at the sink nearest
       the group's centre. It drives the clock gates of the group and one
       buffer for the group's ungated sinks. The tree builder makes the local
       trees below them, with leaf clusters of at most eight sinks and
       buffers at most 100 um apart.

The trunk, the splitters and the branches carry a non-default rule of twice
the minimum width and spacing on Metal4 and Metal5 (``clock_trunk``). On
Metal2 the rule left six spacing markers at a branch buffer's pins in the
channel of hypothesis 0 (route-l), so Metal2 and Metal3 keep the default. Metal4
has 0.103 ohm per square, so a minimum wire of 0.2 um has about 0.52 ohm/um
and 0.17 fF/um. ``sg13g2_buf_16`` drives with about 270 ohm, loads its input
with 16 fF and adds 0.13 ns of its own at the slow corner. With that
intrinsic delay the delay per unit length keeps falling up to a spacing of
about 2.4 mm, so the spacing is bounded by the slew at the far end of a
segment rather than by delay. At twice the width, whose capacitance per unit
length stays about the same because the doubled spacing halves the coupling,
a 550 um segment adds about 0.02 ns of wire slew to the buffer's own, and the
path of about 3 mm from the pad to the top of hypothesis 0's channel needs
six segments instead of seven at 440 um. At a
spacing of 250 um the tree builder hung 32 sinks on the root of one leaf
net (signoff-5), against the kit's fanout limit of 8, so its buffers stand at
most 100 um apart.

The tree builder places its buffers on its own grid, some of them over the
SRAMs, and the legalizer then moved them far from their loads. So each leaf
buffer of the local trees is moved to the centre of its clock pins before
legalization, and any other tree buffer that stands on a macro or blockage
is moved to the centre of its loads.

A clock gate whose registers fall under several taps is cloned at each of
them, with the same ``GATE`` and ``SCE`` inputs, and the original serves the
tap with most of its registers. Each gate drives a ``sg13g2_buf_16`` (or
``sg13g2_buf_8`` for 16 registers or fewer) beside it. A gated and an ungated
leaf group therefore both see two buffer stages from the tap, and no group's
tree spans more than its tap.

The latency is balanced in two steps at the slow corner with the estimated
wires. Delay cells ahead of each tap buffer first bring every tap to the
latest tap's mean. Delay cells ahead of each leaf buffer then bring every
group to the same target, which is at least 2.8 ns from the pad. Balanced at
3.0 ns, route-j's routed tree reached 3.601 ns at its latest sink with the
5% late derate, so the tree stage keeps 0.2 ns of the window for the routed
wires and the derate. The tree builder gives
the SRAM clock pins a subtree of their own beside the registers', so each
SRAM pin is balanced on its own, with its delay cells beside the pin. The
receiver's clock pin has a branch of its own from the first trunk buffer, with
its delay cells beside its branch buffer, tuned so that the pin sees the clock
1.8 ns before the core registers' mean, within its 1.7 ns limit. The test
inputs of the clock multiplexers hang on the nearest tap, so that in test mode
the host and SPI domains are clocked close to the core registers. The SPI
multiplexer takes the clock from the trunk buffer nearest to it and stays
where placement put it, because the SPI domain adds its own tree and the
inverted clock of the falling-edge flops behind it. From a branch,
``shift_out[7]`` was still 1.83 ns behind the mean of the port registers in
shift mode (signoff-5), against 1.2 ns. Scan chains
are stitched branch by branch, because every shift path between two branches
needs hold delay.

``host_clk`` is balanced over the east DDR cells and ``host_fclk``. Every
``fb_ddr_out`` is placed beside its pad before global placement and held
there (flow/host_port.tcl). The host clock multiplexer stands at the
``host_clk`` pad, and a tree of placed buffers runs from it to the middle of
the host group and then in equal arms to one ``sg13g2_buf_4`` per DDR cell,
which drives the cell's two flops and the select of its edge multiplexer.
These leaves match within 50 ps. The scan output of each DDR flop is
buffered, so that the chain's wire does not load the pad path.

Pad rise and fall mismatch into the board load, with derates, takes about
0.5 ns of the 0.9 ns that setup uncertainty leaves of the host port window,
so the rest of the path has little room. The data leaves its flop one
clock-to-output after the edge, while the forwarded clock leaves its edge
multiplexer at the edge itself. Three ``sg13g2_buf_2`` ahead of the
``host_fclk`` pad delay the forwarded edge by about 0.11 ns each at the slow
corner. Two left the late data beyond the output setup budget, and four put
the early data beyond the 0.9 ns window.

Test
----

The design has four scan chains, balanced within 5%. They shift at 25 MHz on
``clk_core`` with ``test_mode`` at 1, enter on ``host_data[3:0]`` and leave on
``host_data[7:4]``. In test mode the pads of ``host_data[3:0]`` are inputs, the
host and SPI domains run on ``clk_core``, and all asynchronous resets come
directly from ``rst_n``. No chain ends on the first stage of a synchronizer.

The tester drives its inputs with budgets of 16 ns against the rising edge of
``clk_core`` at the pins and strobes every output 10 ns before the clock edge
that follows its launching edge by a period, which is 30 ns after the launch.
``spi_miso`` changes on falling edges in every mode, so its strobe counts from
the falling edge, 10 ns before the next one.

In the RTL each chain is empty. ``scan_out[i]`` is driven from ``scan_in[i]``
by one kit buffer (``sg13g2_buf_1 u_scan_out_<i>``), and the flow replaces it
with the stitched flops.

Floorplan
---------

The floorplan below is drawn for NUM_HYP = 2, the size that the chip ships
with. The floorplan script (flow/3_floorplan.tcl) sizes the outline from the
measured cell area after scan replacement. The outline was fixed from it at
RTL freeze and is now frozen at a 2,551 x 2,909 um die.

Pad ring
~~~~~~~~

The package is a 72-lead QFN. The pads are 80 um wide.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Side
     - Pads
     - Order
   * - south
     - 18
     - west to east: AVSS_0, ``rx_lvds_p[0]``, ``rx_lvds_n[0]`` to
       ``rx_lvds_p[4]``, ``rx_lvds_n[4]``, AVDD_0, AVSS_1, ``clk_core``, VDD,
       VSS, IOVDD, IOVSS
   * - west
     - 17
     - south to north: AVDD_1, ``rx_lvds_p[5]``, ``rx_lvds_n[5]`` to
       ``rx_lvds_p[8]``, ``rx_lvds_n[8]``, VDD, VSS, VDD, VSS, VDD, VSS,
       IOVDD, IOVSS
   * - north
     - 16
     - west to east: VDD, VSS, ``rst_n``, ``test_mode``, ``scan_en``,
       ``spi_sclk``, ``spi_csn``, ``spi_mosi``, ``spi_miso``, ``trigger``,
       ``irq``, IOVDD, IOVSS, VDD, VSS, ``host_clk``
   * - east
     - 21
     - north to south: IOVDD, IOVSS, ``host_data[15]`` to ``host_data[8]``,
       ``host_frame``, ``host_fclk``, ``host_valid``, ``host_data[7]`` to
       ``host_data[0]``

The 22 receiver pads lie along the receiver's south edge (13 x 80 um =
1,040 um) and west edge (9 x 80 um = 720 um). The supply pairs are six VDD/VSS
pairs and four IOVDD/IOVSS pairs. AVDD and AVSS reach only the receiver and
their pads.

Sizes
~~~~~

Utilization is the area of the standard cells over the free core, which is
the core less the SRAMs, their halos and the receiver with its 30 um keep-out.
The halos are the 5 um hard placement blockages on the SRAM pin edges. The
other hard blockages (the gaps between the banks, between the columns and
under the array) hold no cells but count as free core. Every cell in the rows
counts, including tie, delay and clock cells, except the fill and decap cells
(LEF class CORE SPACER). Up to release 1.0 the halos were 10 um and the free
core 1.163 mm2, and the figures of those runs below are against it. The target of 52 +- 3% applies to the routed design,
after the clock tree and repair. At placement the floorplan check accepts 44%
to 55%, because the tree, hold repair and post-route repair are still to come.

The sizes below are those that the floorplan script uses and prints.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Item
     - Size
     - Derivation
   * - Pad ring, bond pads and seal ring
     - 320 um per side
     -
   * - Core margin inside the ring
     - 17.5 um per side
     -
   * - Receiver ``slink_rx``
     - 1,040 x 720 um
     - black box at R0, 30 um from the core's south and west edges
   * - Receiver with keep-out
     - 1,100 x 780 um, 0.858 mm2
     - 30 um on all four sides, inside the core
   * - SRAM at R90 or R270
     - 385.37 x 685.49 um
     - LEF size 685.49 x 385.37, turned
   * - SRAM halo
     - 5 x 685.49 um
     - pin edge only
   * - Channel of hypothesis 0
     - 173 um
     - placement rows between the halos of its pair, the whole hypothesis
   * - Channel of hypothesis 1
     - 107.7 um
     - placement rows between the halos of its pair, its state store
   * - Gap between the banks of a column
     - 10 um
     - blocked beside the SRAMs, open in the channel
   * - Gap between the hypotheses' columns
     - 1.9 um
     - NWell spacing of different nets (NW.b1, 1.8 um), since the SRAM's
       NWell fills its outline
   * - SRAM array
     - 1,844.1 x 1,380.98 um
     - four columns of two SRAMs, two columns per hypothesis
   * - Gap under the array
     - 70.5 um
     - blocked above the receiver's keep-out, carries hypothesis 0's
       interface east to the band
   * - East strip
     - 30.6 um
     - the host port's DDR cells at their pads
   * - Core height floor
     - 2,210.98 um
     - receiver with keep-out, gap of 50 um at least, and array
   * - Blocked area
     - 2.999 mm2
     - eight SRAMs 2.113 mm2, halos 0.027 mm2, receiver with keep-out
       0.858 mm2
   * - Core
     - 1,875.36 x 2,233.98 um, 4.190 mm2
     - 591 rows of 3.78 um, width from the area
   * - Free core
     - 1.191 mm2
     - core less the blocked area
   * - Die
     - 2,551 x 2,909 um
     - core plus 2 x 337.5 um, rounded up to 1 um

The core height was set at RTL freeze by the stack at the west edge. The
receiver with its keep-out, the gap and the array need 2,230.98 um, which is
rounded up to 591 rows. The width then follows from the area. Both are now
frozen, and the floorplan script uses them as given. The array's lower edge
is snapped to a row, which leaves 2.5 um above the array and 70.5 um under
it. The script makes the sum from
the cell area after scan replacement at 52%, counting the array block less
its channels as blocked, and prints it beside the frozen figures. The bank
gap was 30 um up to release 1.0. With each hypothesis fenced in its own
channel, little traffic crosses the array at the height of the bank gap,
and cutting it to 10 um widens the gap under the array from 50.5 to 70.5 um
(167 tracks on Metal3 and on Metal5), which cut the overflow of the
placement check from 7,183 to 3,491 (runs/floorplan-1.1.rst).

The measured figures are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - Cells
     - Cell area
     - Utilization
   * - after scan replacement
     - 31,269
     - 0.515 mm2
     - 44.3%
   * - placed (``5_place.odb``)
     - 34,108
     - 0.539 mm2
     - 46.3%
   * - routed (``final.odb``, route-f)
     - 39,327
     - 0.668 mm2
     - 57.5%
   * - routed (``final.odb``, route-i)
     - 39,642
     - 0.631 mm2
     - 54.3%
   * - routed (``final.odb``, route-j)
     - 39,660
     - 0.629 mm2
     - 54.0%

In route-f the tree and repair added 0.130 mm2 of cells, 11.2 points, and
the routed design lay 2.5 points above the band. route-i's and route-j's
routed designs (0.631 and 0.629 mm2) lie inside it at 54.3% and 54.0%. The rest of this paragraph gives
route-f's figures. At its cell area, 52%
needs a core 1,930.08 um wide and 55% a core 1,898.88 um wide, at the same
height, so the frozen core is about 24 um too narrow for the band. Note that
the blocked gaps (0.166 mm2) count as free core, so the rows outside every
hard blockage (0.998 mm2) are filled to 67.0% in the routed design.

NUM_HYP = 3 adds a third column of two SRAM pairs, 880 um wide or more,
which the frozen core of 1,875.36 um cannot hold beside the other two. The
floorplan script therefore holds channel widths for two hypotheses and stops
for three. At RTL freeze the NUM_HYP = 3 cells (about 0.69 mm2 at placement)
would have used a core of 2,786 um at about 41%, far below the target. The chip ships with NUM_HYP = 2, the size with the eight
SRAMs and two Kalman pipes that the requirements name. Its synthesized
netlist (commit f868eba, signoff-5) holds 31,305 cells, within 5% of the
planned 32,000, counting the buffers and ties that ABC adds, and 25,970
logic cells without them. *First synthesis
at full size* gives the logic cells alone by run.

Placement
~~~~~~~~~

The receiver sits in the south-west corner with its 84 interface pins facing
east into fb_ingest. Its keep-out holds no cell and no wire of ours except the
straight connections to its pins, and nothing of ours goes over it.

The macros stand at R90 and R270, which their LEF allows, so each has its
pins on a vertical edge. Two macros form a pair with their pin edges facing
a channel of placement rows. Each hypothesis has a column of two pairs above
the receiver, bank 0 above bank 1, and the channel continues through the
10 um gap between the banks. The two columns stand back to back, 1.9 um
apart, with no pins on the facing edges. The chip's deck takes the NWells
of the two columns as different nets, which need 1.8 um (NW.b1). At 0.62 um,
where a lone pair of macros passes the same-net rule NW.b, route-m had 264
NW.b1 markers along the seam, so hypothesis 1's channel gave up 1.3 um. The kit's DRC is run on a small
layout holding one rotated macro, and on two macros back to back, before
the floorplan depends on them (flow/r90_check.py).

The channels are sized by what must pass their mouths. Hypothesis 0's
channel opens only onto the gap under the array, above the receiver's
keep-out, so it holds the whole of hypothesis 0 (its state store, its half
of the prediction stage and its Kalman pipe), and only its interface with
association and the shared prediction crosses the gap. Hypothesis 1's
channel opens onto the band and holds its state store alone. Its
prediction and Kalman pipe, association, ingest, the formatter, the FIFO,
the registers and the SPI slave fill the band east of the receiver
(775 x 850 um). The east strip holds the host port's DDR cells, placed at
their pads first, and is closed to the global placer above the array's
lower edge.

Fence regions hold each channel's content while the global placer runs
(flow/fences.tcl). Registers keep their RTL names, and the prediction
stage's words and the state store's read word are packed vectors of both
hypotheses, so a register's hypothesis comes from its name and bit index.
A cell without an RTL name takes the fence of the cells that it drives when
they all share one, and is free otherwise. The global placer counts every
placement blockage of the core against each region's free area, which made
a region's target density negative and the placer diverge (GPL-0302, then
GPL-0305). While it runs, the hard blockages are therefore replaced by cuts
in the rows under them, and both are restored after it. Buffers from the
placement's repair join the fence of the hypothesis that they serve, so that
the legalizer keeps them out of the other channel, and the regions are
removed after legalization, because the clock tree's buffers join no group.
The floorplan check then counts, for each channel, the cells of the other
hypothesis in it, which must be none.

The cell area after scan replacement (0.522 mm2 for the netlist of this
release) divides as follows, in the fenced placement of run fp5 (rows of the
regions as placed):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Cells
     - Rows
     - Placed
   * - channel of hypothesis 0, 173 um
     - 0.157 mm2
     - 0.240 mm2
     - 65.4%
   * - channel of hypothesis 1, 107.7 um
     - 0.037 mm2
     - 0.149 mm2
     - 24.8%
   * - band and east strip
     - 0.328 mm2
     - 0.659 mm2
     - 49.8%

The tree and repair added 17% to the placed cell area in route-j, so the
channel of hypothesis 0 is the fullest region after them. A wider channel
for hypothesis 0 leaves too few vertical tracks in hypothesis 1's channel
(below), and a narrower one (163 um, run fp6) began to overflow inside it.

Track budget
~~~~~~~~~~~~

Below Metal5 the array can only be passed through its channels, the gap
under it, the gaps between its banks and the east strip. The tracks follow
from the grid that the floorplan script makes on the cells' own pitch
(0.48 um across on Metal2 and Metal4, 0.42 um up on Metal3 and Metal5). The
global router gives Metal5 over an SRAM only about 1.6 tracks per gcell row
of the 17 drawn, with or without the SRAM straps and vias and the flow's
obstructions (runs/floorplan-1.1.rst), so the budget does not count Metal5
over the SRAMs. The demand is the set of signal nets that the fenced
placement strings across each corridor.

.. list-table::
   :header-rows: 1
   :widths: 24 14 22 40

   * - Corridor
     - Size
     - Tracks
     - Nets that must pass (fenced placement)
   * - Gap under the array
     - 70.5 um
     - 167 on Metal3 and 167 on Metal5
     - about 170 of hypothesis 0's interface (association's choice in,
       gate distances, spreads and misses out, the candidates in), plus
       clock branches, resets and scan
   * - Channel of hypothesis 1, just above its mouth
     - 107.7 um and two 5 um halos
     - 245 on Metal2 and 245 on Metal4
     - about 290: the read and write words of both banks (64 each way
       for each), the addresses and enables, and the pins of the lower
       bank that stand above the store's registers
   * - Channel of hypothesis 0
     - 173 um and two 5 um halos
     - 381 on Metal2 and 381 on Metal4
     - the same traffic of its own store, and the Kalman pipe's wiring
   * - East strip
     - 30.6 um
     - 63 on Metal2 and 63 on Metal4
     - the host port: 19 DDR cells fed by the read words and the
       ``host_clk`` tree

The strip must be at least 30 um wide, since the via stacks of a VSS strap of
the grid cut its rows 10.5 um from its east edge and a scan flop needs
16.8 um of free row. Hypothesis 1's channel carries about 290 nets just
above its mouth, because the registers of its store gather at the mouth
while the pins of the lower bank spread over its 685 um edge. At 79 um it
overflowed by 4,700 (fp1b), and its width was found with the placement
check in runs of 99 to 119 um; the routing stage's global route of the
109 um channel has no overflow (fp5, route-m). It is 107.7 um since the
column gap grew to 1.9 um.

The SRAMs block Metal1 to Metal4, so signals cross a macro only on Metal5
(horizontal), which also carries the SRAM power straps. The SRAM view blocks
Metal1 and Metal3 whole but Metal2 and Metal4 only between its supply
stripes, so the routing stage blocks Metal2 and Metal4 over each SRAM up to
1 um from its edge, where its pins are. Signals use Metal1 to
Metal5, and the power grid uses TopMetal1 and TopMetal2. SRAM power pins on
Metal4 are reached from Metal5 straps. Static IR drop is limited to 3% on each
rail, and the grid straps and supply pads stay within the DC electromigration
limits of the technology LEF.
