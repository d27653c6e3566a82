#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import chip_sources
from chip_sources import ELABORATED, ROOT, SourceError, run

HERE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL in Icarus")
    parser.add_argument("out", nargs="?", default="build/xcheck", help="report folder")
    parser.add_argument("--num-hyp", type=int, default=int(os.environ.get("NUM_HYP", "2")))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    summary = []

    def finish():
        verdict = "FAIL" if failures else "PASS"
        lines = summary + [f"fail: {failure}" for failure in failures] + [f"RESET XCHECK {verdict}"]
        (out / "reset_xcheck.rpt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        print(f"report: {out / 'reset_xcheck.rpt'}")
        sys.exit(1 if failures else 0)

    design = chip_sources.read_design()
    try:
        replacements = chip_sources.parse_replacements(args.replace, design, summary)
        sources = chip_sources.write_sources(out, design, args.num_hyp, replacements)
    except SourceError as error:
        failures.append(str(error))
        finish()

    # simulation
    image = out / "reset_xcheck.vvp"
    status = chip_sources.compile_bench(sources, HERE / "reset_xcheck_tb.sv", "reset_xcheck_tb", args.num_hyp, image,
                                        out / "compile.log")
    if status != 0:
        failures.append(f"iverilog failed (see {out / 'compile.log'})")
        finish()
    status = run(["vvp", "-n", str(image)], out / "sim.log")
    lines = [line for line in (out / "sim.log").read_text().splitlines() if line.startswith("XCHECK")]
    summary.append(f"NUM_HYP {args.num_hyp}, elaborated by Yosys: {', '.join(ELABORATED)}")
    summary += [line[len("XCHECK "):] for line in lines if line not in ("XCHECK PASS", "XCHECK FAIL")]
    if status != 0 or "XCHECK PASS" not in lines:
        failures.append("unknown or wrong values after reset" if "XCHECK FAIL" in lines
                        else f"simulation did not finish (see {out / 'sim.log'})")
    finish()


if __name__ == "__main__":
    main()
