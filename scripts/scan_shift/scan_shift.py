#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts" / "sim_models"))
import cells

CHAINS = 4
PERIOD_NS = 40
DRIVE_NS = 10
SAMPLE_NS = 5
BALANCE = 0.05
MARGIN = 32


def run(command, log, **options):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, **options).returncode


def read_chains(path):
    chains = {i: [] for i in range(CHAINS)}
    tails = {}
    errors = []
    unchained = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] in ("#", "total"):
            continue
        if fields[0] == "error":
            errors.append(" ".join(fields[1:]))
        elif fields[0] == "tail":
            tails[int(fields[1])] = int(fields[2])
        elif fields[0] == "unchained":
            unchained.append(fields[1])
        else:
            chain, _, name, edge, inversion, enabled = fields
            chains[int(chain)].append({"name": name, "edge": edge, "inversion": int(inversion),
                                       "enabled": enabled == "1"})
    return chains, tails, errors, unchained


def shift_cycles(flops):
    # Follow one bit from the pad to the sampling point, edge by edge. A
    # falling-edge flop behind a rising-edge one takes the bit in the same
    # cycle, so it adds no shift clock.
    time = DRIVE_NS
    for flop in flops:
        offset = 0 if flop["edge"] == "rise" else PERIOD_NS // 2
        time = ((time - offset) // PERIOD_NS + 1) * PERIOD_NS + offset
    return (time - SAMPLE_NS) // PERIOD_NS + 1


def parity(flops, tail):
    return (sum(flop["inversion"] for flop in flops) + tail) % 2


def prbs(seed, length):
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(length):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a placed or final netlist")
    parser.add_argument("out", nargs="?", default="build/scan_shift", help="report folder")
    parser.add_argument("--db", default="build/flow/results/final.odb", help="OpenROAD database with the chains")
    parser.add_argument("--netlist", help="netlist to simulate (default: written from --db, or final.v beside "
                        "the default database)")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    database = (ROOT / args.db).resolve()
    netlist = Path(args.netlist) if args.netlist else None
    if netlist is None and args.db == parser.get_default("db"):
        netlist = database.with_suffix(".v")
    if netlist is not None:
        netlist = (ROOT / netlist).resolve()

    failures = []
    summary = []

    def finish():
        verdict = "FAIL" if failures else "PASS"
        lines = summary + [f"fail: {failure}" for failure in failures] + [f"SCAN SHIFT {verdict}"]
        (out / "scan_shift.rpt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        print(f"report: {out / 'scan_shift.rpt'}")
        sys.exit(1 if failures else 0)

    summary.append(f"database {database}")
    if not database.is_file():
        failures.append(f"no database {database}")
        finish()

    # chains from the database
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_CHAINS=str(out / "chains.txt"))
    if netlist is None:
        netlist = out / "netlist.v"
        environment["SCAN_NETLIST"] = str(netlist)
    status = run(["openroad", "-threads", "2", "-exit", "-no_init", "-no_splash",
                  str(HERE / "trace_chains.tcl")], out / "trace.log", env=environment)
    if status != 0 or not (out / "chains.txt").is_file():
        failures.append(f"chain trace failed (see {out / 'trace.log'})")
        finish()
    summary.append(f"netlist {netlist}")
    if not netlist.is_file():
        failures.append(f"no netlist {netlist}")
        finish()
    chains, tails, trace_errors, unchained = read_chains(out / "chains.txt")
    failures += [f"database: {error}" for error in trace_errors]
    if unchained:
        failures.append(f"database: {len(unchained)} scan flops in no chain, first {unchained[0]}")
    for i, flops in chains.items():
        disabled = [flop["name"] for flop in flops if not flop["enabled"]]
        if disabled:
            failures.append(f"chain {i}: {len(disabled)} flops without scan_en on SCE, first {disabled[0]}")
        odd = [flop["name"] + " " + flop["edge"] for flop in flops if flop["edge"] not in ("rise", "fall")]
        if odd:
            failures.append(f"chain {i}: clock of {odd[0]} not traced to clk_core")
    if trace_errors or any(not flops for flops in chains.values()):
        finish()

    # cell models
    models = out / "models"
    models.mkdir(exist_ok=True)
    stdcells = cells.write_stdcell_models(models / "stdcells.v", out / "models.log")
    sources = [stdcells, cells.KIT_CELLS, HERE / "slink_rx_idle.v"]
    known = cells.module_names(sources)
    used = set(re.findall(r"^ ([A-Za-z_]\w*) +\S+ *\(", netlist.read_text(), re.M))
    missing = sorted(used - known)
    if missing:
        failures.append(f"no simulation model for {', '.join(missing)}")
        finish()

    # stimulus
    # Zeros fill every chain first, then a marker bit and a PRBS of more than
    # a chain length follow, then zeros again to bring the pattern out.
    longest = max(len(flops) for flops in chains.values())
    flush = longest + MARGIN
    length = longest + MARGIN
    cycles = flush + length + longest + MARGIN
    patterns = {i: [0] * flush + [1] + prbs(0x1D0F + 977 * i, length - 1) + [0] * (cycles - flush - length)
                for i in range(CHAINS)}
    with open(out / "pattern.mem", "w") as memory:
        for n in range(cycles):
            memory.write("".join(str(patterns[i][n]) for i in reversed(range(CHAINS))) + "\n")

    # simulation
    image = out / "scan_shift.vvp"
    compile_status = run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                          *map(str, sources), str(netlist), str(HERE / "scan_shift_tb.sv")], out / "compile.log")
    if compile_status != 0:
        failures.append(f"iverilog failed (see {out / 'compile.log'})")
        finish()
    trace = out / "shift_trace.txt"
    sim_status = run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+pattern={out / 'pattern.mem'}",
                      f"+trace={trace}"], out / "sim.log")
    lines = trace.read_text().split() if trace.is_file() else []
    if sim_status != 0 or len(lines) != cycles:
        failures.append(f"simulation stopped after {len(lines)} of {cycles} cycles (see {out / 'sim.log'})")
        finish()

    # lengths and pattern
    measured = {}
    summary.append("")
    summary.append("chain  flops  falling  expected  measured  mismatches  unknown")
    for i in range(CHAINS):
        flops = chains[i]
        invert = parity(flops, tails.get(i, 0))
        expected = shift_cycles(flops)
        falling = sum(flop["edge"] == "fall" for flop in flops)
        output = [line[CHAINS - 1 - i] for line in lines]
        want = [str(bit ^ invert) for bit in patterns[i]]
        marker = next((n for n in range(flush, cycles) if output[n] == want[flush]), None)
        length_found = None if marker is None else marker - flush
        unknown = sum(value not in "01" for value in output[flush:])
        mismatches = None
        if length_found is not None:
            compared = range(flush, cycles - length_found)
            mismatches = sum(output[n + length_found] != want[n] for n in compared)
        measured[i] = length_found
        summary.append(f"{i:5}  {len(flops):5}  {falling:7}  {expected:8}  "
                       f"{'-' if length_found is None else length_found:>8}  "
                       f"{'-' if mismatches is None else mismatches:>10}  {unknown:7}")
        if length_found is None:
            failures.append(f"chain {i}: marker never came out")
        elif length_found != expected:
            failures.append(f"chain {i}: {length_found} shift cycles, database gives {expected}")
        if mismatches:
            failures.append(f"chain {i}: {mismatches} pattern bits wrong")
        if unknown:
            failures.append(f"chain {i}: {unknown} unknown output bits after the flush")

    # falling-edge flops
    for i, flops in chains.items():
        positions = [n for n, flop in enumerate(flops) if flop["edge"] == "fall"]
        if positions:
            groups = []
            for n in positions:
                if groups and n == groups[-1][1] + 1:
                    groups[-1][1] = n
                else:
                    groups.append([n, n])
            for first, last in groups:
                where = f"positions {first}-{last}" if last > first else f"position {first}"
                before = f"a rising-edge flop at {first - 1}" if first > 0 else "the scan input"
                after = f"a rising-edge flop at {last + 1}" if last + 1 < len(flops) else "the scan output"
                summary.append(f"chain {i}: falling-edge flops at {where} of {len(flops)}, "
                               f"between {before} and {after}")

    # balance
    counts = [len(flops) for flops in chains.values()]
    spread = (max(counts) - min(counts)) / max(counts)
    summary.append(f"flops per chain {min(counts)} to {max(counts)}, spread {100 * spread:.2f}% "
                   f"(limit {100 * BALANCE:.0f}%)")
    if spread > BALANCE:
        failures.append(f"chain lengths differ by {100 * spread:.2f}%")
    found = [value for value in measured.values() if value is not None]
    if len(found) == CHAINS:
        shift_spread = (max(found) - min(found)) / max(found)
        summary.append(f"shift cycles {min(found)} to {max(found)}, spread {100 * shift_spread:.2f}%")
        if shift_spread > BALANCE:
            failures.append(f"shift lengths differ by {100 * shift_spread:.2f}%")
    finish()


if __name__ == "__main__":
    main()
