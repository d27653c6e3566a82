import sys

from layout_data import KEEPOUT_UM, arguments, read_layout, run, union_area, write_report

TITLE = "utilization of the free core"
TARGET = 52.0
TOLERANCE = 3.0


def check(options):
    layout = read_layout(options.odb, options.out, options.threads)
    um2 = layout.units ** 2
    core = layout.core
    die = layout.die
    receiver = layout.receiver()

    # what the core loses
    srams = [instance for instance in layout.instances.values()
             if layout.master_type(instance) == "BLOCK" and instance is not receiver]
    blockages = [box for box, soft, density in layout.blockages if not soft and density == 0]
    keepout = layout.keepout()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = union_area([sram.box for sram in srams] + blockages + [keepout], core)
    free = core_area - blocked

    # cells without fill and decap
    counts = {"cells": 0, "fill": 0, "decap": 0}
    areas = dict.fromkeys(counts, 0)
    for instance in layout.instances.values():
        kind, width, height = layout.masters[instance.master]
        if not kind.startswith("CORE"):
            continue
        group = "cells"
        if kind == "CORE_SPACER":
            group = "decap" if "decap" in instance.master else "fill"
        counts[group] += 1
        areas[group] += width * height
    utilization = 100.0 * areas["cells"] / free if free > 0 else 0.0

    # Without the hard blockages the SRAM halos are unknown, and the figure
    # would come out low.
    passed = bool(blockages) and free > 0 and abs(utilization - TARGET) <= TOLERANCE
    summary = [
        "%.1f %% of %.3f mm2 free core (target %.0f +- %.0f %%)" % (utilization, free / um2 / 1e6, TARGET, TOLERANCE),
        "%d standard cells, %.0f um2 (fill and decap left out)" % (counts["cells"], areas["cells"] / um2),
        "die %.1f x %.1f um, core %.1f x %.1f um" % (layout.um(die[2] - die[0]), layout.um(die[3] - die[1]),
                                                     layout.um(core[2] - core[0]), layout.um(core[3] - core[1])),
    ]
    if not blockages:
        summary.append("the database has no hard placement blockage")
    sram_area = sum((sram.box[2] - sram.box[0]) * (sram.box[3] - sram.box[1]) for sram in srams)
    details = [
        f"database {options.odb}",
        "",
        "| item | count | area (um2) |",
        "|---|---|---|",
        "| core | | %.0f |" % (core_area / um2),
        "| SRAMs | %d | %.0f |" % (len(srams), sram_area / um2),
        "| hard blockages (halos, channels, keep-out) | %d | %.0f |" % (len(blockages), union_area(blockages, core) / um2),
        "| receiver with its %.0f um keep-out | 1 | %.0f |" % (KEEPOUT_UM, union_area([keepout], core) / um2),
        "| blocked by all of the above | | %.0f |" % (blocked / um2),
        "| free core | | %.0f |" % (free / um2),
        "| standard cells | %d | %.0f |" % (counts["cells"], areas["cells"] / um2),
        "| fill cells, not counted | %d | %.0f |" % (counts["fill"], areas["fill"] / um2),
        "| decap cells, not counted | %d | %.0f |" % (counts["decap"], areas["decap"] / um2),
    ]
    return write_report(options.out, TITLE, passed, summary, details)


if __name__ == "__main__":
    parser = arguments("utilization", "Utilization of the core left after the SRAMs, their halos and the receiver keep-out.")
    sys.exit(run(parser, TITLE, check))
