import os
import subprocess
import sys
from pathlib import Path

from layout_data import KEEPOUT_UM, ROOT, CheckError, arguments, existing, run, union_area, write_report

TITLE = "utilization of the free core"
TARGET = 52.0
TOLERANCE = 3.0

# The pin edge of a macro is the outline edge that its signal pins touch.
QUERY = r"""
read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set out [open $::env(UTILIZATION_DUMP) w]

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

puts $out "units\t[$block getDbUnitsPerMicron]"
puts $out "die\t[join [corners [$block getDieArea]] \t]"
puts $out "core\t[join [corners [$block getCoreArea]] \t]"

set cells {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match "CORE*" $type]} {
    dict incr cells "[$master getName]\t$type\t[$master getWidth]\t[$master getHeight]"
    continue
  }
  if {$type ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    foreach edge {west south east north} touches [list [expr {[$pin xMin] == [$box xMin]}] \
        [expr {[$pin yMin] == [$box yMin]}] [expr {[$pin xMax] == [$box xMax]}] [expr {[$pin yMax] == [$box yMax]}]] {
      if {$touches && $edge ni $edges} {
        lappend edges $edge
      }
    }
  }
  puts $out "macro\t[$inst getName]\t[join [corners $box] \t]\t[join $edges ,]"
}
dict for {master count} $cells {
  puts $out "cells\t$master\t$count"
}
foreach blockage [$block getBlockages] {
  puts $out "blockage\t[join [corners [$blockage getBBox]] \t]\t[$blockage isSoft]\t[$blockage getMaxDensity]"
}
puts $out "end"
close $out
"""


def read_database(odb, folder, threads):
    existing(odb)
    folder = Path(folder).resolve()
    script = folder / "utilization_query.tcl"
    dump = folder / "utilization.tsv"
    log = folder / "utilization_query.log"
    script.write_text(QUERY)
    environment = dict(os.environ, UTILIZATION_DB=str(Path(odb).resolve()), UTILIZATION_DUMP=str(dump))
    command = ["openroad", "-threads", str(threads), "-exit", "-no_init", "-no_splash", str(script)]
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not dump.is_file():
        raise CheckError(f"the database query failed, see {log}")

    layout = {"macros": {}, "cells": [], "blockages": []}
    lines = dump.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{dump} ends early")
    for text in lines[:-1]:
        kind, *fields = text.split("\t")
        if kind == "units":
            layout["units"] = int(fields[0])
        elif kind in ("die", "core"):
            layout[kind] = tuple(int(value) for value in fields)
        elif kind == "macro":
            box = tuple(int(value) for value in fields[1:5])
            edges = fields[5].split(",") if len(fields) > 5 and fields[5] else []
            layout["macros"][fields[0]] = (box, edges)
        elif kind == "cells":
            master, cell_type, width, height, count = fields
            layout["cells"].append((master, cell_type, int(width) * int(height), int(count)))
        elif kind == "blockage":
            box = tuple(int(value) for value in fields[:4])
            if fields[4] == "0" and float(fields[5]) == 0:
                layout["blockages"].append(box)
    return layout


def halos(sram, edges, blockages, tolerance):
    """Hard blockages that lie against one of the macro's pin edges."""
    x0, y0, x1, y1 = sram
    found = []
    for box in blockages:
        beside_x = box[1] < y1 and y0 < box[3]
        beside_y = box[0] < x1 and x0 < box[2]
        against = {
            "east": beside_x and abs(box[0] - x1) <= tolerance,
            "west": beside_x and abs(box[2] - x0) <= tolerance,
            "north": beside_y and abs(box[1] - y1) <= tolerance,
            "south": beside_y and abs(box[3] - y0) <= tolerance,
        }
        if any(against[edge] for edge in edges):
            found.append(box)
    return found


def check(options):
    layout = read_database(options.odb, options.out, options.threads)
    units = layout["units"]
    um2 = units ** 2
    core = layout["core"]
    die = layout["die"]
    if "u_rx" not in layout["macros"]:
        raise CheckError("the database has no receiver u_rx")

    # receiver with its keep-out
    receiver, _ = layout["macros"].pop("u_rx")
    margin = round(KEEPOUT_UM * units)
    keepout = (receiver[0] - margin, receiver[1] - margin, receiver[2] + margin, receiver[3] + margin)

    # srams and their halos
    srams = layout["macros"]
    halo_boxes = []
    bare = []
    for name, (box, edges) in sorted(srams.items()):
        found = halos(box, edges, layout["blockages"], units // 100)
        if not found:
            bare.append(name)
        halo_boxes += [halo for halo in found if halo not in halo_boxes]
    sram_boxes = [box for box, _ in srams.values()]

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sram_area = union_area(sram_boxes, core)
    blocked = union_area(sram_boxes + halo_boxes + [keepout], core)
    free = core_area - blocked

    # standard cells, without fill and decap (CORE SPACER)
    counted = {"cells": [0, 0], "spacers": [0, 0]}
    for _, cell_type, area, count in layout["cells"]:
        group = "spacers" if cell_type == "CORE_SPACER" else "cells"
        counted[group][0] += count
        counted[group][1] += area * count
    cell_count, cell_area = counted["cells"]
    utilization = 100.0 * cell_area / free if free > 0 else 0.0

    # The halos are known only from the hard blockages, and a database that
    # has lost them would give a figure a few points low.
    halos_found = not srams or bool(halo_boxes)
    passed = halos_found and free > 0 and abs(utilization - TARGET) <= TOLERANCE
    summary = [
        "%.1f %% of %.3f mm2 free core (target %.0f +- %.0f %%)" % (utilization, free / um2 / 1e6, TARGET, TOLERANCE),
        "%d standard cells, %.0f um2, fill and decap left out" % (cell_count, cell_area / um2),
        "core %.3f mm2 less SRAMs %.3f, halos %.3f and receiver with keep-out %.3f mm2"
        % (core_area / um2 / 1e6, sram_area / um2 / 1e6, union_area(halo_boxes, core) / um2 / 1e6,
           union_area([keepout], core) / um2 / 1e6),
        "die %.1f x %.1f um, core %.2f x %.2f um" % ((die[2] - die[0]) / units, (die[3] - die[1]) / units,
                                                    (core[2] - core[0]) / units, (core[3] - core[1]) / units),
    ]
    if not halos_found:
        summary.append("no hard placement blockage lies against an SRAM pin edge")
    details = [
        f"database {options.odb}",
        "",
        "| item | count | area (um2) |",
        "|---|---|---|",
        "| core | | %.0f |" % (core_area / um2),
        "| SRAMs | %d | %.0f |" % (len(srams), sram_area / um2),
        "| SRAM halos on the pin edges | %d | %.0f |" % (len(halo_boxes), union_area(halo_boxes, core) / um2),
        "| receiver with its %.0f um keep-out | 1 | %.0f |" % (KEEPOUT_UM, union_area([keepout], core) / um2),
        "| blocked by all of the above | | %.0f |" % (blocked / um2),
        "| free core | | %.0f |" % (free / um2),
        "| standard cells | %d | %.0f |" % (cell_count, cell_area / um2),
        "| fill and decap cells, not counted | %d | %.0f |" % (counted["spacers"][0], counted["spacers"][1] / um2),
        "",
        "Other hard placement blockages (gaps between and under the SRAMs) are free core.",
    ]
    if bare:
        details += ["", "SRAMs without a halo: " + " ".join(bare)]
    return write_report(options.out, TITLE, passed, summary, details)


if __name__ == "__main__":
    parser = arguments("utilization", "Cell area over the core left after the SRAMs, their halos and the receiver keep-out.")
    sys.exit(run(parser, TITLE, check))
