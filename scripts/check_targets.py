# Holds the routed dda_chip database to the targets that sign-off does not measure.
# Run: openroad -exit -no_init -python scripts/check_targets.py DB [FLOORPLAN_DB]
import os
import re
import sys

import odb

SPECIFICATION = "doc/specification.rst"
FLOORPLAN = "doc/floorplan.rst"
SETTINGS = "flow/settings.mk"

# Margins on the documents' targets. The outline moves in steps of
# 30.24 um, about 1.3 points of utilization, so the nearest step always
# lies within 0.65 points of the target.
UTILIZATION_MARGIN = 1.0
SIZE_MARGIN = 0.10
# The chains differ by at most this many flip-flops.
SCAN_BALANCE = 1

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def text(path):
    return " ".join(open(path).read().split())


def settings(path=SETTINGS):
    values = {}
    for line in open(path):
        match = re.match(r"export (\w+) :?= (.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def section(path, title):
    lines = open(path).read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        heading = re.fullmatch(r"([=~^-])\1+", lines[index + 1])
        if not heading or not lines[index].strip():
            continue
        if start is not None:
            return lines[start:index]
        if lines[index].strip() == title:
            start = index + 2
    if start is None:
        raise ValueError(f"{path} has no section '{title}'")
    return lines[start:]


def list_tables(lines):
    tables = []
    table = None
    for line in lines:
        if line.strip().startswith(".. list-table::"):
            table = []
            tables.append(table)
            continue
        if table is None:
            continue
        row = re.match(r"\s*\* - (.*)", line)
        cell = re.match(r"\s+- (.*)", line)
        if row:
            table.append([row.group(1).strip()])
        elif cell and table:
            table[-1].append(cell.group(1).strip())
        elif line.strip() and table and not line.strip().startswith(":"):
            if not line.startswith("     "):
                table = None
            else:
                table[-1][-1] += " " + line.strip()
    return tables


def expand(names):
    ports = []
    for name in names:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            ports += [f"{bus.group(1)}[{bit}]" for bit in range(high, low - 1, -1)]
        else:
            ports.append(name)
    return ports


def words(number):
    return {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "eight": 8}[number]


def overlaps(box, region):
    return box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def wire_shapes(wire):
    """Each segment, via and patch of a routed wire as (kind, layers, box)."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            width = max(width, rule.getWidth() if rule else 0)
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            layer = decoder.getLayer()
            current = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if point is not None and tuple(current[:2]) != tuple(point[:2]):
                half = width // 2
                yield "segment", [layer], (min(point[0], current[0]) - half, min(point[1], current[1]) - half,
                                max(point[0], current[0]) + half, max(point[1], current[1]) + half)
            point = current
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            box = via.getBBox()
            x, y = (point[0], point[1]) if point is not None else (0, 0)
            yield "via", [via.getBottomLayer(), via.getTopLayer()], (x + box.xMin(), y + box.yMin(),
                                                              x + box.xMax(), y + box.yMax())
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            # The patch offsets are not readable from Python, so a patch
            # counts as a square of 1 um round its point.
            x, y = (point[0], point[1]) if point is not None else (0, 0)
            reach = 500
            yield "patch", [decoder.getLayer()], (x - reach, y - reach, x + reach, y + reach)


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                yield "via", [via.getBottomLayer(), via.getTopLayer()], corners(box)
            else:
                yield "segment", [box.getTechLayer()], corners(box)


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()
micron = block.getDbUnitsPerMicron()
flow = settings()
insts = list(block.getInsts())
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / micron


def area(master):
    return um(master.getWidth()) * um(master.getHeight())


PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def logic(inst):
    return inst.getMaster().isCore() and not inst.getMaster().getName().startswith(PHYSICAL)


# Starting utilization
# Measured on the floorplan database: every standard cell that synthesis
# and scan replacement left (ABC buffers removed), plus the macros, over
# the core area. Later stages add repair, tree and fill cells.
target = float(re.search(r"core at (\d+(?:\.\d+)?)%", text(FLOORPLAN)).group(1))
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(sys.argv[1]), "1_floorplan.odb")
if os.path.exists(floorplan_path):
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, floorplan_path)
    start = start_db.getChip().getBlock()
    start_core = start.getCoreArea()
    start_cells = sum(area(inst.getMaster()) for inst in start.getInsts() if logic(inst))
    start_macros = sum(area(inst.getMaster()) for inst in start.getInsts() if inst.getMaster().getType() == "BLOCK")
    core_area = um(start_core.dx()) * um(start_core.dy())
    start_flops = sum(1 for inst in start.getInsts() if inst.getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_df"))
                      and not inst.getName().startswith("spare_"))
    utilization = 100 * (start_cells + start_macros) / core_area
    check(abs(utilization - target) <= UTILIZATION_MARGIN,
          f"starting utilization {utilization:.1f}% (target {target:g}% +-{UTILIZATION_MARGIN:g}): "
          f"cells {start_cells / 1e6:.3f} mm2 and macros {start_macros / 1e6:.3f} mm2 "
          f"in a {core_area / 1e6:.3f} mm2 core, from {floorplan_path}")
    check(corners(start_core) == corners(core) and core.dx() == core.dy(),
          f"the core is square and the floorplan's, {um(core.dx()):.2f} x {um(core.dy()):.2f} um")
else:
    check(False, f"starting utilization: no floorplan database at {floorplan_path}")
final_cells = sum(area(inst.getMaster()) for inst in insts if logic(inst))
final_macros = sum(area(inst.getMaster()) for inst in insts if inst.getMaster().getType() == "BLOCK")
print(f"NOTE utilization of this database {100 * (final_cells + final_macros) / (um(core.dx()) * um(core.dy())):.1f}% "
      f"(cells {final_cells / 1e6:.3f} mm2, fill and antenna cells aside)")

# Keep-out
side = float(flow["KEEPOUT_SIDE"])
keepout = (core.xMax() - round(side * micron), core.yMax() - round(side * micron), core.xMax(), core.yMax())
stated = re.search(r"keep-out is the (\d+) um square at the northeast core corner, from\s+"
                   r"\(([\d,.]+), ([\d,.]+)\) to \(([\d,.]+), ([\d,.]+)\) um",
                   text(FLOORPLAN))
stated_box = tuple(round(float(value.replace(",", "")) * micron) for value in stated.groups()[1:]) if stated else None
check(stated_box == keepout and float(stated.group(1)) == side,
      f"keep-out ({um(keepout[0]):.1f}, {um(keepout[1]):.1f}) to ({um(keepout[2]):.1f}, {um(keepout[3]):.1f}) um "
      f"is the {side:g} um square of the floorplan document and the flow")
intruders = [inst.getName() for inst in insts if overlaps(corners(inst.getBBox()), keepout)]
check(not intruders, f"no cell in the keep-out ({len(intruders)} found {intruders[:3]})")
low_metal = {f"Metal{level}" for level in range(1, 6)}
shapes = []
routed_signal = False
layer_length = {}
high = []
signal_low, signal_high = re.search(r"Signals route on (Metal\d) to (Metal\d)",
                                    text(FLOORPLAN)).groups()
low_level = tech.findLayer(signal_low).getRoutingLevel()
high_level = tech.findLayer(signal_high).getRoutingLevel()
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    found = list(special_shapes(net))
    if net.getWire() is not None:
        routed_signal = routed_signal or not supply
        found += list(wire_shapes(net.getWire()))
    for kind, layers, box in found:
        names = {layer.getName() for layer in layers}
        if names & low_metal and overlaps(box, keepout):
            shapes.append(f"{net.getName()} on {'/'.join(sorted(names))}")
        if supply:
            continue
        for layer in layers:
            level = layer.getRoutingLevel()
            if level < low_level or level > high_level:
                if kind == "via" and level == low_level - 1:
                    continue
                high.append(f"{net.getName()} on {layer.getName()}")
        if kind == "segment":
            width = min(box[2] - box[0], box[3] - box[1])
            name = layers[0].getName()
            layer_length[name] = layer_length.get(name, 0) + um(max(box[2] - box[0], box[3] - box[1]) - width)
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() and box.getTechLayer().getName() in low_metal and overlaps(corners(box), keepout):
                shapes.append(f"port {bterm.getName()}")
check(not shapes, f"no Metal1 to Metal5 wire, via or pin in the keep-out ({len(shapes)} found {shapes[:3]})")

# Routing layers
# A via from a Metal1 cell pin up to the lowest signal layer is pin
# access, not a Metal1 wire.
lengths = ", ".join(f"{name} {length / 1000:.0f} mm" for name, length in sorted(layer_length.items()))
check(routed_signal and not high,
      f"signal wires only on {signal_low} to {signal_high} "
      f"({len(high)} elsewhere {high[:3]}; {lengths or 'no routed wire'})")
check(flow["MIN_LAYER"] == signal_low and flow["MAX_LAYER"] == signal_high,
      f"the flow routes signals on {flow['MIN_LAYER']} to {flow['MAX_LAYER']}")

# Pads
# Every pad's edge and its place in the ring, read west top to bottom,
# south left to right, east bottom to top and north right to left, against
# the pad table and the pad-to-lead table.
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
            "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
EDGES = ("west", "south", "east", "north")
pad_rows = list_tables(section(FLOORPLAN, "Pads"))[0][1:]
planned_edge = {}
planned_count = {}
for edge, signals, supplies in pad_rows:
    names = expand(re.findall(r"``([^`]+)``", signals))
    for name in names:
        planned_edge[name] = edge
    planned_count[edge] = int(signals.split(":")[0]) + int(supplies.split(":")[0])
    if len(names) != int(signals.split(":")[0]):
        check(False, f"the pad table lists {len(names)} signal pads on the {edge} edge, not {signals.split(':')[0]}")
leads = {}
for row in list_tables(section(FLOORPLAN, "Pad-to-lead table"))[0][1:]:
    for lead, pad in zip(row[0::2], row[1::2]):
        signal = re.fullmatch(r"``(.+)``", pad)
        supply = re.fullmatch(r"(\w+) \((\w+)\)", pad)
        leads[int(lead)] = (signal.group(1), planned_edge.get(signal.group(1))) if signal else supply.groups()
# The top west pad bonds to the last lead, the rest follow in ring order
expected_ring = [leads[len(leads)]] + [leads[lead] for lead in range(1, len(leads))]

pads = []
for inst in insts:
    master = inst.getMaster().getName()
    if not master.startswith("sg13g2_IOPad"):
        continue
    box = inst.getBBox()
    middle = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    reach = {"west": middle[0] - die.xMin(), "east": die.xMax() - middle[0],
             "south": middle[1] - die.yMin(), "north": die.yMax() - middle[1]}
    edge = min(reach, key=reach.get)
    if master in SUPPLIES:
        name = SUPPLIES[master]
    else:
        net = inst.findITerm("pad").getNet()
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        name = ports[0] if len(ports) == 1 else f"{inst.getName()} (no port)"
    along = {"west": -middle[1], "south": middle[0], "east": middle[1], "north": -middle[0]}[edge]
    pads.append((EDGES.index(edge), along, name, edge, inst))
pads.sort(key=lambda pad: pad[:2])
ring = [(name, edge) for _, _, name, edge, _ in pads]
counts = {edge: sum(1 for pad in ring if pad[1] == edge) for edge in EDGES}
check(counts == planned_count, f"pads per edge {counts}, planned {planned_count}")
misplaced = [f"{name} on {edge}" for name, edge in ring
             if name in planned_edge and planned_edge[name] != edge or name.endswith("(no port)")]
missing = sorted(set(planned_edge) - {name for name, _ in ring})
check(not misplaced and not missing and len(ring) == len(leads),
      f"every signal pad on its edge ({misplaced[:3]}, missing {missing[:3]}), {len(ring)} pads for {len(leads)} leads")
order = [index for index, (got, wanted) in enumerate(zip(ring, expected_ring)) if got != wanted]
first = f", first at ring place {order[0]}: {ring[order[0]]} for {expected_ring[order[0]]}" if order else ""
check(ring == expected_ring, f"ring order matches the pad-to-lead table ({len(order)} differ{first})")
scan_pads = [(name, edge) for name, edge in ring if name.startswith(("scan_in[", "scan_out["))]
check(len(scan_pads) == 8 and all(edge == "north" for _, edge in scan_pads),
      f"scan_in and scan_out pads on the north edge ({len(scan_pads)}: {sorted({edge for _, edge in scan_pads})})")

# Macro orientation
# Each column, from the south, must follow the floorplan document's
# orientations, with the signal pins facing the channel of the pair.
placement = list_tables(section(FLOORPLAN, "Macro columns"))[0][1:]
planned = [(re.search(r"``(\w+)``", orientation).group(1), "up" if "pins up" in orientation else "down")
           for _, _, orientation in placement]
macros = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"]
for column, pattern in (("burst", flow["BURST_MACROS"]), ("stack", flow["STACK_MACROS"])):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    members = sorted((inst for inst in macros if re.match(regex, inst.getName())),
                     key=lambda inst: inst.getBBox().yMin())
    wrong = []
    for index, inst in enumerate(members):
        pins = [iterm.getAvgXY()[2] for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        box = inst.getBBox()
        pin_y = sum(pins) / max(len(pins), 1)
        facing = "up" if pin_y > (box.yMin() + box.yMax()) / 2 else "down"
        wanted = planned[index] if index < len(planned) else (None, None)
        if not pins or (inst.getOrient(), facing) != wanted:
            wrong.append(f"{inst.getName()} {inst.getOrient()} pins {facing}")
    check(len(members) == len(planned) and not wrong,
          f"{column} column: {len(members)} macros, orientations {[inst.getOrient() for inst in members]} "
          f"with pins towards each channel, as planned {[orient for orient, _ in planned]} ({wrong[:2]})")

# Scan chains
# Traced from each scan_in pad through the SCD pins, across the buffers
# and delay cells that repair may put on the path, to the scan_out pad
# behind its test gate.
chain_count = words(re.search(r"(\w+) scan chains shift", text(SPECIFICATION)).group(1))
if "SCAN_CHAINS" in flow:
    check(int(flow["SCAN_CHAINS"]) == chain_count, f"the flow stitches {flow['SCAN_CHAINS']} chains, "
          f"the specification asks for {chain_count}")
PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
port_pad = {pad[2]: pad[4] for pad in pads}
scan_out_pads = {port_pad[f"scan_out[{index}]"].getName(): index
                 for index in range(chain_count) if f"scan_out[{index}]" in port_pad}


def is_flop(inst):
    return inst.getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_df"))


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


def source(net):
    """The instance that drives a net, across buffers, delay cells and inverters."""
    for _ in range(100):
        driver = net.getFirstOutput() if net else None
        if driver is None or not driver.getInst().getMaster().getName().startswith(PASS_CELLS):
            return driver.getInst() if driver else None
        net = driver.getInst().findITerm("A").getNet()
    return None


test_pads = {port_pad[name].getName() for name in ("scan_en", "test_mode") if name in port_pad}


def opened(iterm):
    """True for the input of an AND gate whose other input is a test control."""
    inst = iterm.getInst()
    if not inst.getMaster().getName().startswith("sg13g2_and2_"):
        return False
    other = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getMTerm() != iterm.getMTerm()]
    driver = source(other[0].getNet()) if len(other) == 1 else None
    return driver is not None and driver.getName() in test_pads


def fanout(net):
    """Input pins that a net reaches through buffers, delay cells, inverters and test gates."""
    pins = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getInst().getMaster().getName().startswith(PASS_CELLS) or opened(iterm):
                pending.append(output_net(iterm.getInst()))
            else:
                pins.append(iterm)
    return pins


def scan_step(pin):
    inst = pin.getInst()
    master = inst.getMaster().getName()
    name = pin.getMTerm().getName()
    if master.startswith("sg13g2_sdf") and name == "SCD":
        return "flop"
    if master.startswith("sg13g2_dllrq") and name == "D":
        return "latch"
    if inst.getName() in scan_out_pads and name == "c2p":
        return "out"
    return None


def clock_root(iterm):
    """The pad or clock mux that starts the tree, and whether the clock arrives inverted."""
    net = iterm.getNet()
    inverted = False
    for _ in range(100):
        driver = net.getFirstOutput() if net else None
        if driver is None:
            return None, inverted
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("sg13g2_IOPad", "sg13g2_mux2")):
            return inst.getName(), inverted
        if master.startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(PASS_CELLS):
            inverted ^= master.startswith("sg13g2_inv_")
            net = inst.findITerm("A").getNet()
        else:
            return None, inverted
    return None, inverted


def trace(index):
    """The cells of chain index from its scan_in pad, and where it ends."""
    pad = port_pad.get(f"scan_in[{index}]")
    net = pad.findITerm("p2c").getNet() if pad else None
    elements = []
    end = "no scan_in pad" if pad is None else None
    seen = set()
    while end is None:
        steps = [(scan_step(pin), pin.getInst()) for pin in fanout(net) if scan_step(pin)]
        if len(steps) != 1:
            end = f"{len(steps)} scan loads after {elements[-1].getName() if elements else 'scan_in'}"
            break
        kind, inst = steps[0]
        if kind == "out":
            end = "scan_out" if scan_out_pads[inst.getName()] == index else f"scan_out[{scan_out_pads[inst.getName()]}]"
            break
        if inst.getId() in seen:
            end = f"a loop at {inst.getName()}"
            break
        seen.add(inst.getId())
        elements.append(inst)
        net = inst.findITerm("Q").getNet()
    return elements, end


def splice_fault():
    """TARGETS_FAULT=chain: move two neighbouring flip-flops of chain 1
    into chain 0, in memory, so that the chains differ by five."""
    donor, taker = trace(1)[0], trace(0)[0]
    i = next(i for i in range(1, len(donor) - 2) if all(is_flop(inst) for inst in donor[i:i + 3]))
    j = next(j for j in range(1, len(taker) - 1) if all(is_flop(inst) for inst in taker[j:j + 2]))
    first, after = donor[i].findITerm("SCD"), donor[i + 2].findITerm("SCD")
    into = taker[j + 1].findITerm("SCD")
    first_net, after_net, into_net = first.getNet(), after.getNet(), into.getNet()
    for pin in (first, after, into):
        pin.disconnect()
    after.connect(first_net)
    first.connect(into_net)
    into.connect(after_net)
    print(f"fault: {donor[i].getName()} and {donor[i + 1].getName()} moved from chain 1 "
          f"into chain 0 before {taker[j + 1].getName()}")


if os.environ.get("TARGETS_FAULT") == "chain":
    splice_fault()
elif os.environ.get("TARGETS_FAULT"):
    sys.exit(f"TARGETS_FAULT={os.environ['TARGETS_FAULT']}: the only fault is chain")

flops = [inst for inst in insts if is_flop(inst)]
chains = []
for index in range(chain_count):
    elements, end = trace(index)
    chains.append((elements, end))
    flop_count = sum(1 for inst in elements if is_flop(inst))
    check(end == "scan_out", f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through SCD: "
          f"{flop_count} flip-flops, {len(elements) - flop_count} latches, ends at {end}")

lengths = [sum(1 for inst in elements if is_flop(inst)) for elements, _ in chains]
chained = [inst.getId() for elements, _ in chains for inst in elements if is_flop(inst)]
check(len(chained) == len(set(chained)) == len(flops),
      f"the chains hold every one of the {len(flops)} flip-flops once ({len(set(chained))} chained)")
# The base's chains differ by at most SCAN_BALANCE. A late ECO's registers
# follow the register that they extend in its chain, so the chains of a
# chip built from the base may differ by as many more as it added
# (the flip-flops here, spares aside, against the base's floorplan).
added = 0
if os.path.exists(floorplan_path):
    added = sum(1 for inst in flops if not inst.getName().startswith("spare_")) - start_flops
check(min(lengths, default=0) > 0 and added >= 0 and max(lengths) - min(lengths) <= SCAN_BALANCE + added,
      f"chains {lengths} within {SCAN_BALANCE} flip-flop of each other, "
      f"and {added} more for the flip-flops added after the base's floorplan")

# Lockup latches
# Where a chain passes from one clock tree to another, an sg13g2_dllrq_1
# clocked by the launching tree, with its reset tied off, must sit between.
changes = 0
latches = 0
faults = []
falls = []
for index, (elements, _) in enumerate(chains):
    previous = None
    between = []
    for inst in elements:
        if not is_flop(inst):
            between.append(inst)
            continue
        domain, inverted = clock_root(inst.findITerm("CLK"))
        if domain is None:
            faults.append(f"{inst.getName()} has no traceable clock")
        if previous is not None:
            launch, launch_inverted = clock_root(previous.findITerm("CLK"))
            for latch in between:
                latches += 1
                reset = latch.findITerm("RESET_B").getNet()
                tie = reset.getFirstOutput() if reset else None
                gate = clock_root(latch.findITerm("GATE_N"))[0]
                if latch.getMaster().getName() != "sg13g2_dllrq_1" or gate != launch \
                        or tie is None or tie.getInst().getMaster().getName() != "sg13g2_tiehi":
                    faults.append(f"latch {latch.getName()} is not an sg13g2_dllrq_1 on {launch} "
                                  f"with its reset tied high")
            if launch != domain:
                changes += 1
                if not between:
                    faults.append(f"chain {index}: {previous.getName()} ({launch}) to {inst.getName()} ({domain})")
            elif inverted and not launch_inverted:
                falls.append(f"chain {index}: {previous.getName()} to {inst.getName()}")
        previous = inst
        between = []
check(chains and all(elements for elements, _ in chains) and not faults,
      f"a lockup latch at each of {changes} clock-domain changes "
      f"({latches} latches; {len(faults)} faults {faults[:2]})")

# A flip-flop on the falling edge takes its bit half a cycle after a
# rising-edge one launched it, so the pair shifts as one stage. Falling-edge
# flip-flops must come before the rising-edge ones of their tree.
check(chains and not falls, f"no chain steps from a rising-edge to a falling-edge flip-flop "
      f"({len(falls)} steps {falls[:2]})")

# Chain ends
# A flip-flop whose output feeds only the data input of another is a
# synchronizer's first stage (or a shift stage like it), and must not
# drive a scan output.
ends = []
for index, (elements, end) in enumerate(chains):
    last = [inst for inst in elements if is_flop(inst)][-1:] if elements else []
    if not last or end != "scan_out":
        ends.append(f"chain {index} has no end")
        continue
    loads = [pin for pin in fanout(last[0].findITerm("Q").getNet()) if scan_step(pin) != "out"]
    if len(loads) == 1 and loads[0].getMTerm().getName() == "D" and is_flop(loads[0].getInst()):
        ends.append(f"chain {index} ends on {last[0].getName()}, which feeds only {loads[0].getInst().getName()}/D")
check(not ends, f"no chain ends on a synchronizer's first stage ({ends[:2]})")

# Size
# Logic cells as sign-off counts them, buffers and tie cells aside.
planned_size = int(re.search(r"corrected to ([\d,]+) logic cells", text(SPECIFICATION))
                   .group(1).replace(",", ""))
SKIPPED = PHYSICAL + ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_tiehi", "sg13g2_tielo")
counted = [inst for inst in insts if inst.getMaster().isCore() and not inst.getMaster().getName().startswith(SKIPPED)]
spares = sum(1 for inst in counted if inst.getName().startswith("spare_"))
check(abs(len(counted) - planned_size) <= SIZE_MARGIN * planned_size,
      f"{len(counted)} logic cells ({spares} of them spares) against the planned {planned_size} "
      f"(+-{SIZE_MARGIN:.0%}), {len(counted) / planned_size - 1:+.1%}")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
