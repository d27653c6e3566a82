# usage: klayout -zz -r flow/stream_fill.py -rd def=DEF -rd lefs="A.lef ..." -rd gds="A.gds ..."
#          -rd seal=SEAL.gds -rd out=OUT.gds -rd report=FILE [-rd allow_empty=REGEX] [-rd threads=N]
import os
import re
import sys
import pya

design = "fogbank"
receiver = "slink_rx"
keepout = 30.0
threads = int(globals().get("threads", "4"))
lines = []


def note(line):
    print(line)
    lines.append(line)


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# database with LEF views
# Every macro is read from its LEF, also those with a FOREIGN cell, because the
# receiver outline and the obstructions are needed before the kit's GDS
# replaces the cells.
platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
database = pya.Layout()
database.read(globals()["def"], options)
top = database.cell(design)
dbu = database.dbu
um = int(round(1 / dbu))

# receiver keep-out
boxes = [inst.bbox() for inst in top.each_inst() if inst.cell.name == receiver]
if len(boxes) != 1:
    fail(f"{len(boxes)} instances of {receiver}, expected one")
keepout_box = boxes[0].enlarged(int(keepout * um), int(keepout * um))
note(f"receiver {boxes[0].to_dtype(dbu)}, keep-out {keepout_box.to_dtype(dbu)}")

# obstructed metals
# The map file puts LEF obstructions on datatype 4. No metal fill goes over a
# cell on a layer that its LEF obstructs (Metal1 to Metal4 of the SRAMs,
# every metal of the pads).
metals = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
obstructed = {number: pya.Region() for number in metals}
for index in database.layer_indexes():
    info = database.get_info(index)
    if info.layer not in metals or info.datatype != 4:
        continue
    masters = {cell.cell_index() for cell in database.each_cell() if not cell.shapes(index).is_empty()}
    for inst in top.each_inst():
        if inst.cell_index in masters:
            obstructed[info.layer].insert(inst.bbox())

# The pad ring's spacer and corner cells obstruct every metal for the router
# but draw no Metal2, so Metal2 fill goes over them. It lifts the die's
# Metal2 from 33.1% to above the 35% of M2.j, which the receiver's empty
# area keeps the core from reaching. Their Metal1 and Metal3 buses are
# drawn shapes, which the fill keeps its space from.
ring_spacers = re.compile(r"sg13g2_(Filler[0-9]+|Corner)")
spacer_boxes = pya.Region([inst.bbox() for inst in top.each_inst() if ring_spacers.fullmatch(inst.cell.name)])
if spacer_boxes.is_empty():
    fail("no spacer or corner cells in the pad ring")
obstructed[10] -= spacer_boxes
note(f"Metal2 fill allowed over {spacer_boxes.count()} spacer and corner cells, "
     f"{spacer_boxes.area() * dbu * dbu * 1e-6:.3f} mm2")

# kit layout
for cell in database.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    database.read(path)
layout = pya.Layout()
layout.dbu = dbu
chip = layout.create_cell(design)
chip.copy_tree(top)
database = None

# The receiver has no layout of its own here. Its cell stays empty under its
# own name, so that the receiver's GDS can replace it by name.
may_be_empty = re.compile(globals().get("allow_empty") or "$^")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != receiver and not may_be_empty.fullmatch(cell.name)]
if empty:
    fail(f"cells without layout: {' '.join(sorted(empty))}")
orphans = [cell.name for cell in layout.each_cell() if cell.parent_cells() == 0 and cell.name != design]
if orphans:
    fail(f"cells outside {design}: {' '.join(sorted(orphans))}")
note(f"cells {layout.cells()}, {receiver} empty, "
     f"{sum(1 for cell in layout.each_cell() if cell.is_empty()) - 1} kit cells empty in the kit's GDS")

# pins
# The map draws each DEF pin on the drawing and pin purposes (datatype 0 and
# 2) and its name on datatype 25, which are the purposes that the kit's LVS
# and Magic read. A label off its pin shape fails here.
pins = 0
for number, name in metals.items():
    shapes = pya.Region(chip.shapes(layout.layer(number, 2)))
    for label in chip.shapes(layout.layer(number, 25)).each(pya.Shapes.STexts):
        point = label.text.trans.disp
        if (shapes & pya.Region(pya.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))).is_empty():
            fail(f"pin {label.text.string} on {name} has no shape on datatype 2")
        pins += 1
if pins == 0:
    fail("no pin labels in the stream")
note(f"pins {pins}, each label on a pin shape")

# seal ring
# The kit's script swaps width and height, so the ring is checked against the
# die here.
die = chip.bbox()
layout.read(seal)
seal_cell = layout.cell("sealring_top")
boundary = pya.Region(seal_cell.begin_shapes_rec(layout.layer(39, 4))).bbox()
if boundary != die:
    fail(f"seal ring boundary {boundary.to_dtype(dbu)} differs from the die {die.to_dtype(dbu)}")
ring = pya.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 0 and info.layer != 63:
        ring.insert(seal_cell.begin_shapes_rec(index))
ring.merge()
near = ring.sized(int(4.9 * um))
design_area = pya.Region([inst.bbox() for inst in chip.each_inst() if not inst.bbox().empty()])
hits = []
for index in layout.layer_indexes():
    if layout.get_info(index).layer != 189:
        design_area.insert(chip.shapes(index))
        hit = near & pya.Region(chip.shapes(index))
        if not hit.is_empty():
            hits.append(f"{layout.get_info(index)} {hit.bbox().to_dtype(dbu)}")
hits += [f"{inst.cell.name} {inst.bbox().to_dtype(dbu)}" for inst in chip.each_inst()
         if not (near & pya.Region(inst.bbox())).is_empty()]
if hits:
    fail(f"{len(hits)} objects within 4.9 um of the seal ring: {'; '.join(hits[:6])}")
inside = min((pya.Region(polygon).holes() for polygon in ring.each()), key=lambda hole: hole.area())
edge = inside.bbox()
ring_depth = max(edge.left - die.left, edge.bottom - die.bottom, die.right - edge.right, die.top - edge.top)
reach = design_area.bbox()
pad_depth = min(reach.left - die.left, reach.bottom - die.bottom, die.right - reach.right, die.top - reach.top)
note(f"seal ring {boundary.to_dtype(dbu)}, inner edge {ring_depth * dbu:.1f} um and pad ring "
     f"{pad_depth * dbu:.1f} um inside the die edge")
interior = inside.sized(-5 * um)
chip.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans())).flatten()
seal_cell.prune_cell()

# fill patterns
# Each entry gives the fill layers with their inset in the fill cell, the
# fill cells from large to small (size and pitch in um), and the space to
# drawn shapes and to other fill. Activ fill lies under GatPoly fill, which
# encloses it by 0.2 um. Activ and GatPoly fill keep 1.1 um from everything
# of every cell, and the GDS bounding box of a cell holds its NWell overhang.
open_area = interior - pya.Region(keepout_box)
cells = pya.Region([inst.bbox() for inst in chip.each_inst() if not inst.cell.name.startswith("VIA_")])
patterns = [("Activ", {5: 0.0, 1: 0.2}, [(4.15, 5.0), (2.0, 2.85)], None, 0.85, open_area - cells.sized(int(1.1 * um)))]
for number, name in metals.items():
    if name == "Metal2":
        # Metal2 takes only the large cells here and then shaped fill, see
        # below. The vertical routes leave strips of 1 to 2 um, into which the
        # small square cells fit poorly (route-j left one window at 23.04%).
        patterns.append((name, {number: 0.0}, [(4.0, 5.0)], 0.45, 0.45, open_area - obstructed[number]))
    elif name.startswith("Metal"):
        # The small cells keep the kit's 0.42 um fill spaces with 0.03 um to
        # spare, so that they reach into the gaps between routes; route-i left
        # one window of Metal2 at 22.25% with spaces of 0.5 and 0.6 um.
        sizes = [(4.0, 5.0), (2.0, 2.45), (1.0, 1.45)]
        if name == "Metal5":
            # metal5 gets a sparser pattern, with a wider pitch for the large
            # cells and no 1 um cells, because route-m reached 61.20% against
            # the 60% global maximum of M5.k with the pattern above.
            sizes = [(4.0, 5.5), (2.0, 2.45)]
        patterns.append((name, {number: 0.0}, sizes, 0.45, 0.45, open_area - obstructed[number]))
    else:
        patterns.append((name, {number: 0.0}, [(8.0, 11.0), (5.0, 8.0)], 3.0, 3.0, open_area - obstructed[number]))


class Filler(pya.TileOutputReceiver):
    def __init__(self, name, layers, size, pitch, grid, space):
        self.layers = list(layers)
        self.space = space
        self.cell = layout.create_cell(f"fill_{name}")
        for number, inset in layers.items():
            box = pya.DBox(inset, inset, size - inset, size - inset)
            self.cell.shapes(layout.layer(number, 22)).insert(box.to_itype(dbu))
        self.holder = layout.create_cell(f"fill_{name}_holder")
        self.box = self.cell.bbox()
        self.step = int(round(pitch * um))
        self.grid = grid

    # On the common grid a tile keeps the cells whose lower left corner lies in
    # it, so a cell across a tile edge is placed exactly once.
    def put(self, ix, iy, tile, region, dbu, clip):
        origin = None
        if self.grid:
            window = pya.Box(tile.left, tile.bottom, tile.right + self.box.width() - 1, tile.top + self.box.height() - 1)
            region = region & pya.Region(window)
            origin = die.p1
        self.holder.fill_region(region, self.cell.cell_index(), self.box, pya.Vector(self.step, 0),
                                pya.Vector(0, self.step), origin, None, pya.Vector(), None)


# The large cells lie on one grid. Smaller cells find their own origin in
# each polygon left over, and their tiles stop half a fill space short of the
# tile edge, so that they keep the fill space across it.
def fill(step):
    grid = step == 0
    border = 20
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.frame = interior.bbox().to_dtype(dbu)
    processor.tile_size(100, 100)
    processor.tile_border(border, border)
    processor.threads = threads
    fillers = []
    for name, layers, sizes, drawn_space, fill_space, allowed in patterns:
        if step >= len(sizes):
            continue
        size, pitch = sizes[step]
        processor.input(f"{name}_allowed", allowed)
        if grid:
            script = f"var area = _tile.sized({border * um}) & {name}_allowed;"
        else:
            outer = next(iter(layers))
            processor.input(f"{name}_fill", layout, chip.cell_index(), layout.layer(outer, 22))
            script = (f"var area = (_tile.sized({-int(fill_space * um / 2)}) & {name}_allowed)"
                      f" - {name}_fill.sized({int(fill_space * um)});")
        if drawn_space:
            processor.input(f"{name}_drawn", layout, chip.cell_index(), layout.layer(next(iter(layers)), 0))
            script += f" area = area - {name}_drawn.sized({int(drawn_space * um)});"
        fillers.append(Filler(name, layers, size, pitch, grid, fill_space))
        processor.output(f"{name}_fill_out", fillers[-1])
        processor.queue(script + f" _output({name}_fill_out, area, false)")
    processor.execute("fill")

    # Two polygons of a region can meet at a corner, and their cells then come
    # closer than the fill space. Such cells are dropped.
    for filler in fillers:
        filler.holder.flatten(True)
        outer = pya.Region(filler.holder.shapes(layout.layer(filler.layers[0], 22)))
        close = outer.interacting(outer.space_check(int(round(filler.space * um))).polygons(1))
        for number in filler.layers:
            index = layout.layer(number, 22)
            chip.shapes(index).insert(pya.Region(filler.holder.shapes(index)).not_interacting(close))
        filler.holder.delete()


for step in range(3):
    fill(step)


# shaped fill
# The free area, clear of drawn metal and of fill by the fill space, is cut
# by a mesh of 4.55 um cells on a 5 um pitch and opened by the 1 um minimum
# width. A mesh cell belongs to the tile that holds its lower left corner, and
# pieces of different cells keep the mesh gap. Opening can leave two pieces
# of one cell closer than the fill space where it removed a short neck, or
# touching at a corner, and such pieces are dropped. The second pass, on a
# mesh shifted by half a pitch, takes what the cuts of the first one left.
class Shaper(pya.TileOutputReceiver):
    def __init__(self, number, space, offset):
        self.number = number
        self.space = int(round(space * um))
        self.cell_size = int(round(4.55 * um))
        self.pitch = int(round(5.0 * um))
        self.offset = int(round(offset * um))
        self.half_width = int(round(0.5 * um))
        self.holder = layout.create_cell(f"shaped_{number}_holder")

    def put(self, ix, iy, tile, region, dbu, clip):
        origin_x = die.left + self.offset
        origin_y = die.bottom + self.offset
        first_x = origin_x + -(-(tile.left - origin_x) // self.pitch) * self.pitch
        first_y = origin_y + -(-(tile.bottom - origin_y) // self.pitch) * self.pitch
        mesh = pya.Region()
        for x in range(first_x, tile.right, self.pitch):
            for y in range(first_y, tile.top, self.pitch):
                mesh.insert(pya.Box(x, y, x + self.cell_size, y + self.cell_size))
        pieces = region & mesh
        pieces = (pieces.sized(-self.half_width).sized(self.half_width) & pieces).merged()
        bad = pieces.space_check(self.space).polygons(1) + pieces.width_check(2 * self.half_width).polygons(1)
        self.holder.shapes(layout.layer(self.number, 22)).insert(pieces.not_interacting(bad))


def shaped_fill(number, space, offset):
    border = 20
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.frame = interior.bbox().to_dtype(dbu)
    processor.tile_size(100, 100)
    processor.tile_border(border, border)
    processor.threads = threads
    # The processor keeps no reference to a region input.
    allowed = open_area - obstructed[number]
    processor.input("allowed", allowed)
    processor.input("drawn", layout, chip.cell_index(), layout.layer(number, 0))
    processor.input("fill", layout, chip.cell_index(), layout.layer(number, 22))
    shaper = Shaper(number, space, offset)
    processor.output("pieces", shaper)
    size = int(round(space * um))
    processor.queue(f"var area = (_tile.sized({border * um}) & allowed) - drawn.sized({size}) - fill.sized({size});"
                    " _output(pieces, area, false)")
    processor.execute("shaped fill")
    chip.shapes(layout.layer(number, 22)).insert(shaper.holder.shapes(layout.layer(number, 22)))
    shaper.holder.delete()


for offset in (0.0, 2.5):
    shaped_fill(10, 0.45, offset)

names = {1: "Activ", 5: "GatPoly", **metals}
note(f"{'fill':10s} {'layer':>6s} {'shapes':>8s} {'mm2':>7s}")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = chip.shapes(index)
    if info.datatype == 22 and not shapes.is_empty():
        area = pya.Region(shapes).area() * dbu * dbu * 1e-6
        note(f"{names[info.layer]:10s} {info.layer:>3d}/{info.datatype:<2d} {shapes.size():8d} {area:7.3f}")

if [cell.name for cell in layout.top_cells()] != [design]:
    fail(f"top cells {' '.join(cell.name for cell in layout.top_cells())}")
layout.write(out)
with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")
