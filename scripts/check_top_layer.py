# usage: openroad -python -exit -no_splash scripts/check_top_layer.py --db FINAL.odb --out FOLDER
#
# Signal wiring stays on Metal1 to Metal5. Routed and special wires and
# their vias of every signal net are checked; the top-level ports are
# listed by layer, since they lie on the bond pads.
import argparse
import collections
import os
import sys

import odb

TOP_SIGNAL_LAYER = "Metal5"

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

os.makedirs(options.out, exist_ok=True)
report_path = os.path.join(options.out, "report.txt")
lines = []


def finish(verdict):
    lines.append(verdict)
    with open(report_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict.startswith("PASS") else 1)


if not os.path.exists(options.db):
    finish(f"FAIL: missing database {options.db}")
database = odb.dbDatabase.create()
odb.read_db(database, options.db)
block = database.getChip().getBlock()
limit = database.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()

# routed wires
decoder = odb.dbWireDecoder()
highest = collections.Counter()
above = []
nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    nets += 1
    levels = [0]
    wire = net.getWire()
    if wire is not None:
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if decoder.getLayer() is not None:
                levels.append(decoder.getLayer().getRoutingLevel())
            if operation == odb.dbWireDecoder.TECH_VIA:
                levels.append(decoder.getTechVia().getTopLayer().getRoutingLevel())
            elif operation == odb.dbWireDecoder.VIA:
                levels.append(decoder.getVia().getTopLayer().getRoutingLevel())
            operation = decoder.next()

    # special wires
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                levels.append(via.getTopLayer().getRoutingLevel())
            else:
                levels.append(box.getTechLayer().getRoutingLevel())
    highest[max(levels)] += 1
    if max(levels) > limit:
        above.append(net.getName())

names = {layer.getRoutingLevel(): layer.getName() for layer in database.getTech().getLayers()
         if layer.getType() == "ROUTING"}
names[0] = "no wiring"
lines.append(f"signal nets {nets}, by their highest wiring layer:")
for level in sorted(highest):
    lines.append(f"  {names[level]:10s} {highest[level]}")

# top-level ports
ports = collections.Counter()
for port in block.getBTerms():
    for pin in port.getBPins():
        for box in pin.getBoxes():
            ports[box.getTechLayer().getName()] += 1
lines.append("top-level port shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(ports.items())))

if nets == 0:
    finish("FAIL: no signal net in the database")
if above:
    finish(f"FAIL: {len(above)} signal nets wired above {TOP_SIGNAL_LAYER}: {' '.join(sorted(above)[:10])}")
finish(f"PASS: no signal net wired above {TOP_SIGNAL_LAYER}")
