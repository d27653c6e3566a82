RTL assertions seen to fail
===========================

Two groups of assertions stand in the RTL and run in every bench run, since
the bench is built by Verilator with assertions active.

.. list-table::
   :header-rows: 1

   * - Assertion
     - What it holds
     - Why
   * - ``fb_out_fifo`` ``write_gray_step``, ``read_pair_gray_step``
     - each Gray pointer changes by at most one bit per edge of its clock
     - the two synchronizers of the FIFO rely on it (review case SR1)
   * - ``fb_spi_slave`` ``miso_quiet_until_response``
     - the MISO register holds zero until the response is loaded
     - it is the proof of the two-period multicycle on the release of that
       register's reset by ``spi_csn`` in ``constraints/func.sdc``

Each was seen to fail once on a deliberately broken copy of the RTL under
``build/scratch``, built with the bench command line that
``signoff run --only bench`` writes (``bench/build.log.cmd``):

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Run
     - First failure
   * - write pointer sent in binary (``write_gray <= write_pointer_next``)
     - ``+test=workload``
     - ``[16439.000 ns] Assertion failed in ...u_fifo.write_gray_step``
   * - MISO register shifting in ones
     - ``+test=spi``
     - ``[500.000 ns] Assertion failed in ...u_spi.miso_quiet_until_response``

With the RTL as committed every bench run passes with the assertions active
(``signoff run signoff/fogbank.toml --only design,bench``, 11 of 11 items).
An RTL simulation moves both bits of a two-bit Gray step on the same edge, so
the assertion shows the encoding, not the metastability that SR1 describes;
the structure of the crossing is judged by the sign-off command's crossings
check.
