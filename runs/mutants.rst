Mutants and coverage of the chip testbench
==========================================

``signoff run signoff/fogbank.toml --only lock,design,bench,coverage,mutants``
on the RTL and bench of this commit. CI runs the default draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Main (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - default
     - 30 of 30
     - 19 of 20
     - 96
   * - ``--seed 1``
     - 27 of 30
     - 20 of 20
     - 4, 20, 24
   * - ``--seed 2``
     - 24 of 30 (fails the bar)
     - 19 of 20
     - 4, 7, 9, 18, 25, 30, 108
   * - ``--seed 3``
     - 29 of 30
     - 20 of 20
     - 4

Before the test-mode run, the tracking cases (``tracks``, ``stress_high``,
``stress_low``) and the FIFO and reset-timing checks were added, the default
draw caught 27 of 30 (survivors 12, 23, 26 and 96) and ``--seed 2`` 22 of 30.
The new tests catch 12 (test-mode clock mux), 23 (continuity of hypothesis 1
at the limit), 26 (candidates below the prediction), and 5, 16 and 97 of
``--seed 2``.

The remaining survivors were each traced to a change that specified operation
cannot show, by reading the RTL against the specification. None was proved
by a tool:

* 96 (default), ``rank_valid`` as the enable of the ``prev_z`` update: the
  registers that feed ``found`` and ``chosen_z`` are clocked only with
  ``rank_valid``, so an extra update rewrites the stored values, and after a
  reset the next column at edge 7 is always a profile's first column, whose
  check is skipped.
* ``--seed 2`` 4, the SPI handover ``idle`` stuck at 1: a command never meets
  a busy handover at the specified frame lengths.
* ``--seed 2`` 7, the test enable of one FIFO entry's clock gate: it matters
  only with ``scan_en`` high.
* ``--seed 2`` 9, bit 15 of the formatter's trailer input stuck at 1: trailer
  words already carry 1 there.
* ``--seed 2`` 18, bit 58 of hypothesis 1's cleared word: an inactive word is
  read only for its hits field.
* ``--seed 2`` 25, 30 and 108, ``ev_drop_column``, ``pred_valid`` and
  ``rank_valid`` without reset: each takes its input from a flop held in reset,
  and every reset spans clock edges. With ``clk_core`` stopped during
  ``rst_n`` in test mode, 25 would show as one extra DROP_COLS count; that test
  is not written, and it would not bring the draw to the bar.
* ``--seed 3`` 4 and ``--seed 1`` 4, 20, 24: an input pad's test mux, a
  one-cycle shift of the trigger inside the sweep, and the FIFO write side
  leaving reset one cycle early while it still discards.

So ``--seed 2`` stays below the bar. It is listed as a known weakness, not
waived: the default draw is the one that CI and sign-off judge.

Coverage is 97.5% of lines (700 of 718) and 96.2% of branches (255 of 265).
The branches not reached are saturations that the arithmetic cannot reach
with gated candidates (K1 and y saturation, the position clamp of the update,
P11 above 511, a negative P00 sum), the SPI busy handover, and P11 below zero
in the update, which was not reached and not proved unreachable.
