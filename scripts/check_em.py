# Holds the supply currents of sign-off's IR run to the technology LEF's DC current limits.
# Run: openroad -exit -no_init -python scripts/check_em.py IR_FOLDER DB [TECH_LEF]
import csv
import math
import os
import re
import sys

import odb

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET = 10000
VIA_REACH = 10
EXAMPLES = 3

problems = {}


def problem(kind, example, count=1):
    total, examples = problems.get(kind, (0, []))
    if example not in examples and len(examples) < EXAMPLES:
        examples.append(example)
    problems[kind] = (total + count, examples)


def stop(message):
    print(f"EM FAIL {message}")
    sys.exit(1)


# Limits
# A routing layer's limit is in mA per um of width and a cut layer's in
# mA per cut, as the kit's rules give them. A table is interpolated
# between its widths (or cut areas) and held at its ends.
def lef_limits(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    units = re.search(r"^\s*UNITS\b(.*?)^\s*END UNITS\b", text, re.S | re.M)
    current = re.search(r"\bCURRENT\s+(\w+)", units.group(1)) if units else None
    if current and current.group(1) != "MILLIAMPS":
        stop(f"{path} states currents in {current.group(1)}")
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        tokens = body.replace(";", " ; ").split()
        limit = None
        if "DCCURRENTDENSITY" in tokens:
            at = tokens.index("DCCURRENTDENSITY")
            try:
                limit = read_table(tokens[at + 1:])
            except (ValueError, IndexError):
                stop(f"{path} layer {name}: unreadable DCCURRENTDENSITY {' '.join(tokens[at:at + 12])}")
        layers.append((name, kind.group(1) if kind else None, limit))
    if not layers:
        stop(f"{path} holds no layer")
    return layers


def read_table(tokens):
    if tokens[0] != "AVERAGE":
        raise ValueError
    if tokens[2] == ";":
        return [(0.0, float(tokens[1]))]
    if tokens[1] not in ("WIDTH", "CUTAREA"):
        raise ValueError
    end = tokens.index(";")
    keys = [float(token) for token in tokens[2:end]]
    if tokens[end + 1] != "TABLEENTRIES":
        raise ValueError
    values = [float(token) for token in tokens[end + 2:tokens.index(";", end + 1)]]
    if len(keys) != len(values) or not keys:
        raise ValueError
    return list(zip(keys, values))


def limit_at(table, key):
    if key <= table[0][0]:
        return table[0][1]
    for (low_key, low), (high_key, high) in zip(table, table[1:]):
        if key <= high_key:
            return low + (high - low) * (key - low_key) / (high_key - low_key)
    return table[-1][1]


# Geometry of a supply net
# Wires come from the net's special wiring, and else from the supply pins
# of cells, macros and pads, whose shapes the solver also takes as wire.
# Vias carry their cut count and cut area.
def buckets(box):
    for x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            yield x, y


def cut_shapes(via):
    if via.hasParams():
        params = via.getViaParams()
        return params.getNumCutRows() * params.getNumCutCols(), params.getXCutSize() * params.getYCutSize()
    cuts = [box for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
    return len(cuts), cuts[0].getDX() * cuts[0].getDY() if cuts else 0


def net_geometry(net):
    wires = {}
    pins = {}
    vias = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                count, cut_area = cut_shapes(via)
                key = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                for bucket in buckets(corners):
                    vias.setdefault(key, {}).setdefault(bucket, []).append((corners, count, cut_area))

                # A via's own metal joins the wires of a stack
                x, y = box.getViaXY()
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer.getType() != "ROUTING":
                        continue
                    metal = (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                    for bucket in buckets(metal):
                        wires.setdefault(layer.getName(), {}).setdefault(bucket, []).append(metal)
            else:
                for bucket in buckets(corners):
                    wires.setdefault(box.getTechLayer().getName(), {}).setdefault(bucket, []).append(corners)
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            corners = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for bucket in buckets(corners):
                pins.setdefault(layer.getName(), {}).setdefault(bucket, []).append(corners)
    return wires, pins, vias


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def distance(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def nearby(index, point, reach=0):
    x, y = point[0] // BUCKET, point[1] // BUCKET
    for column in range(x - reach, x + reach + 1):
        for row in range(y - reach, y + reach + 1):
            yield from index.get((column, row), [])


def wire_width(shapes, layer, start, end):
    """The narrowest shape under both ends, measured across the segment, in um."""
    widths = []
    for box in nearby(shapes.get(layer, {}), start):
        if inside(start, box) and inside(end, box):
            if start[1] == end[1]:
                widths.append(box[3] - box[1])
            elif start[0] == end[0]:
                widths.append(box[2] - box[0])
            else:
                widths.append(min(box[2] - box[0], box[3] - box[1]))
    if not widths:
        # A pin drawn as several rectangles: the solver joins nodes of
        # neighbouring rectangles, so the narrower rectangle counts.
        ends = [[min(box[2] - box[0], box[3] - box[1]) for box in nearby(shapes.get(layer, {}), point)
                 if inside(point, box)] for point in (start, end)]
        if all(ends):
            widths = [min(ends[0] + ends[1])]
    return min(widths) / micron if widths else None


def via_cuts(vias, pair, lower, upper):
    """Cut count and cut area of the via nearest to both ends.

    The solver joins a via to the nearest node on each layer, which can lie
    a few um off the via, so the via whose box is closest to both ends is
    taken, and the one with the fewest cuts among equals.
    """
    found = [(distance(lower, box) + distance(upper, box), count, cut_area, box)
             for point in (lower, upper) for box, count, cut_area in nearby(vias.get(pair, {}), point, 1)]
    if not found:
        return None
    gap, count, cut_area, box = min(found)
    return (count, cut_area, (pair, box)) if gap <= VIA_REACH * micron else None


# Inputs
if len(sys.argv) < 3:
    stop("usage: check_em.py IR_FOLDER DB [TECH_LEF]")
folder = sys.argv[1]
if os.path.isdir(os.path.join(folder, "ir")):
    folder = os.path.join(folder, "ir")
lef_path = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
if len(sys.argv) > 3:
    lef_path = sys.argv[3]
if not os.path.exists(sys.argv[2]):
    stop(f"no database {sys.argv[2]}")
if not os.path.exists(lef_path):
    stop(f"no technology LEF {lef_path}")
layers = lef_limits(lef_path)
limits = {name: limit for name, _, limit in layers}
kinds = {name: kind for name, kind, _ in layers}
order = [name for name, kind, _ in layers if kind in ("ROUTING", "CUT")]

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[2])
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
supplies = sorted(net.getName() for net in block.getNets()
                  if net.getSigType() in ("POWER", "GROUND") and any(True for _ in net.getSWires()))
if not supplies:
    stop(f"{sys.argv[2]} has no supply net with special wiring")
found = sorted(name[:-len(".current.csv")] for name in os.listdir(folder) if name.endswith(".current.csv")) \
    if os.path.isdir(folder) else []
for name in sorted(set(supplies) | set(found)):
    for suffix in (".current.csv", ".voltage.csv"):
        path = os.path.join(folder, name + suffix)
        if not os.path.exists(path):
            stop(f"missing {path}")
        if os.path.getsize(path) == 0:
            stop(f"empty {path}")


def coordinate(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return round(value * micron)


def read_rows(path, columns):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = [column.strip() for column in next(rows, [])]
        unknown = [column for column in header if column not in columns]
        if unknown or header != columns:
            stop(f"{path}: columns {header} are not the expected {columns}")
        count = 0
        for number, row in enumerate(rows, start=2):
            if len(row) != len(columns):
                problem(f"unparsed line in {path}", f"line {number}: {','.join(row)[:80]}")
                continue
            count += 1
            yield number, [field.strip() for field in row]
        if count == 0:
            stop(f"{path} has a header and no data")


# Currents
worst_layer = {}
worst_net = {}
rows_read = 0
for name in sorted(set(supplies) | set(found)):
    net = block.findNet(name)
    if net is None:
        stop(f"{name}.current.csv names a net that the database does not hold")
    wires, pins, vias = net_geometry(net)
    path = os.path.join(folder, name + ".current.csv")
    used = set()
    for number, row in read_rows(path, CURRENT_COLUMNS):
        try:
            lower_layer, upper_layer = row[0], row[3]
            start = (coordinate(row[1]), coordinate(row[2]))
            end = (coordinate(row[4]), coordinate(row[5]))
            current = abs(float(row[6])) * 1000
            if not math.isfinite(current):
                raise ValueError
        except ValueError:
            problem(f"unparsed line in {path}", f"line {number}: {','.join(row)[:80]}")
            continue
        rows_read += 1
        unknown = [layer for layer in (lower_layer, upper_layer) if kinds.get(layer) != "ROUTING"]
        if unknown:
            problem("unknown layer", f"{path} line {number}: {unknown[0]}")
            continue
        place = f"({row[1]}, {row[2]})"
        if lower_layer == upper_layer:
            layer = lower_layer
            if limits[layer] is None:
                problem("layer without a limit", layer)
                continue
            width = wire_width(wires, layer, start, end) or wire_width(pins, layer, start, end)
            if width is None:
                problem("segment on no shape of its net", f"{name} {layer} {place} to ({row[4]}, {row[5]})")
                continue
            capacity = limit_at(limits[layer], width) * width
            detail = f"{current:.4g} mA in {width:g} um at {place}"
        else:
            low, high = sorted((order.index(lower_layer), order.index(upper_layer)))
            if high - low != 2 or kinds[order[low + 1]] != "CUT":
                problem("via between layers that are not adjacent", f"{path} line {number}")
                continue
            layer = order[low + 1]
            if limits[layer] is None:
                problem("layer without a limit", layer)
                continue
            pair = (order[low], order[high])
            lower = start if lower_layer == order[low] else end
            upper = end if lower is start else start
            cuts = via_cuts(vias, pair, lower, upper)
            if cuts is None or cuts[0] == 0:
                problem("via on no via of its net", f"{name} {layer} {place}")
                continue
            count, cut_area, via = cuts
            used.add(via)
            capacity = limit_at(limits[layer], cut_area / micron ** 2) * count
            detail = f"{current:.4g} mA in {count} cuts at {place}"
        ratio = current / capacity
        if ratio > worst_layer.get(layer, (-1, ""))[0]:
            worst_layer[layer] = (ratio, f"{name} {detail}")
        if ratio > worst_net.get(name, (-1, ""))[0]:
            worst_net[name] = (ratio, f"{layer} {detail}")
        if ratio > 1:
            problem("over the limit", f"{name} {layer} {detail}, {ratio:.2f} of the limit")

    # Every via of the net has a row, so a file cut short at a line end
    # shows as vias without one.
    unread = {(pair, box) for pair, index in vias.items() for boxes in index.values()
              for box, _, _ in boxes} - used
    for pair, box in sorted(unread)[:1]:
        problem("via with no row", f"{name} {pair[0]}-{pair[1]} at ({box[0] / micron:.3f}, {box[1] / micron:.3f})",
                len(unread))

    voltages = []
    path = os.path.join(folder, name + ".voltage.csv")
    for number, row in read_rows(path, VOLTAGE_COLUMNS):
        try:
            voltages.append((float(row[5]), coordinate(row[3]) / micron, coordinate(row[4]) / micron))
        except ValueError:
            problem(f"unparsed line in {path}", f"line {number}: {','.join(row)[:80]}")
    if voltages:
        low, high = min(voltages), max(voltages)
        print(f"{name}: {len(voltages)} pins from {low[0]:.4f} V at ({low[1]:.1f}, {low[2]:.1f}) "
              f"to {high[0]:.4f} V at ({high[1]:.1f}, {high[2]:.1f})")

# Report
for layer in order:
    if layer in worst_layer:
        ratio, where = worst_layer[layer]
        print(f"layer {layer:10s} worst {ratio:6.3f} of the limit: {where}")
for name, (ratio, where) in sorted(worst_net.items()):
    print(f"net {name:6s} worst {ratio:6.3f} of the limit: {where}")
for kind, (total, examples) in problems.items():
    print(f"{kind}: {total}, {'; '.join(examples)}")
if problems:
    stop(", ".join(f"{total} {kind}" for kind, (total, _) in problems.items()))
print(f"EM PASS {rows_read} segments and vias of {', '.join(sorted(set(supplies) | set(found)))}, "
      f"worst {max(ratio for ratio, _ in worst_net.values()):.3f} of the limit")
