#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts" / "sim_models"))
import cells

# Icarus 13 takes no variable index into a multi-dimensional packed array
# (gate_distance[h][k], rd_word[h][63:46]). These modules are simulated as
# Yosys elaborates them, without optimization; every other module runs from
# its source.
ELABORATED = ["fb_assoc", "fb_predict"]

RECEIVER_STUB = "views/slink_rx.v"
RECEIVER_MODEL = ["tb/slink_rx_pkg.sv", "views/slink_rx_model.sv"]


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def strip_concurrent_assertions(text):
    # Icarus cannot parse the implication in the MISO assertion; the
    # assertions are left out of the run-time copies, as -gno-assertions
    # would drop them anyway.
    return re.sub(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property\b.*?;[ \t]*\n", "", text, flags=re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL in Icarus")
    parser.add_argument("out", nargs="?", default="build/xcheck", help="report folder")
    parser.add_argument("--num-hyp", type=int, default=int(os.environ.get("NUM_HYP", "2")))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    rtl = out / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    failures = []
    summary = []

    def finish():
        verdict = "FAIL" if failures else "PASS"
        lines = summary + [f"fail: {failure}" for failure in failures] + [f"RESET XCHECK {verdict}"]
        (out / "reset_xcheck.rpt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        print(f"report: {out / 'reset_xcheck.rpt'}")
        sys.exit(1 if failures else 0)

    design = json.loads((ROOT / "design.json").read_text())
    replacements = {}
    for entry in args.replace:
        original, _, copy = entry.partition("=")
        if original not in design["files"] or not (ROOT / copy).is_file():
            failures.append(f"bad --replace {entry}")
            finish()
        replacements[original] = ROOT / copy
        summary.append(f"replaced {original} by {copy}")

    # run-time copies of the sources
    sources = []
    for name in RECEIVER_MODEL:
        sources.append(ROOT / name)
    for name in design["files"]:
        if name == RECEIVER_STUB:
            continue
        source = replacements.get(name, ROOT / name)
        module = Path(name).stem
        target = rtl / (module + (".v" if module in ELABORATED else ".sv"))
        if module in ELABORATED:
            script = (f"read_liberty -lib {cells.stdcell_liberty()}; "
                      f"read_slang -G NUM_HYP={args.num_hyp} --top {module} "
                      f"{ROOT / 'rtl' / 'fb_clock_gate.sv'} {source}; "
                      f"hierarchy -top {module}; proc; opt_clean; select -module {module}; "
                      f"write_verilog -selected -noattr {target}")
            if run(["yosys", "-q", "-p", script], out / f"elaborate_{module}.log") != 0:
                failures.append(f"yosys could not elaborate {module} (see {out / f'elaborate_{module}.log'})")
                finish()
            text = target.read_text()
            text, count = re.subn(rf"^module {module}\(", f"module {module} #(parameter NUM_HYP = {args.num_hyp}) (",
                                  text, flags=re.M)
            if count != 1:
                failures.append(f"no module header in the elaborated {module}")
                finish()
            target.write_text(text)
        else:
            target.write_text(strip_concurrent_assertions(source.read_text()))
        sources.append(target)

    # cell models
    stdcells = cells.write_stdcell_models(out / "stdcells.v", out / "models.log")
    sources = [stdcells, cells.KIT_CELLS] + sources

    # simulation
    image = out / "reset_xcheck.vvp"
    status = run(["iverilog", "-g2012", "-gno-assertions", "-o", str(image), "-s", "reset_xcheck_tb",
                  f"-Preset_xcheck_tb.NUM_HYP={args.num_hyp}", *map(str, sources),
                  str(HERE / "reset_xcheck_tb.sv")], out / "compile.log")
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
