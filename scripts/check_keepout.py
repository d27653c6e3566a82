import sys

import pya

from layout_data import KEEPOUT_UM, CheckError, arguments, existing, overlap, read_layout, run, write_report

TITLE = "receiver keep-out"

# GDS layer numbers of the metal stack, bottom up
STACK = [("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49),
         ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126),
         ("TopVia2", 133), ("TopMetal2", 134)]
NAMES = {number: name for name, number in STACK}
POSITION = {number: index for index, (_, number) in enumerate(STACK)}
METALS = {name: number for name, number in STACK if not name.startswith(("Via", "TopVia"))}

# Drawn shapes and fill are judged, and only drawn shapes connect a pin.
# Pin, text and marker purposes and the boundary layer are not material.
DRAWN, FILL = 0, 22
BOUNDARY_LAYER = 189

# the floorplan opens each pin's span and 1 um each side
CORRIDOR_MARGIN_UM = 1.0


def reaches(box, keepout, side):
    return {"east": box.right >= keepout.right, "west": box.left <= keepout.left,
            "south": box.bottom <= keepout.bottom, "north": box.top >= keepout.top}[side]


def check(options):
    database = read_layout(options.odb, options.out, options.threads)
    gds = pya.Layout()
    gds.read(str(existing(options.gds)))
    top = gds.top_cell()
    if top is None:
        raise CheckError(f"{options.gds} has more than one top cell")
    scale = round(1.0 / gds.dbu) / database.units
    if scale != int(scale):
        raise CheckError("the database unit is no multiple of the GDS unit")

    def box_of(values):
        return pya.Box(*(int(value * scale) for value in values))

    def um(box):
        return "(%.3f %.3f %.3f %.3f)" % (box.left * gds.dbu, box.bottom * gds.dbu, box.right * gds.dbu, box.top * gds.dbu)

    keepout = box_of(database.keepout())
    receiver = box_of(database.receiver().box)
    margin = int(CORRIDOR_MARGIN_UM / gds.dbu)
    notes, problems, crooked = [], [], []

    # cells, by the outline that the database gives them
    # A standard cell beside the keep-out overhangs it with its n-well, as
    # the kit's cells overhang their outline, so its drawn layers are not
    # judged.
    core_masters = {name for name, (kind, _, _) in database.masters.items() if kind.startswith("CORE")}
    for instance in database.instances.values():
        if instance.name != "u_rx" and overlap(instance.box, database.keepout()):
            problems.append("cell %s (%s) %s" % (instance.name, instance.master, database.box_um(instance.box)))

    # the receiver in the stream
    placed = [element for element in top.each_inst() if element.cell.name == "slink_rx"]
    origin = database.receiver().origin
    if placed and (len(placed) != 1 or placed[0].trans.disp != pya.Vector(int(origin[0] * scale), int(origin[1] * scale))):
        raise CheckError("the receiver in the GDS is not where the database places it")
    if not placed:
        notes.append("The GDS holds no slink_rx cell.")

    # material inside the keep-out, but for the receiver and standard cells
    material = {}
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        if info.datatype not in (DRAWN, FILL) or info.layer == BOUNDARY_LAYER:
            continue
        shapes = pya.RecursiveShapeIterator(gds, top, index, keepout, False)
        shapes.unselect_cells("slink_rx")
        for name in core_masters:
            shapes.unselect_cells(name)
        region = pya.Region(shapes) & pya.Region(keepout)
        if not region.is_empty():
            material[index] = region
    drawn = {}
    for index, region in material.items():
        info = gds.get_info(index)
        if info.datatype == DRAWN:
            drawn[info.layer] = (drawn.get(info.layer, pya.Region()) + region).merged()

    overhang = 0
    for index in gds.layer_indexes():
        shapes = pya.RecursiveShapeIterator(gds, top, index, keepout, False)
        shapes.unselect_cells("*")
        for name in core_masters:
            shapes.select_cells(name)
        for polygon in (pya.Region(shapes) & pya.Region(keepout)).each():
            overhang = max(overhang, min(polygon.bbox().width(), polygon.bbox().height()))
    if overhang:
        notes.append("Standard cells beside the keep-out overhang it by up to %.3f um with their own layers."
                     % (overhang * gds.dbu))

    # straight connections to the receiver's pins
    allowed = {}

    def allow(number, region):
        allowed[number] = allowed.get(number, pya.Region()) + region

    connections = 0
    for name, kind, net, layer, rect, side in database.edge_pins():
        if layer not in METALS:
            raise CheckError(f"receiver pin {name} is on an unknown layer {layer}")
        pin = box_of(rect)
        number = METALS[layer]
        strip = {"east": pya.Box(pin.left, pin.bottom - margin, keepout.right, pin.top + margin),
                 "west": pya.Box(keepout.left, pin.bottom - margin, pin.right, pin.top + margin),
                 "south": pya.Box(pin.left - margin, keepout.bottom, pin.right + margin, pin.top),
                 "north": pya.Box(pin.left - margin, pin.bottom, pin.right + margin, keepout.top)}[side]
        in_strip = {key: region & pya.Region(strip) for key, region in drawn.items()}
        wire = in_strip.get(number, pya.Region()).interacting(pya.Region(pin))
        if wire.is_empty():
            continue
        if reaches(wire.bbox(), keepout, side):
            allow(number, wire)
            connections += 1
            continue

        # A supply feed may change layer once inside the keep-out, through a
        # via stack at the end of its piece on the pin's layer.
        rails = []
        for other, region in in_strip.items():
            if other != number and other in METALS.values():
                piece = region.interacting(pya.Region(wire.bbox()))
                if not piece.is_empty() and reaches(piece.bbox(), keepout, side):
                    rails.append((other, piece))
        if kind not in ("POWER", "GROUND") or len(rails) != 1:
            crooked.append(f"{name} on {layer} {um(pin)}")
            continue
        rail, piece = rails[0]
        stack = wire.bbox() & piece.bbox()
        low, high = sorted((POSITION[number], POSITION[rail]))
        allow(number, wire)
        allow(rail, piece)
        for _, between in STACK[low + 1:high]:
            allow(between, in_strip.get(between, pya.Region()) & pya.Region(stack))
        connections += 1

    # everything else is offending
    for index in sorted(material, key=lambda index: (gds.get_info(index).layer, gds.get_info(index).datatype)):
        info = gds.get_info(index)
        left = material[index]
        if info.datatype == DRAWN:
            left = left - allowed.get(info.layer, pya.Region())
        for polygon in left.merged().each():
            if polygon.area() > 0:
                where = "over the receiver" if polygon.bbox().overlaps(receiver) else "in the keep-out"
                problems.append("%s %d/%d %s %s" % (NAMES.get(info.layer, "layer"), info.layer, info.datatype,
                                                  um(polygon.bbox()), where))

    passed = not problems
    summary = ["%d offending shapes and cells in the %.0f um keep-out %s of u_rx" % (
                   len(problems), KEEPOUT_UM, database.box_um(database.keepout())),
               "%d straight connections to %d receiver pins; %d pins reached by a wire that is not straight" % (
                   connections, len(database.edge_pins()), len(crooked))]
    summary += [f"  {line}" for line in problems[:10]]
    listing = problems[:2000] + ([f"... {len(problems) - 2000} more"] if len(problems) > 2000 else [])
    details = [f"database {options.odb}", f"GDS {options.gds}"] + notes
    details += ["", "pins whose wire does not run straight to the keep-out edge:"] + crooked
    details += ["", "offending shapes and cells:"] + listing
    return write_report(options.out, TITLE, passed, summary, details)


if __name__ == "__main__":
    parser = arguments("keepout", "Nothing but straight connections to its pins lies over the receiver or in its keep-out.",
                       ("odb", "gds"))
    sys.exit(run(parser, TITLE, check))
