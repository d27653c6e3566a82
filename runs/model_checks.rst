Model and case checks on bad inputs
===================================

Two checks of the model run in CI (``make cases-check model-check``). Each
was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``model/check_model.py`` (reciprocal table, pack and unpack, a worked
       update, the R2 choice, framing rules)
     - a copy of the model with the reciprocal table's +8 offset removed
     - 7 failures, exit status 1
   * - ``model/gen_cases.py --check`` (tests/cases equals the generator's
       output)
     - one line of ``tests/cases/framing.exp`` changed
     - ``differs from the generator: tests/cases/framing.exp``, exit status 1
   * -
     - an extra file in tests/cases
     - ``not written by the generator``, exit status 1

On the committed files both pass (``PASS: 0 failures`` and ``tests/cases
matches the generator (24 files)``).
