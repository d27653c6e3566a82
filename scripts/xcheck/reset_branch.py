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
CLOCK_RESET_FILE = "rtl/fb_clock_reset.sv"

# sweep points, each a CTRL reset bit, a core edge counted from the fall of
# fifo_wr_rst_n and the time in ps by which the first of the two clears comes
# ahead of it
SOFT_RESETS = ["host", "core"]
EDGES = [1, 2, 3]
LEADS = [50, 200, 350, 1000]

# The read pair's clear less the write pointer's, in ps. Both orders are
# swept because a core edge between the two clears gives a false level in
# either one.
SKEWS_PS = [300, -300]
RUN_TIMEOUT = 300
MAX_JOBS = 4

POINT = re.compile(r"^BRANCH POINT (\w+) edge (\d+) skew (-?[\d.]+) lead (-?[\d.]+) (-?[\d.]+) "
                   r"fall (-?[\d.]+) gap (-?[\d.]+)$", re.M)
STATE = re.compile(r"^BRANCH STATE write_pointer (\d+) read_pair (\d+) level (\d+) level_before (\d+)$", re.M)
RESULT = re.compile(r"^BRANCH RESULT peak (\d+) status ([0-9a-f]{2}) irq ([01])$", re.M)

WRITE_SIDE_RESET = re.compile(r"negedge fifo_wr_rst_n\)(\s*begin\s*)if \(!fifo_wr_rst_n\)")
READ_PAIR_SYNC = re.compile(r"(u_read_pair_sync \([^;]*?\.rst_n\s*\()fifo_wr_rst_n(\s*\))")
PORT_LIST_END = re.compile(r"^\);\n", re.M)
READY_RESET = re.compile(r"(assign\s+fifo_wr_ready\s*=[^;]*?)\bfifo_wr_rst_n\b")

DELAYED_RESETS = """
  // write side reset with its assertion delayed, set by the testbench
  realtime pointer_reset_delay;
  realtime read_pair_reset_delay;
  wire     pointer_reset_n;
  wire     read_pair_reset_n;

  assign #(0, pointer_reset_delay) pointer_reset_n = fifo_wr_rst_n;
  assign #(0, read_pair_reset_delay) read_pair_reset_n = fifo_wr_rst_n;
"""


def delay_write_side_reset(text):
    # The write pointer, write_gray and the restart flag take one delayed
    # copy of fifo_wr_rst_n, u_read_pair_sync the other. Any use of the reset
    # that is not one of these fails the edit, as it would escape the delay.
    text, pointer_count = WRITE_SIDE_RESET.subn(r"negedge pointer_reset_n)\1if (!pointer_reset_n)", text)
    text, sync_count = READ_PAIR_SYNC.subn(r"\1read_pair_reset_n\2", text)
    text, port_count = PORT_LIST_END.subn(lambda match: match.group(0) + DELAYED_RESETS, text, count=1)
    remaining = len(re.findall(r"\bfifo_wr_rst_n\b", text))
    if (pointer_count, sync_count, port_count, remaining) != (2, 1, 1, 3):
        raise SourceError(f"{FIFO_FILE} is not as expected: {pointer_count} of 2 write-side reset blocks, "
                          f"{sync_count} of 1 read-pair synchronizer resets, {port_count} of 1 port lists, "
                          f"{remaining} of 3 other uses of fifo_wr_rst_n")
    return "`timescale 1ns/1ps\n" + text


READY_RESET_BRANCH = """
  // fifo_wr_ready's copy of the write side reset, delayed by the testbench
  realtime ready_reset_delay;
  wire     ready_reset_n;

  assign #(0, ready_reset_delay) ready_reset_n = fifo_wr_rst_n;
"""


def delay_ready_branch(text):
    # The testbench gives fifo_wr_ready's copy of fifo_wr_rst_n the later of
    # the two clears' delays. Without it the copy falls ahead of every clear,
    # and a guard made of fifo_wr_rst_n alone would pass.
    text, ready_count = READY_RESET.subn(r"\1ready_reset_n", text)
    text, port_count = PORT_LIST_END.subn(lambda match: match.group(0) + READY_RESET_BRANCH, text, count=1)
    statement = re.search(r"assign\s+fifo_wr_ready\s*=[^;]*;", text)
    if (ready_count, port_count) != (1, 1) or "fifo_wr_rst_n" in statement.group(0):
        raise SourceError(f"{CLOCK_RESET_FILE} is not as expected: {ready_count} of 1 uses of fifo_wr_rst_n in "
                          f"fifo_wr_ready, {port_count} of 1 port lists")
    return "`timescale 1ns/1ps\n" + text


def first_cleared(skew):
    return "write pointer" if skew >= 0 else "read pair"


def run_point(image, out, reset, skew, edge, lead):
    log = out / f"sim_{reset}_{first_cleared(skew).replace(' ', '_')}_first_edge{edge}_lead{lead}.log"
    sweep_point = {"reset": reset, "skew": skew, "edge": edge, "lead": lead}
    try:
        status = run(["vvp", "-n", str(image), f"+soft_reset={reset}", f"+edge={edge}", f"+lead_ps={lead}",
                      f"+skew_ps={skew}"], log, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return {**sweep_point, "error": f"no end within {RUN_TIMEOUT} s (see {log})"}
    text = log.read_text()
    point, state, result = POINT.search(text), STATE.search(text), RESULT.search(text)
    setup = re.findall(r"^BRANCH SETUP (.*)$", text, re.M)
    if status != 0 or "BRANCH DONE" not in text.splitlines() or setup or not (point and state and result):
        reason = "; ".join(setup) or "simulation did not finish or gave no result"
        return {**sweep_point, "error": f"{reason} (see {log})"}
    return {
        **sweep_point,
        "pointer_lead": float(point.group(4)), "read_pair_lead": float(point.group(5)),
        "fall": float(point.group(6)), "gap": float(point.group(7)),
        "write_pointer": int(state.group(1)), "read_pair": int(state.group(2)),
        "level_before": int(state.group(4)),
        "peak": int(result.group(1)), "status": int(result.group(2), 16), "irq": result.group(3) == "1",
    }


def judge(point):
    if "error" in point:
        return [point["error"]]
    faults = []
    if point["reset"] == "core":
        # cleared by the datapath reset, and no word is written before the sweep ends
        if point["peak"] != 0:
            faults.append(f"FIFO_PEAK {point['peak']} after CTRL.core_reset")
    elif point["peak"] > min(point["level_before"], 64):
        faults.append(f"FIFO_PEAK {point['peak']} above the level {point['level_before']} before the reset")
    if point["status"] & 0x01:
        faults.append(f"STATUS {point['status']:02x} with fifo_overflow")
    if point["irq"]:
        faults.append("irq rose with IRQ_ENABLE.fifo_overflow")
    return faults


def table(points):
    header = ["reset", "first", "edge", "ptr clear ns", "pair clear ns", "write ptr", "read pair", "level before",
              "FIFO_PEAK", "STATUS", "irq", "result"]
    rows = []
    for point in points:
        faults = judge(point)
        first = first_cleared(point["skew"])
        if "error" in point:
            leads = [f"{point['lead'] / 1000:.3f}", "-"]
            if point["skew"] < 0:
                leads.reverse()
            rows.append([point["reset"], first, str(point["edge"])] + leads + ["-"] * 6 + ["FAIL"])
            continue
        rows.append([point["reset"], first, str(point["edge"]), f"{point['pointer_lead']:.3f}",
                     f"{point['read_pair_lead']:.3f}", str(point["write_pointer"]), str(point["read_pair"]),
                     str(point["level_before"]), str(point["peak"]), f"{point['status']:02x}",
                     "1" if point["irq"] else "0", "FAIL" if faults else "pass"])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description="soft resets with a late write-side reset branch, in Icarus")
    parser.add_argument("out", nargs="?", default="build/reset_branch", help="report folder")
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
        lines = summary + [f"fail: {failure}" for failure in failures] + [f"RESET BRANCH {verdict}"]
        (out / "reset_branch.rpt").write_text("\n".join(lines) + "\n")
        print(f"report: {out / 'reset_branch.rpt'}")
        print("\n".join(lines))
        sys.exit(1 if failures else 0)

    try:
        design = chip_sources.read_design()
        replacements = chip_sources.parse_replacements(args.replace, design, summary)
        sources = chip_sources.write_sources(out, design, args.num_hyp, replacements,
                                             {FIFO_FILE: delay_write_side_reset,
                                              CLOCK_RESET_FILE: delay_ready_branch})
    except (SourceError, OSError, RuntimeError, subprocess.CalledProcessError) as error:
        failures.append(str(error))
        finish()

    image = out / "reset_branch.vvp"
    status = chip_sources.compile_bench(sources, HERE / "reset_branch_tb.sv", "reset_branch_tb", args.num_hyp, image,
                                        out / "compile.log")
    if status != 0:
        failures.append(f"iverilog failed (see {out / 'compile.log'})")
        finish()

    sweep = [(reset, skew, edge, lead) for reset in SOFT_RESETS for skew in SKEWS_PS for edge in EDGES
             for lead in LEADS]
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, MAX_JOBS))) as pool:
        points = list(pool.map(lambda point: run_point(image, out, *point), sweep))

    summary.append(f"NUM_HYP {args.num_hyp}, elaborated by Yosys: {', '.join(ELABORATED)}")
    leads = ", ".join(f"{lead / 1000:.3f}" for lead in LEADS)
    skews = ", ".join(f"{skew / 1000:.3f}" for skew in sorted({abs(skew) for skew in SKEWS_PS}))
    summary.append(f"the branch cleared first is {leads} ns ahead of the core edge and the other {skews} ns later, "
                   f"and fifo_wr_ready's copy falls with the later one")
    summary.append("core edges are counted from the fall of fifo_wr_rst_n, which CTRL.host_reset or CTRL.core_reset "
                   "starts through the host side")
    for reset in SOFT_RESETS:
        timed = {(point["fall"], point["gap"]) for point in points if point["reset"] == reset and "fall" in point}
        for fall, gap in sorted(timed):
            summary.append(f"CTRL.{reset}_reset: fifo_wr_rst_n falls {fall:.3f} ns after the setting edge "
                           f"and {gap:.3f} ns ahead of core edge 1")
    summary.append("the clear columns are in ns ahead of that core edge, negative after it")
    summary += table(points)
    for point in points:
        for fault in judge(point):
            failures.append(f"CTRL.{point['reset']}_reset, {first_cleared(point['skew'])} first, "
                            f"edge {point['edge']}, lead {point['lead'] / 1000:.3f} ns: {fault}")
    finish()


if __name__ == "__main__":
    main()
