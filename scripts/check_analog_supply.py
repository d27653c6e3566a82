import sys
import time
from collections import Counter

import pya

from layout_data import CheckError, arguments, existing, read_layout, run, write_report

TITLE = "AVDD and AVSS reach only the receiver and their own pads"

# the kit's LVS connect stack: metal is drawn plus fill, joined by the vias
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
VIAS = [("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125), ("TopVia2", 133)]
DRAWN, FILL, TEXT = 0, 22, 25

# The receiver's cell is empty in the GDS, so its pins are drawn on layers
# of their own, one for each metal, and found by probing.
PROBE_LAYER = 1000

# pads, the pad pin of each supply, and the receiver's pin
SUPPLIES = {
    "AVDD": ("u_pad_avdd_", "vdd", "AVDD"),
    "AVSS": ("u_pad_avss_", "vss", "AVSS"),
    "VDD": ("u_pad_vdd_", "vdd", "VDD"),
    "VSS": ("u_pad_vss_", "vss", "VSS"),
}


def cut(lines, most=5000):
    return lines[:most] + ([f"... {len(lines) - most} more"] if len(lines) > most else [])


def ring_segment(database):
    """Pad ring cells west of the south split and south of the west split, the corner included."""
    count, pads = database.pad_order["south"]
    south_split = database.instances[pads[count]].box[0]
    count, pads = database.pad_order["west"]
    west_split = database.instances[pads[count]].box[1]
    core = database.core
    segment = set()
    for instance in database.instances.values():
        box = instance.box
        if database.master_type(instance).startswith("PAD") and (
                (box[3] <= core[1] and box[2] <= south_split) or (box[2] <= core[0] and box[3] <= west_split)):
            segment.add(instance.name)
    return segment


def check(options):
    database = read_layout(options.odb, options.out, options.threads)
    started = time.time()
    gds = pya.Layout()
    gds.read(str(existing(options.gds)))
    top = gds.top_cell()
    if top is None:
        raise CheckError(f"{options.gds} has more than one top cell")
    scale = round(1.0 / gds.dbu) / database.units
    levels = {name: level for level, (name, _) in enumerate(METALS)}

    probes = []
    for name, kind, net, layer, rect, side in database.edge_pins():
        if layer not in levels:
            raise CheckError(f"receiver pin {name} is on an unknown layer {layer}")
        box = pya.Box(*(int(value * scale) for value in rect))
        top.shapes(gds.layer(PROBE_LAYER + levels[layer], 0)).insert(box)
        probes.append((name, layer, box))

    # extraction
    l2n = pya.LayoutToNetlist(pya.RecursiveShapeIterator(gds, top, []))
    l2n.threads = options.threads

    def layer_index(number, datatype):
        index = gds.find_layer(number, datatype)
        return index if index is not None else gds.layer(number, datatype)

    metals, texts, probe_layers = [], [], []
    for level, (name, number) in enumerate(METALS):
        metal = l2n.make_polygon_layer(layer_index(number, DRAWN)) + l2n.make_polygon_layer(layer_index(number, FILL))
        l2n.register(metal, name)
        text = l2n.make_text_layer(layer_index(number, TEXT), name + "_label")
        probe = l2n.make_polygon_layer(layer_index(PROBE_LAYER + level, 0), name + "_receiver")
        l2n.connect(metal)
        l2n.connect(metal, text)
        l2n.connect(metal, probe)
        metals.append(metal)
        texts.append(text)
        probe_layers.append(probe)
    for level, (name, number) in enumerate(VIAS):
        via = l2n.make_polygon_layer(layer_index(number, DRAWN), name)
        l2n.connect(via)
        l2n.connect(metals[level], via)
        l2n.connect(via, metals[level + 1])
    l2n.extract_netlist()
    errors = [entry.message for entry in l2n.each_log_entry() if entry.severity == pya.Severity.Error]
    if errors:
        raise CheckError("extraction: " + errors[0])
    circuit = l2n.netlist().circuit_by_name(top.name)
    elapsed = time.time() - started

    # stream instances back to their names, by master and origin
    names = {(instance.master, round(instance.origin[0] * scale), round(instance.origin[1] * scale)): instance.name
             for instance in database.instances.values()}

    def instance_of(subcircuit):
        displacement = subcircuit.trans.disp
        return names.get((subcircuit.circuit_ref().name, round(displacement.x / gds.dbu), round(displacement.y / gds.dbu)))

    # nets at the receiver's supply pins and at the supply pads
    # A pin that nothing touches has no net.
    problems = []
    seeds = {supply: set() for supply in SUPPLIES}
    receiver_nets = {}
    for name, layer, box in probes:
        net = l2n.probe_net(probe_layers[levels[layer]], box.center())
        if net is not None:
            receiver_nets.setdefault(net.cluster_id, []).append(name)
        for supply, (_, _, pin) in SUPPLIES.items():
            if name == pin and net is None:
                problems.append("the receiver's %s pin at (%.3f %.3f) connects to nothing" % (
                    name, box.center().x * gds.dbu, box.center().y * gds.dbu))
            elif name == pin:
                seeds[supply].add(net.cluster_id)
    nets = {net.cluster_id: net for net in circuit.each_net()}
    for net in nets.values():
        for reference in net.each_subcircuit_pin():
            instance = instance_of(reference.subcircuit()) or ""
            for supply, (pad, pad_pin, _) in SUPPLIES.items():
                if instance.startswith(pad) and reference.pin().name() == pad_pin:
                    seeds[supply].add(net.cluster_id)
    for supply in ("AVDD", "AVSS"):
        if not seeds[supply]:
            raise CheckError(f"neither the receiver nor a pad shows a {supply} net")

    # no join with the core supplies or each other
    for supply in ("AVDD", "AVSS"):
        for other in ("VDD", "VSS", "AVDD", "AVSS"):
            if other != supply and seeds[supply] & seeds[other]:
                problems.append(f"{supply} is joined to {other}")

    # what each analog net reaches
    segment = ring_segment(database)
    listing = []
    for supply in ("AVDD", "AVSS"):
        pad, pad_pin, receiver_pin = SUPPLIES[supply]
        for cluster in sorted(seeds[supply]):
            net = nets.get(cluster)
            if net is None:
                raise CheckError(f"a {supply} net of the receiver is not in the top cell")
            own_pads, own_pins, vias, reached = 0, 0, Counter(), Counter()
            for name in receiver_nets.get(cluster, []):
                passed = name == receiver_pin
                own_pins += passed
                reached[(passed, "u_rx", name, "slink_rx")] += 1
                if not passed:
                    problems.append(f"{supply} reaches the receiver pin {name}")
            for reference in net.each_subcircuit_pin():
                cell = reference.subcircuit().circuit_ref().name
                pin = reference.pin().name() or "(unnamed)"
                instance = instance_of(reference.subcircuit())
                if instance is None and cell.upper().startswith("VIA"):
                    vias[cell] += 1
                    continue
                instance = instance or "?"
                own_pad = instance.startswith(pad) and pin == pad_pin
                bond_pad = instance.startswith("IO_BOND_" + pad)
                ring = instance in segment and pin in (pad_pin, "(unnamed)")
                own_pads += own_pad
                reached[(own_pad or bond_pad or ring, instance, pin, cell)] += 1
                if not (own_pad or bond_pad or ring):
                    problems.append(f"{supply} reaches {instance}/{pin} ({cell})")

            listing.append(f"{supply} net {net.expanded_name()}:")
            for (passed, instance, pin, cell), count in sorted(reached.items(), key=lambda item: item[0][1:]):
                listing.append("  %-4s %s/%s (%s)%s" % ("ok" if passed else "FAIL", instance, pin, cell,
                                                         f" x{count}" if count > 1 else ""))
            for level, text_layer in enumerate(texts):
                for text in l2n.texts_of_net(net, l2n.layer_of(text_layer), False).each():
                    passed = text.string == supply or database.bterms.get(text.string) == supply
                    listing.append("  %-4s label %s on %s" % ("ok" if passed else "FAIL", text.string, METALS[level][0]))
                    if not passed:
                        problems.append(f"{supply} carries the label {text.string}")
            listing += [f"       {count} x {cell}" for cell, count in sorted(vias.items())]
            if own_pins == 0:
                problems.append(f"the {supply} net {net.expanded_name()} reaches no {supply} pin of the receiver")
            if own_pads == 0:
                problems.append(f"the {supply} net {net.expanded_name()} reaches no {supply} pad")

    problems = list(dict.fromkeys(problems))
    summary = ["AVDD in %d piece(s), AVSS in %d piece(s); %d problems" % (len(seeds["AVDD"]), len(seeds["AVSS"]), len(problems)),
               "%d cells in the receiver's ring segment; extraction took %.0f s" % (len(segment), elapsed)]
    summary += [f"  {line}" for line in problems[:10]]
    details = [f"database {options.odb}", f"GDS {options.gds}",
               "Connectivity is Metal1 to TopMetal2, drawn and fill, through Via1 to TopVia2, labels on purpose 25.",
               "", "problems:"] + cut(problems) + ["", "pins and labels on the analog supply nets:"] + cut(listing)
    return write_report(options.out, TITLE, not problems, summary, details)


if __name__ == "__main__":
    parser = arguments("analog_supply", "AVDD and AVSS reach nothing but the receiver and their own pads, by extraction of the GDS.",
                       ("odb", "gds"))
    sys.exit(run(parser, TITLE, check))
