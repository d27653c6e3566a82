#!/usr/bin/env python3
import argparse
import os
import itertools
import re
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CLOCK_TRUNK = re.compile(r"^clk_core_(trunk|split|branch)")
MIN_MATCHED = 1000
LONG_NET_UM = 100.0

# cut resistance in ohm per cut, as set for the sign-off extraction
SIGNOFF_CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}

# platform layer rc in pF/um, for comparison only
PLATFORM_CAP = {"Metal1": 1e-10, "Metal2": 1.69121e-04, "Metal3": 1.82832e-04,
                "Metal4": 1.66454e-04, "Metal5": 8.57431e-05}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# tech lef

def read_lef(path):
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    properties = False
    other = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0].upper()
        if properties:
            properties = key != "END"
            continue
        if other is not None:
            if key == "END" and len(words) > 1 and words[1] == other:
                other = None
            continue
        if via is not None:
            if key == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif key == "LAYER":
                via_layer = words[1].rstrip(";")
                vias[via]["layers"].append(via_layer)
                vias[via]["rects"][via_layer] = 0
            elif key == "RECT" and via_layer is not None:
                vias[via]["rects"][via_layer] += 1
            continue
        if layer is not None:
            if key == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif key == "TYPE":
                layers[layer]["type"] = words[1].rstrip(";")
            elif key == "WIDTH" and len(words) >= 2 and "width" not in layers[layer]:
                layers[layer]["width"] = float(words[1].rstrip(";"))
            elif key == "RESISTANCE" and len(words) >= 3 and words[1].upper() == "RPERSQ":
                layers[layer]["rpersq"] = float(words[2].rstrip(";"))
            continue
        if key == "PROPERTYDEFINITIONS":
            properties = True
        elif key in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
            other = words[1]
        elif key == "LAYER" and len(words) >= 2:
            layer = words[1]
            layers[layer] = {}
        elif key == "VIA" and len(words) >= 2:
            via = words[1]
            via_layer = None
            vias[via] = {"layers": [], "rects": {}}
    cuts = {}
    for name, shape in vias.items():
        cut = [one for one in shape["layers"] if layers.get(one, {}).get("type") == "CUT"]
        metal = [one for one in shape["layers"] if layers.get(one, {}).get("type") == "ROUTING"]
        if len(cut) == 1 and len(metal) == 2:
            cuts[name] = (cut[0], max(1, shape["rects"][cut[0]]), metal)
    return layers, cuts


# routed def

def def_statements(handle, section):
    inside = False
    pending = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " ") and stripped.endswith(";"):
                inside = True
            continue
        if stripped.startswith("END " + section):
            if pending:
                raise InputError("unterminated statement at the end of %s" % section)
            return
        pending.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(pending)
            pending = []
    if inside:
        raise InputError("no END %s" % section)


def read_def(path, cuts):
    units = None
    nets = {}
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["VIAS"]:
                for text in def_statements(itertools.chain([line], handle), "VIAS"):
                    cuts.update(def_via(text))
            elif words[:1] == ["NETS"]:
                if units is None:
                    raise InputError("no UNITS DISTANCE MICRONS ahead of NETS")
                for text in def_statements(itertools.chain([line], handle), "NETS"):
                    name, net = def_net(text, units, cuts)
                    nets[name] = net
                break
    if not nets:
        raise InputError("no NETS section in %s" % path)
    return nets


def def_via(text):
    words = text.split()
    layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4] if "LAYERS" in words else []
    if len(layers) != 3:
        return {}
    count = 1
    if "ROWCOL" in words:
        at = words.index("ROWCOL")
        count = int(words[at + 1]) * int(words[at + 2])
    return {words[1]: (layers[1], count, [layers[0], layers[2]])}


def def_net(text, units, cuts):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    name = plain(words[1])
    net = {"length": dict.fromkeys(LAYERS, 0.0), "cuts": dict.fromkeys(CUTS, 0),
           "via_ohms": 0.0, "use": "SIGNAL", "rule": None}
    index = 2
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            index += 2
            if keyword == "USE":
                net["use"] = words[index]
                index += 1
            elif keyword == "NONDEFAULTRULE":
                net["rule"] = words[index]
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, point = words[index], None
                index += 1
            elif keyword == "SHIELD":
                layer, point = words[index + 1], None
                index += 2
            else:
                layer = None
            continue
        if layer is None:
            index += 1
            continue
        if word == "NEW":
            layer, point = words[index + 1], None
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if point is not None and layer in net["length"]:
                net["length"][layer] += (abs(x - point[0]) + abs(y - point[1])) / units
            point = (x, y)
            index = close + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            point = (x, y)
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("TAPER", ";"):
            index += 1
        elif word in cuts:
            cut, count, metals = cuts[word]
            if cut in net["cuts"]:
                net["cuts"][cut] += count
                net["via_ohms"] += SIGNOFF_CUT_OHMS[cut] / count
            if layer in metals:
                layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
        else:
            raise InputError("net %s: unexpected token %r" % (name, word))
    return name, net


# sign-off spef

UNIT_SCALE = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    scale = {}
    names = {}
    nets = {}
    section = None
    net = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*DESIGN_FLOW":
                scale["pin caps"] = '"PIN_CAP NONE"' not in line
            elif key in ("*C_UNIT", "*R_UNIT"):
                scale[key] = float(words[1]) * UNIT_SCALE[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if net is not None:
                    raise InputError("*D_NET %s has no *END" % net["name"])
                if "*C_UNIT" not in scale or "*R_UNIT" not in scale:
                    raise InputError("no *C_UNIT or *R_UNIT ahead of the nets")
                name = names.get(words[1], words[1])
                net = {"name": plain(name), "total": float(words[2]) * scale["*C_UNIT"],
                       "pins": set(), "pin_cap": 0.0, "ohms": 0.0}
                section = None
            elif key == "*END":
                if net is None:
                    raise InputError("*END outside a net")
                nets[net["name"]] = net
                net = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif net is not None and section == "*CONN" and key in ("*I", "*P"):
                net["pins"].add(words[1])
            elif net is not None and section == "*CAP" and len(words) == 3:
                if words[1] in net["pins"]:
                    net["pin_cap"] += float(words[2]) * scale["*C_UNIT"]
            elif net is not None and section == "*RES" and len(words) >= 4:
                net["ohms"] += float(words[3]) * scale["*R_UNIT"]
    if net is not None:
        raise InputError("*D_NET %s has no *END, so the SPEF is truncated" % net["name"])
    if not nets:
        raise InputError("no *D_NET in %s" % path)
    return nets, scale


# fitting

def nnls(matrix, target):
    best = (numpy.zeros(matrix.shape[1]), float(target @ target))
    for size in range(1, matrix.shape[1] + 1):
        for columns in itertools.combinations(range(matrix.shape[1]), size):
            part, *_ = numpy.linalg.lstsq(matrix[:, columns], target, rcond=None)
            if (part < 0).any():
                continue
            solution = numpy.zeros(matrix.shape[1])
            solution[list(columns)] = part
            residual = target - matrix @ solution
            if residual @ residual < best[1]:
                best = (solution, float(residual @ residual))
    return best[0]


def ratio_quality(predicted, actual):
    ratio = predicted / actual
    return float(numpy.median(ratio)), float(numpy.percentile(ratio, 10)), float(numpy.percentile(ratio, 90))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", type=Path, default=ROOT / "build" / "flow" / "results" / "final.def")
    parser.add_argument("--spef", type=Path,
                        default=ROOT / "build" / "signoff" / "full" / "parasitics" / "slow_1p08V_125C.spef")
    parser.add_argument("--lef", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef")
    parser.add_argument("--def-run", default="route-m")
    parser.add_argument("--spef-run", default="signoff-7")
    parser.add_argument("--output", type=Path, default=ROOT / "flow" / "layer_rc.tcl")
    options = parser.parse_args()

    for path in (options.def_path, options.spef, options.lef):
        if not path.is_file():
            raise InputError("missing %s" % path)

    lef_layers, cuts = read_lef(options.lef)
    routed = read_def(options.def_path, cuts)
    extracted, scale = read_spef(options.spef)
    print("def: %d nets, spef: %d nets, C_UNIT %g pF, R_UNIT %g ohm" %
          (len(routed), len(extracted), scale["*C_UNIT"], scale["*R_UNIT"]))

    # net selection
    skipped = {"power": 0, "clock rule": 0, "unrouted": 0, "no spef": 0}
    rows = []
    for name, net in routed.items():
        if net["use"] in ("POWER", "GROUND"):
            skipped["power"] += 1
        elif net["rule"] is not None or CLOCK_TRUNK.match(name):
            skipped["clock rule"] += 1
        elif sum(net["length"].values()) <= 0.0:
            skipped["unrouted"] += 1
        elif name not in extracted:
            skipped["no spef"] += 1
        else:
            rows.append((name, net, extracted[name]))
    print("matched %d nets, skipped %s" % (len(rows), skipped))
    if len(rows) < MIN_MATCHED:
        raise InputError("only %d nets match between DEF and SPEF, at least %d are needed" % (len(rows), MIN_MATCHED))

    lengths = numpy.array([[net["length"][layer] for layer in LAYERS] for _, net, _ in rows])
    via_ohms = numpy.array([net["via_ohms"] for _, net, _ in rows])
    # Under PIN_CAP NONE the caps on pin nodes are wire caps lumped there, so they stay.
    pin_cap = numpy.array([spef["pin_cap"] for _, _, spef in rows])
    if not scale.get("pin caps", True):
        pin_cap[:] = 0.0
    wire_cap = numpy.array([spef["total"] for _, _, spef in rows]) - pin_cap
    ohms = numpy.array([spef["ohms"] for _, _, spef in rows])
    print("pin capacitance taken off: %.3g pF over all matched nets" % pin_cap.sum())
    print("wire length per layer (um): " +
          ", ".join("%s %.0f" % (layer, total) for layer, total in zip(LAYERS, lengths.sum(axis=0))))

    # capacitance per layer
    used = [column for column in range(len(LAYERS)) if lengths[:, column].sum() > 1.0]
    fitted = nnls(lengths[:, used], wire_cap)
    capacitance = dict.fromkeys(LAYERS, 0.0)
    for column, value in zip(used, fitted):
        capacitance[LAYERS[column]] = float(value)
    floor = 1e-10
    for layer in LAYERS:
        if capacitance[layer] < floor:
            print("%s capacitance fitted as %.3g pF/um, kept at %g" % (layer, capacitance[layer], floor))
            capacitance[layer] = floor

    for layer in LAYERS:
        print("%s capacitance: %.4g pF/um (platform %.4g)" % (layer, capacitance[layer], PLATFORM_CAP[layer]))

    total_length = lengths.sum(axis=1)
    long_nets = total_length > LONG_NET_UM
    cap_vector = numpy.array([capacitance[layer] for layer in LAYERS])
    platform_vector = numpy.array([PLATFORM_CAP[layer] for layer in LAYERS])
    median, low, high = ratio_quality(lengths[long_nets] @ cap_vector, wire_cap[long_nets])
    print("capacitance fit over %d nets above %g um: predicted/actual median %.3f, 10th %.3f, 90th %.3f" %
          (long_nets.sum(), LONG_NET_UM, median, low, high))
    platform = ratio_quality(lengths[long_nets] @ platform_vector, wire_cap[long_nets])
    print("platform setRC on the same nets: median %.3f, 10th %.3f, 90th %.3f" % platform)

    # resistance per layer
    # The via cuts are taken at the sign-off values, and only the wire part of each net's series sum is fitted.
    rpersq = {layer: lef_layers[layer]["rpersq"] / lef_layers[layer]["width"] for layer in LAYERS}
    wire_ohms = ohms - via_ohms
    fitted = nnls(lengths[:, used], wire_ohms)
    resistance = dict(rpersq)
    for column, value in zip(used, fitted):
        resistance[LAYERS[column]] = float(value)
    for column, layer in enumerate(LAYERS):
        source = "fitted" if column in used else "no wire, LEF"
        print("%s resistance: %s %.4g ohm/um, LEF RPERSQ/WIDTH %.4g ohm/um" % (layer, source, resistance[layer], rpersq[layer]))
    res_vector = numpy.array([resistance[layer] for layer in LAYERS])
    median, low, high = ratio_quality(lengths[long_nets] @ res_vector + via_ohms[long_nets], ohms[long_nets])
    print("resistance fit over nets above %g um: predicted/actual median %.3f, 10th %.3f, 90th %.3f" %
          (LONG_NET_UM, median, low, high))
    for layer in LAYERS[1:]:
        column = LAYERS.index(layer)
        single = numpy.where((lengths[:, column] > 0.95 * total_length) & (total_length > 200.0))[0]
        for row in single[numpy.argsort(-total_length[single])][:3]:
            print("  %s %s: %.0f um, spef %.1f ohm, vias %.0f ohm, wire %.3f ohm/um" %
                  (layer, rows[row][0], total_length[row], ohms[row], via_ohms[row], wire_ohms[row] / total_length[row]))

    # average wire rc
    clock_rows = numpy.array([net["use"] == "CLOCK" for _, net, _ in rows])
    signal_length = lengths[~clock_rows].sum(axis=0)
    clock_length = lengths[clock_rows].sum(axis=0) if clock_rows.any() else signal_length
    average = {}
    for kind, weight in (("signal", signal_length), ("clock", clock_length)):
        weight = weight / weight.sum()
        average[kind] = (float(weight @ res_vector) * 1e-3, float(weight @ cap_vector))

    for name in ("net10886", "_14687_"):
        if name in routed and name in extracted:
            net = routed[name]
            row = numpy.array([net["length"][layer] for layer in LAYERS])
            print("%s: %s, predicted %.4f pF, platform %.4f pF, spef %.4f pF" % (
                name, ", ".join("%s %.0f um" % (layer, net["length"][layer]) for layer in LAYERS if net["length"][layer]),
                row @ cap_vector, row @ platform_vector, extracted[name]["total"]))

    lines = [
        "# generated by scripts/calibrate_rc.py from the %s DEF (%s) and the %s SPEF (%s)" %
        (options.def_run, options.def_path.name, options.spef_run, options.spef.name),
        "# capacitance is fitted to the slow corner SPEF, whose C_UNIT of %g pF already carries the corner's scale" %
        scale["*C_UNIT"],
        "# fit over %d nets above %g um: predicted/actual median %.3f, 90th percentile %.3f" %
        (long_nets.sum(), LONG_NET_UM, *ratio_quality(lengths[long_nets] @ cap_vector, wire_cap[long_nets])[::2]),
    ]
    for layer in LAYERS:
        lines.append("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" %
                     (layer, resistance[layer] * 1e-3, capacitance[layer]))
    lines.append("")
    for cut in CUTS:
        lines.append("set_layer_rc -via %s -resistance %.4g" % (cut, SIGNOFF_CUT_OHMS[cut] * 1e-3))
    lines.append("")
    lines.append("# wire rc is the layer rc weighted by each class's routed length per layer")
    lines.append("set_wire_rc -signal -resistance %.5E -capacitance %.5E" % average["signal"])
    lines.append("set_wire_rc -clock -resistance %.5E -capacitance %.5E" % average["clock"])
    options.output.write_text("\n".join(lines) + "\n")
    print("wrote %s" % options.output)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print("calibrate_rc: %s" % error, file=sys.stderr)
        sys.exit(1)
