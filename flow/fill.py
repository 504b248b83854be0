"""Metal and front-end fill"""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
TILE = 250.0
MARGIN = 25.0

# Metal fill: drawn layer, fill box (w, h), pitch (x, y), space to drawn metal, space to TRANS, gap fill direction
METALS = {
    "Metal1": ((8, 0), (5.0, 2.0), (6.0, 3.0), 0.6, 1.0, None),
    "Metal2": ((10, 0), (5.0, 2.0), (5.6, 2.6), 0.42, 1.0, "vertical"),
    "Metal3": ((30, 0), (5.0, 2.0), (6.0, 3.0), 0.42, 1.0, "horizontal"),
    "Metal4": ((50, 0), (5.0, 2.0), (6.0, 3.0), 0.42, 1.0, "vertical"),
    "Metal5": ((67, 0), (5.0, 2.0), (6.0, 3.0), 0.6, 1.0, None),
    "TopMetal1": ((126, 0), (5.0, 10.0), (8.1, 13.1), 3.1, 4.9, None),
    "TopMetal2": ((134, 0), (5.0, 10.0), (8.1, 13.1), 3.1, 4.9, None),
}
MACRO_BLOCKED = ("Metal1", "Metal2", "Metal3", "Metal4")

# The routed logic leaves Metal2 to Metal4 too little open space for the 5 x 2 um pattern, so the gaps
# between wires take a second pass of narrower boxes, long side along the routing direction. These layers
# go down to the kit's filler minima: 0.42 um to drawn metal (MFil.c), 1.0 um width (MFil.a1) and
# 0.42 um between boxes (MFil.b). Metal2 also takes the main grid at a closer pitch (69% of open area
# against 56%), because the logic stays under 30% even with the gap boxes and the open areas must lift
# the whole die to the 35% global minimum.
GAP_BOXES = ((5.0, 2.0), (5.0, 1.5), (5.0, 1.0), (3.0, 1.0), (2.0, 1.0), (1.5, 1.0), (1.0, 1.0))
GAP_SPACE = 0.42
GAP_SHIFTS = (6, 2)
MANUFACTURING_GRID = 0.005

# Cells whose outline is kept out whole, so their own shapes need not be read
PAD_PATTERNS = ("sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad_*")
MACRO_PATTERNS = ("RM_IHPSG13_*",)

# Front-end keep-outs (layer, space)
ACTIV_SPACES = [((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0), ((32, 0), 1.0),
                ((26, 0), 1.0), ((46, 21), 1.5), ((1, 23), 0.0)]
GATPOLY_SPACES = [((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1),
                  ((28, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1), ((26, 0), 1.1), ((5, 23), 0.0)]

# Activ and GatPoly squares on one pitch, GatPoly offset by half of it, so that every GatPoly square runs
# well past the Activ edges that it crosses (GFil.j end cap). Grids of different pitch leave end caps
# under 0.18 um wherever they drift past each other.
ACTIV = ((4.6, 4.6), (6.2, 6.2), (0.0, 0.0))
GATPOLY = ((4.6, 4.6), (6.2, 6.2), (3.1, 3.1))

layout = None
top = None
frame = None
outlines = None
pads = None
macros = None


def um(value):
    return round(value / layout.dbu)


def on_grid(value):
    return round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID


def shapes_near(layer_pair, clip, skip=()):
    """Flatten one layer of the top cell's tree inside a box, leaving out the cells that match skip."""
    index = layout.find_layer(*layer_pair)
    if index is None:
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, top, index, clip, False)
    for pattern in skip:
        iterator.unselect_cells(pattern)
    return db.Region(iterator)


def grid_boxes(area, allowed, box, pitch, offset):
    """Return the boxes of one grid over the area that lie wholly inside the allowed region."""
    width, height = um(box[0]), um(box[1])
    step_x, step_y = um(pitch[0]), um(pitch[1])
    shift_x, shift_y = um(offset[0]), um(offset[1])
    first_x = shift_x + ((area.left - shift_x) // step_x) * step_x
    first_y = shift_y + ((area.bottom - shift_y) // step_y) * step_y
    columns = (area.right - first_x) // step_x + 1
    rows = (area.top - first_y) // step_y + 1
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    index = scratch.layer(1, 0)
    cell = scratch.create_cell("BOX")
    cell.shapes(index).insert(db.Box(0, 0, width, height))
    holder = scratch.create_cell("GRID")
    holder.insert(db.CellInstArray(cell.cell_index(), db.Trans(first_x, first_y),
                                   db.Vector(step_x, 0), db.Vector(0, step_y), columns, rows))
    candidates = db.Region(holder.begin_shapes_rec(index))
    candidates.merged_semantics = False
    return candidates.inside(allowed)


def gap_fill(tile, allowed, direction):
    """Fill what the main grid left open with narrower boxes, largest first, on shifted grids."""
    space = um(GAP_SPACE)
    remaining = allowed & db.Region(tile.enlarged(-space // 2, -space // 2))
    placed = db.Region()
    placed.merged_semantics = False
    for length, width in GAP_BOXES:
        # Leave out the slivers that no box of this size fits in, which also keeps the open areas cheap
        half = um(width / 2)
        fits = remaining.sized(-half).sized(half)
        box = (width, length) if direction == "vertical" else (length, width)
        pitch = (box[0] + GAP_SPACE, box[1] + GAP_SPACE)
        shifts_x, shifts_y = GAP_SHIFTS if direction == "vertical" else GAP_SHIFTS[::-1]
        for i in range(shifts_x):
            for j in range(shifts_y):
                if fits.is_empty():
                    break
                offset = (on_grid(pitch[0] * i / shifts_x), on_grid(pitch[1] * j / shifts_y))
                boxes = grid_boxes(fits.bbox(), fits, box, pitch, offset)
                placed += boxes
                remaining -= boxes.sized(space)
                fits -= boxes.sized(space)
    return placed


def own_boxes(tile, boxes):
    """Keep the boxes whose lower left corner lies in the tile, as (left, bottom, right, top)."""
    kept = []
    for polygon in boxes.each():
        box = polygon.bbox()
        if tile.left <= box.left < tile.right and tile.bottom <= box.bottom < tile.top:
            kept.append((box.left, box.bottom, box.right, box.top))
    return kept


def fill_tile(tile_tuple):
    """Fill one tile on every layer, reading shapes up to the margin around it."""
    tile = db.Box(*tile_tuple)
    clip = tile.enlarged(um(MARGIN), um(MARGIN))
    clip_region = db.Region(clip)
    tile_frame = frame & clip_region
    result = {}
    if tile_frame.is_empty():
        return result
    tile_pads = pads & clip_region
    tile_macros = macros & clip_region
    trans = shapes_near(TRANS, clip)
    no_fill = shapes_near(NO_METAL_FILL, clip)

    # Metal layers
    for name, (layer_pair, box, pitch, space, trans_space, direction) in METALS.items():
        skip = PAD_PATTERNS + MACRO_PATTERNS if name in MACRO_BLOCKED else PAD_PATTERNS
        blocked = shapes_near(layer_pair, clip, skip).sized(um(space)) + tile_pads.sized(um(space)) + no_fill
        blocked += shapes_near((layer_pair[0], 23), clip)
        blocked += shapes_near((layer_pair[0], 24), clip).sized(um(space))
        blocked += trans.sized(um(trans_space))
        if name in MACRO_BLOCKED:
            blocked += tile_macros.sized(um(space))
        allowed = tile_frame - blocked
        grid = grid_boxes(tile.enlarged(um(box[0]), um(box[1])), allowed, box, pitch, (0.0, 0.0))
        result[name] = own_boxes(tile, grid)
        if direction:
            # Step the gap boxes clear of the main grid of this tile and of its neighbours
            gaps = gap_fill(tile, allowed - grid.sized(um(GAP_SPACE)), direction)
            result[name] += own_boxes(tile, gaps)

    # Activ and GatPoly, outside every cell
    free = tile_frame - (outlines & clip_region).sized(um(1.5))
    for name, spaces, (box, pitch, offset) in (("Activ", ACTIV_SPACES, ACTIV), ("GatPoly", GATPOLY_SPACES, GATPOLY)):
        if free.is_empty():
            result[name] = []
            continue
        allowed = free.dup()
        for layer_pair, space in spaces:
            allowed -= shapes_near(layer_pair, clip, PAD_PATTERNS + MACRO_PATTERNS).sized(um(space))
        result[name] = own_boxes(tile, grid_boxes(tile, allowed, box, pitch, offset))
    return result


def main():
    global layout, top, frame, outlines, pads, macros
    parser = argparse.ArgumentParser(description="Add metal, Activ and GatPoly fill to the top cell")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cashew_rx")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--seal-margin", type=float, default=6.0, help="space from the seal ring's inner edge, um")
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.gds}")

    # Fill only inside the seal ring
    ring_index = layout.find_layer(*EDGE_SEAL)
    ring = db.Region(top.begin_shapes_rec(ring_index)) if ring_index is not None else db.Region()
    if ring.is_empty():
        sys.exit("fill: no seal ring, so there is no frame to fill")
    frame = ring.holes().sized(-um(args.seal_margin))
    print(f"fill: frame {frame.bbox()}", flush=True)

    # Collect the placed cells' outlines
    outlines = db.Region()
    pads = db.Region()
    macros = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        box = instance.bbox()
        outlines.insert(box)
        if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")):
            pads.insert(box)
        elif name.startswith("RM_IHPSG13_"):
            macros.insert(box)
    print(f"fill: {outlines.count()} cells, {pads.count()} of them in the pad ring, {macros.count()} macros",
          flush=True)

    # Cut the frame into tiles and fill them in parallel
    area = frame.bbox()
    step = um(TILE)
    tiles = []
    for x in range(area.left, area.right, step):
        for y in range(area.bottom, area.top, step):
            tiles.append((x, y, min(x + step, area.right), min(y + step, area.top)))
    boxes = {name: [] for name in list(METALS) + ["Activ", "GatPoly"]}
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        for done, result in enumerate(pool.imap_unordered(fill_tile, tiles), 1):
            for name, placed in result.items():
                boxes[name].extend(placed)
            if done % 20 == 0 or done == len(tiles):
                print(f"fill: {done} of {len(tiles)} tiles in {time.time() - start:.0f} s", flush=True)

    # Insert the fill on each layer's filler datatype
    layers = {name: spec[0][0] for name, spec in METALS.items()}
    layers["Activ"] = 1
    layers["GatPoly"] = 5
    frame_area = frame.area() * layout.dbu ** 2
    print(f"fill: {'layer':10} {'boxes':>9} {'area um2':>12} {'of frame':>9}")
    for name, placed in boxes.items():
        shapes = top.shapes(layout.layer(layers[name], 22))
        area = 0
        for left, bottom, right, top_edge in placed:
            shapes.insert(db.Box(left, bottom, right, top_edge))
            area += (right - left) * (top_edge - bottom)
        area_um2 = area * layout.dbu ** 2
        print(f"fill: {name:10} {len(placed):9d} {area_um2:12.0f} {100 * area_um2 / frame_area:8.1f}%")

    save_options = db.SaveLayoutOptions()
    save_options.write_context_info = False
    layout.write(args.out, save_options)
    print(f"fill: wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
