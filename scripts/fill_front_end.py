import re
import sys
import time

try:
    import pya as kdb
except ImportError:
    import klayout.db as kdb

ACTIV = (1, 0)
ACTIV_MASK = (1, 20)
ACTIV_FILLER = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY = (5, 0)
GATPOLY_FILLER = (5, 22)
GATPOLY_NOFILL = (5, 23)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
PWELL_BLOCK = (46, 21)
PRBOUNDARY = (189, 0)
PASSIV = (9, 0)
DFPAD = (41, 0)

FRONT_END_LAYERS = [ACTIV, ACTIV_MASK, ACTIV_FILLER, ACTIV_NOFILL, GATPOLY, GATPOLY_FILLER, GATPOLY_NOFILL,
                    CONT, NSD_BLOCK, PSD, TRANS, SALBLOCK, NWELL, NBULAY, PWELL_BLOCK]
# drawing, pin, filler, nofill and slit datatypes of each metal
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24

# spacing to everything that is not fill, with the values of the kit's deck
# AFil.c 1.1 (Cont, GatPoly), AFil.c1 0.42 (Activ), AFil.d 1.0 (NWell, nBuLay), AFil.e 1.0 (TRANS),
# AFil.i 1.5 (PWell:block edges), GFil.d 1.1 (Activ, GatPoly, Cont, pSD, nSD:block, SalBlock),
# GFil.e 1.1 (NWell, nBuLay), GFil.f 1.1 (TRANS)
FRONT_END_SPACE = 1.5
# Seal.b: Activ space to the seal ring
SEAL_SPACE = 4.9
# MFil.c 0.42 (Metal(n)) and MFil.d 1.0 (TRANS, and kept-out cells, which may hold it), with
# the 0.3 inset of the fill box in its tile
METAL_SPACE = 0.15
METAL_TRANS_SPACE = 0.7

# Activ over GatPoly in one 5.8 x 4.8 tile, apart so that no filler gate is formed (GFil.j).
# AFil.a <= 5, AFil.a1 >= 1, AFil.b 0.42; GFil.a <= 5, GFil.b >= 0.7, GFil.c 0.8.
# Activ takes 39.5% of a tile and GatPoly 28.7%.
FRONT_END_TILE = (5.8, 4.8)
ACTIV_BOX = (0.4, 0.25, 5.4, 2.45)
GATPOLY_BOX = (0.4, 2.95, 5.4, 4.55)

# MFil.a1 >= 1, MFil.a2 bbox <= 5, MFil.b 0.42; 77% of a tile. Smaller tiles follow in
# what the large ones leave, since the routed lower metals leave few gaps of 6 um.
METAL_TILE = (5.0, 5.0)
METAL_BOX = (0.3, 0.3, 4.7, 4.7)
METAL_SMALL_TILE = (2.0, 2.0)
METAL_SMALL_BOX = (0.3, 0.3, 1.7, 1.7)
# the narrowest squares, only for a metal still under METAL_MIN + METAL_MARGIN; in run P9
# Metal2 missed MFil.h in two windows over the northwest logic without them
METAL_TINY_TILE = (1.6, 1.6)
METAL_TINY_BOX = (0.3, 0.3, 1.3, 1.3)
# strips along each metal's routing direction go first into the gaps between its wires
VERTICAL = {"Metal2", "Metal4"}
METAL_STRIP_TILE = {True: (1.6, 5.0), False: (5.0, 1.6)}
METAL_STRIP_BOX = {True: (0.3, 0.3, 1.3, 4.7), False: (0.3, 0.3, 4.7, 1.3)}

# global density limits: AFil.g 35% to AFil.g1 55%, GFil.g 15%, M1.j and Mn.j 35% to M1.k and Mn.k 60%
ACTIV_MIN = 0.35
GATPOLY_MIN = 0.15
METAL_MIN = 0.35
# A metal is filled when its density is less than this above Mn.j, because the edge
# windows of MnFil.h (25% of 800 x 800 um) reach into the pad ring, which the flow's
# metal fill leaves empty. In run P9, Metal5 at 37.7% over the chip still missed it in
# three windows.
METAL_MARGIN = 0.15

# A placement blockage bars Activ and GatPoly fill too, so that the square kept for the
# foundry's process monitor stays empty on every layer.
FRONT_END_BLOCKAGES = {"PLACEMENT", "Activ", "GatPoly", "Cont"}


def option(name, default=None):
    value = globals().get(name)
    if value is None:
        for argument in sys.argv[1:]:
            if argument.startswith(name + "="):
                value = argument.split("=", 1)[1]
    return default if value in (None, "") else value


def log(message):
    print(f"[fill_front_end] {time.time() - START:6.1f} s  {message}", flush=True)


def read_blockages(path, dbu):
    blocked = {}
    units = 1000.0
    text = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                text.append(line)
    scale = 1.0 / (units * dbu)
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        kind = words[2] if words[1] == "LAYER" else words[1]
        region = blocked.setdefault(kind, kdb.Region())
        for x1, y1, x2, y2 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         statement):
            region.insert(kdb.Box(*(int(round(int(v) * scale)) for v in (x1, y1, x2, y2))))
        for points in re.findall(r"POLYGON((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", statement):
            pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)
            region.insert(kdb.Polygon([kdb.Point(int(round(int(x) * scale)), int(round(int(y) * scale)))
                                       for x, y in pairs]))
    return blocked


def flat(layout, top, layers, skipped):
    region = kdb.Region()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        shapes = layout.begin_shapes(top, index)
        shapes.unselect_cells(skipped)
        region.insert(shapes)
    return region


class AreaSum(kdb.TileOutputReceiver):
    total = 0.0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def layer_area(layout, top, layers, threads):
    processor = kdb.TilingProcessor()
    names = []
    for number, layer in enumerate(layers):
        index = layout.find_layer(*layer)
        if index is not None:
            names.append(f"layer{number}")
            processor.input(names[-1], layout, top.cell_index(), index)
    if not names:
        return 0.0
    receiver = AreaSum()
    processor.output("area", receiver)
    processor.tile_size(250, 250)
    processor.threads = threads
    processor.queue(f"_output(area, ({' + '.join(names)}).area(_tile.bbox))")
    processor.execute("layer area")
    return receiver.total * layout.dbu ** 2


def tiles_of(cell):
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


def fill_cell(layout, name, tile, boxes, um):
    cell = layout.create_cell(name)
    for layer, box in boxes:
        cell.shapes(layout.layer(*layer)).insert(kdb.Box(*(um(value) for value in box)))
    return cell, kdb.Box(0, 0, um(tile[0]), um(tile[1]))


START = time.time()
input_path = option("input")
output_path = option("output")
def_path = option("def")
metals_option = option("metals", "auto")
if not input_path or not output_path:
    sys.exit("usage: -rd input=GDS -rd output=GDS [-rd def=DEF] [-rd topcell=NAME] [-rd metals=auto|none|Metal1,Metal2...] [-rd threads=N]")

layout = kdb.Layout()
layout.read(input_path)
top = layout.cell(option("topcell")) if option("topcell") else layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


log(f"read {input_path}, top cell {top.name}")

# chip area as the density deck takes it
chip = kdb.Region()
for layer in (PRBOUNDARY, EDGESEAL_BOUNDARY):
    index = layout.find_layer(*layer)
    if index is not None and chip.is_empty():
        chip = kdb.Region(layout.begin_shapes(top, index)).merged()
if chip.is_empty():
    chip = kdb.Region(top.bbox())
chip_area = chip.area() * dbu ** 2

# inside of the seal ring
seal = kdb.Region()
index = layout.find_layer(*EDGESEAL)
if index is not None:
    seal = kdb.Region(layout.begin_shapes(top, index)).merged()
interior = seal.holes() if not seal.is_empty() else kdb.Region(top.bbox())

# outlines of cells, macros, pads and bond pads
# A cell that spans most of the die (the seal ring) is taken by its shapes, not its outline.
outline_indices = [layout.find_layer(*layer) for layer in FRONT_END_LAYERS + [PASSIV, DFPAD]]
outline_indices = [index for index in outline_indices if index is not None]
die_area = top.bbox().area()
devices = {}
outlines = kdb.Region()
metal_indices = {metal: [layout.find_layer(number, datatype) for datatype in (DRAWING, PIN)]
                 for metal, number in METALS.items()}
metal_outlines = {metal: kdb.Region() for metal in METALS}
metals_of = {}
for instance in top.each_inst():
    index = instance.cell_index
    if index not in devices:
        cell = layout.cell(index)
        placed = any(not cell.bbox(layer).empty() for layer in outline_indices)
        devices[index] = placed and cell.bbox().area() < 0.25 * die_area
        metals_of[index] = [metal for metal, indices in metal_indices.items()
                            if any(layer is not None and not cell.bbox(layer).empty() for layer in indices)]
    if devices[index]:
        outlines.insert(instance.bbox())
        for metal in metals_of[index]:
            metal_outlines[metal].insert(instance.bbox())
outlines.merge()
for region in metal_outlines.values():
    region.merge()
skipped = list(index for index, outline in devices.items() if outline)
log(f"{outlines.count()} merged outlines of {len(skipped)} cell masters")

blocked = read_blockages(def_path, dbu) if def_path else {}
front_end_blocked = kdb.Region()
for kind, region in blocked.items():
    if kind in FRONT_END_BLOCKAGES:
        front_end_blocked += region
log(f"blockages from {def_path}: {', '.join(sorted(blocked)) or 'none'}")

# density before fill
threads = int(option("threads", 4))
activ_area = layer_area(layout, top, [ACTIV, ACTIV_MASK, ACTIV_FILLER], threads)
gatpoly_area = layer_area(layout, top, [GATPOLY, GATPOLY_FILLER], threads)
log(f"before: Activ {activ_area / chip_area:.2%}, GatPoly {gatpoly_area / chip_area:.2%} of {chip_area:.0f} um2")

# free area for Activ and GatPoly
keep_out = (outlines + flat(layout, top, FRONT_END_LAYERS, skipped)).sized(um(FRONT_END_SPACE))
keep_out += front_end_blocked
front_end_free = interior.sized(-um(SEAL_SPACE)) - keep_out
log(f"Activ and GatPoly free area {front_end_free.area() * dbu ** 2:.0f} um2")

name = f"{top.name}_FRONT_END_FILL"
cell, tile = fill_cell(layout, name, FRONT_END_TILE, [(ACTIV_FILLER, ACTIV_BOX), (GATPOLY_FILLER, GATPOLY_BOX)], um)
top.fill_region(front_end_free, cell.cell_index(), tile, None)
tiles = tiles_of(cell)
tile_area = FRONT_END_TILE[0] * FRONT_END_TILE[1]
activ_fill = tiles * (ACTIV_BOX[2] - ACTIV_BOX[0]) * (ACTIV_BOX[3] - ACTIV_BOX[1])
gatpoly_fill = tiles * (GATPOLY_BOX[2] - GATPOLY_BOX[0]) * (GATPOLY_BOX[3] - GATPOLY_BOX[1])
log(f"{tiles} Activ and GatPoly tiles ({tiles * tile_area:.0f} um2)")

log(f"after: Activ {(activ_area + activ_fill) / chip_area:.2%} (min {ACTIV_MIN:.0%}), "
    f"GatPoly {(gatpoly_area + gatpoly_fill) / chip_area:.2%} (min {GATPOLY_MIN:.0%})")

# lower metals, each only when short
for metal, number in METALS.items():
    area = layer_area(layout, top, [(number, DRAWING), (number, FILLER)], threads)
    short = area / chip_area < METAL_MIN + METAL_MARGIN
    if metals_option == "none" or (metals_option == "auto" and not short) or \
            (metals_option != "auto" and metal not in metals_option.split(",")):
        log(f"{metal} {area / chip_area:.2%}, left to the metal fill")
        continue
    # Cells are kept out only where they draw this metal: the standard cells draw no
    # Metal3 to Metal5, and a TRANS shape stands only in cells that are kept out.
    layers = [(number, datatype) for datatype in (DRAWING, PIN, FILLER, NOFILL, SLIT)]
    keep_out = metal_outlines[metal].sized(um(METAL_TRANS_SPACE)) + \
        flat(layout, top, [TRANS], skipped).sized(um(METAL_TRANS_SPACE)) + \
        flat(layout, top, layers, skipped).sized(um(METAL_SPACE))
    keep_out += blocked.get(metal, kdb.Region())
    metal_free = interior - keep_out
    cell, tile = fill_cell(layout, f"{top.name}_{metal.upper()}_FILL", METAL_TILE, [((number, FILLER), METAL_BOX)], um)
    left = kdb.Region()
    top.fill_region(metal_free, cell.cell_index(), tile, None, left, kdb.Vector(), None)
    vertical = metal in VERTICAL
    strip, strip_tile = fill_cell(layout, f"{top.name}_{metal.upper()}_FILL_STRIP", METAL_STRIP_TILE[vertical],
                                  [((number, FILLER), METAL_STRIP_BOX[vertical])], um)
    rest = kdb.Region()
    top.fill_region(left, strip.cell_index(), strip_tile, None, rest, kdb.Vector(), None)
    small, small_tile = fill_cell(layout, f"{top.name}_{metal.upper()}_FILL_SMALL", METAL_SMALL_TILE,
                                  [((number, FILLER), METAL_SMALL_BOX)], um)
    last = kdb.Region()
    top.fill_region(rest, small.cell_index(), small_tile, None, last, kdb.Vector(), None)
    fill = 0.0
    for filled, box in ((cell, METAL_BOX), (strip, METAL_STRIP_BOX[vertical]), (small, METAL_SMALL_BOX)):
        fill += tiles_of(filled) * (box[2] - box[0]) * (box[3] - box[1])
    tiny = None
    if (area + fill) / chip_area < METAL_MIN + METAL_MARGIN:
        tiny, tiny_tile = fill_cell(layout, f"{top.name}_{metal.upper()}_FILL_TINY", METAL_TINY_TILE,
                                    [((number, FILLER), METAL_TINY_BOX)], um)
        top.fill_region(last, tiny.cell_index(), tiny_tile, None)
        fill += tiles_of(tiny) * (METAL_TINY_BOX[2] - METAL_TINY_BOX[0]) * (METAL_TINY_BOX[3] - METAL_TINY_BOX[1])
    log(f"{metal} {area / chip_area:.2%} to {(area + fill) / chip_area:.2%} (min {METAL_MIN:.0%}), "
        f"{tiles_of(cell)}, {tiles_of(strip)}, {tiles_of(small)} and {tiles_of(tiny) if tiny else 0} tiles "
        f"in {metal_free.area() * dbu ** 2:.0f} um2 free")

layout.write(output_path)
log(f"wrote {output_path}")
