# usage: $PYTHON_EXE flow/r90_check.py [--extra] [--out build/views/r90]
import argparse
import os
import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

MACRO = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
MACRO_GDS = KIT / "libs.ref/sg13g2_sram/gds" / f"{MACRO}.gds"
RUN_DRC = KIT / "libs.tech/klayout/tech/drc/run_drc.py"

# LEF outline of the macro, in nm
WIDTH = 685490
HEIGHT = 385370
GRID = 5


def build(orientation, path):
    layout = db.Layout()
    layout.read(str(MACRO_GDS))
    macro = layout.cell(MACRO)
    top = layout.create_cell(f"sram_{orientation.lower()}")

    # lower-left corner of the LEF outline at the origin, as DEF places it
    if orientation == "R90":
        trans = db.Trans(db.Trans.R90, HEIGHT, 0)
    else:
        trans = db.Trans(db.Trans.R0, 0, 0)
    if trans.disp.x % GRID or trans.disp.y % GRID:
        sys.exit(f"{orientation} placement is off the {GRID} nm grid")
    top.insert(db.CellInstArray(macro.cell_index(), trans))

    layout.write(str(path))
    return top.name


def rule_counts(run_dir):
    reports = sorted(run_dir.glob("*.lyrdb"))
    if len(reports) != 1:
        sys.exit(f"expected one merged report in {run_dir}, found {len(reports)}")
    database = rdb.ReportDatabase("")
    database.load(str(reports[0]))
    counts = Counter()
    for item in database.each_item():
        counts[database.category_by_id(item.category_id()).name()] += 1
    return counts


def run(orientation, extra, out):
    gds = out / f"sram_{orientation.lower()}.gds"
    topcell = build(orientation, gds)
    rule_set = "full" if extra else "main"
    run_dir = out / f"drc_{orientation.lower()}_{rule_set}"
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()

    # four workers of one thread each
    command = [sys.executable, str(RUN_DRC), f"--path={gds}", f"--topcell={topcell}",
               f"--run_dir={run_dir}", "--mp=4", "--density_thr=1"]
    if not extra:
        command.append("--disable_extra_rules")
    print(" ".join(command), flush=True)

    # run_drc.py exits 1 on any marker, so only a missing report counts as a failed run
    subprocess.run(command, check=False)
    return rule_counts(run_dir)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extra", action="store_true")
    parser.add_argument("--out", default="build/views/r90")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    counts = {orientation: run(orientation, args.extra, out) for orientation in ("R0", "R90")}

    rules = sorted(set(counts["R0"]) | set(counts["R90"]))
    print(f"{'rule':24} {'R0':>8} {'R90':>8}")
    for rule in rules:
        print(f"{rule:24} {counts['R0'][rule]:8} {counts['R90'][rule]:8}")
    print(f"{'total':24} {sum(counts['R0'].values()):8} {sum(counts['R90'].values()):8}")

    added = [rule for rule in rules if counts["R90"][rule] > counts["R0"][rule]]
    if added:
        print("R90 adds markers on: " + " ".join(added))
        sys.exit(1)
    print("R90 adds no marker")


if __name__ == "__main__":
    main()
