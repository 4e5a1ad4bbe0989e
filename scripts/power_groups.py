# Power by group from sign-off's per-instance power table and the final database
#
# openroad -exit -no_init -python scripts/power_groups.py DATABASE INSTANCES_TSV

import collections
import re
import sys

import odb


def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def behind_gate(iterm):
    # A register is gated when a clock gate drives its leaf through
    # buffers and inverters only.
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return False
        inst = driver_inst(net)
        if inst is None:
            return False
        master = inst.getMaster().getName()
        if "lgcp" in master:
            return True
        if not re.match(r"sg13g2_(buf|inv)_", master):
            return False
        net = inst.findITerm("A").getNet()
    return False


def input_on_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def classify(inst):
    master = inst.getMaster().getName()
    name = inst.getName()
    if inst.getMaster().isBlock():
        return "SRAM, burst memory" if "burst_mem" in name else "SRAM, stack"
    if master.startswith("sg13g2_IOPad"):
        ports = {iterm.getNet().getName() for iterm in inst.getITerms()
                 if iterm.getNet() is not None}
        if ports & {"fe_clk", "wf_clk"}:
            return "pads, forwarded clocks"
        return "pads, other"
    if "lgcp" in master:
        return "clock gates"
    if re.match(r"sg13g2_s?dfrbp", master):
        clock = inst.findITerm("CLK")
        return "flip-flops, gated clock" if behind_gate(clock) else "flip-flops, free-running clock"
    if re.match(r"sg13g2_dl[lh]", master):
        return "latches"
    if re.match(r"sg13g2_(buf|inv)_", master) and input_on_clock(inst):
        return "clock tree buffers and inverters"
    if master.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    if re.match(r"sg13g2_(fill|decap|antenna)", master):
        return "fill and antenna cells"
    return "other logic"


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
masters = collections.defaultdict(collections.Counter)
missing = 0
with open(sys.argv[2]) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"POWER GROUPS FAIL: unexpected header {header}")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"POWER GROUPS FAIL: unparsed line {line!r}")
        # The database escapes the brackets of bus and generate names.
        inst = block.findInst(fields[0]) or block.findInst(
            fields[0].replace("[", "\\[").replace("]", "\\]"))
        if inst is None:
            missing += 1
            continue
        group = classify(inst)
        row = totals[group]
        row[0] += 1
        for column in range(3):
            row[column + 1] += float(fields[column + 2]) * 1e3
        row[4] += float(fields[5]) * 1e3
        if group == "clock tree buffers and inverters":
            masters[group][fields[1]] += 1

if missing:
    sys.exit(f"POWER GROUPS FAIL: {missing} instances of the table are not in the database")

order = ["flip-flops, free-running clock", "flip-flops, gated clock", "latches",
         "clock gates", "clock tree buffers and inverters", "pads, forwarded clocks",
         "pads, other", "SRAM, burst memory", "SRAM, stack", "hold delay cells", "other logic",
         "fill and antenna cells"]
print(f"{'group':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
grand = [0, 0.0, 0.0, 0.0, 0.0]
for group in order:
    row = totals.get(group, [0, 0.0, 0.0, 0.0, 0.0])
    print(f"{group:34s} {row[0]:7d} {row[1]:9.3f} {row[2]:9.3f} {row[3]:9.4f} {row[4]:9.3f}")
    grand = [a + b for a, b in zip(grand, row)]
print(f"{'all (mW)':34s} {grand[0]:7d} {grand[1]:9.3f} {grand[2]:9.3f} {grand[3]:9.4f} {grand[4]:9.3f}")
print()
for group, counter in masters.items():
    print(group + ": " + ", ".join(f"{count} {master}" for master, count in sorted(counter.items())))
