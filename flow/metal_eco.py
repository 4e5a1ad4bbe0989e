# Metal revision of the late-ECO chip: the ID change in the routed netlist
#
# Run: openroad -exit -no_init -python flow/metal_eco.py
# Environment: METAL_IN (late-ECO final.odb), METAL_OUT (patched database),
# METAL_DEF (the same as DEF), METAL_REPORT, METAL_NETS (changed nets, one
# a line), METAL_AVOID (pins to avoid, optional), METAL_SLACK (setup slack
# through each pin at slow, from flow/metal_timing.tcl), LIBERTY (a Liberty
# view of the standard cells), RTL_BEFORE and RTL_AFTER (reg_file.sv of the
# late ECO and of the metal revision).
#
# No cell is added, removed, resized or moved. The read-value cones in
# front of the changed tx_word bits are simulated bit-parallel from their
# Liberty functions. A bit that stops reading 1 at ADDR_ID gets one cone
# pin tied to a constant; a bit that starts reading 1 gets one cone pin
# forced by a spare gate under the ADDR_ID decode. Every candidate is
# checked on all 128 addresses against the wanted function, and the
# patched cones are simulated again before the database is written.
import os
import random
import re
import sys

import odb

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SEED = 20261223
TIE_FANOUT = 8
# The detour to a spare and back costs up to about 2.7 ns at slow (a
# size-1 gate driving 1 mm out, a buf_2 driving it back); pins with less
# setup slack than this are taken only when no other serves
DETOUR_NS = 3.0
# A spare with clear pins is taken over a nearer one up to this much farther
CLEAR_REACH_UM = 150
# Slew of a new or longer wire at slow, from the driver's Liberty table:
# signal nets over 600 um in the late-ECO database have 0.19 pF per mm in
# the median of the flow's extraction, pins included, and the new nets run
# within a few percent of their Manhattan length. The flow's own repairs
# hold 1.5 ns.
WIRE_PF_PER_UM = 0.00019
DETOUR = 1.05
INPUT_SLEW_NS = 0.3
MAX_SLEW_NS = 1.5
SPARE_PREFIX = "spare_lane"

report_lines = []


def say(line=""):
    print(line)
    report_lines.append(line)


def fail(message):
    say("FAIL " + message)
    write_report()
    sys.exit(1)


def write_report():
    with open(os.environ["METAL_REPORT"], "w") as out:
        out.write("\n".join(report_lines) + "\n")


# RTL constants
def rtl_constant(path, name):
    match = re.search(r"localparam\s+logic\s*\[(\d+):0\]\s*" + name + r"\s*=\s*\d+'h([0-9A-Fa-f_]+)\s*;",
                      open(path).read())
    if not match:
        fail(f"no constant {name} in {path}")
    return int(match.group(2).replace("_", ""), 16)


# Liberty functions
def parse_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = cells.setdefault(match.group(1), {"functions": {}, "sequential": False})
            pin = None
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cell["sequential"] = True
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin is not None:
            cell["functions"][pin] = match.group(1)
    return cells


def block_at(text, start):
    """The text of a Liberty group whose opening brace is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced Liberty group")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def parse_drive(path, masters):
    """Input pin capacitance and output transition tables of the given cells (pF, ns)."""
    text = open(path).read()
    found = {}
    for master in masters:
        match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text)
        if not match:
            fail(f"no cell {master} in {path}")
        cell = block_at(text, match.end())
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", cell):
            body = block_at(cell, pin.end())
            if re.search(r"direction\s*:\s*\"?input", body):
                capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body)
                pins[pin.group(1)] = {"capacitance": float(capacitance.group(1))}
            elif re.search(r"direction\s*:\s*\"?output", body):
                tables = []
                for table in re.finditer(r"(rise|fall)_transition\s*\(\s*\"?\w+\"?\s*\)", body):
                    group = block_at(body, table.end())
                    slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", group).group(1))
                    loads = numbers(re.search(r"index_2\s*\(([^)]*)\)", group).group(1))
                    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", group, re.S).group(1))
                    if len(values) != len(slews) * len(loads):
                        fail(f"{master}/{pin.group(1)}: a transition table of {len(values)} values")
                    tables.append((slews, loads, [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]))
                if not tables:
                    fail(f"{master}/{pin.group(1)}: no transition table")
                pins[pin.group(1)] = {"tables": tables}
        found[master] = pins
    return found


def interpolate(axis, value):
    """Index and weight for linear interpolation on an axis, extrapolating at its ends."""
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def transition(tables, input_slew, load):
    """Worst output transition over a pin's arcs for an input slew and a load."""
    worst = 0.0
    for slews, loads, values in tables:
        row, row_weight = interpolate(slews, input_slew)
        column, column_weight = interpolate(loads, load)
        lower = values[row][column] + (values[row][column + 1] - values[row][column]) * column_weight
        upper = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_weight
        worst = max(worst, lower + (upper - lower) * row_weight)
    return worst


def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*+^()]", text)


def compile_function(text):
    # ! before ^ before * before +, as Liberty reads them
    items = tokens(text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def expression():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product():
        factors = [exclusive()]
        while peek() == "*":
            take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        factors = [unary()]
        while peek() == "^":
            take()
            factors.append(unary())
        return factors[0] if len(factors) == 1 else ("xor", factors)

    def unary():
        token = take()
        if token == "!":
            return ("not", [unary()])
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = expression()
    if peek() is not None:
        raise ValueError(text)

    def evaluate(node, values):
        kind, argument = node
        if kind == "pin":
            return values[argument]
        if kind == "const":
            return MASK if argument else 0
        results = [evaluate(child, values) for child in argument]
        if kind == "not":
            return MASK ^ results[0]
        value = results[0]
        for result in results[1:]:
            if kind == "and":
                value &= result
            elif kind == "or":
                value |= result
            else:
                value ^= result
        return value

    return lambda values: evaluate(tree, values)


# Netlist view
class Netlist:
    def __init__(self, block, cells):
        self.block = block
        self.cells = cells
        self.functions = {}

    def gate(self, net):
        """The combinational driver of a net: (inst, output pin, function) or None."""
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        cell = self.cells.get(inst.getMaster().getName())
        if cell is None or cell["sequential"]:
            return None
        pin = driver.getMTerm().getName()
        text = cell["functions"].get(pin)
        if text is None:
            return None
        key = (inst.getMaster().getName(), pin)
        if key not in self.functions:
            self.functions[key] = compile_function(text)
        return inst, pin, self.functions[key]

    @staticmethod
    def inputs(inst):
        return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]

    def cone(self, net):
        """Combinational gates behind a net in evaluation order, and its leaf nets."""
        order = []
        leaves = {}
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            name = current.getName()
            gate = self.gate(current)
            if gate is None:
                leaves[name] = current
                continue
            if expanded:
                order.append(current)
                continue
            if name in seen:
                continue
            seen.add(name)
            stack.append((current, True))
            for iterm in self.inputs(gate[0]):
                if iterm.getNet().getName() not in seen:
                    stack.append((iterm.getNet(), False))
        return order, leaves

    def compiled(self, order):
        """A cone as a flat list: output net, function, and its input pins."""
        steps = []
        for net in order:
            inst, pin, function = self.gate(net)
            pins = [(iterm.getMTerm().getName(), iterm.getNet().getName(), (inst.getName(), iterm.getMTerm().getName()))
                    for iterm in self.inputs(inst)]
            steps.append((net.getName(), function, pins))
        return steps

    def simulate(self, order, leaf_values, forced=None):
        """Values of every cone net. forced maps (inst name, pin) to a function of the pin's value."""
        if order and not isinstance(order[0], tuple):
            order = self.compiled(order)
        values = dict(leaf_values)
        for output, function, pins in order:
            inputs = {}
            for pin, source, key in pins:
                value = values[source]
                if forced:
                    change = forced.get(key)
                    if change is not None:
                        value = change(value)
                inputs[pin] = value
            values[output] = function(inputs)
        return values


def plain(name):
    return name.replace("\\", "")


def find_register(block, pattern):
    found = [inst for inst in block.getInsts() if re.fullmatch(pattern, plain(inst.getName()))]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    return found[0]


def rectangle(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def drive(net):
    """Drive strength of a net's driver, from the cell's size suffix."""
    driver = net.getFirstOutput()
    match = re.search(r"_(\d+)$", driver.getInst().getMaster().getName()) if driver else None
    return int(match.group(1)) if match else 0


def pull_strength(net):
    """How hard a net's driver pulls a long wire: inverters and cells with an
    output inverter first, nand2 next, other two-high stacks after it,
    three-high and complex gates last; then the size suffix."""
    driver = net.getFirstOutput()
    if driver is None:
        return 0
    name = driver.getInst().getMaster().getName().replace("sg13g2_", "")
    kind = re.sub(r"_\d+$", "", name)
    if kind in ("inv", "buf", "and2", "and3", "and4", "or2", "or3", "or4", "a21o", "o21a", "mux2", "xor2", "xnor2"):
        rank = 30
    elif kind == "nand2":
        # one p-channel device up, and two n-channel ones in series down,
        # which pull about as hard
        rank = 25
    elif kind in ("nor2", "a21oi", "o21ai", "nand2b", "nor2b"):
        rank = 20
    else:
        rank = 10
    return rank + drive(net)


def load_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["METAL_IN"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = parse_liberty(os.environ["LIBERTY"])
    netlist = Netlist(block, cells)
    drives = {}

    def pins_of(master):
        if master not in drives:
            drives.update(parse_drive(os.environ["LIBERTY"], [master]))
        return drives[master]

    def slew(net, extra_um, extra_pf):
        """Slew at slow of a net's driver with a longer wire and more pins on it."""
        driver = net.getFirstOutput()
        master = driver.getInst().getMaster().getName()
        pins = pins_of(master)
        load = extra_pf + extra_um * WIRE_PF_PER_UM
        if net.getWire() is not None:
            load += net.getWire().getLength() / dbu * WIRE_PF_PER_UM
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                load += pins_of(iterm.getInst().getMaster().getName()).get(iterm.getMTerm().getName(), {}).get("capacitance", 0.0)
        return transition(pins[driver.getMTerm().getName()]["tables"], INPUT_SLEW_NS, load)
    random.seed(SEED)

    # Setup slack through each pin at slow, before the change
    pin_slack = {}
    for line in open(os.environ["METAL_SLACK"]):
        if not line.startswith("#"):
            pin, slack = line.split("\t")
            pin_slack[pin] = float(slack)
    say(f"setup slack at slow read for {len(pin_slack)} pins")

    # Pins that an earlier routing attempt could not reach cleanly
    avoid = set()
    if os.environ.get("METAL_AVOID") and os.path.exists(os.environ["METAL_AVOID"]):
        avoid = {tuple(line.split()) for line in open(os.environ["METAL_AVOID"]) if line.strip()}
    avoided_cells = {inst for inst, pin in avoid}
    avoided_nets = set()
    for inst, pin in avoid:
        found = block.findInst(inst)
        iterm = found.findITerm(pin) if found is not None else None
        if iterm is not None and iterm.getNet() is not None and not inst.startswith(SPARE_PREFIX):
            avoided_nets.add(iterm.getNet().getName())
    if avoid:
        say("Avoided after an earlier routing attempt: " + " ".join(f"{plain(inst)}/{pin}" for inst, pin in sorted(avoid)))

    def um(value):
        return value / dbu

    # What changes
    old_id = rtl_constant(os.environ["RTL_BEFORE"], "CHIP_ID")
    new_id = rtl_constant(os.environ["RTL_AFTER"], "CHIP_ID")
    address = rtl_constant(os.environ["RTL_BEFORE"], "ADDR_ID")
    if rtl_constant(os.environ["RTL_AFTER"], "ADDR_ID") != address:
        fail("ADDR_ID differs between the two RTL versions")
    bits = [bit for bit in range(16) if ((old_id ^ new_id) >> bit) & 1]
    say(f"CHIP_ID {old_id:#06x} -> {new_id:#06x} at ADDR_ID {address:#04x}: bits {bits} change")
    if not bits:
        fail("CHIP_ID does not change")

    # Address registers and the read registers
    address_nets = []
    for index in range(7):
        register = find_register(block, r"u_core\.u_reg_file\.frame_addr\[%d\]\$\S*" % index)
        address_nets.append(register.findITerm("Q").getNet())
    say("frame_addr: " + " ".join(plain(net.getName()) for net in address_nets))

    # Vectors: every address 16 times, then random addresses, ADDR_ID in a quarter
    rows = []
    for row in range(WIDTH):
        if row < 128 * 16:
            rows.append(row % 128)
        elif random.random() < 0.25:
            rows.append(address)
        else:
            rows.append(random.randrange(128))
    address_values = {}
    for index, net in enumerate(address_nets):
        address_values[net.getName()] = sum(((value >> index) & 1) << row for row, value in enumerate(rows))
    at_address = sum(1 << row for row, value in enumerate(rows) if value == address)

    # Each leaf keeps its vector in every cone, so that cones can be combined
    leaf_cache = dict(address_values)

    def leaf_values(leaves):
        for name in sorted(leaves):
            if name not in leaf_cache:
                leaf_cache[name] = random.getrandbits(WIDTH)
        return {name: leaf_cache[name] for name in leaves}

    def net_value(net):
        order, leaves = netlist.cone(net)
        return netlist.simulate(netlist.compiled(order), leaf_values(leaves))[net.getName()]

    # Registers that a cone gate reaches through combinational cells
    def reached(inst):
        found = set()
        front = [inst]
        seen = set()
        while front:
            following = []
            for current in front:
                for output in current.getITerms():
                    if not output.isOutputSignal() or output.getNet() is None:
                        continue
                    for load in output.getNet().getITerms():
                        if not load.isInputSignal():
                            continue
                        target = load.getInst()
                        if target.getName() in seen:
                            continue
                        seen.add(target.getName())
                        cell = cells.get(target.getMaster().getName())
                        if cell is None or cell["sequential"]:
                            found.add(target.getName())
                        else:
                            following.append(target)
            front = following
        return found

    targets = {}
    for bit in bits:
        register = find_register(block, r"u_core\.u_reg_file\.tx_word\[%d\]\$\S*" % bit)
        data = register.findITerm("D")
        net = data.getNet()
        order, leaves = netlist.cone(net)
        steps = netlist.compiled(order)
        values = leaf_values(leaves)
        result = netlist.simulate(steps, values)[net.getName()]
        own = register.findITerm("Q").getNet().getName()
        if own not in leaves:
            fail(f"tx_word[{bit}] does not hold its value: its own output is not in its cone")
        enables = []
        for name in leaves:
            if name in (own,) or name in address_values:
                continue
            held = dict(values)
            held[name] = 0
            if netlist.simulate(steps, held)[net.getName()] == values[own]:
                enables.append(name)
        if len(enables) != 1:
            fail(f"tx_word[{bit}]: {len(enables)} load enables found ({enables})")
        enable = enables[0]
        condition = at_address & values[enable]
        old_bit = (old_id >> bit) & 1
        reads = result & condition
        if reads != (condition if old_bit else 0):
            fail(f"tx_word[{bit}] does not load {old_bit} at ADDR_ID")
        target = (result & ~condition & MASK) | (condition if not old_bit else 0)
        say(f"tx_word[{bit}]: register {plain(register.getName())}, D net {plain(net.getName())}, "
            f"{len(order)} gates and {len(leaves)} leaves in its cone, load enable {plain(enable)}, "
            f"loads {old_bit} at ADDR_ID now and {1 - old_bit} after")
        targets[bit] = dict(register=register, net=net, order=order, steps=steps, condition=condition, leaves=leaves, values=values,
                            target=target, old_bit=old_bit, enable=enable)

    before = {}
    for index in range(16):
        register = find_register(block, r"u_core\.u_reg_file\.tx_word\[%d\]\$\S*" % index)
        before[index] = net_value(register.findITerm("D").getNet())
        if index in targets and before[index] != netlist.simulate(targets[index]["steps"], targets[index]["values"])[targets[index]["net"].getName()]:
            fail(f"tx_word[{index}]: two simulations of the same cone disagree")

    # Nets that depend on frame_addr alone, with their tables over the 128 addresses
    table_rows = sum(1 << row for row in range(128 * 16) if row % 16 == 0)
    table_order = [row for row in range(128 * 16) if row % 16 == 0]

    def table(value):
        return tuple((value >> row) & 1 for row in table_order)

    decode = {}
    front = list(address_nets)
    address_only = {net.getName() for net in address_nets}
    visited = set()
    while front:
        following = []
        for net in front:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                for output in inst.getITerms():
                    if not output.isOutputSignal() or output.getNet() is None:
                        continue
                    out = output.getNet()
                    if out.getName() in visited or netlist.gate(out) is None:
                        continue
                    sources = [i.getNet().getName() for i in netlist.inputs(inst)]
                    if all(name in address_only for name in sources):
                        visited.add(out.getName())
                        address_only.add(out.getName())
                        following.append(out)
        front = following
    wanted = tuple(1 if index == address else 0 for index in range(128))
    unwanted = tuple(1 - value for value in wanted)
    for name in sorted(address_only):
        net = block.findNet(name)
        order, leaves = netlist.cone(net)
        values = netlist.simulate(order, {leaf: address_values[leaf] for leaf in leaves})
        found = table(values[name])
        if found in (wanted, unwanted):
            decode[name] = (net, found == wanted)
    say(f"{len(address_only)} nets depend on frame_addr alone; ADDR_ID decodes: "
        + (", ".join(f"{plain(name)} ({'high' if high else 'low'} at ADDR_ID, {load_count(net)} loads)"
                     for name, (net, high) in sorted(decode.items())) or "none"))

    def candidates(bit, conditional):
        """Pins of the cone that, forced to a value (only where the bit changes when conditional), give the target."""
        item = targets[bit]
        found = []
        own = {item["register"].getName()}
        for net in item["order"]:
            inst = netlist.gate(net)[0]
            if reached(inst) != own:
                continue
            for iterm in netlist.inputs(inst):
                if (inst.getName(), iterm.getMTerm().getName()) in avoid:
                    continue
                for value in (0, 1):
                    if conditional:
                        where = item["condition"]
                        change = (lambda v, value=value, where=where: (v & ~where & MASK) | (where if value else 0))
                    else:
                        change = (lambda v, value=value: MASK if value else 0)
                    key = (inst.getName(), iterm.getMTerm().getName())
                    result = netlist.simulate(item["steps"], item["values"], {key: change})[item["net"].getName()]
                    if result == item["target"]:
                        found.append((iterm, value))
        return found

    # Spares
    spares = {}
    for inst in block.getInsts():
        if inst.getName().startswith(SPARE_PREFIX):
            output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if output and output[0].getNet() is None:
                spares[inst.getName()] = inst
    say(f"{len(spares)} unused spare cells")
    used = []
    reference = center(targets[bits[0]]["register"])

    # Wires of other nets over a spare's pins on Metal2 leave the router no
    # via to the pin, since every other net is held as it is routed
    # A wire beside a pin blocks its access as well as one across it
    PIN_CLEARANCE = round(0.5 * dbu)
    boxes = [rectangle(inst.getBBox()) for inst in spares.values()]
    spare_area = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                  max(box[2] for box in boxes), max(box[3] for box in boxes))
    nearby = [net for net in block.getNets() if net.getWire() is not None and not net.isSpecial()]
    over_pins = {}
    for net in nearby:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia() or shape.getTechLayer().getName() != "Metal2":
                    continue
                box = rectangle(shape)
                if not overlap(box, spare_area):
                    continue
                for inst in spares.values():
                    if not overlap(box, rectangle(inst.getBBox())):
                        continue
                    for iterm in inst.getITerms():
                        if not iterm.getMTerm().getSigType() == "SIGNAL":
                            continue
                        for pin_layer, pin_box in iterm.getGeometries():
                            reach = rectangle(pin_box)
                            reach = (reach[0] - PIN_CLEARANCE, reach[1] - PIN_CLEARANCE,
                                     reach[2] + PIN_CLEARANCE, reach[3] + PIN_CLEARANCE)
                            if overlap(reach, box):
                                over_pins.setdefault(inst.getName(), set()).add(iterm.getMTerm().getName())
    say(f"{len(over_pins)} of {len(spares)} spares have other nets' Metal2 over a pin")

    def take_spare(kind, pins):
        """The nearest spare of a kind, one with its pins to be used clear if one is near."""
        pool = [inst for name, inst in spares.items()
                if inst.getMaster().getName() == "sg13g2_" + kind and inst not in used and name not in avoided_cells]
        if not pool:
            fail(f"no spare {kind} left")
        pool.sort(key=lambda inst: (distance(center(inst), reference), inst.getName()))
        reach = distance(center(pool[0]), reference) + CLEAR_REACH_UM * dbu
        pool.sort(key=lambda inst: (distance(center(inst), reference) > reach,
                                    bool(over_pins.get(inst.getName(), set()) & set(pins)),
                                    distance(center(inst), reference), inst.getName()))
        used.append(pool[0])
        pool[0].setDoNotTouch(False)
        return pool[0]

    changed = set()
    new_nets = []

    def mark(net):
        if net is not None:
            changed.add(net.getName())

    def new_net(name):
        net = odb.dbNet_create(block, name)
        if net is None:
            fail(f"cannot create net {name}")
        new_nets.append(net)
        changed.add(name)
        return net

    def free_input(iterm):
        tie = iterm.getNet()
        mark(tie)
        iterm.disconnect()

    edits = []

    def output_slew(master, pin, length, load):
        pins = pins_of(master)
        capacitance = length * WIRE_PF_PER_UM + pins_of(load.getInst().getMaster().getName())[load.getMTerm().getName()]["capacitance"]
        return transition(pins[pin]["tables"], INPUT_SLEW_NS, capacitance)

    def drive_far(spare, output_pin, name, load):
        """Spare output to a far load, through a spare buf_2 beside it when the spare cannot hold the slew."""
        length = um(distance(center(spare), center(load.getInst()))) * DETOUR
        estimate = output_slew(spare.getMaster().getName(), output_pin, length, load)
        if estimate <= MAX_SLEW_NS:
            net = new_net(name)
            spare.findITerm(output_pin).connect(net)
            edits.append(f"{plain(spare.getName())} drives {plain(name)} itself, about {length:.0f} um, "
                         f"{estimate:.2f} ns slew expected at slow")
            return net
        repeater = take_spare("buf_2", ["A", "X"])
        near = new_net(name + "_near")
        spare.findITerm(output_pin).connect(near)
        free_input(repeater.findITerm("A"))
        repeater.findITerm("A").connect(near)
        net = new_net(name)
        repeater.findITerm("X").connect(net)
        length = um(distance(center(repeater), center(load.getInst()))) * DETOUR
        edits.append(f"{plain(repeater.getName())} (buf_2) repeats {plain(near.getName())} onto {plain(name)}, "
                     f"about {length:.0f} um, {output_slew('sg13g2_buf_2', 'X', length, load):.2f} ns slew expected at slow "
                     f"where {plain(spare.getName())} alone would give {estimate:.2f} ns")
        return net

    # A bit that stops reading 1: one pin to a constant
    for bit in [bit for bit in bits if targets[bit]["old_bit"] == 1]:
        found = candidates(bit, False)
        say(f"tx_word[{bit}]: {len(found)} cone pins drop the ID term when tied")
        for iterm, value in found:
            name = iterm.getNet().getName()
            active = "" if name not in address_only else " (a frame_addr decode)"
            say(f"  {plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} on {plain(name)}{active} to {value}")
        if not found:
            fail(f"tx_word[{bit}]: no single pin drops the ID term")
        found.sort(key=lambda item: (item[0].getNet().getName() not in decode, item[1],
                                     distance(center(item[0].getInst()), reference), item[0].getInst().getName()))
        iterm, value = found[0]
        old = iterm.getNet()
        say(f"tx_word[{bit}]: pin {plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} "
            f"({iterm.getInst().getMaster().getName()}) leaves {plain(old.getName())} for constant {value}")
        targets[bit]["drop"] = (iterm, value)

    # A bit that starts reading 1: one pin forced by a spare under a select
    # net that is 1 (or 0) wherever the bit must change and, elsewhere, only
    # where forcing the pin leaves the bit as it was. Selects come from the
    # read-value cones of every tx_word bit and the frame_addr decodes.
    pool = set(address_only)
    for index in range(16):
        register = find_register(block, r"u_core\.u_reg_file\.tx_word\[%d\]\$\S*" % index)
        order, leaves = netlist.cone(register.findITerm("D").getNet())
        pool.update(net.getName() for net in order)
        pool.update(leaves)
    pool = sorted(name for name in pool if load_count(block.findNet(name)) < TIE_FANOUT
                  and block.findNet(name).getFirstOutput() is not None)
    pool_values = {name: net_value(block.findNet(name)) for name in pool}
    say(f"{len(pool)} select nets with room for a load in the read-value cones and frame_addr decodes")

    def downstream(inst):
        nets = set()
        front = [inst]
        while front:
            following = []
            for current in front:
                for output in current.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None and output.getNet().getName() not in nets:
                        nets.add(output.getNet().getName())
                        for load in output.getNet().getITerms():
                            cell = cells.get(load.getInst().getMaster().getName())
                            if load.isInputSignal() and cell is not None and not cell["sequential"]:
                                following.append(load.getInst())
            front = following
        return nets

    for bit in [bit for bit in bits if targets[bit]["old_bit"] == 0]:
        item = targets[bit]
        found = candidates(bit, True)
        say(f"tx_word[{bit}]: {len(found)} cone pins add the ID term when forced at ADDR_ID")
        usable = []
        for iterm, value in found:
            key = (iterm.getInst().getName(), iterm.getMTerm().getName())
            after = downstream(iterm.getInst())
            for name in pool:
                if name in after or name == iterm.getNet().getName():
                    continue
                select = pool_values[name]
                for level in (1, 0):
                    where = select if level else MASK ^ select
                    if where & item["condition"] != item["condition"]:
                        continue
                    change = (lambda v, where=where, value=value: (v & ~where & MASK) | (where if value else 0))
                    result = netlist.simulate(item["steps"], item["values"], {key: change})[item["net"].getName()]
                    if result != item["target"]:
                        continue
                    # or2 forces 1 under a high select, and2 forces 0 under a low one,
                    # mux2 with A1 on its tie forces 0 under a high one
                    kind = {(1, 1): "or2_1", (0, 0): "and2_1", (0, 1): "mux2_1"}.get((value, level))
                    if kind:
                        usable.append((iterm, value, [block.findNet(name)], None, kind))
        usable = [item for item in usable
                  if not ({net.getName() for net in item[2]} | {item[0].getNet().getName()}) & avoided_nets]
        if not usable:
            fail(f"tx_word[{bit}]: no cone pin with a select net that a spare can join")

        # The nets into the spare keep their drivers, which must hold the
        # longer wire to the slew target
        nearest = {}

        def incoming_slew(item):
            iterm, value, selects, decoder, kind = item
            if kind not in nearest:
                pool_of_kind = [inst for inst in spares.values() if inst.getMaster().getName() == "sg13g2_" + kind]
                nearest[kind] = pool_of_kind
            worst = 0.0
            for net in selects + [iterm.getNet()]:
                driver = center(net.getFirstOutput().getInst())
                reach = min(distance(driver, center(inst)) for inst in nearest[kind])
                pin_pf = pins_of("sg13g2_" + kind)["A" if "A" in pins_of("sg13g2_" + kind) else "A0"]["capacitance"]
                worst = max(worst, slew(net, um(reach) * DETOUR, pin_pf))
            return worst

        slews = {id(item): incoming_slew(item) for item in usable}
        holding = [item for item in usable if slews[id(item)] <= MAX_SLEW_NS]
        say(f"tx_word[{bit}]: {len(holding)} of {len(usable)} ways keep the nets into the spare "
            f"within {MAX_SLEW_NS} ns at slow")
        if not holding:
            best = min(usable, key=lambda item: slews[id(item)])
            fail(f"tx_word[{bit}]: no way to add the term holds the slew target with the nets' own drivers; "
                 f"the best, through {plain(best[0].getName())}, expects {slews[id(best)]:.2f} ns")
        usable = holding

        def margin(item):
            iterm, value, selects, decoder, kind = item
            pins = [plain(iterm.getName())] + [plain(net.getFirstOutput().getName()) for net in selects]
            return min(pin_slack.get(pin, -1e9) for pin in pins)

        def cost(item):
            iterm, value, selects, decoder, kind = item
            return (len(selects), margin(item) < DETOUR_NS,
                    -min(pull_strength(net) for net in selects + [iterm.getNet()]), -margin(item),
                    load_count(iterm.getNet()) != 1, kind == "mux2_1", sum(load_count(net) for net in selects), distance(center(iterm.getInst()), reference),
                    iterm.getInst().getName(), iterm.getMTerm().getName(), [net.getName() for net in selects])

        usable.sort(key=cost)
        say(f"tx_word[{bit}]: {len(usable)} ways to add the term; first five:")
        for item in usable[:5]:
            iterm, value, selects, decoder, kind = item
            say(f"  {plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} "
                f"[{margin(item):.2f} ns setup slack, {slews[id(item)]:.2f} ns slew expected] "
                f"({iterm.getInst().getMaster().getName()}, {load_count(iterm.getNet())} loads on "
                f"{plain(iterm.getNet().getName())} from {iterm.getNet().getFirstOutput().getInst().getMaster().getName()}) "
                f"to {value} by {kind} under "
                + (f"{decoder}(" if decoder else "")
                + ", ".join(f"{plain(net.getName())} [{net.getFirstOutput().getInst().getMaster().getName()}, "
                            f"{load_count(net)} loads]" for net in selects)
                + (")" if decoder else ""))
        targets[bit]["add"] = usable[0]

    # Edits
    for bit in bits:
        item = targets[bit]
        if "add" in item:
            iterm, value, selects, decoder, kind = item["add"]
            source = iterm.getNet()
            if decoder:
                decode_spare = take_spare(decoder, ["A", "B", "X", "Y"])
                select = new_net(f"metal_id{bit}_decode")
                for pin, net in zip(("A", "B"), selects):
                    free_input(decode_spare.findITerm(pin))
                    decode_spare.findITerm(pin).connect(net)
                    mark(net)
                decode_spare.findITerm([t.getMTerm().getName() for t in decode_spare.getITerms()
                                        if t.isOutputSignal()][0]).connect(select)
                edits.append(f"tx_word[{bit}]: {plain(decode_spare.getName())} ({decoder}) "
                             f"A={plain(selects[0].getName())} B={plain(selects[1].getName())} decodes ADDR_ID "
                             f"on {plain(select.getName())}")
            else:
                select = selects[0]
            spare = take_spare(kind, ["A", "B", "A0", "S", "X", "Y"])
            pins = {"or2_1": {"A": source, "B": select}, "and2_1": {"A": source, "B": select},
                    "mux2_1": {"A0": source, "S": select}}[kind]
            for pin, net in pins.items():
                free_input(spare.findITerm(pin))
                spare.findITerm(pin).connect(net)
                mark(net)
            mark(source)
            output_pin = [t.getMTerm().getName() for t in spare.getITerms() if t.isOutputSignal()][0]
            output = drive_far(spare, output_pin, f"metal_id{bit}_{kind.replace('_1', '')}", iterm)
            iterm.disconnect()
            iterm.connect(output)
            edits.append(f"tx_word[{bit}]: {plain(spare.getName())} ({spare.getMaster().getName()}) "
                         + " ".join(f"{pin}={plain(net.getName())}" for pin, net in pins.items())
                         + f" drives {plain(output.getName())} into {plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}")
    for bit in bits:
        item = targets[bit]
        if "drop" in item:
            iterm, value = item["drop"]
            old = iterm.getNet()
            constant = None
            if value == 0:
                # A tie-low net that a used spare has freed
                for spare in used:
                    for tie in {t.getNet().getName(): t.getNet() for t in spare.getITerms()
                                if t.isInputSignal() and t.getNet() is not None
                                and t.getNet().getFirstOutput() is not None
                                and t.getNet().getFirstOutput().getInst().getMaster().getName() == "sg13g2_tielo"}.values():
                        if load_count(tie) < TIE_FANOUT:
                            constant = tie
                            break
                    if constant:
                        break
                for name in sorted({net.getName() for net in changed}):
                    net = block.findNet(name)
                    if constant is None and net is not None and net.getFirstOutput() is not None \
                            and net.getFirstOutput().getInst().getMaster().getName() == "sg13g2_tielo" \
                            and load_count(net) < TIE_FANOUT:
                        constant = net
                if constant is None:
                    spare = take_spare("and2_1", ["X"])
                    constant = drive_far(spare, "X", f"metal_id{bit}_low", iterm)
                    edits.append(f"tx_word[{bit}]: {plain(spare.getName())} (and2, inputs on their tie) drives 0")
            else:
                spare = take_spare("inv_1", ["Y"])
                constant = drive_far(spare, "Y", f"metal_id{bit}_high", iterm)
                edits.append(f"tx_word[{bit}]: {plain(spare.getName())} (inv, input on its tie) drives 1")
            mark(old)
            mark(constant)
            iterm.disconnect()
            iterm.connect(constant)
            edits.append(f"tx_word[{bit}]: {plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} "
                         f"from {plain(old.getName())} to {plain(constant.getName())} ({value})")

    say("Edits:")
    for line in edits:
        say("  " + line)
    say("Spares used: " + ", ".join(f"{plain(spare.getName())} at ({um(center(spare)[0]):.1f}, {um(center(spare)[1]):.1f}) um, "
                                    f"{um(distance(center(spare), reference)):.0f} um from tx_word[{bits[0]}]" for spare in used))

    # Seeded faults, for the test that shows the checks below failing
    # (tests/metal/plan_test.sh): the dropped pin back on its old net, or
    # three more inputs on the tie net that the used spare freed
    seed = os.environ.get("METAL_SEED_FAULT", "")
    if seed == "function":
        for bit in bits:
            if "drop" in targets[bit]:
                iterm = targets[bit]["drop"][0]
                for name in sorted(changed):
                    net = block.findNet(name)
                    if net is not None and name.startswith("_") and net.getFirstOutput() is not None \
                            and not net.getFirstOutput().getInst().getName().startswith(SPARE_PREFIX):
                        iterm.disconnect()
                        iterm.connect(net)
                        say(f"SEEDED FAULT {plain(iterm.getName())} back on {plain(name)}")
                        break
    elif seed == "fanout":
        tie = next(block.findNet(name) for name in sorted(changed)
                   if block.findNet(name) is not None and block.findNet(name).getFirstOutput() is not None
                   and block.findNet(name).getFirstOutput().getInst().getMaster().getName() == "sg13g2_tielo")
        moved = 0
        for inst in sorted(spares.values(), key=lambda inst: inst.getName()):
            for iterm in inst.getITerms():
                if moved < 3 and inst not in used and iterm.isInputSignal() and iterm.getNet() is not None \
                        and iterm.getNet().getName() != tie.getName():
                    inst.setDoNotTouch(False)
                    iterm.disconnect()
                    iterm.connect(tie)
                    moved += 1
        say(f"SEEDED FAULT {moved} more inputs on {plain(tie.getName())}")
    elif seed:
        fail(f"unknown seeded fault {seed}")

    # Every tx_word bit, simulated again from the patched database
    for index in range(16):
        register = find_register(block, r"u_core\.u_reg_file\.tx_word\[%d\]\$\S*" % index)
        net = register.findITerm("D").getNet()
        order, leaves = netlist.cone(net)
        values = leaf_values(leaves)
        for name, leaf in leaves.items():
            driver = leaf.getFirstOutput()
            if driver is not None and driver.getInst().getMaster().getName() == "sg13g2_tielo":
                values[name] = 0
        result = netlist.simulate(netlist.compiled(order), values)[net.getName()]
        wanted_value = targets[index]["target"] if index in targets else before[index]
        if result != wanted_value:
            fail(f"tx_word[{index}]: the patched netlist does not give the wanted value")
    say(f"All 16 tx_word bits of the patched netlist checked on {WIDTH} vectors, every address 16 times: "
        f"bits {bits} read the new ID at ADDR_ID and nothing else changes")

    # Fanout and dangling checks on every changed net
    for name in sorted(changed):
        net = block.findNet(name)
        if net is None:
            fail(f"changed net {name} is gone")
        loads = load_count(net)
        driven = net.getFirstOutput() is not None or len(net.getBTerms()) > 0
        if loads > TIE_FANOUT:
            fail(f"{plain(name)} drives {loads} inputs, over the limit of {TIE_FANOUT}")
        say(f"changed net {plain(name)}: {'driven' if driven else 'UNDRIVEN'}, {loads} loads")
        if not driven and loads:
            fail(f"{plain(name)} has loads and no driver")

    with open(os.environ["METAL_NETS"], "w") as out:
        for name in sorted(changed):
            out.write(name + "\n")
    say(f"{len(changed)} changed nets, {len(used)} spares used, no cell added, removed, resized or moved")
    odb.write_db(db, os.environ["METAL_OUT"])
    odb.write_def(block, os.environ["METAL_DEF"])
    write_report()


main()
