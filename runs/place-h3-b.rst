place-h3-b: cells far from a free row
=====================================

With the gap between pairs blocked, detailed placement still left ten cells::

  Total Placement Failures:         10
  not legalized: _66870_ at (367.3, 1167.1)
  not legalized: _66871_ at (369.0, 1162.2)

Both printed cells lay on the lower-left SRAM, whose west edge is the core's
edge and whose south edge meets the receiver keep-out. The nearest free row
was over 360 um away across the SRAM, beyond the legalizer's default reach of
500 sites (240 um) across and 100 rows (378 um) up.

Fix: detailed_placement runs with -max_displacement {1000 500} (um). The
legalizer also prints the place of every cell that it cannot legalize and
saves 5_place_failed.odb for a look.

================================  ==========  ==========
Figure                            before      after
================================  ==========  ==========
cells not legalized               10          1
================================  ==========  ==========
