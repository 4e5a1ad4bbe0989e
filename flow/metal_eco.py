# Metal revision of the late-ECO chip: ID bits moved to the other tie cell
#
# Run: openroad -exit -no_init -python flow/metal_eco.py
# Environment: METAL_IN (late-ECO final.odb), METAL_OUT (patched database),
# METAL_DEF (the same as DEF), METAL_REPORT, METAL_NETS (changed nets, one
# a line), RTL_BEFORE and RTL_AFTER (reg_file.sv of the late ECO and of the
# metal revision), METAL_SEED_FAULT (optional, for tests/metal/plan_test.sh).
import os
import re
import sys

import odb

TIE_FANOUT = 8
# The cells of a pair abut beside their register, so a moved pin stays
# within a few um of its new driver
REACH_UM = 20
MASTERS = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?|dll|dlh|slgcp|lgcp)")

report_lines = []
failures = []


def say(line=""):
    print(line)
    report_lines.append(line)


def write_report():
    with open(os.environ["METAL_REPORT"], "w") as out:
        out.write("\n".join(report_lines) + "\n")


def stop(message):
    say("FAIL " + message)
    write_report()
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def rtl_constant(path, name):
    match = re.search(r"localparam\s+logic\s*\[\d+:0\]\s*" + name + r"\s*=\s*\d+'h([0-9A-Fa-f_]+)\s*;",
                      open(path).read())
    if not match:
        stop(f"no constant {name} in {path}")
    return int(match.group(1).replace("_", ""), 16)


def loads(net):
    if net is None:
        return []
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def cone(register):
    """Combinational cells in front of a register's data input."""
    found = set()
    front = [register.findITerm("D").getNet()]
    while front:
        following = []
        for net in front:
            driver = net.getFirstOutput() if net is not None else None
            if driver is None:
                continue
            inst = driver.getInst()
            master = inst.getMaster()
            if master.getType() != "CORE" or SEQUENTIAL.match(master.getName()) or inst.getName() in found:
                continue
            found.add(inst.getName())
            following.extend(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
        front = following
    return found


def reading(pair):
    """The cell of a pair whose output has loads, or None if not exactly one has."""
    used = [kind for kind, inst in pair.items() if loads(output_net(inst))]
    return used[0] if len(used) == 1 else None


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["METAL_IN"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    seed = os.environ.get("METAL_SEED_FAULT", "")
    if seed not in ("", "function", "fanout", "far", "missing"):
        stop(f"unknown seeded fault {seed}")

    # What changes
    old_id = rtl_constant(os.environ["RTL_BEFORE"], "CHIP_ID")
    new_id = rtl_constant(os.environ["RTL_AFTER"], "CHIP_ID")
    bits = [bit for bit in range(16) if ((old_id ^ new_id) >> bit) & 1]
    say(f"CHIP_ID {old_id:#06x} -> {new_id:#06x}: bits {bits} change")
    if not bits:
        stop("CHIP_ID does not change")

    # Cells before the change
    before = {}
    for inst in block.getInsts():
        before[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())

    if seed == "missing":
        inst = block.findInst("u_core.u_reg_file.u_id_cells.g_bit\\[0\\].u_low")
        if inst is not None:
            inst.rename("seeded_fault_renamed_tie")
            say("SEEDED FAULT bit 0's tie-low cell renamed")

    # ID pairs and tx_word registers, by query
    pairs = {}
    registers = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        match = re.search(r"u_id_cells\.g_bit\[(\d+)\]\.u_(high|low)$", name)
        if match:
            bit, kind = int(match.group(1)), match.group(2)
            if inst.getMaster().getName() != MASTERS[kind]:
                stop(f"{name} is a {inst.getMaster().getName()}, not a {MASTERS[kind]}")
            pairs.setdefault(bit, {})[kind] = inst
            continue
        match = re.fullmatch(r"u_core\.u_reg_file\.tx_word\[(\d+)\]\$\S*", name)
        if match and SEQUENTIAL.match(inst.getMaster().getName()):
            registers.setdefault(int(match.group(1)), []).append(inst)
    for bit in range(16):
        if sorted(pairs.get(bit, {})) != ["high", "low"]:
            stop(f"ID bit {bit}: the pair holds {sorted(pairs.get(bit, {}))}, not a tie-high and a tie-low cell")
        if len(registers.get(bit, [])) != 1:
            stop(f"ID bit {bit}: {len(registers.get(bit, []))} tx_word registers")
    say(f"16 ID pairs and 16 tx_word registers found")

    # The late-ECO database must read the old ID, each bit from its own pair
    cones = {bit: cone(registers[bit][0]) for bit in range(16)}
    for bit in range(16):
        kind = reading(pairs[bit])
        wanted = "high" if (old_id >> bit) & 1 else "low"
        if kind != wanted:
            failures.append(f"ID bit {bit} reads the {kind} cell before the change, CHIP_ID {old_id:#06x} wants {wanted}")
            continue
        for iterm in loads(output_net(pairs[bit][kind])):
            if iterm.getInst().getName() not in cones[bit]:
                failures.append(f"ID bit {bit}: {plain(iterm.getName())} lies outside the read-value cone of tx_word[{bit}]")
    if failures:
        for failure in failures:
            say("FAIL " + failure)
        stop("the late-ECO database does not read the old ID from its pairs")
    say(f"late-ECO database reads {old_id:#06x} from the 16 pairs, each into its own tx_word cone")

    # Edits: every load of the used cell moves to its partner
    changed = set()
    for bit in bits:
        old_kind = reading(pairs[bit])
        new_kind = "low" if old_kind == "high" else "high"
        old_net = output_net(pairs[bit][old_kind])
        new_net = output_net(pairs[bit][new_kind])
        if new_net is None:
            stop(f"ID bit {bit}: {plain(pairs[bit][new_kind].getName())} has no output net")
        if new_net.getWire() is not None:
            odb.dbWire_destroy(new_net.getWire())
        moved = loads(old_net)
        for iterm in moved:
            iterm.disconnect()
            iterm.connect(new_net)
        if old_net.getWire() is not None:
            odb.dbWire_destroy(old_net.getWire())
        changed |= {old_net.getName(), new_net.getName()}
        say(f"ID bit {bit}: " + ", ".join(plain(iterm.getName()) for iterm in moved)
            + f" from {plain(old_net.getName())} ({old_kind}) to {plain(new_net.getName())} ({new_kind})")

    # Seeded faults, for the test that shows the checks below failing
    if seed == "function":
        iterm = loads(output_net(pairs[bits[0]]["high" if (new_id >> bits[0]) & 1 else "low"]))[0]
        back = output_net(pairs[bits[0]]["high" if (old_id >> bits[0]) & 1 else "low"])
        iterm.disconnect()
        iterm.connect(back)
        say(f"SEEDED FAULT {plain(iterm.getName())} back on {plain(back.getName())}")
    elif seed == "fanout":
        target = output_net(pairs[bits[0]]["high" if (new_id >> bits[0]) & 1 else "low"])
        extra = [iterm for inst in block.getInsts() if inst.getName().startswith("spare_")
                 for iterm in inst.getITerms() if iterm.isInputSignal()][:TIE_FANOUT]
        for iterm in extra:
            iterm.getInst().setDoNotTouch(False)
            iterm.disconnect()
            iterm.connect(target)
        say(f"SEEDED FAULT {len(extra)} spare inputs on {plain(target.getName())}")
    elif seed == "far":
        inst = pairs[bits[0]]["high" if (new_id >> bits[0]) & 1 else "low"]
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 100 * dbu, y)
        say(f"SEEDED FAULT {plain(inst.getName())} moved 100 um east")

    # Every bit reads the new ID from its pair
    for bit in range(16):
        kind = reading(pairs[bit])
        wanted = "high" if (new_id >> bit) & 1 else "low"
        if kind != wanted:
            failures.append(f"ID bit {bit} reads {kind or 'both or neither'} after the change, {new_id:#06x} wants {wanted}")
        for iterm in loads(output_net(pairs[bit][wanted])):
            if iterm.getInst().getName() not in cones[bit]:
                failures.append(f"ID bit {bit}: {plain(iterm.getName())} lies outside the read-value cone of tx_word[{bit}]")

    # Fanout and reach of every changed net
    for name in sorted(changed):
        net = block.findNet(name)
        driver = net.getFirstOutput()
        count = len(loads(net))
        if count > TIE_FANOUT:
            failures.append(f"{plain(name)} drives {count} inputs, over the limit of {TIE_FANOUT}")
        if count and driver is None:
            failures.append(f"{plain(name)} has loads and no driver")
        reaches = []
        for iterm in loads(net) if driver is not None else []:
            source = center(driver.getInst().getBBox())
            sink = center(iterm.getInst().getBBox())
            reach = (abs(source[0] - sink[0]) + abs(source[1] - sink[1])) / dbu
            reaches.append(f"{plain(iterm.getName())} {reach:.1f} um away")
            if reach > REACH_UM:
                failures.append(f"{plain(iterm.getName())} lies {reach:.1f} um from its driver on {plain(name)}, "
                                f"over {REACH_UM} um")
        say(f"changed net {plain(name)}: {count} loads" + (" (" + ", ".join(reaches) + ")" if reaches else ""))

    # No cell added, removed, resized or moved
    after = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
             for inst in block.getInsts()}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {label}: {' '.join(plain(name) for name in names[:5])}")

    if failures:
        for failure in failures:
            say("FAIL " + failure)
        write_report()
        sys.exit(1)
    say(f"the patched netlist reads {new_id:#06x} from the 16 pairs")
    with open(os.environ["METAL_NETS"], "w") as out:
        for name in sorted(changed):
            out.write(name + "\n")
    say(f"{len(changed)} changed nets, no cell added, removed, resized or moved")
    odb.write_db(db, os.environ["METAL_OUT"])
    odb.write_def(block, os.environ["METAL_DEF"])
    write_report()


main()
