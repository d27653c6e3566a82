host-reset-1: the FIFO write side's reset from CTRL.host_reset
===============================================================

Two defects met where the FIFO write side's reset, started by CTRL.host_reset,
reaches ``clk_core`` logic that keeps running. Both were mended in commit
7211708 (``fb_clock_reset``, ``fb_core``, ``fb_format``, ``fb_regs``), and
each has a test that fails on the RTL before it (53b1157).

Causes
------

- A profile whose first point fb_format registers in the cycle that ends
  with the write side's release edge reached the host as that point alone.
  The acknowledge given with the first point was lost, because the restart
  flag was still held by ``fifo_wr_rst_n`` at that edge, while the point
  itself was written. The restart flag stayed set, so the rest of the
  profile and its trailer were discarded.
- ``host_soft_reset`` clears the host reset synchronizer asynchronously, and
  through it the write side's synchronizer, whose output clears the write
  pointer, the restart flag and the read-pair synchronizer. The level and
  the full flag are combinational from these, and fb_regs (FIFO_PEAK) and
  fb_format (overflow) sampled them in every core cycle, whether or not the
  clear had settled. Nothing bounds where the clear lands against a core
  edge, so a false level (such as 0 - 2 x 12 = 104) could be taken.

Mend
----

``fb_clock_reset`` gives ``fifo_wr_ready``, which is ``fifo_wr_rst_n`` and
not ``host_soft_reset`` (outside test mode). It falls at the ``clk_core``
edge that sets ``host_soft_reset``, ahead of the clear, and rises with the
write side's release. While it is low, fb_format reads the FIFO as
restarting and not full, accepts no profile start and gives no acknowledge,
and fb_regs holds FIFO_PEAK. A profile that starts in that time, the release
cycle included, is discarded whole, and the first start after it carries the
restart flag. A reset from ``rst_n`` or from the datapath reset also clears
every register that reads ``fifo_wr_ready``. The soft reset lasts at least
one SPI write (1.6 us). The constraints bound the hops into the two
synchronizers to 20 ns and one core period, and the write side's reset tree
is timed for its release within a core period, so the hold covers the clear
many times over.

Tests
-----

The bench's resets test sweeps a profile start over the release of
CTRL.host_reset, from nine core cycles before ``spi_sclk`` edge 16 of the
clearing write to two after, at two ``host_clk`` phases (24 starts). Every
profile on the host port must be whole with its trailer or absent, and the
first must carry restart. On 53b1157::

  BENCH FAIL 414880.672 ns profile start -2 cycles from spi_sclk edge 16 of the clearing write, host_clk 0.3 ns after clk_core: host words *2bb8 *2bb8 2bb8 2bb8 e231 f003, a 1-point profile without its trailer
  BENCH FAIL 485305.852 ns profile start -1 cycles from spi_sclk edge 16 of the clearing write, host_clk 5.0 ns after clk_core: host words *2bb8 *2bb8 2bb8 2bb8 e571 f003, a 1-point profile without its trailer
  host reset release sweep: 24 profile starts, 2 failures

On 7211708: 24 starts, 0 failures, bench 13 of 13.

``make reset-branch`` simulates the whole chip in Icarus with a run-time copy
of fb_out_fifo whose write-side reset falls late, with the read-pair
synchronizer's branch 0.3 ns after or before the write pointer's, and the
first clear 0.05, 0.2, 0.35 or 1.0 ns ahead of the first, second or third
core edge after the setting edge (24 points). Before the reset the write
pointer is 47, the read pair 11 and the level 25.

==========================  ====  ================  ================
First clear                 Edge  53b1157           7211708
==========================  ====  ================  ================
write pointer, 0.05/0.2 ns  1, 2  FIFO_PEAK 104,    FIFO_PEAK 25,
                                  STATUS 01, irq    STATUS 00
write pointer, 0.35/1.0 ns  1, 2  25, 00            25, 00
write pointer, any          3     25, 00            25, 00
read pair, 0.05/0.2 ns      1     48, 00            25, 00
read pair, 0.05/0.2 ns      2     49, 00            25, 00
read pair, 0.05/0.2 ns      3     50, 00            25, 00
read pair, 0.35/1.0 ns      1-3   25, 00            25, 00
==========================  ====  ================  ================

The check fails on 10 of 24 points before the mend and passes all 24 after
it. It runs in ``make test`` (about 7 s).

Changes made by hand to the mended RTL show what each test holds:

=======================================================  =====================  ==============
Change                                                   ``make reset-branch``  bench
=======================================================  =====================  ==============
fb_regs takes the level without ``fifo_ready``           FAIL (11 lines)        (not run)
fb_format takes ``full`` without ``fifo_ready``          FAIL (3 lines)         (not run)
fb_format accepts a start without ``fifo_ready``         pass                   FAIL, resets
fb_format reads ``restart`` without ``~fifo_ready``      pass                   pass
``fifo_wr_ready`` without the ``host_soft_reset`` term   pass                   pass
=======================================================  =====================  ==============

The last two survive. Each removes a guard against sampling a flag whose
clear is still spreading, and neither simulation can show that. In the
bench every reset lands at once. In reset-branch the restart flag and
``fifo_wr_rst_n`` at ``fb_clock_reset`` fall with no delay, and only the
branches inside fb_out_fifo are late. Without the restart term a profile
start in the spreading cycle would still be lost, because the write side
takes no word in reset, so that change is equivalent in function. Without
the ``host_soft_reset`` term the mask falls only as the asynchronous clear
reaches ``fb_clock_reset``, so whether it reaches fb_regs before the level
changes becomes a race. Both stay listed as survivors.

The sign-off crossing reasons were restated in the same change: the
host side reset's entry names the hold, and the ``rst_n`` entry into the
SPI slave gives why its release is safe (while ``armed`` holds the shift
logic, every flop that ``rst_n`` releases has its reset value at its input)
in place of a condition that the interface does not promise.

The mutant draw (``make function``) on the mended RTL with both tests caught
30 of 30 main mutants (one more proved equivalent) and 19 of 20 control
mutants (survivor 97, as before), with 97.6% of lines and 96.7% of branches.
No drawn mutant fell in the changed lines.
