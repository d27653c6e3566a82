SRAM rotation DRC check
=======================

The floorplan stands every ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` at R90. The kit
DRC deck was run on a layout that holds one such macro at R90 before the
floorplan depended on the rotation, with the same macro at R0 as the control.
Both layouts are built by ``flow/r90_check.py`` from the kit GDS. The macro is
placed with the lower-left corner of its LEF outline at the origin, as DEF
places it, so the R90 instance is displaced by 385.37 um in x. That offset lies
on the 5 nm manufacturing grid.

Run
---

The run started on ``Tue Dec 22 18:58:59 UTC 2026`` (``date``) and the last
deck ended at 19:22:39 UTC.

.. list-table::
   :header-rows: 1

   * - Item
     - Version
   * - PDK
     - IHP-Open-PDK ihp-sg13g2 as installed under ``$PDK_ROOT``, without a
       release tag (latest CHANGELOG entry "[Unreleased] - 2024-10-14",
       sg13g2_stdcell Liberty revision 0.1.4)
   * - Macro GDS
     - ``libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds``,
       SHA-256
       ``65f418e69031f0772e5254953f7540dc8fb70c2d1a09d0ef4bbd09e7fd2aea6e``
   * - KLayout
     - 0.30.8

The main rule set was run first and the full set (with the extra rules) after
it, each on both orientations. The full set took 16 minutes for the pair. The
commands were::

   $PYTHON_EXE flow/r90_check.py
   $PYTHON_EXE flow/r90_check.py --extra

The script calls the kit runner as follows (R90 shown, R0 alike)::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=build/views/r90/sram_r90.gds --topcell=sram_r90 \
       --run_dir=build/views/r90/drc_r90_main --mp=4 --density_thr=1 \
       --disable_extra_rules

``--density_thr=1`` keeps the four deck processes at one thread each. The
full run drops ``--disable_extra_rules``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - R0 main
     - R90 main
     - R0 full
     - R90 full
   * - M5.j (global Metal5 density at least 35%)
     - 1
     - 1
     - 1
     - 1
   * - TM1.c (global TopMetal1 density at least 25%)
     - 1
     - 1
     - 1
     - 1
   * - TM2.c (global TopMetal2 density at least 25%)
     - 1
     - 1
     - 1
     - 1
   * - Every other rule
     - 0
     - 0
     - 0
     - 0
   * - Deck time
     - 67 s
     - 66 s
     - 482 s
     - 475 s

The runner's own lines for R90::

   ERROR   | Violated rules are : {'TM1.c', 'M5.j', 'TM2.c'}
   INFO    | Total DRC Run time: 474.83 seconds (including execution, analysis, and reporting)

and the script's summary::

   rule                           R0      R90
   M5.j                            1        1
   TM1.c                           1        1
   TM2.c                           1        1
   total                           3        3
   R90 adds no marker

Conclusion
----------

The rotation adds no violation. Both orientations give the same three markers,
each covering the whole macro outline. They are global density minimums on
Metal5, TopMetal1 and TopMetal2, which a lone macro cannot meet. In the chip
they are judged over the die after the grid and fill are added. Every offgrid,
angle, width, spacing and enclosure rule is clean at R90.

The comparison fails when the rotation is wrong. A copy of the script that
displaced the R90 instance by 1 nm (off the 5 nm grid) stopped at its own grid
guard. With the guard lowered, the same copy ended with exit status 1 and
listed 19 offgrid rules (for example ``metal1_drw_Offgrid``, 2,011,236 markers
at R90 and none at R0).

Not checked
-----------

Antenna rules (``--antenna``) were not run, because a lone macro has no nets
with gates. The layout holds the macro alone, so spacing to neighbouring cells,
halos and grid straps at R90 is left to the chip DRC.
