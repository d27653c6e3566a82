signoff-2: the second whole sign-off run
========================================

``signoff run signoff/fogbank.toml -j 8 --out build/signoff/full --record``
on the database of route-f (commit d05357f), in every mode (func, shift,
capture) at the slow, typical and fast corners. It wrote ``runs/signoff.csv``.
The run was then repeated with ``signoff/pending`` brought up to date, since
the first verdict also failed five pending rows whose checks now pass (grid,
ir, sdc, goals, record)::

  SIGNOFF FAIL fogbank (not signed off): 18 passed; failed: grid, ir, sdc, goals, record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The repeated run, on the same database with the new pending rows, ends::

  SIGNOFF OPEN fogbank (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

What changed since signoff-1
----------------------------

The clock tree of cts-h, the host port placement and tree, hold repair in the
test modes, the scan chain boundaries bounded in the functional constraints,
the timing repair and antenna repair of the routing stage, and the supply pins
of the clock tree's cells. ``runs/cts-taps.rst`` and ``runs/route-2.rst`` give
the causes.

==============================  ==================  ==================
Item                            signoff-1           signoff-2
==============================  ==================  ==================
setup, func, slow               -9.205 ns           -0.828 ns (27 endpoints)
recovery, func, slow            -6.55 ns            -0.717 ns
host port output setup          -3.40 ns            -0.171 ns
hold                            -2.699 ns           -0.003 ns (1 endpoint)
shift and capture setup         met                 -7.04 ns at spi_miso
clock pin slew, typical         1,589 ps            453 ps
port register skew, shift       5.04 ns             3.05 ns
router markers                  19,102              1,088
antenna nets                    239                 66
DRC markers                     35,183              1,502
LVS                             26 shorts           10 shorts
IR drop                         not run             VDD 1.19 %, VSS 0.92 %
power                           93.5 mW             81.4 mW
==============================  ==================  ==================

Passing now: lock, design, size, structure, placement, equiv, bench,
crossings, parasitics, corners, grid, constrained, sdc, exceptions, coverage,
power, gatesim, macros, ir, rtl, mutants, goals (bench latency 11 to 12
cycles) and record.

What is left
------------

- routing, drc and lvs: nearly all markers and shorts lie over the SRAMs,
  where routes cross the macros' Metal4 supply stripes, because the channels
  lack vertical tracks (review finding L6). DRC also has TopMetal1 width and
  space in the grid (1,010), Metal5 space (406) and density.
- antenna: 66 nets; the second repair round stops in the router.
- slack: 27 func setup endpoints in hypothesis 0's Kalman pipe, whose cells
  stand in both channels; ``rst_n`` into the SPI command flops; the host port
  by 0.171 ns; and ``spi_miso`` in the test modes, where the SPI domain's
  clock comes through its multiplexer from a tap and reaches ``shift_out[7]``
  3 ns after the core registers, which also fails port register skew.
- clocks: 167 clock pins above 150 ps of slew at typical. The tree builder
  puts some buffers over the SRAMs, and the legalizer then moves them to the
  nearest rows: the leaf buffer of six ``rd_word`` registers in the channel
  of hypothesis 1 stands in the east strip at (2146, 1340) um, 420 um away,
  with 0.29 pF of wire. Such buffers need moving back to their sinks before
  legalization.
- electrical: the analog receiver inputs under the board's driver and load,
  and two nets with fanout above 8 (the SPI reset gate, and a root that the
  tree builder split from a tap's ungated net).

The project's own checks on the same database (``make own-checks``): scan
shift, four-state reset, receiver boundary, host port skew, keep-out, AVDD and
AVSS, electromigration (worst segment 0.364 of its limit) and utilization
(53.4 %) pass. Clock latency and skew fail at slow by 3 ps each and the DDR
leaves by 8 ps (``runs/route-2.rst``).
