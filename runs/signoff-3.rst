signoff-3: whole sign-off of route-g
====================================

``signoff run signoff/fogbank.toml -j 8 --out build/signoff/full`` on route-g
(commit ca498cd), every mode at slow, typical and fast::

  SIGNOFF FAIL fogbank (not signed off): 22 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

``record`` fails because three figures moved from signoff-2's record in
``runs/signoff.csv`` (worst setup -6.31 against -7.04 ns, wire length 3.61
against 3.71 mm, excepted endpoints 2,398 against 2,402). The run was not
recorded again; a pending row says so.

==============================  ==================  ==================
Item                            signoff-2           signoff-3
==============================  ==================  ==================
setup, func, slow               -0.828 ns (27)      -1.848 ns (16)
hold, fast                      -0.003 ns (1)       -0.039 ns (6)
spi_miso, shift and capture     -7.04 ns            -6.31 ns
clock pin slew, typical         453 ps (167 pins)   163 ps (2 pins)
port register skew, shift       3.05 ns             2.65 ns
router markers                  1,088               361
DRC markers                     1,502               1,395
antenna nets                    66                  83
LVS                             10 shorts           12 shorts
IR drop, VDD                    1.19 %              1.11 %
power                           81.4 mW             80.1 mW
==============================  ==================  ==================

The worst func setup path now ends at an SRAM address pin of hypothesis 0
(``sweep_busy`` to ``B_ADDR[5]``), whose clock is no longer early: the SRAM
pins are balanced to the registers, which took away the lead that the path
had used. The hold misses are five scan paths in hypothesis 1's Kalman pipe.

The project's own checks on route-g: scan shift, four-state reset, keep-out,
AVDD and AVSS, receiver boundary, host port skew (0.817 ns at slow) and
utilization (53.3 %) pass. Clock latency fails at slow: sinks 2.466 to
3.387 ns, late 3.556 ns, skew 0.921 ns. EM was not run on route-g.
