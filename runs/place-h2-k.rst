place-h2-k: density cap in the channels (stopped)
=================================================

To keep the Kalman and prediction logic out of the channels, each channel got
a partial placement blockage with a 30 % density cap, about what the
registers at the SRAM pins need. Global placement and repair_design ran as
before, but detailed placement had not finished after more than ten minutes
(against under two before)::

  [INFO RSZ-0038] Inserted 1280 buffers in 376 nets.
  [INFO DPL-0005] Max displacement: +/- 2083 sites horizontally, +/- 132 rows vertically.

The run was stopped and the cap taken out of flow/3_floorplan.tcl. No figure
of it is kept. A cap would need a smaller legalizer reach, or fences for the
SRAM registers, and was not tried again.
