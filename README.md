# Fogbank-LTP

Fogbank-LTP is a laser-line profile tracker on an IHP SG13G2 die. It takes the
column stream of a 2,048-column triangulation sensor from a black-box
sensor-link receiver (`slink_rx`), keeps a position-velocity Kalman track for
a direct and a secondary line hypothesis in every column, and sends one 16-bit
point per column to the host over a 50 MHz DDR port. The core runs at
102.4 MHz, one column per cycle, with the track state in eight two-port SRAMs
and SPI registers for configuration. The chip is one flat level, `fogbank`,
inside a 72-pad ring.

![routed layout](runs/routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.

## Targets and results

The design is not signed off. The latest whole sign-off run
(`runs/signoff-3.rst`, on route-g, commit ca498cd) ends in SIGNOFF FAIL: 22
checks pass, `record` fails because the figures moved from the recorded
run signoff-2, and routing, antenna, drc, lvs, slack, clocks and electrical
stay open, each in `signoff/pending` with its figure. signoff-2 on route-f
ended in SIGNOFF OPEN (`runs/signoff-2.rst`). The table gives route-g and
signoff-3 unless it names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 column per cycle | 1.0 (`columns_per_cycle`) | signoff-2, bench workload |
| Latency, receiver pins to FIFO | at most 12 cycles | 10 by design; bench bound 11 to 12 | signoff-2 |
| FIFO peak occupancy | within 64 | 55 | signoff-2 |
| Bench, gate-level sims, coverage, mutants | pass; 90% lines and branches | pass on RTL, synthesized and final netlists; 97.5% lines, 96.2% branches; `--seed 2` draw 26 of 30 | signoff-2, `runs/mutants.rst` |
| Logic cells | about 32,000 | 25,349 at NUM_HYP = 2; 30,324 cells synthesized in all; 38,807 placed | signoff-2 |
| Die and core | near square, 52% of the free core | die 2,551 x 2,909 um (7,420,859 um2), core 1,875.36 x 2,233.98 um | `runs/floorplan-columns.rst` |
| Utilization | 52% of the free core | 53.3% routed (1.163 mm2 free core) | route-g |
| Setup, slow, 5% OCV, every mode | met | func -1.848 ns (16 endpoints); spi_miso in test mode -6.31 ns | signoff-3 |
| Hold, fast and slow | met | -0.039 ns (6 endpoints) | signoff-3 |
| Clock latency from the pad | 3.5 ns at most, rx_clk 1.7 ns | 3.556 ns late, rx_clk 1.19 ns | route-g |
| Clock skew | 0.8 ns | 0.921 ns | route-g |
| Host port | each pad within 1.5 ns of host_fclk | 0.82 ns at slow, 0.56 ns at fast; output setup -0.169 ns | route-g, signoff-3 |
| Receiver boundary | 3.9 ns out, 3.4 ns setup, 0.2 ns hold | met at slow and fast (least margin 0.317 ns) | route-f |
| Routing, antennas | no marker | 361 router markers, 83 antenna nets | signoff-3 |
| DRC, LVS | clean | 1,395 DRC markers; LVS 12 shorts | signoff-3 |
| Power, IR drop, EM | 3% per rail, DC limits | 80.1 mW; IR drop VDD 1.11%; EM within limits on route-f (worst 0.364 of the limit), not run on route-g | signoff-3, signoff-2 |
| Receiver keep-out, AVDD and AVSS | nothing of ours inside; analog supply reaches only the receiver | both met | route-f |
| Scan | four chains within 5%, shift through every chain | shift passes on the final netlist | route-f |

## Status

RTL freeze: commit 01143fa. Later RTL changes need a reason from a report, a
review finding or a failing test. The outline is fixed at the die and core
above, and the sign-off configuration holds it as goals.

Closed: specification and interface documents, the bit-exact model with its
generated cases, the full-size RTL, the receiver views, the chip testbench,
constraints for the three modes, and the flow from synthesis through scan,
floorplan, power grid, placement, clock tree, routing, ECO and GDS with seal
ring and fill, with the project's own checks and the hand-off targets. The
clock tree is built from 15 placed taps with clock gate clones
(`runs/cts-taps.rst`), and the host DDR cells stand at their pads under a
balanced `host_clk` tree.

Open, each in `signoff/pending`:

- The channels between the SRAMs lack vertical tracks (review finding L6).
  Routes cross the SRAMs' Metal4 supply stripes, which gives most router,
  DRC and LVS markers, and hypothesis 0's Kalman pipe spreads over both
  channels, which holds the last func setup misses (`runs/route-2.rst`).
- 66 antenna nets remain after the routing stage's repair; a second round
  stops in the router (DRT-0352).
- The clock tree is balanced on placement estimates, so the routed latency
  and skew miss their limits (late 3.556 ns, skew 0.921 ns on route-g), and
  balancing the SRAM pins to their registers took away the lead that the
  SRAM address paths had used (func setup -1.848 ns). The SPI domain's test-mode clock reaches `shift_out[7]` 3 ns
  late, which fails `spi_miso` setup and port register skew in shift and
  capture.
- The ECO stage's repair stops on the routed database (EST-0104, RSZ-0074),
  so the final database is the routed one.
- The GDS stage's density check finds global Metal2 at 31.25% against 35%
  and 800 um windows over the empty receiver below their minimum; sign-off's
  DRC lists them too.
- The specification says a read dropped during the SPI handover returns the
  previous response, while `fb_spi_slave` returns 0 if `clk_core` stays
  stopped through the dummy byte; the testbench does not reach that case. The
  FIFO's Gray-step assertions fire on a reset given with the clock stopped
  (`runs/mutants.rst`).
- The empty-slot code of the receiver (strength 0) and the bond map of the
  east side (21 pads for 18 leads) need outside confirmation
  (`doc/design_review.rst`).
- The locked limits give 64,000 cells where the requirements plan about
  32,000, so the size bar allows more than the requirements intend.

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
--early` on it.

`make signoff` builds the chip from a clean checkout to the GDS (stages
`synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final`, `gds`),
runs `signoff run signoff/fogbank.toml` whole and then the project's own
checks (`make own-checks`): the scan shift simulation of the final netlist,
the four-state reset simulation, the receiver boundary report, clock latency
and skew, host port skew, the receiver keep-out, AVDD and AVSS connectivity
from an extraction of the GDS, electromigration from sign-off's IR currents,
and utilization. `make handoff` writes the hand-off views (GDS, LEF, Liberty
for slow and fast, netlist, SPEF, SDC) into `build/handoff`.

Other targets: `make bench`, `make check-floorplan`, `make picture`,
`make cases` and `make r90-drc` (kit DRC on one SRAM at R0 and R90). `NUM_HYP=3` selects
the larger size. Stages rerun when the content of their inputs changes.
`build/` holds every result; it may be a link to a cache folder.
