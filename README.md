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

The design is not signed off. The first whole sign-off run
(`runs/signoff-1.rst`, on the routed database route-c) ends in SIGNOFF FAIL:
18 checks pass, and grid, routing, antenna, ir, drc, lvs, slack, clocks,
electrical, sdc, goals and record fail. Its GDS is not one to hand off.
Figures name the run (under `runs/`) and the commit that gave them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 column per cycle | 1.0 (`columns_per_cycle`) | signoff-1, bench workload |
| Latency, receiver pins to FIFO | at most 12 cycles | 10 by design; bench bound 11 (workload), 122 in the host run, whose bound counts a word held while host_clk is stopped | signoff-1 |
| FIFO peak occupancy | within 64 | 55 | signoff-1 |
| Bench, gate-level sims, coverage, mutants | pass; 90% lines and branches | pass on RTL, synthesized and final netlists; 97.5% lines, 96.2% branches | signoff-1 |
| Logic cells | about 32,000 | 25,338 at NUM_HYP = 2; 30,324 cells synthesized in all | `runs/synthesis.rst`, signoff-1 |
| Die and core | near square, 52% of the free core | die 2,551 x 2,909 um (7,420,859 um2), core 1,875.36 x 2,233.98 um | `runs/floorplan-columns.rst` |
| Utilization | 52% of the free core | 52.0% at the floorplan, 67.0% routed | route-c |
| Setup, slow, 5% OCV, every mode | met | func -9.205 ns; spi recovery -6.55 ns | signoff-1 |
| Hold, fast and slow | met | -2.699 ns | signoff-1 |
| Clock latency from the pad | 3.5 ns at most, rx_clk 1.7 ns | 6.52 ns late, rx_clk 0.72 ns | route-c |
| Clock skew | 0.8 ns | 3.72 ns | route-c |
| Host port | each pad within 1.5 ns of host_fclk | 4.26 ns at host_data[15]; output setup -3.40 ns | route-c, signoff-1 |
| Receiver boundary | 3.9 ns out, 3.4 ns setup, 0.2 ns hold | met at slow and fast (least margin 0.33 ns) | route-c |
| Routing, antennas | no marker | 19,102 router markers, 239 antenna nets | signoff-1 |
| DRC, LVS | clean | 35,183 DRC markers in 29 rules; LVS 26 shorts | signoff-1 |
| Power, IR drop, EM | 3% per rail, DC limits | 93.5 mW; IR not run (317 cells without supply net); EM not run | signoff-1 |
| Receiver keep-out, AVDD and AVSS | nothing of ours inside; analog supply reaches only the receiver | keep-out clean; AVDD and AVSS shorted to the core supplies by router wires over the ring | route-c |
| Scan | four chains within 5%, shift through every chain | 1,075 to 1,076 flops, shift passes on the final netlist | route-c |

## Status

RTL freeze: commit 01143fa. Later RTL changes need a reason from a report, a
review finding or a failing test. The outline is fixed at the die and core
above, and the sign-off configuration holds it as goals.

Closed: specification and interface documents, the bit-exact model with its
generated cases, the full-size RTL, the receiver views, the chip testbench
(eight runs, BENCH PASS), constraints for the three modes, and the flow from
synthesis through scan, floorplan, power grid, placement, clock tree,
routing, ECO and GDS, with the project's own checks and the hand-off targets.

Every miss stands in `signoff/pending` with its figure. The largest are:

- Global routing overflows at the array's lower edge, where only the channels
  and the east strip have vertical tracks, and its detours over the pad ring
  become most of the router's markers (`runs/route-1.rst`).
- The clock tree misses its latency and skew targets, and the host port has
  no tree of its own over its DDR cells (`runs/cts-trunk.rst`).
- Antenna repair is not yet in the routing stage, and the ECO stage's repair
  stops on the routed database (EST-0104, RSZ-0074), so the final database
  is the routed one.
- A review of the column floorplan and the clock structure found nine faults
  (L1 to L9 in `doc/design_review.rst`), all open.
- The mutant draw `--seed 2` catches 24 of 30 (the bar is 26). The default
  draw, which CI and sign-off judge, passes (`runs/mutants.rst`).
- The empty-slot code of the receiver (strength 0) and the bond map of the
  east side (21 pads for 18 leads) need outside confirmation
  (`doc/design_review.rst`).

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
for slow and fast, netlist, SPEF, SDC) into `build/handoff`. It has not yet
been run to its end, because the GDS stage stops on its seal ring check for
the routed database (`runs/signoff-1.rst`).

Other targets: `make bench`, `make check-floorplan`, `make picture`,
`make cases` and `make r90-drc` (kit DRC on one SRAM at R0 and R90). `NUM_HYP=3` selects
the larger size. Stages rerun when the content of their inputs changes.
`build/` holds every result; it may be a link to a cache folder.
