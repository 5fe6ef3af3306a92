import sys
import time

import klayout.db as db
import pya

started = time.time()


def log(text):
    print(f"[gds {time.time() - started:6.1f} s] {text}", flush=True)


# SETTINGS
# KLayout hands every -rd value to the script as a global string (def_file, gds_file, map_file
# and the ones below).
lef_files = lef_files.split()
cell_gds_files = cell_gds_files.split()
seal_ring = seal_ring == "1"
threads = int(threads)

# CELL LIBRARIES
libraries = []
for path in cell_gds_files:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# DESIGN
config = db.LEFDEFReaderConfiguration()
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = libraries
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0] if len(layout.top_cells()) == 1 else None
if top is None:
    sys.exit(f"the DEF gave {len(layout.top_cells())} top cells")
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    sys.exit(f"no layout for {len(ghosts)} cells: {' '.join(sorted(ghosts)[:10])}")
log(f"streamed {top.name}: {top.child_instances()} instances, {layout.cells()} cells")

die = top.bbox()
dbu = layout.dbu


def layer(number, purpose):
    return layout.layer(number, purpose)


def um(value):
    return round(value / dbu)


# SEAL RING
# The kit's seal ring PCell takes the ring's inner size and adds its 25 um boundary on each side,
# so it ends exactly on the die.
if seal_ring:
    library = pya.Library.library_by_name("SG13_dev", "sg13g2")
    if library is None:
        sys.exit("the kit's PCell library SG13_dev is not loaded")
    declaration = library.layout().pcell_declaration("sealring")
    edge = next(float(parameter.default.rstrip("u")) for parameter in declaration.get_parameters()
                if parameter.name == "edgeBox")
    width = die.width() * dbu - 2 * edge
    height = die.height() * dbu - 2 * edge
    variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{height}u", "l": f"{width}u"})
    static = layout.convert_cell_to_static(variant)
    layout.cell(static).name = f"{top.name}_seal_ring"
    top.insert(db.CellInstArray(static, db.Trans(die.left, die.bottom)))
    layout.delete_cell(variant)
    log(f"seal ring {width + 2 * edge:.1f} x {height + 2 * edge:.1f} um")

# FILL AREA
# Fill stays inside the seal ring and off every pad and corner. Metal1 to Metal4 also keep off the
# SRAMs, whose layouts use those layers, while the layers above may cross them.
seal_margin = 60.0
pads = db.Region()
srams = db.Region()
rows = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        srams.insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        rows.insert(instance.bbox())
fill_area = db.Region(die.enlarged(-um(seal_margin), -um(seal_margin))) - pads.sized(um(2.0))
lower_fill_area = fill_area - srams.sized(um(2.0))
rows.merge()
log(f"fill area {fill_area.area() * dbu * dbu / 1e6:.3f} mm2, rows {rows.area() * dbu * dbu / 1e6:.3f} mm2")


def tiling(border):
    """A processor over the die in 250 um tiles, each seeing border um beyond its edges."""
    tiles = db.TilingProcessor()
    tiles.frame = die.to_dtype(dbu)
    tiles.dbu = dbu
    tiles.threads = threads
    tiles.tile_size(250.0, 250.0)
    tiles.tile_border(border, border)
    return tiles


# The processor hands over each tile's output as that tile finishes, so with several threads the
# polygons arrive in a new order on every run, and the GDS keeps that order. Every tile output is
# sorted before use to keep the file the same from run to run.
def in_order(region):
    """The polygons of region sorted by their lower left corner, then by their points."""
    polygons = list(region.each())
    polygons.sort(key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left, str(polygon)))
    ordered = db.Region()
    for polygon in polygons:
        ordered.insert(polygon)
    return ordered


def free_space(name, numbers, space, area):
    """The part of area that lies at least space from every shape on the given layers, worked out in tiles."""
    tiles = tiling(space + 1.0)
    tiles.input("area", area)
    terms = []
    for number, purpose in numbers:
        tiles.input(f"l{number}_{purpose}", layout, top.cell_index(), layer(number, purpose))
        terms.append(f"l{number}_{purpose}")
    free = db.Region()
    tiles.output("free", free)
    tiles.var("space", um(space))
    tiles.queue(f"_output(free, (area & _tile) - ({' + '.join(terms)}).sized(space))")
    tiles.execute(f"free space for {name}")
    return in_order(free)


def place_fill(name, free, shapes, width, height):
    """Fill the free region with one cell of the given shapes, on a grid from the die's corner."""
    cell = layout.create_cell(f"{top.name}_fill_{name}")
    for (number, purpose), box in shapes:
        cell.shapes(layer(number, purpose)).insert(db.DBox(*box).to_itype(dbu))
    pitch = db.Box(0, 0, um(width), um(height))
    top.fill_region(free, cell.cell_index(), pitch, die.p1, None, db.Vector(), None)


def fill_area_of(number):
    return db.Region(top.begin_shapes_rec(layer(number, 22)))


# METAL FILL
# Metal1 belongs to the cells in the rows, so its fill keeps out of them. Metal fill is drawn as
# separate rectangles, each at least 1 um wide (rule MnFil.a1), 0.43 um from every wire and pin of
# its layer (MFil.c asks 0.42) and at least 0.44 um from every other fill rectangle (MnFil.b asks
# 0.42). Each rectangle is placed with a footprint that reaches half its gap beyond it on every
# side; footprints never overlap, so two rectangles stand at least their gaps' half sum apart, and
# a footprint keeps 0.43 um less its half gap clear of the wires.
#
# The passes run from large to small, each on what the earlier ones left. The first lays squares
# on a 5 um pitch: 4.2 um on Metal1 and Metal2 (71% where the layer is empty, under the 75% local
# maximum), because the pad ring holds little of them and their global minimum is 35%, and 3.6 um
# on Metal3 to Metal5 (52%), because the pad ring is dense in Metal3 and their global maximum is
# 60%. Bars and small squares with a 0.44 um gap then take the channels between wires. On Metal1
# and Metal2 the bar widths fit the room between two Metal2 wires five to ten 0.48 um tracks apart,
# which is 1.34 um to 3.74 um once 0.43 um is kept on each side.
metal_space = 0.43
fill_gap = 0.44
grid = 0.005
# Each layer's first square and its gap, then the smaller rectangles, all with the 0.44 um gap.
lower_fill = (4.2, 0.8, [(width, 4.2) for width in (3.7, 3.25, 2.75, 2.3, 1.8, 1.3, 1.0)] +
              [(4.2, height) for height in (3.0, 2.0, 1.45, 1.0)] +
              [(2.0, 2.0), (1.3, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)])
upper_fill = (3.6, 1.4, [(1.0, 4.2), (4.2, 1.0), (2.0, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)])
metal_fill = {"Metal1": (8, lower_fill), "Metal2": (10, lower_fill), "Metal3": (30, upper_fill),
              "Metal4": (50, upper_fill), "Metal5": (67, upper_fill)}


# The fill places each array where it fits its polygon best, at times off the 5 nm grid. Moving an
# array onto the grid shifts it by 2 nm at most, which the 10 nm and 20 nm margins above take up.
def on_grid(value):
    return round(value / um(grid)) * um(grid)


for name, (number, (square, square_gap, smaller)) in metal_fill.items():
    passes = [(square, square, square_gap)] + [(width, height, fill_gap) for width, height in smaller]
    area = fill_area if number == 67 else lower_fill_area
    if number == 8:
        area = area - rows.sized(um(0.6))
    free = {}
    used = db.Region()
    for index, (width, height, gap) in enumerate(passes):
        clearance = max(round(metal_space - gap / 2, 3), 0.0)
        if clearance not in free:
            free[clearance] = free_space(f"{name} at {clearance} um", [(number, 0), (number, 2)], clearance, area)
        region = free[clearance] - used
        cell = layout.create_cell(f"{top.name}_fill_{name}_{index}")
        cell.shapes(layer(number, 22)).insert(db.Box(0, 0, um(width), um(height)))
        half = on_grid(um(gap / 2))
        footprint = db.Box(-half, -half, um(width) + half, um(height) + half)
        remaining = db.Region()
        top.fill_region(region, cell.cell_index(), footprint, db.Vector(footprint.width(), 0),
                        db.Vector(0, footprint.height()), None, remaining, db.Vector(), None)
        if cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
            continue
        used = (used + (region - remaining)).merged()
        arrays = [parent.inst() for parent in cell.each_parent_inst()]
        for array in arrays:
            array.trans = db.Trans(db.Vector(on_grid(array.trans.disp.x), on_grid(array.trans.disp.y)))
    log(f"{name}: {fill_area_of(number).area() * dbu * dbu / 1e6:.3f} mm2 of fill")

# TOP METAL FILL
for name, number in {"TopMetal1": 126, "TopMetal2": 134}.items():
    free = free_space(name, [(number, 0), (number, 2)], 3.0, fill_area)
    place_fill(name, free, [((number, 22), (0, 0, 8.0, 8.0))], 11.0, 11.0)
    log(f"{name}: {fill_area_of(number).area() * dbu * dbu / 1e6:.3f} mm2 of fill")

# ACTIVE AND POLY FILL
# Only space between the rows is filled, where nothing of the front end is drawn, so the area
# needs no spacing run of its own. Both patterns share one cell, so the 2.4 um poly bar keeps its
# 1.1 um from the active squares above and below it. The bar is wide because the cells alone
# leave poly well under its 15% global minimum.
front_area = lower_fill_area - rows.sized(um(1.5))
place_fill("front", front_area, [((1, 22), (0, 0, 4.6, 3.0)), ((5, 22), (0, 4.1, 4.6, 6.5))], 5.4, 7.6)
log(f"front: {fill_area_of(1).area() * dbu * dbu / 1e6:.3f} mm2 of active fill, "
    f"{fill_area_of(5).area() * dbu * dbu / 1e6:.3f} mm2 of poly fill")

# OUTPUT
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(gds_file + ".part", options)
log(f"wrote {gds_file}")
