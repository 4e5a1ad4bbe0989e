# Holds a placed dda_chip database to the floorplan and scan targets.
# Run: openroad -exit -no_init -python scripts/check_floorplan.py DB [--fault KIND]
import argparse
import fnmatch
import math
import re
import sys

import odb

# Targets
UTILIZATION = (0.48, 0.60)
KEEPOUT_SIDE = 250.0
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_TOP = "Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
PADS_PER_SIDE = {"west": 23, "south": 18, "east": 21, "north": 18}
SCAN_CHAINS = 4
SPARE_GATES = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_and2_1", "sg13g2_or2_1",
               "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"]
SPARE_KINDS = SPARE_GATES + ["sg13g2_buf_2"]
SPARE_REACH = 20.0
GROUP_KINDS = SPARE_GATES + ["sg13g2_buf_4"]
GROUP_FLOPS = 2
TIE_FANOUT = 8

# Seeded faults, each of which must fail the check
FAULTS = {
    "far": "one spare group moved 150 um east of its place",
    "tie": "an eighth input on a spare group's tie-low cell",
    "enable": "a spare flip-flop's SCE on its group's tie-low net",
    "chain": "a spare flip-flop taken out of its chain",
    "wire": "a routed Metal2 wire of a new net inside the keep-out",
}
parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--fault", choices=sorted(FAULTS))
arguments = parser.parse_args()

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def settings(path="flow/settings.mk"):
    values = {}
    for line in open(path).read().replace("\\\n", " ").splitlines():
        match = re.match(r"export (\w+) :?= (.*)", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    return values


class Box:
    def __init__(self, x_min, y_min, x_max, y_max):
        self.box = (x_min, y_min, x_max, y_max)

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


def overlaps(box, region):
    return (box.xMin() < region[2] and box.xMax() > region[0]
            and box.yMin() < region[3] and box.yMax() > region[1])


def pad_side(name):
    base = name[len("u_pad_"):]
    supply = re.match(r"(io)?v(dd|ss)_(\w+?)\d$", base)
    if supply:
        return supply.group(3)
    if base.startswith("adc_"):
        return "west"
    if base.startswith("fe_"):
        return "south"
    if base.startswith(("wf_", "spi_", "irq")):
        return "east"
    return "north"


db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
tech = db.getTech()
micron = block.getDbUnitsPerMicron()
flow = settings()


def um(value):
    return value / micron


core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"]
cells = [inst for inst in insts if inst.getMaster().isCore()]


# Spare groups and their units
# Flat synthesis keeps a unit's name only on its registers, clock gates and
# wrapper cells, so those give the unit's centre of mass, as in the flow.
def unescaped(name):
    return name.replace("\\", "")


def group_name(unit):
    name = re.sub(r"^u_core\.", "", unit)
    name = re.sub(r"(^|\.)u_", r"\1", name)
    name = re.sub(r"g_\w+\[(\d+)\]\.(\w+)", r"\2\1", name)
    return name.replace(".", "_")


def centre(insts):
    weights = [inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts]
    boxes = [inst.getBBox() for inst in insts]
    x = sum(weight * (box.xMin() + box.xMax()) / 2 for weight, box in zip(weights, boxes)) / sum(weights)
    y = sum(weight * (box.yMin() + box.yMax()) / 2 for weight, box in zip(weights, boxes)) / sum(weights)
    return x, y


unit_patterns = flow["SPARE_UNITS"].split()
unit_cells = {}
for inst in cells:
    parts = unescaped(inst.getName()).split(".")
    for pattern in unit_patterns:
        depth = len(pattern.split("."))
        if len(parts) > depth and fnmatch.fnmatchcase(".".join(parts[:depth]), pattern):
            unit_cells.setdefault(".".join(parts[:depth]), []).append(inst)
            break
groups = {unit: [inst for inst in cells if inst.getName().startswith(f"spare_{group_name(unit)}_")]
          for unit in unit_cells}


def tie_nets(members):
    return sorted({inst.findITerm("L_LO").getNet().getName(): inst.findITerm("L_LO").getNet()
                   for inst in members if inst.getMaster().getName() == "sg13g2_tielo"}.items())


if arguments.fault:
    print(f"Seeded fault: {FAULTS[arguments.fault]}")
    unit, members = sorted(groups.items())[0]
    flops = [inst for inst in members if inst.getMaster().getName() == flow["SPARE_FLOP"]]
    held = [inst for inst in members if inst.isDoNotTouch()]
    for inst in held:
        inst.setDoNotTouch(False)
    if arguments.fault == "far":
        for inst in members:
            x, y = inst.getLocation()
            inst.setLocation(x + 150 * micron, y)
    elif arguments.fault == "tie":
        (_, fuller), (_, other) = tie_nets(members)[:2]
        moved = [iterm for iterm in other.getITerms() if iterm.isInputSignal()][0]
        moved.disconnect()
        moved.connect(fuller)
    elif arguments.fault == "enable":
        flops[0].findITerm("SCE").disconnect()
        flops[0].findITerm("SCE").connect(tie_nets(members)[0][1])
    elif arguments.fault == "chain":
        bypass = flops[0].findITerm("SCD").getNet()
        for iterm in list(flops[0].findITerm("Q").getNet().getITerms()):
            if iterm.isInputSignal():
                iterm.disconnect()
                iterm.connect(bypass)
    for inst in held:
        inst.setDoNotTouch(True)

# Outline
core_width = um(core.xMax() - core.xMin())
core_height = um(core.yMax() - core.yMin())
check(abs(core_width - core_height) < 0.5,
      f"core is square: {core_width:.2f} x {core_height:.2f} um")
check(abs(core_width - float(flow["CORE_SIDE"])) < 0.5,
      f"core side is the flow's {flow['CORE_SIDE']} um")

# Utilization
core_area = um(core.xMax() - core.xMin()) * um(core.yMax() - core.yMin())
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in cells if not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")))
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
utilization = (cell_area + macro_area) / core_area
check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
      f"utilization {utilization:.3f} within {UTILIZATION} "
      f"(cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2)")
check(all(inst.isPlaced() for inst in insts), "every instance is placed")

# Keep-out at the northeast core corner
side = int(KEEPOUT_SIDE * micron)
keepout = (core.xMax() - side, core.yMax() - side, core.xMax(), core.yMax())
intruders = [inst.getName() for inst in cells if overlaps(inst.getBBox(), keepout)]
check(not intruders, f"no cell in the keep-out ({len(intruders)} found: {intruders[:3]})")


def row_box(row):
    x, y = row.getOrigin()
    site = row.getSite()
    return x, y, x + row.getSiteCount() * site.getWidth(), y + site.getHeight()


rows = [row.getName() for row in block.getRows() if overlaps(Box(*row_box(row)), keepout)]
check(not rows, f"no row in the keep-out ({len(rows)} found)")
blocked = [blockage for blockage in block.getBlockages()
           if not blockage.isSoft() and blockage.getMaxDensity() == 0
           and blockage.getBBox().xMin() <= keepout[0] and blockage.getBBox().yMin() <= keepout[1]
           and blockage.getBBox().xMax() >= keepout[2] and blockage.getBBox().yMax() >= keepout[3]]
check(len(blocked) > 0, "a hard placement blockage covers the keep-out")
for layer in KEEPOUT_LAYERS:
    covered = any(obstruction.getBBox().getTechLayer().getName() == layer
                  and obstruction.getBBox().xMin() <= keepout[0] and obstruction.getBBox().yMin() <= keepout[1]
                  and obstruction.getBBox().xMax() >= keepout[2] and obstruction.getBBox().yMax() >= keepout[3]
                  for obstruction in block.getObstructions())
    check(covered, f"a routing obstruction on {layer} covers the keep-out")
if arguments.fault == "wire":
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(odb.dbNet_create(block, "fault_keepout_wire")))
    encoder.newPath(tech.findLayer("Metal2"), "ROUTED")
    encoder.addPoint(keepout[0] + side // 2, keepout[1] + side // 4)
    encoder.addPoint(keepout[0] + side // 2, keepout[1] + side // 2)
    encoder.end()

shapes = []
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                via = wire.getTechVia() or wire.getBlockVia()
                layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            else:
                layers = [wire.getTechLayer().getName()]
            if overlaps(wire, keepout) and set(layers) & set(KEEPOUT_LAYERS):
                shapes.append((net.getName(), layers))
    # A routed database: read each shape of the net's wire, since the
    # wire's bounding box does not reach Python.
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path, piece = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                if overlaps(piece.shape, keepout) and piece.layer.getName() in KEEPOUT_LAYERS:
                    shapes.append((net.getName(), [piece.layer.getName()]))
check(not shapes, f"no Metal1 to Metal5 shape in the keep-out ({len(shapes)} found: {shapes[:3]})")

# ECO room in the stack channels
stack_regex = "^" + re.escape(flow["STACK_MACROS"]).replace(r"\*", ".*") + "$"
stack_west = min((inst.getBBox().xMin() for inst in macros if re.match(stack_regex, inst.getName())), default=0)
strips = [blockage.getBBox() for blockage in block.getBlockages()
          if blockage.getMaxDensity() == 0 and blockage.getBBox().xMin() == stack_west
          and blockage.getBBox().xMax() == core.xMax()]
check(len(strips) == 2, f"two ECO strips in the stack channels ({len(strips)})")
crowded = [inst.getName() for inst in cells for strip in strips
           if overlaps(inst.getBBox(), (strip.xMin(), strip.yMin(), strip.xMax(), strip.yMax()))]
check(not crowded, f"the ECO strips hold no cell ({crowded[:3]})")

# Spare cells along the ECO strips
spares = [inst for inst in cells if re.match(r"spare_lane\d+_group\d+_", inst.getName())]
reach = int(SPARE_REACH * micron)
distant = {inst.getName() for inst in spares}
for index, strip in enumerate(sorted(strips, key=lambda box: box.yMin())):
    beside = [inst for inst in spares
              if overlaps(inst.getBBox(), (strip.xMin(), strip.yMin() - reach, strip.xMax(), strip.yMax() + reach))]
    missing = set(SPARE_KINDS) - {inst.getMaster().getName() for inst in beside}
    check(not missing, f"ECO strip {index} has {len(beside)} spare cells beside it ({sorted(missing)[:3]} missing)")
    distant -= {inst.getName() for inst in beside}
check(not distant, f"every spare cell within {SPARE_REACH:.0f} um of an ECO strip ({sorted(distant)[:3]})")
touchable = [inst.getName() for inst in spares if not inst.isDoNotTouch()]
check(not touchable, f"every spare cell is dont_touch ({touchable[:3]})")
untied = []
for inst in spares:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal():
            drivers = [term.getInst().getMaster().getName() for term in net.getITerms()
                       if term.isOutputSignal()] if net else []
            if drivers != ["sg13g2_tielo"]:
                untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        elif iterm.isOutputSignal() and inst.getMaster().getName() != "sg13g2_tielo" and net is not None:
            untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {net.getName()}")
check(not untied, f"every spare input tied low and every spare output open ({untied[:3]})")

# Pads on their sides
counts = {side: 0 for side in PADS_PER_SIDE}
misplaced = []
for inst in insts:
    if not inst.getName().startswith("u_pad_") or inst.getMaster().isCore():
        continue
    box = inst.getBBox()
    found = ("west" if box.xMax() <= core.xMin() else
             "east" if box.xMin() >= core.xMax() else
             "south" if box.yMax() <= core.yMin() else
             "north" if box.yMin() >= core.yMax() else "core")
    counts[found] = counts.get(found, 0) + 1
    if found != pad_side(inst.getName()):
        misplaced.append(f"{inst.getName()} on {found}")
check(not misplaced, f"every pad on its side ({misplaced[:4]})")
check(counts == PADS_PER_SIDE, f"pads per side {counts}")
for side in PADS_PER_SIDE:
    supplies = [inst.getMaster().getName() for inst in insts
                if inst.getName().startswith("u_pad_") and pad_side(inst.getName()) == side
                and inst.getMaster().getName() in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss",
                                                   "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")]
    check(len(set(supplies)) == 4, f"{side} edge has a pair of core and of I/O supplies")

# Macros: two columns of facing pairs, pins towards the channel
check(len(macros) == 8, f"eight macros ({len(macros)})")
columns = {"burst": (flow["BURST_MACROS"], core.xMin(), "xMin"), "stack": (flow["STACK_MACROS"], core.xMax(), "xMax")}
for column, (pattern, edge, which) in columns.items():
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    members = sorted((inst for inst in macros if re.match(regex, inst.getName())),
                     key=lambda inst: inst.getBBox().yMin())
    check(len(members) == 4, f"{column} column holds four macros")
    flush = all(getattr(inst.getBBox(), which)() == edge for inst in members)
    check(flush, f"{column} column flush with its core edge")
    check(members and members[0].getBBox().yMin() == core.yMin(), f"{column} column flush with the south edge")
    for index, inst in enumerate(members):
        box = inst.getBBox()
        pins = [box for mterm in inst.getMaster().getMTerms()
                if mterm.getSigType() == "SIGNAL" for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        local_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins)
        pins_up = local_y > inst.getMaster().getHeight() / 2
        if inst.getOrient() in ("MX", "R180"):
            pins_up = not pins_up
        wanted_up = index % 2 == 0
        check(pins_up == wanted_up and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"{inst.getName()} ({inst.getOrient()}) has its pins {'up' if wanted_up else 'down'} and is fixed")
    for lower, upper in zip(members[0::2], members[1::2]):
        channel = um(upper.getBBox().yMin() - lower.getBBox().yMax())
        check(channel >= float(flow["PAIR_CHANNEL"]) - 0.5, f"{column} pair channel {channel:.1f} um")

# Macro legality
grid = tech.getManufacturingGrid()
outside = [inst.getName() for inst in macros
           if inst.getBBox().xMin() < core.xMin() or inst.getBBox().yMin() < core.yMin()
           or inst.getBBox().xMax() > core.xMax() or inst.getBBox().yMax() > core.yMax()]
check(not outside, f"every macro inside the core ({outside})")
off_grid = [inst.getName() for inst in macros
            if inst.getBBox().xMin() % grid or inst.getBBox().yMin() % grid]
check(not off_grid, f"every macro on the manufacturing grid ({off_grid})")
clashes = [(one.getName(), other.getName()) for index, one in enumerate(macros) for other in macros[index + 1:]
           if overlaps(one.getBBox(), (other.getBBox().xMin(), other.getBBox().yMin(),
                                       other.getBBox().xMax(), other.getBBox().yMax()))]
check(not clashes, f"no two macros overlap ({clashes[:2]})")

# Supplies
loose = []
for inst in insts:
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != kind:
            loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check(not loose, f"every supply pin on a supply net of its kind ({len(loose)} not: {loose[:3]})")

# Routing layers
top = tech.findLayer(SIGNAL_TOP).getRoutingLevel()
check(flow["MAX_LAYER"] == SIGNAL_TOP, f"the flow routes signals up to {flow['MAX_LAYER']}")
unpadded = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND")
            and not any(iterm.getInst().getName().startswith("u_pad_") for iterm in bterm.getNet().getITerms())]
check(not unpadded, f"every signal port is a pad ({unpadded[:3]})")
high_wires = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top:
            high_wires.append(net.getName())
            break
check(not high_wires, f"no signal wire above {SIGNAL_TOP} ({high_wires[:3]})")
supply_layers = {box.getTechLayer().getName()
                 for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                 for swire in net.getSWires() for box in swire.getWires() if not box.isVia()}
check(supply_layers <= SUPPLY_LAYERS, f"supply wires only on {sorted(SUPPLY_LAYERS)} ({sorted(supply_layers)})")
strays = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "Metal5" or box.getWireShapeType() != "STRIPE":
                continue
            if not any(macro.getBBox().xMin() <= box.xMin() and box.xMax() <= macro.getBBox().xMax()
                       and macro.getBBox().yMin() <= box.yMin() and box.yMax() <= macro.getBBox().yMax()
                       for macro in macros):
                strays += 1
check(strays == 0, f"Metal5 supply straps only over the macros ({strays} elsewhere)")

# Scan chains
PASS_THROUGH = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate", "sg13g2_dllrq")


def next_in_chain(net, depth=0):
    """The scan flip-flop whose SCD this net reaches through buffers and lockup latches, or a scan-out pad."""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_sdf") and iterm.getMTerm().getName() == "SCD":
            return inst
        if inst.getName().startswith("u_pad_scan_out"):
            return inst
        if master.startswith(PASS_THROUGH) and depth < 16:
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
            found = next_in_chain(output, depth + 1) if output else None
            if found:
                return found
    return None


scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")]
plain_flops = [inst for inst in cells if inst.getMaster().getName().startswith(("sg13g2_dfrbp", "sg13g2_dfbbp"))]
check(not plain_flops, f"every flip-flop is a scan flip-flop ({len(plain_flops)} are not)")
lengths = []
chained = set()
for index in range(SCAN_CHAINS):
    pad = block.findInst(f"u_pad_scan_in{index}")
    net = pad.findITerm("p2c").getNet() if pad else None
    length = 0
    while net is not None and length <= len(scan_flops):
        inst = next_in_chain(net)
        if inst is None or inst.getName().startswith("u_pad_scan_out"):
            break
        length += 1
        chained.add(inst.getName())
        net = inst.findITerm("Q").getNet()
    lengths.append(length)
if not any(lengths):
    print(f"SKIP scan chains: not stitched yet ({len(scan_flops)} scan flip-flops)")
else:
    check(sum(lengths) == len(scan_flops), f"chains {lengths} hold all {len(scan_flops)} scan flip-flops")
    check(max(lengths) - min(lengths) <= 1, "chains within one flip-flop of each other")


# Spare groups beside the units
# A group's centre must lie within SPARE_REACH of its unit's centre of
# mass. Each tie leaves a pin free under the fanout limit. The spare
# flip-flops are ordinary chain members on clk and scan_en, with only D
# and RESET_B on a tie-high cell, and become dont_touch with the clock tree.
# A delay cell drives each spare SCD and takes each spare Q, so that no
# hold repair needs to reconnect a dont_touch pin.
def driver(net):
    """The output pin that drives a net, found back through buffers and delay cells."""
    for _ in range(64):
        outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(outputs) != 1:
            return None
        master = outputs[0].getInst().getMaster().getName()
        if not master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return outputs[0]
        net = outputs[0].getInst().findITerm("A").getNet()
    return None


def driven_by(iterm, instance, pin):
    source = driver(iterm.getNet())
    return source is not None and source.getInst().getName() == instance and source.getMTerm().getName() == pin


group_reach = float(flow["SPARE_REACH"])
tie_limit = int(flow["SPARE_TIE_LOADS"])
tree_built = any(inst.getName().startswith("clkbuf_") for inst in insts)
unmatched = [pattern for pattern in unit_patterns
             if not any(fnmatch.fnmatchcase(unit, pattern) for unit in unit_cells)]
check(not unmatched, f"{len(unit_cells)} units with spare groups, every pattern of SPARE_UNITS matched ({unmatched})")
for unit, members in sorted(groups.items()):
    name = group_name(unit)
    masters = [inst.getMaster().getName() for inst in members]
    flops = [inst for inst in members if inst.getMaster().getName() == flow["SPARE_FLOP"]]
    gates = [inst for inst in members if inst.getMaster().getName() in GROUP_KINDS]
    ties = [inst for inst in members if inst.getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi")]
    wrong_kinds = [kind for kind in GROUP_KINDS if masters.count(kind) != 1]
    check(not wrong_kinds and len(flops) == GROUP_FLOPS and len(gates) + len(flops) + len(ties) == len(members),
          f"{name}: one each of {len(GROUP_KINDS)} spare kinds and {GROUP_FLOPS} spare flip-flops, "
          f"{len(members)} cells ({wrong_kinds} missing or doubled)")
    if not members:
        continue

    # Place
    unit_x, unit_y = centre(unit_cells[unit])
    group_x, group_y = centre(members)
    distance = um(math.hypot(group_x - unit_x, group_y - unit_y))
    farthest = max(um(math.hypot((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 - unit_x,
                                 (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 - unit_y)) for inst in members)
    check(distance <= group_reach, f"{name}: group at ({um(group_x):.1f}, {um(group_y):.1f}) um, {distance:.1f} um from "
          f"the centre of {unit} at ({um(unit_x):.1f}, {um(unit_y):.1f}) um (farthest cell {farthest:.1f} um), "
          f"within {group_reach:.0f} um")

    # Ties
    tied = [iterm for inst in gates for iterm in inst.getITerms() if iterm.isInputSignal()]
    tied += [inst.findITerm(pin) for inst in flops for pin in ("D", "RESET_B")]
    tie_names = {inst.getName() for inst in ties}
    loose = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in tied
             if iterm.getNet() is None
             or not any(term.isOutputSignal() and term.getInst().getName() in tie_names
                        for term in iterm.getNet().getITerms())]
    loads = []
    for tie in ties:
        net = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()][0].getNet()
        loads.append(sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) if net else 0)
    wanted = math.ceil(len(tied) / TIE_FANOUT)
    free = sum(TIE_FANOUT - load for load in loads)
    check(not loose, f"{name}: {len(tied)} tied pins, every gate input and every flip-flop D and RESET_B "
          f"on a tie of the group ({loose[:3]})")
    check(len(ties) == wanted and loads and max(loads) <= tie_limit,
          f"{name}: {len(ties)} ties for {len(tied)} tied pins ({wanted} wanted), loads {loads}, "
          f"{free} free tie pins, at most {tie_limit} loads a tie")

    # Gates and ties
    driving = [inst.getName() for inst in gates for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None]
    touchable = [inst.getName() for inst in gates + ties if not inst.isDoNotTouch()]
    check(not driving and not touchable, f"{name}: spare gate outputs open ({driving[:2]}), "
          f"gates and ties dont_touch ({touchable[:2]})")

    # Flip-flops
    faults = []
    for flop in flops:
        flop_name = flop.getName()
        if not driven_by(flop.findITerm("CLK"), "u_pad_clk", "p2c"):
            faults.append(f"{flop_name}/CLK not on clk")
        if not driven_by(flop.findITerm("SCE"), "u_pad_scan_en", "p2c"):
            faults.append(f"{flop_name}/SCE not on scan_en")
        reset = driver(flop.findITerm("RESET_B").getNet())
        if reset is None or reset.getInst().getMaster().getName() != "sg13g2_tiehi":
            faults.append(f"{flop_name}/RESET_B not on a tie-high cell")
        if flop_name not in chained:
            faults.append(f"{flop_name} in no chain")
        scan_driver = [iterm.getInst().getMaster().getName() for iterm in flop.findITerm("SCD").getNet().getITerms()
                       if iterm.isOutputSignal()] if flop.findITerm("SCD").getNet() else []
        scan_loads = [iterm.getInst().getMaster().getName() for iterm in flop.findITerm("Q").getNet().getITerms()
                      if iterm.isInputSignal()] if flop.findITerm("Q").getNet() else []
        if scan_driver != [flow["SPARE_HOLD_CELL"]] or scan_loads != [flow["SPARE_HOLD_CELL"]]:
            faults.append(f"{flop_name} not between hold delay cells ({scan_driver} to SCD, Q to {scan_loads})")
        if flop.isDoNotTouch() != tree_built:
            faults.append(f"{flop_name} {'not ' if tree_built else ''}dont_touch")
    check(not faults, f"{name}: spare flip-flops on clk and scan_en, RESET_B tied high, in a chain between delay cells, "
          f"dont_touch {'after' if tree_built else 'only after'} the clock tree ({faults[:3]})")

grouped = {inst.getName() for members in groups.values() for inst in members}
stray = [inst.getName() for inst in cells if inst.getName().startswith("spare_")
         and inst.getName() not in grouped and not re.match(r"spare_lane\d+_group\d+_", inst.getName())]
check(not stray, f"every spare cell in an ECO strip or a unit's group ({stray[:3]})")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
