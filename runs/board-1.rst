board-1 and fill-1: board model at the host data pads and Metal2 fill over the pad ring
========================================================================================

Both trials ran on route-q's final database, before the clean run route-r
took the changes through the flow. board-1 is ``signoff run
signoff/fogbank.toml --only sdc,electrical,slack`` with the new constraints
(commit 550e4b9) and an output folder of its own. fill-1 is
``flow/9_gds.sh`` on route-q's final DEF with the new fill script, then
``signoff run --only drc`` on the GDS that it wrote.

Board model at the host data pads
---------------------------------

In signoff-13 the electrical check failed the nine capacitance items on the
``host_data`` ports (8,292 fF at slow against 2,095 fF). The constraints gave
every digital input the board driver sg13g2_IOPadOut16mA as a driving cell,
and the bidirectional host data pads also carry the 8 pF board load, so the
check held that driver to its own Liberty limit. The host data pads now take
the driver's output transition into 8 pF plus the pad pin in place of a
driving cell. ``scripts/board_transition.py`` reads it from the kit's I/O
Liberty at the smallest input transition of the tables::

  slow: load 8.272 pF, transition rise 3.166 fall 3.005 ns, delay rise 3.949 fall 3.772 ns
  typ: load 8.265 pF, transition rise 2.067 fall 1.922 ns, delay rise 2.384 fall 2.072 ns
  fast: load 8.260 pF, transition rise 1.466 fall 1.371 ns, delay rise 1.679 fall 1.359 ns

Each mode's constraints pick the figures of the session's corner, and take
the slow figures for max and the fast ones for min where several corners
are loaded. The driving cell had also put the driver's delay into the input
arrival. For the scan inputs in shift and capture the max input delay is now
the tester's 16 ns plus the slow delay, 19.95 ns. The min input delay stays at
0 ns, since the specification gives 0 ns and sign-off accepts no more.
``make board-transition`` compares the constraints with the tables. With
3.100 in place of 3.166 in a copy of func.sdc it failed::

  FAIL /tmp/bad_func.sdc: board_transition is ['slow {3.100 3.005} typ {2.067 1.922} fast {1.466 1.371}']

board-1 on route-q::

  PASS  electrical   28 of 28 items passed
  PASS  sdc          31 of 31 items passed
  FAIL  slack        51 of 57 items passed
        fail hold/shift/slow_1p08V_125C: -1.3572 ns (at least 0), host_data[1] to u_core.u_predict.pred_column[76]$_DFF_P_/SCD; 4 of 9430 endpoints miss, by 4.234 ns in all

The hold misses are the four scan inputs in shift and capture at every
corner (-1.357 ns slow, -0.930 ns typical, -0.688 ns fast). The driving cell
had delayed them by its own 1.4 to 3.8 ns, which hid them. The path has
1.31 ns from the port to the scan flop against 3.05 ns of clock latency. The
test-mode tree stage repairs hold in both test modes, so route-r takes the
constraints through the flow from placement on, which is the first stage
that reads them.

Metal2 fill over the pad ring
-----------------------------

M2.j needs 35% of Metal2 over the die. signoff-13 read 32.98% (the kit's
density run on the same GDS 33.12%). By region of route-q's GDS:

====================================  =========  ========
Region                                Area, mm2  Metal2
====================================  =========  ========
bond pads                             0.353      100%
pad cells                             1.053      21.3%
spacer and corner cells of the ring   0.609      0.2%
SRAMs                                 2.115      41.3%
core less the SRAMs and the receiver  1.363      about 39%
receiver and its keep-out             0.858      0%
====================================  =========  ========

The core between routes was already filled up to the fill's 0.45 um space
and 1 um width, so the only room was in the ring. Its spacer cells
(sg13g2_Filler200 to sg13g2_Filler10000) and corner cells obstruct every
metal in their LEF but draw no Metal2, and the fill script kept all fill
off obstructed cells. Metal2 fill is now also placed over them, 0.45 um
clear of every drawn shape as elsewhere, and the IO buses on Metal1 and
Metal3 above and below it are supplies.

fill-1 on route-q's DEF::

  Metal2 fill allowed over 237 spacer and corner cells, 0.594 mm2
  Metal2      10/22    92976   1.154        (0.771 mm2 before)
  Metal2     38.28%  [Min = 35.00%,  Max = 60.00%]
  violated M2Fil.h, markers 7                 (8 before)

Metal2 rises from 33.12% to 38.28% in the kit's density run, 3.28 points
above the rule, and one receiver window of M2Fil.h passes. No signal wire
runs over the ring's cells, since they obstruct every routing layer, so the
new fill lies next to supply shapes only. The estimate of what it adds to
the worst setup paths, which lie in the core where the fill is unchanged, is
0 fF. Sign-off's extraction does not see fill in either case.

Receiver density table
----------------------

``scripts/receiver_density.py`` reads a density report, takes each failing
window, and gives the least density that the receiver's own layout must
hold inside its outline for the window to pass. It fails where a window
misses the receiver. With one window of a copy of signoff-13's report moved
to (1600, 1600) to (2400, 2400)::

  FAIL AFil.g2 (1600,1600)-(2400,2400): the window misses the receiver, so our own layout fails it

Not run in these trials: the flow with the new constraints (route-r does
that), and the other sign-off checks on fill-1's GDS.
