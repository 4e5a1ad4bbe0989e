# Copies of a chip GDS with known changes, for the base-layer check's test
# Run: $PYTHON_EXE tests/base_layers/derive.py GDS TOP KIND OUT.gds [X1,Y1,X2,Y2 for KIND window, in um]
import math
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL_TEXTS = [(8, 25), (10, 25), (30, 25), (50, 25), (67, 25)]
METAL3_PIN = (30, 2)
METAL3 = (30, 0)
METAL2_FILL = (10, 22)
VIA2 = (29, 0)
GRID_STEP = 5
SEARCH_STEP = 10.0


def fail(message):
    print(f"[ERROR derive] {message}")
    sys.exit(1)


def units(value):
    return int(round(value / layout.dbu))


def index(pair):
    return layout.layer(*pair)


# Placement of new shapes
# A new shape goes where its layer holds nothing within 1 um, because a
# shape drawn over an old one may vanish in the merge and pass unseen.
def free_box(pair, size):
    extent = top.bbox()
    center = extent.center()
    half = units(size) // 2
    margin = units(1.0)
    step = units(SEARCH_STEP)
    rings = int(max(extent.width(), extent.height()) / step / 2) + 1
    for ring in range(rings):
        for column in range(-ring, ring + 1):
            for row in range(-ring, ring + 1):
                if max(abs(column), abs(row)) != ring:
                    continue
                x = center.x + column * step
                y = center.y + row * step
                box = db.Box(x - half, y - half, x + half, y + half)
                if not extent.contains(box.p1) or not extent.contains(box.p2):
                    continue
                if top.begin_shapes_rec_touching(index(pair), box.enlarged(margin, margin)).at_end():
                    return box
    fail(f"no free place on {pair[0]}/{pair[1]}")


def add_box(pair, size=2.0):
    box = free_box(pair, size)
    top.shapes(index(pair)).insert(box)
    print(f"added {pair[0]}/{pair[1]} box {box.to_dtype(layout.dbu)}")


# Standard cells next to the middle of the chip, which hold GatPoly
def cell_has(cell, pair, known={}):
    if (cell.cell_index(), pair) not in known:
        known[(cell.cell_index(), pair)] = not cell.begin_shapes_rec(index(pair)).at_end()
    return known[(cell.cell_index(), pair)]


def core_instances(count):
    center = top.bbox().center()
    candidates = []
    for instance in top.each_inst():
        box = instance.bbox()
        if instance.is_regular_array() or box.width() > units(20.0) or box.height() > units(10.0):
            continue
        if not cell_has(instance.cell, GATPOLY):
            continue
        distance = math.hypot(box.center().x - center.x, box.center().y - center.y)
        candidates.append((distance, instance.cell.name, box.left, box.bottom, instance))
    if len(candidates) < count:
        fail(f"only {len(candidates)} standard cell instances with GatPoly")
    candidates.sort(key=lambda entry: entry[:4])
    return [entry[4] for entry in candidates[:count]]


def gatpoly_area(box):
    return db.Region(top.begin_shapes_rec_touching(index(GATPOLY), box)).merged().area()


# A standard cell is flattened into the top cell, which keeps the drawing,
# and then loses the first of its GatPoly shapes whose removal shrinks the
# merged GatPoly
def remove_gatpoly():
    instance = core_instances(1)[0]
    name = instance.cell.name
    box = instance.bbox()
    before = {shape.polygon.to_s() for shape in top.shapes(index(GATPOLY)).each_touching(box)}
    instance.flatten()
    area = gatpoly_area(box)
    for shape in list(top.shapes(index(GATPOLY)).each_touching(box)):
        polygon = shape.polygon
        if polygon.to_s() in before:
            continue
        shape.delete()
        if gatpoly_area(box) < area:
            print(f"removed GatPoly {polygon.to_dtype(layout.dbu)} of {name} at {box.to_dtype(layout.dbu)}")
            return
        top.shapes(index(GATPOLY)).insert(polygon)
    fail(f"no GatPoly shape of {name} changes the merged GatPoly")


# One text of the top cell, or of a standard cell flattened into it, where
# the top cell has none
def change_text():
    for attempt in range(2):
        for pair in METAL_TEXTS:
            for shape in top.shapes(index(pair)).each(db.Shapes.STexts):
                old = shape.text_string
                shape.text_string = old + "_X"
                print(f"text {old!r} at {shape.text_pos} on {pair[0]}/{pair[1]} now reads {shape.text_string!r}")
                return
        core_instances(1)[0].flatten()
    fail("no text on a metal text layer in the top cell or a standard cell")


def move_instance():
    instance = core_instances(1)[0]
    box = instance.bbox()
    instance.transform(db.Trans(GRID_STEP, 0))
    print(f"moved {instance.cell.name} at {box.to_dtype(layout.dbu)} by {GRID_STEP} dbu in x")


# Same drawing, other hierarchy and shape order: standard cells flattened
# into the top cell, others moved into a new cell, one Activ shape cut in
# two overlapping halves, and every shape of the top cell inserted again
# in reverse order
def regroup():
    instances = core_instances(400)
    for instance in instances[:200]:
        instance.flatten()
    group = layout.create_cell("base_layers_regroup")
    for instance in instances[200:]:
        group.insert(instance.cell_inst)
        instance.delete()
    top.insert(db.CellInstArray(group.cell_index(), db.Trans()))

    shapes = top.shapes(index(ACTIV))
    shape = next((shape for shape in shapes.each() if shape.bbox().width() > 4), None)
    if shape is None:
        fail("no Activ shape in the top cell after flattening")
    polygon = shape.polygon
    box = polygon.bbox()
    middle = box.center().x
    shapes.erase(shape)
    shapes.insert(db.Region(polygon) & db.Region(db.Box(box.left, box.bottom, middle + 2, box.top)))
    shapes.insert(db.Region(polygon) & db.Region(db.Box(middle - 2, box.bottom, box.right, box.top)))

    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        saved = db.Shapes()
        saved.insert(shapes)
        shapes.clear()
        for shape in reversed(list(saved.each())):
            shapes.insert(shape)
    print(f"flattened 200 standard cells, moved 200 into {group.name}, cut Activ {box.to_dtype(layout.dbu)}, "
          f"top cell shapes in reverse order")


if len(sys.argv) not in (5, 6):
    fail("usage: derive.py GDS TOP KIND OUT.gds [X1,Y1,X2,Y2]")
source, top_name, kind, output = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    fail(f"{source} has no cell {top_name}")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
options.gds2_write_timestamps = False

if kind == "window":
    window = db.DBox(*[float(value) for value in sys.argv[5].split(",")]).to_itype(layout.dbu)
    clipped = layout.cell(layout.clip(top.cell_index(), window))
    top.name = f"{top_name}_whole"
    clipped.name = top_name
    options.select_cell(clipped.cell_index())
    print(f"clipped {top_name} to {window.to_dtype(layout.dbu)}")
elif kind == "regrouped":
    regroup()
elif kind == "base_changed":
    add_box(ACTIV)
    remove_gatpoly()
    change_text()
    add_box(METAL3_PIN)
elif kind == "instance_moved":
    move_instance()
elif kind == "metal_changed":
    add_box(METAL3)
    add_box(METAL2_FILL)
    add_box(VIA2, 0.2)
else:
    fail(f"unknown kind {kind}")

layout.write(output, options)
