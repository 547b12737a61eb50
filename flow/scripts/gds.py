import fnmatch
import os
import re
import resource
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import read_settings  # noqa: E402

START = time.time()


def log(message):
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"[gds {time.time() - START:7.1f} s {memory:7.0f} MB] {message}", flush=True)


# klayout exits with 0 on sys.exit(text), so a failure prints its reason and exits with 1.
def fail(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def expand(text, settings):
    while "$" in text:
        text = re.sub(r"\$::env\((\w+)\)", lambda match: os.environ[match.group(1)], text)
        text = re.sub(r"\$(\w+)", lambda match: str(settings[match.group(1)]), text)
    return text


def words(text, settings):
    text = expand(text, settings)
    if text.startswith("[list ") and text.endswith("]"):
        text = text[6:-1]
    return text.strip("{}").split()


config = read_settings(os.environ.get("CONFIG", "flow/config.tcl"))
top_name = config["TOP"]
stage_in = os.environ["STAGE_IN"]
out_file = os.environ["OUT"]
def_file = os.path.splitext(out_file)[0] + ".def"

# LEF AND DEF
macro_names = words(config["MACRO_NAMES"], config)
sram_dir = expand(config["SRAM_DIR"], config)
lef_files = [expand(config["TECH_LEF"], config)] + words(config["CELL_LEFS"], config)
lef_files += [f"{sram_dir}/lef/{name}.lef" for name in macro_names]
gds_files = words(config["CELL_GDS"], config) + [f"{sram_dir}/gds/{name}.gds" for name in macro_names]
for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
if os.path.getmtime(def_file) < os.path.getmtime(stage_in):
    fail(f"{def_file} is older than {stage_in}")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = expand(config["GDS_LAYER_MAP"], config)
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_labels = True
lefdef.produce_lef_labels = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_fills = True
lefdef.via_cellname_prefix = "VIA_"
options.create_other_layers = True

source = pya.Layout()
source.read(def_file, options)
log(f"read {def_file}")

# Every cell of the DEF other than the top and its vias takes its layout from the kit's GDS.
for cell in source.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    source.read(path)
log(f"merged {len(gds_files)} GDS files")

layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(top_name)
top.copy_tree(source.cell(top_name))
source = None

errors = 0
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    fail(f"{errors} cells without layout or placement")
instance_count = top.child_instances()
log(f"top cell {top_name}: {instance_count} instances, {layout.cells()} cells")


def layer(name):
    number, datatype = (int(part) for part in config[name].split("/"))
    return layout.layer(number, datatype)


die = pya.Region(top.shapes(layer("GDS_DIE_LAYER"))).bbox()
if die.empty():
    fail("no die area in the DEF")
log(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")

# SEAL RING
# The kit's PCell goes in as plain shapes of the top cell, so the GDS keeps the database's cells only.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("no SG13_dev library, run klayout -n sg13g2 with KLAYOUT_PATH at the kit")
declaration = library.layout().pcell_declaration("sealring")
edge_box = float(re.sub("[a-zA-Z]+", "", declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default))
seal_offset = config["SEAL_RING_OFFSET"]
seal_width = die.width() * layout.dbu - 2 * (seal_offset + edge_box)
seal_height = die.height() * layout.dbu - 2 * (seal_offset + edge_box)
seal_cell = layout.add_pcell_variant(library, declaration.id(), {"w": f"{seal_height}u", "l": f"{seal_width}u"})
offset = pya.Vector(die.left + round(seal_offset / layout.dbu), die.bottom + round(seal_offset / layout.dbu))
top.insert(pya.CellInstArray(seal_cell, pya.Trans(offset))).flatten()
layout.delete_cell_rec(seal_cell)
layout.cleanup()
edge_seal = pya.Region(top.shapes(layer("SEAL_DRAWING_LAYER")))
seal_inside = edge_seal.holes()
if seal_inside.is_empty():
    fail("the seal ring has no inside")
log(f"seal ring at {seal_offset} um from the die edge, inside {seal_inside.bbox()}")

# FILL
# Blocks (memories, pads, bond pads) keep their own layout: no fill over them on any layer that they
# use, and their shapes are not flattened.
um = 1 / layout.dbu
block_patterns = words(config["FILL_BLOCKS"], config)
block_cells = {cell.cell_index() for cell in layout.each_cell()
               if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in block_patterns)}
fill_area = seal_inside.sized(round(-config["FILL_SEAL_SPACE"] * um))
components = [instance for instance in top.each_inst() if not instance.cell.name.startswith("VIA_")]


def block_outlines(layer_index):
    region = pya.Region()
    for instance in components:
        if instance.cell_index in block_cells and not instance.cell.bbox(layer_index).empty():
            region.insert(instance.bbox())
    return region


def existing(layer_index):
    shapes = top.begin_shapes_rec(layer_index)
    shapes.unselect_cells(list(block_cells))
    return pya.Region(shapes)


# Tiles sit on one grid from the die's corner, each with its shapes centred. A tile is kept when
# its largest shape, grown by the clearance, lies inside the fill area and touches no obstacle.
def fill(pitch_x, pitch_y, clearance, obstacles, shapes, area=fill_area):
    step_x, step_y = round(pitch_x * um), round(pitch_y * um)
    reach_x = round((max(size_x for _, size_x, _ in shapes) / 2 + clearance) * um)
    reach_y = round((max(size_y for _, _, size_y in shapes) / 2 + clearance) * um)
    window = area.bbox()
    envelopes = pya.Region()
    envelopes.merged_semantics = False
    for x in range(die.left + step_x // 2, window.right, step_x):
        for y in range(die.bottom + step_y // 2, window.top, step_y):
            envelopes.insert(pya.Box(x - reach_x, y - reach_y, x + reach_x, y + reach_y))
    envelopes = envelopes.inside(area)
    envelopes.merged_semantics = False
    obstacles.merged_semantics = False
    envelopes = envelopes.not_interacting(obstacles)
    for layer_index, size_x, size_y in shapes:
        half_x, half_y = round(size_x * um / 2), round(size_y * um / 2)
        target = top.shapes(layer_index)
        for envelope in envelopes.each():
            centre = envelope.bbox().center()
            target.insert(pya.Box(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y))
    return envelopes.count()


# Activ and GatPoly never go over a cell, so every cell outline is kept out with a margin that
# covers the kit's spacing of Activ:filler and GatPoly:filler to all device layers. The GatPoly
# square encloses the Activ square, as the end-cap rule of GatPoly:filler over Activ:filler asks.
outlines = pya.Region([instance.bbox() for instance in components])
pitch = config["FRONT_FILL_PITCH"]
activ_size, gatpoly_size = config["ACTIV_FILL_SIZE"], config["GATPOLY_FILL_SIZE"]
count = fill(pitch, pitch, config["FILL_CELL_SPACE"], outlines, [
    (layer("ACTIV_FILL_LAYER"), activ_size, activ_size),
    (layer("GATPOLY_FILL_LAYER"), gatpoly_size, gatpoly_size),
])
log(f"Activ and GatPoly fill: {count} tiles at {pitch} um pitch")

# Metal1 to Metal5 take two passes over the space that lies at least the fine keep-out from every
# drawn shape of the layer, the cells' own included. Regular squares fill the open ground first.
# What is left between wires and squares is then cut into pieces across the routing direction, so
# a channel between two wires is filled to its full width. Pieces narrower than the fill width, or
# closer than the fill space after trimming, are dropped. Metal1 pieces stay out of the logic cells.
direction = {}
for line in open(lef_files[0]):
    parts = line.split()
    if parts[:1] == ["LAYER"]:
        layer_name = parts[1]
    elif parts[:1] == ["DIRECTION"]:
        direction[layer_name] = parts[1]

filler_names = set(words(config["FILL_CELLS"], config))
logic = pya.Region([instance.bbox() for instance in components
                    if instance.cell.name not in filler_names and instance.cell_index not in block_cells])
piece_width, piece_space = config["FINE_FILL_SIZE"], config["FINE_FILL_SPACE"]
piece_length = 5.0  # the kit's largest fill shape
ceiling = 0.59  # under the kit's 60% global density of Metal1 to Metal5
window = fill_area.bbox()


class Total(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def stripes(horizontal):
    width, pitch = round(piece_length * um), round((piece_length + piece_space) * um)
    region = pya.Region()
    if horizontal:
        for y in range(die.bottom, window.top, pitch):
            region.insert(pya.Box(window.left, y, window.right, y + width))
    else:
        for x in range(die.left, window.right, pitch):
            region.insert(pya.Box(x, window.bottom, x + width, window.top))
    return region


# Each tile works on its own copy of the layout around it and hands back every shape that touches
# it, whole. The border covers a piece and its neighbours, so the tiles on either side of an edge
# draw the same shape and the merge keeps one.
def fine_fill(name, drawing, fill_layer, size_x, size_y, space, keepout):
    piece_keepout = round(config["FINE_FILL_KEEPOUT"] * um)
    margin = round(keepout * um) - piece_keepout
    step_x, step_y = round((size_x + space) * um), round((size_y + space) * um)
    reach_x, reach_y = round(size_x * um / 2) + margin, round(size_y * um / 2) + margin
    envelopes = pya.Region()
    for x in range(die.left + step_x // 2, window.right, step_x):
        for y in range(die.bottom + step_y // 2, window.top, step_y):
            envelopes.insert(pya.Box(x - reach_x, y - reach_y, x + reach_x, y + reach_y))
    vertical = direction[name] == "VERTICAL"
    bounds = "with_bbox_width" if vertical else "with_bbox_height"
    metal = top.begin_shapes_rec(drawing)
    metal.unselect_cells(list(block_cells))
    inputs = {"blocks": block_outlines(drawing) + (logic if name == "Metal1" else pya.Region()),
              "ground": fill_area, "envelopes": envelopes,
              "across": stripes(vertical), "along": stripes(not vertical)}

    tiles = pya.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = 4
    tiles.frame = pya.DBox(window.left / um, window.bottom / um, window.right / um, window.top / um)
    tiles.tile_size(200.0, 200.0)
    tiles.tile_border(10.0, 10.0)
    tiles.input("metal", metal)
    tiles.input("drawn", top.begin_shapes_rec(drawing))
    for key, region in inputs.items():
        tiles.input(key, region)
    squares, pieces = pya.Region(), pya.Region()
    tiles.output("square_out", squares)
    tiles.output("piece_out", pieces)
    drawn = Total()
    tiles.output("drawn_out", drawn)
    tiles.var("reach", round(10.0 * um))
    tiles.var("keepout", piece_keepout)
    tiles.var("margin", margin)
    tiles.var("space", round(piece_space * um))
    tiles.var("limit", round(piece_length * um) + 1)
    tiles.var("half", round(piece_width * um / 2))
    tiles.queue(f"""
        var free = (ground & _tile.sized(reach)) - metal.sized(keepout) - blocks.sized(keepout);
        var squares = envelopes.inside(free).sized(-margin);
        var cut = (free - squares.sized(space)) & across;
        cut = cut.{bounds}(limit, 1000000000, true) + (cut.{bounds}(limit, 1000000000, false) & along);
        var pieces = cut.sized(-half).sized(half);
        pieces = pieces.not_interacting(pieces.width_check(2 * half).polygons(1) + pieces.space_check(space).polygons(1));
        _output(square_out, squares.interacting(_tile), false);
        _output(piece_out, pieces.interacting(_tile), false);
        _output(drawn_out, (drawn & _tile).area);
    """)
    tiles.execute(f"{name} fill")
    squares.merge()
    pieces.merge()
    top.shapes(fill_layer).insert(squares)
    density = (drawn.value + squares.area() + pieces.area()) / die.area()
    if density > ceiling:
        log(f"{name} fill: {density:.1%} with pieces, over {ceiling:.0%}, so the pieces are left out")
        pieces.clear()
    top.shapes(fill_layer).insert(pieces)
    return squares.count(), pieces.count(), pieces.area() / um / um


for name in words(config["METAL_FILL_LAYERS"], config):
    drawing = layout.layer(int(config[f"{name}_LAYER"]), 0)
    fill_layer = layout.layer(int(config[f"{name}_LAYER"]), int(config["FILL_DATATYPE"]))
    kind = "TOPMETAL" if name.startswith("TopMetal") else "METAL1" if name == "Metal1" else "METAL"
    size_x, size_y = config[f"{kind}_FILL_X"], config[f"{kind}_FILL_Y"]
    space, keepout = config[f"{kind}_FILL_SPACE"], config[f"{kind}_FILL_KEEPOUT"]
    if kind == "TOPMETAL":
        obstacles = existing(drawing) + block_outlines(drawing)
        count = fill(size_x + space, size_y + space, keepout, obstacles, [(fill_layer, size_x, size_y)])
        log(f"{name} fill: {count} shapes of {size_x} x {size_y} um")
    else:
        squares, pieces, area = fine_fill(name, drawing, fill_layer, size_x, size_y, space, keepout)
        log(f"{name} fill: {squares} shapes of {size_x} x {size_y} um, {pieces} pieces of {area:.0f} um2")

layout.cleanup()
if top.child_instances() != instance_count:
    fail(f"{top.child_instances()} instances in the top cell, {instance_count} expected")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)
log(f"wrote {out_file}")
