# Fogbank-LTP

Fogbank-LTP is a laser-line profile tracker on an IHP SG13G2 die. It takes the
column stream of a 2,048-column triangulation sensor from a black-box
sensor-link receiver (`slink_rx`), keeps a position-velocity Kalman track for
a direct and a secondary line hypothesis in every column, and sends one 16-bit
point per column to the host over a 50 MHz DDR port. The core runs at
102.4 MHz, one column per cycle, with the track state in eight two-port SRAMs
and SPI registers for configuration. The chip is one flat level, `fogbank`,
inside a 72-pad ring.

![routed layout of route-q](runs/routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes for chip integration, the
mixed-signal team and the package house are in `doc/integration.rst`, the bond
map is `doc/bond_map.rst`, and the review findings with the tests that cover
them are in `doc/design_review.rst`.

## Targets and results

**The design is not signed off.** Release 1.0 is route-j (commit f868eba,
records in `runs/route-j.rst` and `runs/signoff-5.rst`). Release 1.1 is not
declared: its sign-off ends in SIGNOFF OPEN, not PASS. The latest run is
route-q (`runs/route-q.rst`), one `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder in a fresh clone, whose stages ran from the
content of commit b33f6ff (the clone started at 4c5f388, which differs only
in the final stage's script, and moved before that stage). Its sign-off,
signoff-13, gives SIGNOFF OPEN with 26 checks passing and nothing failing:
slack, clocks, antenna, LVS, IR, power and the sdc checks pass, and
routing, drc and electrical are open on 'tool:' rows only (the pad nets'
joints on TopMetal2, the density windows over the receiver's black box,
and the host_data ports' capacitance against the board driver that the
locked limits give every pad). It wrote `runs/signoff.csv`. Every check of
`make own-checks` passes on route-q; the project's own rows for the bond
map and the ECO stage stay open (below). The release run on route-q
(`signoff run --release`) fails on the same open items, as its bars allow
nothing open. The table gives route-q and signoff-13 unless it names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 column per cycle | 1.0 (`columns_per_cycle`) | signoff-13, bench workload |
| Latency, receiver pins to FIFO | at most 12 cycles | 10 by design; bench 11 to 12 | signoff-13 |
| FIFO peak occupancy | within 64 | 55 | signoff-13 |
| Bench, gate-level sims, coverage, mutants | pass; 90% lines and branches | pass; 97.6% lines, 96.7% branches; mutants 30 of 30 and 19 of 20; seed draws 29, 26 and 29 of 30 | signoff-13, `runs/mutants.rst` |
| Cells | about 32,000 | 31,305 synthesized in all (25,970 logic cells) | signoff-13 |
| Die and core | frozen outline | die 2,551 x 2,909 um, core 1,875.36 x 2,233.98 um | signoff-13 |
| Utilization | 52% of the free core | 53.0% routed (1.191 mm2 free core) | route-q |
| Global routing before detailed routing | no overflow | 0 (placement check), 49 after the routing stage's repair | route-q |
| Setup, slow, 5% OCV, every mode | met | met, +0.095 ns worst | signoff-13 |
| Hold, fast and slow | met | met, +0.020 ns worst | signoff-13 |
| Clock latency from the pad | 3.5 ns at most, rx_clk 1.7 ns | 3.272 ns late, rx_clk 0.948 ns (slow SPEF with sign-off's factor) | route-q |
| Clock skew | 0.8 ns | 0.414 ns | route-q |
| Port register skew, test mode | 1.2 ns | met (clocks pass) | signoff-13 |
| Host DDR clock leaves | within 50 ps (own target) | 0.025 ns rising, 0.022 ns falling at slow | route-q |
| Host port | each pad within 1.5 ns of host_fclk | 0.805 ns at slow against a 0.9 ns window, 0.566 ns at fast | route-q |
| Receiver boundary | 3.9 ns out, 3.4 ns setup, 0.2 ns hold | met at slow and fast | route-q |
| Routing, antennas | no marker | 0 router markers; 0 antenna nets; the kit's antenna deck with drivers not counted: nothing | signoff-13, route-q |
| DRC, LVS | clean | 29 DRC windows over the receiver's black box ('tool:' rows), no other marker; LVS clean | signoff-13 |
| Electrical | Liberty and SDC limits | met but for the host_data ports, 8.29 pF against the board driver's 2.10 pF ('tool:') | signoff-13 |
| Power, IR drop, EM | 3% per rail, DC limits | 77.4 mW (estimate, receiver not included); IR 0.95% on VDD; EM: every row matched, worst 0.35 of its limit | signoff-13, route-q |
| Receiver keep-out, AVDD and AVSS | nothing of ours inside; analog supply reaches only the receiver | both met | route-q |
| Scan | four chains within 5%, shift through every chain | shift passes on the final netlist | route-q |
| Density outside the receiver | kit limits per window and die | every window and rule passes | route-q |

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
(`runs/handoff-3.rst`).

Open, each in `signoff/pending` with its figure and cause, or below:

- The `host_data` ports carry the board driver and the 8 pF board load at
  once, as the locked limits give every pad and sign-off's sdc check
  requires, and its electrical check holds the driver's 2.1 pF limit
  against that load. A board model by the pads' directions passes
  electrical but fails sdc (retried with signoff 1.6d). 'tool:' rows.
- Density windows over the receiver can only be filled by the receiver's
  own layout (pending rows starting with 'tool:'); `make density` checks the
  windows outside it and passes.
- The pad nets' joints to their bond pads lie on TopMetal2 (routing
  top_layer, a 'tool:' row).
- The ECO stage routes again only the nets whose pins changed, but the
  detailed router also redraws neighbouring nets (637 on route-q), so it
  does not change only the nets that it touches (own row `eco`). Holding
  the other nets as special wiring left router markers, in the stage's own
  session and in one read from the DEF (`runs/eco-p.rst`).
- The bond map's four corner wires exceed the assumed 45 degree limit, and no
  pad position on their rows meets it; the package house must confirm its
  rules (`doc/bond_map.rst`).
- The empty-slot code of the receiver (strength 0), the receiver's other
  assumed figures (`doc/integration.rst`) and the bond rules need outside
  confirmation.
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
--early` on it.

`make signoff` builds the chip from a clean checkout to the GDS (stages
`synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final`, `gds`),
runs `signoff run signoff/fogbank.toml` whole and then the project's own
checks (`make own-checks`): the scan shift simulation of the final netlist,
the four-state reset simulation, the receiver boundary report (one row per
pin and corner), clock latency and skew, host port skew, the receiver
keep-out, AVDD and AVSS connectivity from an extraction of the GDS,
electromigration from sign-off's IR currents, utilization, metal density
outside the receiver, and the kit's antenna deck with driver diffusion not
counted as a diode (`make antenna-strict`, about 20 minutes; the deck is
edited at run time as the sign-off command's closing notes give). `make handoff` writes the hand-off views (GDS, LEF,
Liberty for slow, typical and fast, netlist, SPEF per corner, SDC per mode) into `build/handoff` and reads
each back with the tool that uses it. `make bond-map` writes
`doc/bond_map.rst` from the final database.

Other targets: `make bench`, `make check-floorplan`, `make picture` (placed picture and congestion map), `make routed-picture`,
`make cases` and `make r90-drc` (kit DRC on one SRAM at R0 and R90). `NUM_HYP=3` selects
the larger size. Stages rerun when the content of their inputs changes.
`build/` holds every result; it may be a link to a cache folder.
