# Fill of dda_chip for the kit's density rules

import os
import pickle
import tempfile
import time
import traceback

import pya

# Fill patterns by layer, in um: each pass places its shapes on a fixed
# grid of pitches in the space that the passes before it left. The last
# Metal1 pass fits one row of squares between the rails of filler cells.
# Activ and GatPoly share one pattern, where the GatPoly bar crosses the
# Activ tile with 0.2 um to spare at either end (GFil.j asks for 0.18).
PATTERNS = {
    "Metal1": [
        {"pitch": (4.6, 4.6), "shapes": {(8, 22): (0.0, 0.0, 4.0, 4.0)}},
        {"pitch": (1.8, 1.8), "shapes": {(8, 22): (0.0, 0.0, 1.2, 1.2)}},
        {"pitch": (1.45, 1.45), "shapes": {(8, 22): (0.0, 0.0, 1.0, 1.0)}},
    ],
}
for name, number in (("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    PATTERNS[name] = [
        {"pitch": (3.8, 3.8), "shapes": {(number, 22): (0.0, 0.0, 2.6, 2.6)}},
        {"pitch": (1.8, 1.8), "shapes": {(number, 22): (0.0, 0.0, 1.2, 1.2)}},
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

# Drawn layers and the space that fill keeps from them (um)
DRAWN = {"Activ": {(1, 0): 1.2, (5, 0): 1.2, (6, 0): 1.2, (31, 0): 1.2, (14, 0): 1.2,
                   (32, 0): 1.2, (26, 0): 1.2, (1, 23): 0.0, (5, 23): 0.0}}
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
                     ("TopMetal1", 126), ("TopMetal2", 134)):
    top_metal = name.startswith("Top")
    DRAWN[name] = {(number, 0): 3.05 if top_metal else 0.5, (number, 2): 3.05 if top_metal else 0.5,
                   (number, 23): 0.0, (160, 0): 0.0, (26, 0): 4.9 if top_metal else 1.0}

# Space from the cells that fill leaves alone (um). Pads and bond pads
# keep every fill out of their outline, macros only on the layers that
# they draw. Activ keeps 11.2 um from a bond pad (Pad.d1R).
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
        blocked += outline_region(["pad", "bond"]).sized(cell_space)
        for number in PATTERNS[name][0]["shapes"]:
            blocked += outline_region(["block"], (number[0], 0)).sized(cell_space)
    return job["interior"] - blocked


# A worker fills its own copy of the layout, so each pass hands its arrays
# back to be placed again in the caller's
def fill_layer(name):
    start = time.time()
    layout, top = job["layout"], job["top"]
    free = free_space(name)
    free_area = free.area()
    passes = []
    for index, pattern in enumerate(PATTERNS[name]):
        cell = layout.create_cell(f"fill_{name}_{index}")
        for number, values in pattern["shapes"].items():
            cell.shapes(layer(number)).insert(box(values))
        footprint = cell.bbox()
        pitch_x, pitch_y = (units(value) for value in pattern["pitch"])
        margin = max(pitch_x - footprint.width(), pitch_y - footprint.height())
        remaining = pya.Region()
        top.fill_region(free, cell.cell_index(), footprint, pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y),
                        pya.Point(0, 0), remaining, pya.Vector(margin, margin), None, pya.Box())
        arrays = []
        for instance in cell.each_parent_inst():
            array = instance.inst()
            offset = array.trans.disp
            if array.is_regular_array():
                arrays.append((offset.x, offset.y, array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
            else:
                arrays.append((offset.x, offset.y, 0, 0, 0, 0, 1, 1))
        layout.delete_cell(cell.cell_index())
        passes.append(arrays)
        free = remaining
    return name, passes, free_area, time.time() - start


# Each layer is filled in a child process of its own, at most so many at a
# time. Plain fork serves, because a process pool hung now and then inside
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
    job["interior"] = interior.sized(-units(SEAL_SPACE))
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
    print(f"{'layer':10s} {'free mm2':>9s} {'fill mm2':>9s} {'shapes':>9s} {'time s':>7s}")
    for name, passes, free_area, seconds in results:
        filled = 0.0
        count = 0
        for index, (pattern, arrays) in enumerate(zip(PATTERNS[name], passes)):
            cell = layout.create_cell(f"fill_{name}_{index}")
            for number, values in pattern["shapes"].items():
                cell.shapes(layer(number)).insert(box(values))
            for x, y, ax, ay, bx, by, na, nb in arrays:
                top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(x, y),
                                             pya.Vector(ax, ay), pya.Vector(bx, by), na, nb))
                count += na * nb
                filled += na * nb * box(list(pattern["shapes"].values())[0]).area()
        print(f"{name:10s} {free_area * dbu * dbu / 1e6:9.3f} {filled * dbu * dbu / 1e6:9.3f}"
              f" {count:9d} {seconds:7.0f}")
    print(f"fill done in {time.time() - start:.0f} s with {workers} workers")
