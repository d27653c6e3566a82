# Fogbank-LTP

Fogbank-LTP is a laser-line profile tracker on an IHP SG13G2 die. It takes the
column stream of a 2,048-column triangulation sensor from a black-box
sensor-link receiver (`slink_rx`), keeps a position-velocity Kalman track for
a direct and a secondary line hypothesis in every column, and sends one 16-bit
point per column to the host over a 50 MHz DDR port. The core runs at
102.4 MHz, one column per cycle, with the track state in eight two-port SRAMs
and SPI registers for configuration. The chip is one flat level, `fogbank`,
inside a 72-pad ring.

![routed layout of route-t](runs/routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes for chip integration, the
mixed-signal team and the package house are in `doc/integration.rst`, the bond
map is `doc/bond_map.rst`, and the review findings with the tests that cover
them are in `doc/design_review.rst`.

## Targets and results

**The design is not signed off.** Release 1.3 is declared on route-t, laid
out at commit a15a411 and signed off at 0fdd6f4, which changed only tests and
documents (records in `runs/route-t.rst` and `runs/host-reset-2.rst`).
Release 1.2 was route-s at 502bc35, release 1.1 route-r at b1de3d7 and
release 1.0 route-j at f868eba. In release 1.3 CTRL.host_reset and
CTRL.core_reset reach the host side on `host_clk` edges, so the host pads
change only with `host_fclk` through them, and a soft reset given while
`host_clk` is stopped takes effect when the clock runs again. The sign-off
command ends in SIGNOFF OPEN on route-t, not SIGNOFF PASS. route-t is `make
gds` from an empty build folder in a fresh clone, and its sign-off,
signoff-18, passes 27 checks and is open on two 'tool:' items only, each with
an own check that stands in:

- routing `top_layer`: the 48 pad nets' ports lie on TopMetal2 over their
  bond pads, and no wire of any signal net is above Metal5 (`make
  top-layer`);
- drc: 27 density windows over the receiver's black box (AFil.g2 6,
  M1Fil.h 6, M2Fil.h 7, M3Fil.h 4, M4Fil.h 2, M5Fil.h 2), which only the
  receiver's own layout can fill (`make density` for every window outside
  it; the least density that the receiver must hold in each window is in
  `doc/integration.rst`, section Fill and density).

signoff-18 wrote `runs/signoff.csv`. The release run on route-t (`signoff
run --release`, release-6) fails on these two items, as its bars allow
nothing open; its other 28 checks pass, lock and record among them.
The table gives route-t and signoff-18 unless it names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 column per cycle | 1.0 (`columns_per_cycle`) | signoff-18, bench workload |
| Latency, receiver pins to FIFO | at most 12 cycles | 10 by design; bench 11 to 12 | signoff-18 |
| FIFO peak occupancy | within 64 | 55 | signoff-18 |
| Bench, gate-level sims, coverage, mutants | pass; 90% lines and branches | pass; 97.6% lines, 96.7% branches; mutants 30 of 30 and 19 of 20; seed draws 29, 26 and 29 of 30 on the RTL before 7211708, not rerun since | signoff-18, `runs/mutants.rst`, `runs/host-reset-2.rst` |
| Cells | about 32,000 | 31,328 synthesized in all (26,075 logic cells) | signoff-18 |
| Die and core | frozen outline | die 2,551 x 2,909 um, core 1,875.36 x 2,233.98 um | signoff-18 |
| Utilization | 52% of the free core | 53.1% routed (1.191 mm2 free core) | route-t |
| Global routing before detailed routing | no overflow | 0 (placement check), 19 after the routing stage's repair (0 before it); the detailed router ends with 0 markers | route-t |
| Setup, slow, 5% OCV, every mode | met | met, +0.017 ns worst (host port window at host_data[9]); +0.200 ns between registers | signoff-18 |
| Hold, fast and slow, every mode | met | met, +0.012 ns worst (test mode), +0.050 ns in func | signoff-18 |
| Clock latency from the pad | 3.5 ns at most, rx_clk 1.7 ns | 3.260 ns late, rx_clk 0.948 ns (slow SPEF with sign-off's factor) | route-t |
| Clock skew | 0.8 ns | 0.460 ns | route-t |
| Port register skew, test mode | 1.2 ns | met (clocks pass) | signoff-18 |
| Host DDR clock leaves | within 50 ps (own target) | 0.027 ns rising, 0.023 ns falling at slow | route-t |
| Host port | each pad within 1.5 ns of host_fclk | 0.834 ns at slow against a 0.9 ns window, 0.577 ns at fast; through the soft resets the pads change only with host_fclk (bench monitor) | route-t, signoff-18 |
| Receiver boundary | 3.9 ns out, 3.4 ns setup, 0.2 ns hold | met at slow and fast | route-t |
| Routing, antennas | no marker | 0 router markers; 0 antenna nets; the kit's antenna deck with drivers not counted: two gates (an input of the mux _37141_ and one of a write clock gate beside an SRAM bank) at 201.4 and 201.3 against 200 on Metal4 (own row `antenna_strict`) | signoff-18, route-t |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5; the 48 pad nets' ports on TopMetal2 over their bond pads ('tool:' row) | route-t, signoff-18 |
| DRC, LVS | clean | 27 DRC windows over the receiver's black box ('tool:' rows), no other marker; LVS clean | signoff-18 |
| Electrical | Liberty and SDC limits | met in every mode and corner, the host_data pads with the board driver's transition into 8 pF | signoff-18 |
| Die density | kit limits | met; Metal2 38.27% against 35% | signoff-18 |
| Power, IR drop, EM | 3% per rail, DC limits | 77.5 mW (estimate, receiver not included); IR 0.97% on VDD; EM: every row matched, worst 0.351 of its limit | signoff-18, route-t |
| Receiver keep-out, AVDD and AVSS | nothing of ours inside; analog supply reaches only the receiver | both met | route-t |
| Scan | four chains within 5%, shift through every chain | shift passes on the final netlist | route-t |
| Density outside the receiver | kit limits per window and die | every window and rule passes (30 windows clear of the keep-out, 30 rules) | route-t |

## Status

RTL freeze: commit 01143fa. Later RTL changes need a reason from a report, a
review finding or a failing test. The outline is frozen at the die and core
above, and the sign-off configuration holds it as goals.

Closed: specification and interface documents, the bit-exact model with its
generated cases, the full-size RTL, the receiver views, the chip testbench
(mutants and coverage pass), constraints for the three modes, and the flow
from synthesis through scan, floorplan, power grid, placement, clock tree,
routing, ECO stage and GDS with seal ring and fill, with the project's own
checks and the hand-off targets. For release 1.1: the congestion of route-j
traced to nets and tracks (`runs/congestion-diagnosis.rst`); a floorplan with
channels sized by their mouths and fence regions that routes without
overflow, reviewed (`doc/design_review.rst`, P1 to P5 and V1 to V9); the
clock trunk on wide wires; the 1.9 um gap between the hypotheses' SRAM
columns and pin halos past the SRAMs' corners (NW.b1 264 markers to 0);
layer RC fitted to sign-off's extraction, which brought setup and hold to
met (signoff-9, `runs/route-n.rst`); the ECO stage on the extracted routed
database, which repairs the antennas (91 nets to 0) and every electrical
miss but the 'tool:' rows (`runs/eco-n.rst`, `runs/route-p.rst`); the host port skew and Metal5 density inside
their limits; electromigration matched to the drawn cut arrays; the mutant
seed draws on the current RTL; the host DDR clock leaves within 50 ps by
tuning every buffer of the host tree on the extracted wires (0.055 to 0.025
ns, `runs/eco-p.rst`); diodes at the gates that the receiver drives, after
the kit's antenna deck with drivers not counted marked three (none on
route-q); each corner's SPEF with sign-off's capacitance factors for the own
checks and the hand-off views, which were rebuilt and read back on route-q
(`runs/handoff-3.rst`); the host data pads timed with the board driver's
transition into 8 pF from the kit's tables instead of a driving cell, which
the electrical check passes (`runs/board-1.rst`); Metal2 fill over the pad
ring's spacer and corner cells, which brings the die's Metal2 from 33.1% to
38.3%; the last-repair stage after the ECO stage (open nets, antenna nets,
slew and capacitance, test-mode hold; `runs/route-r.rst`). For release 1.2:
the FIFO write side's reset from CTRL.host_reset, with a bench sweep of a
profile start over its release and the late write-side reset simulation,
each seen to fail on the RTL before the mend (`runs/host-reset-1.rst`); the
last-repair stage's hold repair repeated on its own final extraction
(`runs/route-s.rst`); the specification's and interface's wording on
STATUS.overlong, the trigger across a datapath reset, MISS_LIMIT, spi_miso
in an ignored transfer, RX_STATUS during reset, the SPI clock's high and
low time and the release chain after `rst_n`. For release 1.3: the soft
resets taken into the host side on `host_clk` edges, with the port registers
cleared by `rst_n` alone and the read side's valid flags gated from the edge
at which the host side enters reset; a bench monitor of the host pads in every
functional test, a phase sweep of both soft resets, soft resets while
`host_clk` is stopped, a test-mode capture of the port registers and the
host side's late-reset simulation, each seen to fail on a bad input
(`runs/host-reset-2.rst`).

Open, each in `signoff/pending` with its figure and cause, or below:

- Density windows over the receiver can only be filled by the receiver's
  own layout ('tool:' rows). `make density` checks the windows outside it
  and passes, and `make receiver-density` gives the least density that the
  receiver must hold in each failing window.
- The pad nets' ports lie on TopMetal2 over their bond pads, which sign-off's
  top_layer item counts as wires (a 'tool:' row). `make top-layer` shows
  that no signal wire lies above Metal5.
- The ECO stage routes again only the nets whose pins changed, but the
  detailed router also redraws neighbouring nets (690 on route-t), so it
  does not change only the nets that it touches (own row `eco`). On route-r,
  route-s and route-t it left clock nets open after its antenna diodes went
  onto them (three on route-t), which the last-repair stage found in the
  extraction and routed again.
  Holding the other nets as special wiring left router markers, in the
  stage's own session and in one read from the DEF (`runs/eco-p.rst`).
- The last-repair stage reads the ECO stage's procedures from its script, and
  repeats its placement of a buffer beside an SRAM edge; the two stages are
  to share one file of procedures at the next change of the ECO stage.
- The hand-off views were rebuilt on route-t and read back (handoff-6, in
  `runs/route-t.rst`); their SDC views carry the slow corner's board
  transition at the host data pads.
- The kit's antenna deck with driver diffusion not counted (`make
  antenna-strict`) marks two gates on route-t beside the SRAM banks of
  hypothesis 0, an input of the mux _37141_ and one of the write clock gate
  of bank 1, at cumulative Metal4 ratios of 201.4 and 201.3 against 200;
  sign-off's antenna check passes them (own row `antenna_strict`).
- The bond map's four corner wires exceed the assumed 45 degree limit, and no
  pad position on their rows meets it; the package house must confirm its
  rules (`doc/bond_map.rst`).
- The empty-slot code of the receiver (strength 0), the receiver's other
  assumed figures (`doc/integration.rst`) and the bond rules need outside
  confirmation.
- Two changes made by hand to the write side's guard pass the bench and
  `make reset-branch` at cd23838: fb_format reading the restart flag while
  the write side is not ready, and `fifo_wr_ready` without its
  `host_soft_reset` term (the request term then falls one core cycle later,
  still ahead of the clear). They guard against sampling a flag or the level
  while the asynchronous clear spreads, which neither simulation models
  (`runs/host-reset-1.rst`, `runs/host-reset-2.rst`).
- The bench's `align_free` task (used to place bench-driven edges off both
  clocks' grids) multiplies `$realtime` directly, which Verilator takes in
  whole nanoseconds there, so it always waits 2 ps and the edges it places do
  not land on the grid step that the clock setup describes. Mending it moves
  every test's timing and was not done.
- The release run (`signoff run --release`) fails while any item is open.

## Tools

The project needs the machine's `signoff` command (sign-off of every check;
only `SIGNOFF PASS` is signed off), OpenROAD with OpenSTA, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout with its Python
module, Icarus Verilog, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It checks that `tests/cases` equals what `model/gen_cases.py` writes, runs the
model's self-check, runs `signoff run signoff/fogbank.toml --only
lock,design,bench,mutants,coverage`, takes the flow through placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply pin), holds the placed database to the
floorplan and scan targets (`flow/check_floorplan.tcl`) and runs `signoff run
--early` on it. It also compares the host data pads' board transition in
each mode's constraints with the kit's Liberty tables (`make
board-transition`). Two Icarus simulations of the chip's RTL insert the
delays of the soft resets' asynchronous clears: `make reset-branch` lets the
FIFO write side's reset land late with its two branches apart, 48 points
around the core edges, where FIFO_PEAK must not exceed the level before the
reset and STATUS.fifo_overflow must stay 0; `make host-reset-branch` lets the
host side's clear reach the read pointer and the write pointer synchronizer
late and apart, 24 points around the host edge after the host side enters
reset, where a host that samples the pads must see only whole words in order
and then empty slots.

`make signoff` builds the chip from a clean checkout to the GDS (stages
`synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final`
with the ECO stage and the last-repair stage, `gds`),
runs `signoff run signoff/fogbank.toml` whole and then the project's own
checks (`make own-checks`): the scan shift simulation of the final netlist,
the four-state reset simulation, the two late-reset simulations, the
receiver boundary report (one row per
pin and corner), clock latency and skew, host port skew, the receiver
keep-out, AVDD and AVSS connectivity from an extraction of the GDS,
electromigration from sign-off's IR currents, utilization, metal density
outside the receiver, and the kit's antenna deck with driver diffusion not
counted as a diode (`make antenna-strict`, about 20 minutes; the deck is
edited at run time as the sign-off command's closing notes give), and the
signal wiring's top layer (`make top-layer`). `make handoff` writes the hand-off views (GDS, LEF,
Liberty for slow, typical and fast, netlist, SPEF per corner, SDC per mode) into `build/handoff` and reads
each back with the tool that uses it. `make bond-map` writes
`doc/bond_map.rst` from the final database, and `make receiver-density`
writes `doc/receiver_density.rst` from sign-off's density report.

Other targets: `make bench`, `make check-floorplan`, `make picture` (placed picture and congestion map), `make routed-picture`,
`make cases` and `make r90-drc` (kit DRC on one SRAM at R0 and R90). `NUM_HYP=3` selects
the larger size. Stages rerun when the content of their inputs changes.
`build/` holds every result; it may be a link to a cache folder.
