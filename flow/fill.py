# Fill of dda_chip for the kit's density rules

import os
import pickle
import tempfile
import time
import traceback

import pya

# Fill patterns by layer, in um. Each pass places its shapes on a grid of
# pitches in the space that the passes before it left: from the origin, or
# from each piece of space where "origin" is None. A pass with "open" fills
# only space that an opening of that size keeps, so that its large squares
# stay out of the routed area, where they would leave slivers that the fine
# squares can no longer use. The last Metal1 pass fits one row of squares
# between the rails of filler cells. Activ and GatPoly share one pattern,
# where the GatPoly bar crosses the Activ tile with 0.2 um to spare at
# either end (GFil.j asks for 0.18).
PATTERNS = {
    "Metal1": [
        {"pitch": (4.6, 4.6), "shapes": {(8, 22): (0.0, 0.0, 4.0, 4.0)}},
        {"pitch": (1.8, 1.8), "shapes": {(8, 22): (0.0, 0.0, 1.2, 1.2)}},
        {"pitch": (1.45, 1.45), "shapes": {(8, 22): (0.0, 0.0, 1.0, 1.0)}},
    ],
}
# Metal2 takes denser squares in open space, because the pad ring holds
# almost none of it and the routed core little.
for name, number, coarse, pitch in (("Metal2", 10, 3.6, 4.2), ("Metal3", 30, 2.6, 3.8),
                                    ("Metal4", 50, 2.6, 3.8), ("Metal5", 67, 2.6, 3.8)):
    PATTERNS[name] = [
        {"pitch": (pitch, pitch), "shapes": {(number, 22): (0.0, 0.0, coarse, coarse)}, "open": 20.0},
        {"pitch": (1.42, 1.42), "shapes": {(number, 22): (0.0, 0.0, 1.0, 1.0)}, "origin": None},
        {"pitch": (1.42, 1.42), "shapes": {(number, 22): (0.0, 0.0, 1.0, 1.0)}, "origin": None},
    ]
PATTERNS["Activ"] = [
    {"pitch": (5.8, 5.4), "shapes": {(1, 22): (0.2, 0.0, 4.8, 4.8), (5, 22): (0.0, 0.3, 5.0, 4.5)}},
    {"pitch": (3.2, 3.0), "shapes": {(1, 22): (0.2, 0.0, 2.2, 2.4), (5, 22): (0.0, 0.4, 2.4, 2.0)}},
]
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    PATTERNS[name] = [
        {"pitch": (9.2, 12.2), "shapes": {(number, 22): (0.0, 0.0, 6.0, 9.0)}},
        {"pitch": (8.2, 8.2), "shapes": {(number, 22): (0.0, 0.0, 5.0, 5.0)}},
    ]
GRID = 0.005

# Metal fill squares keep this far from each other (M1Fil.b to M5Fil.b)
FILL_SPACE = 0.42

# Squares placed from each piece of space find the best fit, but KLayout
# takes minutes for that on the routed core in one piece, so the space is
# cut into chunks first
CHUNK = 40.0

# Drawn layers and the space that fill keeps from them (um)
DRAWN = {"Activ": {(1, 0): 1.2, (5, 0): 1.2, (6, 0): 1.2, (31, 0): 1.2, (14, 0): 1.2,
                   (32, 0): 1.2, (26, 0): 1.2, (1, 23): 0.0, (5, 23): 0.0}}
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
                     ("TopMetal1", 126), ("TopMetal2", 134)):
    top_metal = name.startswith("Top")
    DRAWN[name] = {(number, 0): 3.05 if top_metal else 0.42, (number, 2): 3.05 if top_metal else 0.42,
                   (number, 23): 0.0, (160, 0): 0.0, (26, 0): 4.9 if top_metal else 1.0}

# Space from the cells that fill leaves alone (um). Bond pads keep every
# fill out of their outline, pads and macros only on the layers that they
# draw, so the empty Metal2 of the pad fillers takes fill too. No Activ
# goes over any cell, and it keeps 11.2 um from a bond pad (Pad.d1R).
CELL_SPACE = {"Activ": 1.5, "TopMetal1": 3.05, "TopMetal2": 3.05}
BOND_PAD_ACTIV_SPACE = 11.5
SEAL_SPACE = 6.0

# The keep-out (the block's routing obstructions) takes no fill on any
# layer, since it is held free for the temperature and dose monitor
KEEPOUT_SPACE = 1.0


# What the layer workers share: the layout, with the cells that fill only
# meets by their outline taken out of the top cell
job = {}


def units(value):
    return int(round(value / job["layout"].dbu))


def box(values):
    return pya.Box(*[units(value) for value in values])


def layer(number):
    return job["layout"].layer(*number)


def grid_lines(extent, pitch, width):
    lines = pya.Region()
    for x in range(extent.left - extent.left % pitch, extent.right, pitch):
        lines.insert(pya.Box(x, extent.bottom, x + width, extent.top))
    for y in range(extent.bottom - extent.bottom % pitch, extent.top, pitch):
        lines.insert(pya.Box(extent.left, y, extent.right, y + width))
    return lines


def array_extent(footprint, x, y, ax, ay, bx, by, na, nb):
    first = footprint.moved(x, y)
    return first + first.moved(ax * (na - 1) + bx * (nb - 1), ay * (na - 1) + by * (nb - 1))


def split_array(array, i, j):
    """The arrays that hold every element of a regular array but (i, j)."""
    x, y, ax, ay, bx, by, na, nb = array
    parts = []
    if j > 0:
        parts.append((x, y, ax, ay, bx, by, na, j))
    if i > 0:
        parts.append((x + j * bx, y + j * by, ax, ay, 0, 0, i, 1))
    if i < na - 1:
        parts.append((x + (i + 1) * ax + j * bx, y + (i + 1) * ay + j * by, ax, ay, 0, 0, na - i - 1, 1))
    if j < nb - 1:
        parts.append((x + (j + 1) * bx, y + (j + 1) * by, ax, ay, bx, by, na, nb - j - 1))
    return parts


def element_index(array, offset):
    """Whole-number index (i, j) near which an array's element lies at offset from its origin."""
    x, y, ax, ay, bx, by, na, nb = array
    dx, dy = offset
    determinant = ax * by - ay * bx
    if determinant:
        return (dx * by - dy * bx) // determinant, (ax * dy - ay * dx) // determinant
    if na == 1 and (bx or by):
        return 0, (dx * bx + dy * by) // (bx * bx + by * by)
    if nb == 1 and (ax or ay):
        return (dx * ax + dy * ay) // (ax * ax + ay * ay), 0
    return 0, 0


def element_origin(array, i, j):
    x, y, ax, ay, bx, by, na, nb = array
    return x + i * ax + j * bx, y + i * ay + j * by


def element_at(array, footprint, point):
    """Index (i, j) of the element of an array whose footprint holds point, or None."""
    x, y, ax, ay, bx, by, na, nb = array
    i, j = element_index(array, (point.x - x - footprint.left, point.y - y - footprint.bottom))
    for ci in (i, i - 1, i + 1):
        for cj in (j, j - 1, j + 1):
            if 0 <= ci < na and 0 <= cj < nb and footprint.moved(*element_origin(array, ci, cj)).contains(point):
                return ci, cj
    return None


def pass_conflicts(top, cell, number, space):
    """Edge pairs of one pass's shapes that stand closer than the fill's space."""
    iterator = top.begin_shapes_rec(layer(number))
    iterator.unselect_all_cells()
    iterator.select_cells([cell.cell_index()])
    store = pya.DeepShapeStore()
    shapes = pya.Region(iterator, store)
    return list(shapes.space_check(space).each())


# KLayout's fill from each piece of space places the squares of one pass
# up to 0.11 um closer than the pitch allows where pieces meet, which the
# kit's filler space rules (M2Fil.b to M5Fil.b, 0.42 um) count. Of each
# such pair the second square goes, and a pass with a pair left stops the
# stream. FILL_SEED_FAULT=space keeps the pairs, which must then stop it.
def remove_conflicts(top, cell, number, footprint, arrays, space):
    removed = 0
    for _ in range(4):
        conflicts = pass_conflicts(top, cell, number, space)
        if not conflicts or os.environ.get("FILL_SEED_FAULT") == "space":
            return arrays, removed, len(conflicts)
        doomed = {}
        for pair in conflicts:
            edge = pair.second
            point = pya.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
            probe = pya.Box(point, point).enlarged(1)
            for index, array in enumerate(arrays):
                if not array_extent(footprint, *array).touches(probe):
                    continue
                inside = footprint.enlarged(1)
                element = element_at(array, inside, point)
                if element is not None:
                    doomed.setdefault(index, set()).add(element)
                    break
        if not doomed:
            raise RuntimeError(f"{len(conflicts)} fill conflicts on layer {number} found no square")
        kept = []
        for index, array in enumerate(arrays):
            pieces = [array]
            for i, j in sorted(doomed.get(index, ()), reverse=True):
                pieces = [part for piece in pieces for part in remove_element(piece, footprint, array, i, j)]
            kept.extend(pieces)
            removed += len(doomed.get(index, ()))
        arrays = kept
        for instance in list(cell.each_parent_inst()):
            instance.child_inst().delete()
        for array in arrays:
            top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(array[0], array[1]),
                                         pya.Vector(array[2], array[3]), pya.Vector(array[4], array[5]),
                                         array[6], array[7]))
    conflicts = pass_conflicts(top, cell, number, space)
    return arrays, removed, len(conflicts)


def remove_element(piece, footprint, original, i, j):
    """Splits piece around the element that sits at (i, j) of the original array."""
    target = element_origin(original, i, j)
    pi, pj = element_index(piece, (target[0] - piece[0], target[1] - piece[1]))
    for ci in (pi, pi - 1, pi + 1):
        for cj in (pj, pj - 1, pj + 1):
            if 0 <= ci < piece[6] and 0 <= cj < piece[7] and element_origin(piece, ci, cj) == target:
                return split_array(piece, ci, cj)
    return [piece]


def outline_region(kinds, number=None):
    region = pya.Region()
    for kind in kinds:
        for index, outline in job["outlines"][kind]:
            if number is None or not job["layout"].cell(index).bbox_per_layer(layer(number)).empty():
                region.insert(outline)
    return region


def free_space(name):
    top = job["top"]
    blocked = job["keepout"].dup()
    for number, space in DRAWN[name].items():
        iterator = top.begin_shapes_rec(layer(number))
        if name == "Activ":
            iterator.max_depth = 0
        drawn = pya.Region(iterator)
        blocked += drawn.sized(units(space)) if space else drawn
    cell_space = units(CELL_SPACE.get(name, 0.5))
    if name == "Activ":
        blocked += outline_region(["core", "block", "pad"]).sized(cell_space)
        blocked += outline_region(["bond"]).sized(units(BOND_PAD_ACTIV_SPACE))
    else:
        blocked += outline_region(["bond"]).sized(cell_space)
        for number in PATTERNS[name][0]["shapes"]:
            blocked += outline_region(["block", "pad"], (number[0], 0)).sized(cell_space)
    return job["interior"] - blocked


# A worker fills its own copy of the layout, so each pass hands its arrays
# back to be placed again in the caller's
def fill_layer(name):
    start = time.time()
    layout, top = job["layout"], job["top"]
    free = free_space(name)
    free_area = free.area()
    passes = []
    dropped = 0
    for index, pattern in enumerate(PATTERNS[name]):
        cell = layout.create_cell(f"fill_{name}_{index}")
        for number, values in pattern["shapes"].items():
            cell.shapes(layer(number)).insert(box(values))
        footprint = cell.bbox()
        pitch_x, pitch_y = (units(value) for value in pattern["pitch"])
        margin = max(pitch_x - footprint.width(), pitch_y - footprint.height())
        origin = pattern.get("origin", pya.Point(0, 0))
        space = free
        if "open" in pattern:
            half = units(pattern["open"] / 2)
            space = free & free.sized(-half).sized(half)
        if origin is None:
            space = free - grid_lines(free.bbox(), units(CHUNK), margin)
        # The space that a pass leaves is what its tiles leave of the pieces
        # that took some, and every piece too small to take one, which
        # KLayout hands back apart
        remaining, untouched = pya.Region(), pya.Region()
        top.fill_region(space, cell.cell_index(), footprint, pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y),
                        origin, remaining, pya.Vector(margin, margin), untouched, pya.Box())
        remaining += untouched
        arrays = []
        covered = pya.Region()
        for parent in cell.each_parent_inst():
            array = parent.child_inst().cell_inst
            offset = array.trans.disp
            if array.is_regular_array():
                arrays.append((offset.x, offset.y, array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
            else:
                arrays.append((offset.x, offset.y, 0, 0, 0, 0, 1, 1))
            covered.insert(array_extent(footprint, *arrays[-1]))
        if name.startswith("Metal"):
            number = next(iter(pattern["shapes"]))
            arrays, removed, left = remove_conflicts(top, cell, number, footprint, arrays, units(FILL_SPACE))
            if left:
                raise RuntimeError(f"{left} pairs of {name} fill squares closer than {FILL_SPACE} um in pass {index}")
            dropped += removed
        if "open" in pattern:
            remaining = free - covered.sized(margin)
        layout.delete_cell(cell.cell_index())
        passes.append(arrays)
        free = remaining
    return name, passes, free_area, dropped, time.time() - start


# Each layer is filled in a child process of its own, at most so many at a
# time. Plain fork serves, because a process pool hung once inside
# KLayout. A child passes its arrays back in a file.
def fill_in_workers(workers):
    results = {}
    running = {}
    waiting = list(PATTERNS)
    with tempfile.TemporaryDirectory() as folder:
        while waiting or running:
            while waiting and len(running) < workers:
                name = waiting.pop(0)
                path = os.path.join(folder, name)
                process = os.fork()
                if process == 0:
                    status = 0
                    try:
                        with open(path, "wb") as file:
                            pickle.dump(fill_layer(name), file)
                    except BaseException:
                        traceback.print_exc()
                        status = 1
                    os._exit(status)
                running[process] = (name, path)
            process, status = os.wait()
            if process not in running:
                continue
            name, path = running.pop(process)
            if status != 0:
                raise RuntimeError(f"the fill of {name} failed (status {status})")
            with open(path, "rb") as file:
                results[name] = pickle.load(file)
    return [results[name] for name in PATTERNS]


def fill(layout, top, masters, keepout, seal_cell, seal_trans, workers=1):
    start = time.time()
    job.update(layout=layout, top=top)

    # Space inside the seal ring
    seal_ring = pya.Region(seal_cell.begin_shapes_rec(layer((39, 0)))).transformed(seal_trans).merged()
    interior = pya.Region()
    for polygon in seal_ring.each():
        for hole in range(polygon.holes()):
            interior.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
    if interior.is_empty():
        raise RuntimeError("the seal ring encloses no area")
    job["interior"] = interior.sized(-units(SEAL_SPACE)).snapped(units(GRID), units(GRID))
    keepout_region = pya.Region()
    for entry in keepout:
        keepout_region.insert(box(entry[1:]))
    job["keepout"] = keepout_region.sized(units(KEEPOUT_SPACE))

    # Cell outlines by kind
    kinds = {}
    for name, kind in masters.items():
        cell = layout.cell(name)
        if cell is None:
            continue
        if kind.startswith("CORE"):
            kinds[cell.cell_index()] = "core"
        elif kind.startswith("BLOCK"):
            kinds[cell.cell_index()] = "block"
        elif kind.startswith("COVER"):
            kinds[cell.cell_index()] = "bond"
        else:
            kinds[cell.cell_index()] = "pad"
    outlines = {"core": [], "block": [], "bond": [], "pad": []}
    for instance in top.each_inst():
        kind = kinds.get(instance.cell_index)
        if kind:
            outlines[kind].append((instance.cell_index, instance.bbox()))
    job["outlines"] = outlines

    # Fill meets the wiring and a standard cell's metal shape by shape, and
    # every other cell by its outline. The pads, bond pads and macros leave
    # the top cell meanwhile, since the shape iterator would otherwise walk
    # through every level of their hierarchy.
    hidden = []
    for instance in list(top.each_inst()):
        if kinds.get(instance.cell_index, "core") != "core":
            hidden.append((instance.cell_inst, instance.prop_id))
            instance.delete()
    try:
        if workers > 1:
            results = fill_in_workers(workers)
        else:
            results = [fill_layer(name) for name in PATTERNS]
    finally:
        for array, properties in hidden:
            top.insert(array, properties)

    # Fill cells and their arrays in the top cell
    dbu = layout.dbu
    grid = units(GRID)
    print(f"{'layer':10s} {'free mm2':>9s} {'fill mm2':>9s} {'shapes':>9s} {'dropped':>8s} {'time s':>7s}")
    placed = pya.Region()
    for name, passes, free_area, dropped, seconds in results:
        filled = 0.0
        count = 0
        for index, (pattern, arrays) in enumerate(zip(PATTERNS[name], passes)):
            cell = layout.create_cell(f"fill_{name}_{index}")
            for number, values in pattern["shapes"].items():
                cell.shapes(layer(number)).insert(box(values))
            footprint = cell.bbox()
            for x, y, ax, ay, bx, by, na, nb in arrays:
                if x % grid or y % grid:
                    raise RuntimeError(f"fill of {name} off the {GRID} um grid at {x * dbu}, {y * dbu}")
                top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(x, y),
                                             pya.Vector(ax, ay), pya.Vector(bx, by), na, nb))
                placed.insert(array_extent(footprint, x, y, ax, ay, bx, by, na, nb))
                count += na * nb
                filled += na * nb * box(list(pattern["shapes"].values())[0]).area()
        print(f"{name:10s} {free_area * dbu * dbu / 1e6:9.3f} {filled * dbu * dbu / 1e6:9.3f}"
              f" {count:9d} {dropped:8d} {seconds:7.0f}")

    # Every array inside the seal ring and clear of the keep-out
    placed.merged_semantics = False
    beyond = pya.Region(job["interior"].bbox().enlarged(units(1000.0))) - job["interior"].sized(1)
    astray = placed.interacting(beyond) + placed.interacting(job["keepout"].sized(-1))
    if not astray.is_empty():
        raise RuntimeError(f"{astray.count()} fill arrays leave the seal ring or enter the keep-out,"
                           f" within {astray.bbox().to_dtype(dbu)}")
    print(f"fill done in {time.time() - start:.0f} s with {workers} workers")
