#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import chip_sources
from chip_sources import ELABORATED, ROOT, SourceError, run

HERE = Path(__file__).resolve().parent
FIFO_FILE = "rtl/fb_out_fifo.sv"

# sweep points, each a CTRL reset bit, the branch cleared first and the time
# in ps by which it lands ahead of the rising host_clk edge after the fall of
# host_rst_n, negative after it
SOFT_RESETS = ["host", "core"]
FIRST_BRANCHES = ["read pointer", "write sync"]
LEADS = [1000, 350, 200, 50, -50, -1000]

# The other branch lands this much later, so the leads place both branches
# ahead of the edge, one on either side of it, or both after it.
SECOND_LATER_PS = 300
RUN_TIMEOUT = 300
MAX_JOBS = 4

POINT = re.compile(r"^HOST POINT (\w+) leads (-?[\d.]+) (-?[\d.]+) h1 ([\d.]+) available (\d+) "
                   r"before (\d+) of (\d+) after (\d+) of (\d+) faults (\d+)$", re.M)

READ_SIDE_RESET = re.compile(r"negedge host_rst_n\)(\s*begin\s*)if \(!host_rst_n\)")
WRITE_POINTER_SYNC = re.compile(r"(u_write_pointer_sync \([^;]*?\.rst_n\s*\()host_rst_n(\s*\))")
PORT_LIST_END = re.compile(r"^\);\n", re.M)
PORT_DECLARATION = re.compile(r"input\s+logic\s+host_rst_n\s*,")
VALID_GUARD = re.compile(r"assign\s+rd_valid_[ab]\s*=[^;]*;")
BRANCH_ASSIGN = re.compile(r"assign\s+#\(0,\s*\w+\)\s+\w+\s*=\s*host_rst_n\s*;")

DELAYED_CLEARS = """
  // clears of host_rst_n into the read side with their assertion delayed, set by the testbench
  realtime read_pointer_reset_delay;
  realtime write_sync_reset_delay;
  wire     read_pointer_reset_n;
  wire     write_sync_reset_n;

  assign #(0, read_pointer_reset_delay) read_pointer_reset_n = host_rst_n;
  assign #(0, write_sync_reset_delay) write_sync_reset_n = host_rst_n;
"""


def delay_read_side_clears(text):
    # read_pointer and read_pair_gray take one delayed copy of host_rst_n,
    # u_write_pointer_sync the other. The gate of rd_valid_a and rd_valid_b
    # keeps the undelayed signal, as its path to the host port's registers is
    # timed. Any other use fails the edit, as it would escape the delays.
    text, pointer_count = READ_SIDE_RESET.subn(r"negedge read_pointer_reset_n)\1if (!read_pointer_reset_n)", text)
    text, sync_count = WRITE_POINTER_SYNC.subn(r"\1write_sync_reset_n\2", text)
    text, port_count = PORT_LIST_END.subn(lambda match: match.group(0) + DELAYED_CLEARS, text, count=1)
    code = re.sub(r"//[^\n]*", "", text)
    for allowed in (PORT_DECLARATION, VALID_GUARD, BRANCH_ASSIGN):
        code = allowed.sub("", code)
    escaped = len(re.findall(r"\bhost_rst_n\b", code))
    if (pointer_count, sync_count, port_count, escaped) != (1, 1, 1, 0):
        raise SourceError(f"{FIFO_FILE} is not as expected: {pointer_count} of 1 read pointer reset blocks, "
                          f"{sync_count} of 1 write pointer synchronizer resets, {port_count} of 1 port lists, "
                          f"{escaped} other uses of host_rst_n")
    return "`timescale 1ns/1ps\n" + text


def branch_leads(first, lead):
    later = lead - SECOND_LATER_PS
    return (lead, later) if first == "read pointer" else (later, lead)


def run_point(image, out, reset, first, lead):
    read_pointer_lead, write_sync_lead = branch_leads(first, lead)
    log = out / f"sim_{reset}_{first.replace(' ', '_')}_first_lead{lead}.log"
    sweep_point = {"reset": reset, "first": first, "lead": lead, "faults": []}
    try:
        status = run(["vvp", "-n", str(image), f"+soft_reset={reset}", f"+read_pointer_lead_ps={read_pointer_lead}",
                      f"+write_sync_lead_ps={write_sync_lead}"], log, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return {**sweep_point, "error": f"no end within {RUN_TIMEOUT} s (see {log})"}
    text = log.read_text()
    point = POINT.search(text)
    setup = re.findall(r"^HOST SETUP (.*)$", text, re.M)
    if status != 0 or "HOST DONE" not in text.splitlines() or setup or not point:
        reason = "; ".join(setup) or "simulation did not finish or gave no result"
        return {**sweep_point, "error": f"{reason} (see {log})"}
    faults = re.findall(r"^HOST FAULT (.*)$", text, re.M)
    fault_count = int(point.group(10))
    if fault_count > len(faults):
        faults.append(f"{fault_count - len(faults)} more (see {log})")
    return {
        **sweep_point,
        "read_pointer_lead": float(point.group(2)), "write_sync_lead": float(point.group(3)),
        "h1": float(point.group(4)), "available": int(point.group(5)),
        "before": int(point.group(6)), "written_before": int(point.group(7)),
        "after": int(point.group(8)), "written_after": int(point.group(9)),
        "faults": faults, "fault_count": fault_count,
    }


def judge(point):
    return [point["error"]] if "error" in point else point["faults"]


def table(points):
    header = ["reset", "first", "read ptr ns", "write sync ns", "available", "words before", "words after",
              "faults", "result"]
    rows = []
    for point in points:
        if "error" in point:
            leads = [f"{lead / 1000:.3f}" for lead in branch_leads(point["first"], point["lead"])]
            rows.append([point["reset"], point["first"]] + leads + ["-"] * 4 + ["FAIL"])
            continue
        rows.append([point["reset"], point["first"], f"{point['read_pointer_lead']:.3f}",
                     f"{point['write_sync_lead']:.3f}", str(point["available"]),
                     f"{point['before']}/{point['written_before']}", f"{point['after']}/{point['written_after']}",
                     str(point["fault_count"]), "FAIL" if judge(point) else "pass"])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description="soft resets with late clears of host_rst_n into the fifo read side")
    parser.add_argument("out", nargs="?", default="build/host_reset_branch", help="report folder")
    parser.add_argument("--num-hyp", type=int, default=int(os.environ.get("NUM_HYP", "2")))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    args = parser.parse_args()

    started = time.monotonic()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    summary = []

    def finish():
        verdict = "FAIL" if failures else "PASS"
        summary.append(f"run time {time.monotonic() - started:.0f} s")
        lines = summary + [f"fail: {failure}" for failure in failures] + [f"HOST RESET BRANCH {verdict}"]
        (out / "host_reset_branch.rpt").write_text("\n".join(lines) + "\n")
        print(f"report: {out / 'host_reset_branch.rpt'}")
        print("\n".join(lines))
        sys.exit(1 if failures else 0)

    try:
        design = chip_sources.read_design()
        replacements = chip_sources.parse_replacements(args.replace, design, summary)
        sources = chip_sources.write_sources(out, design, args.num_hyp, replacements,
                                             {FIFO_FILE: delay_read_side_clears})
    except (SourceError, OSError, RuntimeError, subprocess.CalledProcessError) as error:
        failures.append(str(error))
        finish()

    image = out / "host_reset_branch.vvp"
    status = chip_sources.compile_bench(sources, HERE / "host_reset_branch_tb.sv", "host_reset_branch_tb",
                                        args.num_hyp, image, out / "compile.log")
    if status != 0:
        failures.append(f"iverilog failed (see {out / 'compile.log'})")
        finish()

    sweep = [(reset, first, lead) for reset in SOFT_RESETS for first in FIRST_BRANCHES for lead in LEADS]
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, MAX_JOBS))) as pool:
        points = list(pool.map(lambda point: run_point(image, out, *point), sweep))

    summary.append(f"NUM_HYP {args.num_hyp}, elaborated by Yosys: {', '.join(ELABORATED)}")
    leads = ", ".join(f"{lead / 1000:.3f}" for lead in LEADS)
    summary.append(f"the branch cleared first lands {leads} ns ahead of the rising host_clk edge after the fall of "
                   f"host_rst_n (h1 + 2T) and the other {SECOND_LATER_PS / 1000:.3f} ns later, while the gate of "
                   f"rd_valid_a and rd_valid_b takes host_rst_n undelayed")
    summary.append("read ptr is read_pointer with read_pair_gray, write sync is u_write_pointer_sync")
    for reset in SOFT_RESETS:
        h1 = sorted({point["h1"] for point in points if point["reset"] == reset and "h1" in point})
        summary.append(f"CTRL.{reset}_reset: h1 at {', '.join(f'{time:.3f}' for time in h1) or '-'} ns")
    summary.append("the clear columns are in ns ahead of h1 + 2T, negative after it; available is the count "
                   "the last words were launched with at h1 + T; words are those seen on the host pads "
                   "out of those written into the fifo before and after the reset")
    summary += table(points)
    for point in points:
        for fault in judge(point):
            failures.append(f"CTRL.{point['reset']}_reset, {point['first']} first, "
                            f"lead {point['lead'] / 1000:.3f} ns: {fault}")
    finish()


if __name__ == "__main__":
    main()
