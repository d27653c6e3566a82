# Fogbank-LTP

Fogbank-LTP is a laser-line profile tracker on an IHP SG13G2 die. It takes the
column stream of a 2,048-column triangulation sensor from a black-box
sensor-link receiver (`slink_rx`), keeps a position-velocity Kalman track for
a direct and a secondary line hypothesis in every column, and sends one 16-bit
point per column to the host over a 50 MHz DDR port. The core runs at
102.4 MHz, one column per cycle, with the track state in eight two-port SRAMs
and SPI registers for configuration. The chip is one flat level, `fogbank`,
inside a 72-pad ring.

![placed layout](runs/placed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.

## Targets and results

The design is not signed off. This is the trial-netlist stage: RTL, bench,
constraints and the flow through placement. Figures name the run (under
`runs/`) and the commit that gave them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1.0 column per cycle | 1.0 (`columns_per_cycle`) | bench workload, e790bcc |
| Latency, receiver pins to FIFO | at most 12 cycles | 10 by design, bench bound 11 | bench, e790bcc |
| FIFO peak occupancy | within 64 | 55 | bench workload, e790bcc |
| Bench, coverage, mutants | pass; 90% lines and branches | pass; 97.5% lines, 96.2% branches; mutants 30/30 and 19/20 | `runs/mutants.rst`, e790bcc |
| Logic cells | about 32,000 | 25,338 at NUM_HYP = 2 (34,811 at 3) | `runs/synthesis.rst` |
| clk_core setup at placement, slow corner, 5% OCV | better than -0.49 ns | +0.70 ns (hold -0.25 ns with ideal clocks) | `runs/place-h2-l.rst`, e790bcc |
| Utilization of the free core | 52% | 54.0% of 0.991 mm2 | `runs/place-h2-l.rst` |
| Die | near square | 2,548 x 2,909 um (core 1,872 x 2,234 um) | `runs/place-h2-l.rst` |
| Global routing overflow | none before detailed routing | 2,809 horizontal, 3,898 vertical (not yet routable) | `runs/place-h2-l.rst` |
| Clock latency and skew, host port skew, IR drop, EM, DRC, LVS | see the specification | not measured yet (no clock tree or routing) | |

## Status

Closed: specification and interface documents, the bit-exact model with its
generated cases, the full-size RTL, the receiver views, the chip testbench
(eight runs, BENCH PASS), constraints for the three modes, and the flow
through scan replacement, floorplan, power grid and placement with its checks.

Open:

- Clock trees, routing, GDS and a whole sign-off run have not been done.
- Global routing after placement still overflows (`runs/place-h2-l.rst`).
- Hold at the fast corner reads -0.24 ns with ideal clocks; it belongs to the
  clock tree stage.
- The mutant draw `--seed 2` catches 24 of 30 (the bar is 26). The default
  draw, which CI and sign-off judge, passes (`runs/mutants.rst`).
- The empty-slot code of the receiver (strength 0) and the bond map of the
  east side (21 pads for 18 leads) need outside confirmation
  (`doc/design_review.rst`).

## Tools

The project needs the machine's `signoff` command (sign-off of every check;
only `SIGNOFF PASS` is signed off), OpenROAD with OpenSTA, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout with its Python
module, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It checks that `tests/cases` equals what `model/gen_cases.py` writes, runs the
model's self-check, runs `signoff run signoff/fogbank.toml --only
lock,design,bench,mutants`, takes the flow through placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply pin), holds the placed database to the
floorplan and scan targets (`flow/check_floorplan.tcl`) and runs `signoff run
--early` on it.

Other targets: `make bench`, `make synth`, `make scan`, `make floorplan`,
`make pdn`, `make place`, `make check-floorplan`, `make picture`, `make cases`
and `make r90-drc` (kit DRC on one SRAM at R0 and R90). `NUM_HYP=3` selects
the larger size. Stages rerun when the content of their inputs changes.
`build/` holds every result; it may be a link to a cache folder.
