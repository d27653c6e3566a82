host-reset-2: the host pads through the soft resets
===================================================

CTRL.host_reset and CTRL.core_reset cleared the host port's output registers
asynchronously, a short time after a ``clk_core`` edge, while ``host_fclk``
kept running. The pads then changed in the middle of a slot, so a host that
samples as the interface's Port timing tells it to could take a word with some
bits cleared and ``host_valid`` at 1. The mend is in commit a15a411, and its
tests fail on the RTL before it (3423677).

Cause
-----

``fb_clock_reset`` drove the host reset synchronizer's clear with
``rst_n & (test_mode | (~host_soft_reset & core_rst_n))``. ``host_soft_reset``
is a ``clk_core`` register, and ``core_rst_n`` is cleared asynchronously from
``core_soft_reset``, so either soft reset drove ``host_rst_n`` low just after a
``clk_core`` edge. ``host_rst_n`` cleared ``high_q`` and ``low_q`` of every
``fb_ddr_out`` in ``fb_host_port``, and the edge mux passed the cleared value to
the pad. The zero-delay bench saw the pads go from a word to 0 at 8.0 ns after
the rising ``host_fclk`` edge with CTRL = 0x05, and at 3.1 ns with CTRL = 0x03.

The same clear reached the FIFO's read side (read pointer, read pair pointer,
write pointer synchronizer) at any point of the ``host_clk`` cycle. The read
side's outputs are the port registers' inputs, so moving only the port
registers' reset would have left the sampling hazard one stage earlier.

Mend
----

- Either soft bit sets ``host_reset_request``, a ``clk_core`` register, one core
  cycle later. The host reset synchronizer (``fb_reset_sync`` has a
  ``request`` input for this) takes it through its two flops, so
  ``host_rst_n`` falls just after a rising ``host_clk`` edge, and rises the same
  way. Only ``rst_n`` asserts it asynchronously.
- The FIFO's read side gates ``rd_valid_a`` and ``rd_valid_b`` with
  ``host_rst_n``, so no word is read from the edge at which the host side
  enters reset, and the output pair is empty at the next edge whatever the
  clear has reached. This is an ordinary ``host_clk`` path, timed by the
  constraints.
- The port's output registers are cleared by ``rst_n`` alone, through their
  own synchronizer ``u_host_port_reset``.
- The request is held after both bits are cleared until the write side's
  reset, which follows the host side, answers it. Without that, a soft reset
  set and cleared while ``host_clk`` is stopped never reaches the host side.
  ``fifo_wr_ready`` stays low while the request is pending, so the write side
  takes nothing before it has been reset.
- ``func.sdc`` bounds the request into the synchronizer's first flop to one
  core period. The crossing entry lists the request as a synchroniser; the
  former reset entry for the soft resets is gone.

Before the mend a soft reset given while ``host_clk`` was stopped cleared the
pads and the FIFO at once. Now the pads hold the last words while the clock is
stopped, as the Port timing requires, and the host side enters reset at the
second rising edge after the clock starts again, so the words launched at the
first two edges still come from the FIFO. The specification (Resets, Minimum
lengths, Ports during reset, Crossings), the interface (Registers, Collisions
and ordering) and the integration manual state this. The longest release chain
after ``rst_n`` is now about 60 ns (it was 79 ns, since the host side no longer
waits for the datapath reset), and after a soft reset about 69 ns.

Tests
-----

The bench (``signoff run --only design,bench``) gained a monitor in every
functional test: outside test mode and while ``rst_n`` is 1, the host pads may
change only in a time step in which ``host_clk`` toggles. The resets test
gained ``soft_reset_phase_sweeps``: after ``rst_n``, CTRL = 0x01 and the sweep,
ten writes of CTRL = 0x03 and ten of CTRL = 0x05, each into its own 2,048-column
profile, placed so that the request lands about 2 ns further into the host
period each time. Every word before the port empties must be a whole word of
the profile in order, both slots must be full up to the last words, the slots
must be empty from h1 + 2T (or one host period later), and the next profile
must be whole with the restart flag, and sequence number 0 after a core reset.

On 3423677 with the new bench, resets, host and review fail (bench 10 of 13)::

  BENCH FAIL 305112.308 ns host pads changed to valid 0 frame 0 data 0000 1.006 ns after the rising host_clk edge
  BENCH FAIL 305280.379 ns CTRL.core_reset write from cycle 335 of a profile, 0.5 ns before host_clk: slots empty from 30.9 ns after spi_sclk edge 16, expected 90.9 to 110.9 ns
  CTRL.core_reset phase sweep: 10 writes, 10 pad changes away from host_clk edges, 23 failures
  CTRL.host_reset phase sweep: 10 writes, 10 pad changes away from host_clk edges, 14 failures

The host and review tests fail through the monitor in their existing
CTRL.host_reset cases. On a15a411 the bench passes 13 of 13, and the resets
test takes about 3 s.

The case ``reset_fifo_cross`` (CTRL.core_reset while ``host_clk`` is stopped and
the FIFO is full) required the pads to clear while ``host_clk`` was stopped and
no word after the restart. That contradicts the Port timing, so on a15a411 it
failed (``host_valid high while the core reset cleared the FIFO``, and four
words after the restart). Its stimulus is kept, and it now checks that the pads
hold while the clock is stopped and that the words after the restart are
exactly those launched at the first two rising edges, whole and in order, then
the next profile.

``make host-reset-branch`` (new, in ``make test`` and the own checks) simulates
the chip in Icarus with ``host_rst_n``'s clear reaching the read pointer and the
write pointer synchronizer apart (0.3 ns) and late, from 1.0 ns before to
1.3 ns after the edge that follows the host side's entry into reset, for both
soft resets (24 points, 5 s). A host model samples the pads in the middle of
each half period. It passes on a15a411 and fails at 16 points when the
``host_rst_n`` gate of ``rd_valid_a`` and ``rd_valid_b`` is removed::

  CTRL.host_reset, read pointer first, lead 0.200 ns: slot A of the host_clk edge at 13341.300 ns (h1 + 2T) carries 048d0 while the fifo is in reset (word 256 of the cut profile, 294 seen before)

``make reset-branch`` now counts core edges from the fall of ``fifo_wr_rst_n``,
which comes about 41 ns after the setting edge, delays ``fifo_wr_ready``'s copy
of that reset with the later branch, and sweeps CTRL.core_reset too (48 points,
8 s). It passes on a15a411 and fails at 10 points with the guard removed
(``fifo_wr_ready = fifo_wr_rst_n``).

Hand changes
------------

========================================================  =======================================
Change to a15a411                                         Seen by
========================================================  =======================================
port registers cleared by ``host_rst_n`` (the old cause)  bench monitor and phase sweep (3423677)
port registers cleared by ``host_rst_n``, request kept    phase sweep (empty one edge early, all
                                                          20 writes)
``host_rst_n`` gate removed from ``rd_valid_a/b``         ``make host-reset-branch``, 16 points;
                                                          not the bench
``fifo_wr_ready`` without any guard                       ``make reset-branch``, 10 points
``fifo_wr_ready`` without the ``host_reset_request`` term  bench, ``host_reset_fifo_cross`` (STATUS
                                                          89 and ``irq`` with a pending request)
``fifo_wr_ready`` without the ``host_soft_reset`` term     none (bench and ``make reset-branch``
                                                          pass at cd23838)
fb_format's ``restart_seen`` without ``~fifo_ready``        none (as above)
========================================================  =======================================

The case ``host_reset_fifo_cross`` sets and clears CTRL.host_reset while
``host_clk`` is stopped and the FIFO holds 64 entries, and streams a profile
while the request is pending. STATUS must read 88 (profile_done and short,
no fifo_overflow), ``irq`` must stay low with only fifo_overflow enabled,
FIFO_PEAK and DROP_COLS must hold, nothing of those profiles may reach the
host once the clock runs again, and the next profile must arrive whole with
the restart flag. Without the request term in ``fifo_wr_ready``::

  BENCH FAIL 314508.911 ns FIFO cross-reset with CTRL.host_reset: STATUS after a profile during the pending request: register 03 read 89, expected 88 (bits ff)

The two changes that pass everything guard against sampling the write side's
level or restart flag while its asynchronous clear spreads. Without the
``host_soft_reset`` term the request term still drops ``fifo_wr_ready`` about
30 ns before the clear, and neither simulation models a clear that spreads over
a flag, so neither can fail. They stay listed in the README.

Mutants
-------

``make function`` on a15a411 with the tests above passed, but the drawn
mutants of class ``all`` read 29 of 30 with a new survivor::

  survivor 9 (all): rtl/fb_reset_sync.sv:26: u_core.u_clock_reset.u_cfg_reset.rst_n inverted at pin A1 of u_core.u_clock_reset.u_host_port_reset.u_bypass

It holds the port registers in reset in test mode while ``rst_n`` is 1, which
the pads do not show, since they carry test data there. The testmode test now
streams a few words with ``host_clk`` stopped, raises ``test_mode`` for four
``clk_core`` edges, lowers it with both clocks stopped and reads the held word
from the pads. The mutant then fails (``host port registers hold valid 0 frame
0 data 0000 after four clk_core edges with rst_n high, expected word 02bb8``),
and at 0fdd6f4 the draws read 30 of 30 and 19 of 20, with survivor 97
(``fb_assoc`` rank_valid) as before. Coverage is unchanged at 97.6% of lines
and 96.7% of branches. The bench cannot compare the synchronizers' outputs
with ``rst_n`` directly, because sign-off's design check rejects a bench that
reaches inside the design, so the other synchronizers' test-mode bypasses are
covered only through the test-mode SPI write and profile. The seed draws of
``runs/mutants.rst`` were not run on this RTL.

Layout and sign-off
-------------------

The mend was laid out once, as route-t, ``make gds`` from an empty build folder
at a15a411 (``runs/route-t.rst``). Its sign-off at 0fdd6f4, signoff-18, ends in
SIGNOFF OPEN with 27 checks passing, crossings (17 of 17, the request as a
synchroniser), slack (57 of 57), gatesim, bench and mutants among them, and is
open only on the two 'tool:' items of route-s. No ECO script or metal patch of
route-s was left unused by route-t, so none was parked.

Not run, or not seen
--------------------

- The bench is zero-delay, so it sees where the pads change only to the time
  step; the 1.5 ns window is sign-off's timing and the own host port check.
  The two late-reset simulations insert lumped delays on two or three branches
  and one clock phase each; a clear that spreads bit by bit is not modelled.
- The phase sweep allows one host period of lateness for the synchronizer's
  first flop, so a design that is always one period late would pass it.
- The bench cannot look inside the design, so of the synchronizers' test-mode
  bypasses only the host port's is checked directly.
- Without the ``host_rst_n`` gate in the read side, only ``make
  host-reset-branch`` fails; the bench passes.
- The bench's ``align_free`` task places its edges 2 ps off the grid step that
  its clock setup describes (a Verilator reading of ``$realtime`` in whole
  nanoseconds); this was found while the new cases were written and was not
  changed, as it moves every test's timing.
- The mutant seed draws were not run on this RTL.
