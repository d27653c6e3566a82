import argparse
import os
import subprocess
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KEEPOUT_UM = 30.0


class CheckError(Exception):
    pass


def arguments(name, description, inputs=("odb",)):
    results = Path(os.environ.get("FLOW_BUILD", "build/flow")) / "results"
    parser = argparse.ArgumentParser(description=description)
    if "odb" in inputs:
        parser.add_argument("--odb", type=Path, default=results / "final.odb", help="database")
    if "gds" in inputs:
        parser.add_argument("--gds", type=Path, default=results / "final.gds", help="GDS streamed from the database")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", type=Path, default=Path("build") / name, help="report folder")
    return parser


def run(parser, title, check):
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)
    try:
        return check(options)
    except (CheckError, OSError, RuntimeError) as error:
        return write_report(options.out, title, False, [str(error)], [])


def write_report(folder, title, passed, summary, details):
    lines = ["%s %s" % ("PASS" if passed else "FAIL", title)] + [f"  {line}" for line in summary]
    report = Path(folder) / "report.txt"
    report.write_text("\n".join(lines + [""] + details) + "\n")
    print("\n".join(lines))
    print(f"  report: {report}")
    return 0 if passed else 1


def existing(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return Path(path)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def union_area(boxes, clip):
    """Area that the boxes cover inside the clip box."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        covered, top = 0, None
        for low, high in sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right):
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def tech_lef_layers(path):
    """Layers of a technology LEF in order, with type and DC current limit (mA/um or mA per cut)."""
    layers = []
    layer = None
    with open(existing(path)) as stream:
        for text in stream:
            words = text.split("#")[0].split()
            if not words:
                continue
            if layer is None and words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "limit": None}
            elif layer is not None and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"{path}: unreadable line in {layer['name']}: {text.strip()}")
                layer["limit"] = float(words[2])
            elif layer is not None and words == ["END", layer["name"]]:
                layers.append(layer)
                layer = None
    return layers


class Instance:
    def __init__(self, fields):
        self.name, self.master, self.status, self.orient = fields[:4]
        self.origin = (int(fields[4]), int(fields[5]))
        self.box = tuple(int(value) for value in fields[6:10])


class Layout:
    """What the checks need of a database, as scripts/layout_dump.tcl writes it."""

    def __init__(self, path):
        self.masters = {}
        self.instances = {}
        self.nets = {}
        self.pad_order = {}
        self.iterms = []
        self.receiver_pins = []
        self.bterms = {}
        self.blockages = []
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_boxes = defaultdict(list)
        complete = False
        with open(path) as stream:
            for number, text in enumerate(stream, 1):
                try:
                    complete = self.take(text.rstrip("\n").split("\t"))
                except (ValueError, IndexError) as error:
                    raise CheckError(f"{path}:{number}: unreadable line ({error})")
        if not complete:
            raise CheckError(f"{path} ends early")

    def take(self, fields):
        kind, rest = fields[0], fields[1:]

        def numbers(first, last):
            return tuple(int(value) for value in rest[first:last])

        if kind == "units":
            self.units = int(rest[0])
        elif kind == "die":
            self.die = numbers(0, 4)
        elif kind == "core":
            self.core = numbers(0, 4)
        elif kind == "padorder":
            self.pad_order[rest[0]] = (int(rest[1]), rest[2:])
        elif kind == "net":
            self.nets[rest[0]] = rest[1]
        elif kind == "master":
            self.masters[rest[0]] = (rest[1], int(rest[2]), int(rest[3]))
        elif kind == "inst":
            self.instances[rest[0]] = Instance(rest)
        elif kind == "iterm":
            self.iterms.append((*rest[:5], numbers(5, 9)))
        elif kind == "rxpin":
            self.receiver_pins.append((*rest[:4], numbers(4, 8)))
        elif kind == "bterm":
            self.bterms[rest[0]] = rest[1]
        elif kind == "blockage":
            self.blockages.append((numbers(0, 4), rest[4] == "1", float(rest[5])))
        elif kind == "wire":
            self.wires[rest[0]].append((rest[1], numbers(2, 6)))
        elif kind == "viabox":
            self.via_boxes[rest[0]].append((rest[1], rest[2], numbers(3, 7)))
        elif kind == "via":
            self.vias[rest[0]].append((rest[1], *numbers(2, 4)))
        elif kind == "end":
            return True
        else:
            raise ValueError(f"unknown record {kind}")
        return False

    def um(self, value):
        return value / self.units

    def box_um(self, box):
        return "(%.3f %.3f %.3f %.3f)" % tuple(self.um(value) for value in box)

    def master_type(self, instance):
        return self.masters[instance.master][0]

    def receiver(self):
        if "u_rx" not in self.instances:
            raise CheckError("the database has no receiver u_rx")
        return self.instances["u_rx"]

    def keepout(self):
        box = self.receiver().box
        margin = round(KEEPOUT_UM * self.units)
        return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)

    def edge_pins(self):
        """Receiver pin shapes on its outline, no deeper than 10 um, with the side that they face."""
        box = self.receiver().box
        depth = 10 * self.units
        pins = []
        for name, kind, net, layer, rect in self.receiver_pins:
            for side, touches, extent in (("east", rect[2] == box[2], rect[2] - rect[0]),
                                          ("west", rect[0] == box[0], rect[2] - rect[0]),
                                          ("south", rect[1] == box[1], rect[3] - rect[1]),
                                          ("north", rect[3] == box[3], rect[3] - rect[1])):
                if touches and extent <= depth:
                    pins.append((name, kind, net, layer, rect, side))
                    break
        return pins

    def via_shapes(self, net):
        """Metal boxes of the net's vias, and each via's cut layer, cut count and outline."""
        metal, cuts = [], []
        for name, x, y in self.vias[net]:
            boxes = self.via_boxes[name]
            cut_layers = [layer for layer, kind, _ in boxes if kind == "CUT"]
            if not cut_layers:
                raise CheckError(f"via {name} has no cut")
            outline = (x + min(b[0] for _, _, b in boxes), y + min(b[1] for _, _, b in boxes),
                       x + max(b[2] for _, _, b in boxes), y + max(b[3] for _, _, b in boxes))
            cuts.append((cut_layers[0], len(cut_layers), outline))
            metal += [(layer, (x + b[0], y + b[1], x + b[2], y + b[3])) for layer, kind, b in boxes if kind == "ROUTING"]
        return metal, cuts


def read_layout(odb, folder, threads):
    """Dumps the database with OpenROAD into the report folder and reads it back."""
    existing(odb)
    dump = Path(folder) / "layout.tsv"
    log = Path(folder) / "layout_dump.log"
    environment = dict(os.environ, LAYOUT_DB=str(Path(odb).resolve()), LAYOUT_DUMP=str(dump.resolve()))
    command = ["openroad", "-threads", str(threads), "-exit", "-no_init", "-no_splash",
               str(ROOT / "scripts" / "layout_dump.tcl")]
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"the database dump failed, see {log}")
    return Layout(dump)
