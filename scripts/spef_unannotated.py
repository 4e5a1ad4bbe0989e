# Lists the drivers of a routed database that get no parasitics from a SPEF, by kind.
# Run: openroad -exit -no_init -python scripts/spef_unannotated.py DB SPEF [LIST]
import collections
import re
import sys

import odb

database_path, spef_path = sys.argv[1], sys.argv[2]
list_path = sys.argv[3] if len(sys.argv) > 3 else None

TIE_CELLS = re.compile(r"sg13g2_tie(hi|lo)$")


# Names are compared without the escapes that both the SPEF and the database use.
def plain_name(text):
    return re.sub(r"\\(.)", r"\1", text)


# Nets with a *D_NET
name_map = {}
annotated = set()
in_map = False
with open(spef_path) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            in_map = False
        if in_map and re.match(r"\*\d+\s", line):
            key, name = line.split(None, 1)
            name_map[key] = plain_name(name.strip())
        elif line.startswith("*D_NET"):
            key = line.split()[1]
            annotated.add(name_map.get(key, plain_name(key)))

if not annotated:
    print(f"FAIL no *D_NET read from {spef_path}")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()


def role(instance_name):
    if instance_name.startswith("clkload"):
        return "clock-tree dummy load"
    if instance_name.startswith("spare_"):
        return "spare cell"
    return "other cell"


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# A pad's pad pin is INOUT in the LEF. It counts as the driver only where
# no output pin or input port drives the net, as the pads' Liberty has it.
def drivers_and_loads(net):
    outputs, inouts, loads = [], [], []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        direction = iterm.getIoType()
        if direction == "OUTPUT":
            outputs.append((pin_name(iterm), master))
        elif direction == "INOUT":
            inouts.append((pin_name(iterm), master))
            loads.append((pin_name(iterm), master))
        elif iterm.isInputSignal():
            loads.append((pin_name(iterm), master))
    for bterm in net.getBTerms():
        direction = bterm.getIoType()
        if direction in ("INPUT", "INOUT"):
            outputs.append((bterm.getName(), "port"))
        if direction in ("OUTPUT", "INOUT"):
            loads.append((bterm.getName(), "port"))
    if outputs:
        return outputs, loads
    return inouts, [load for load in loads if load not in inouts]


rows = []

# Output pins without a net
for instance in block.getInsts():
    for iterm in instance.getITerms():
        if iterm.getNet() is None and iterm.getIoType() == "OUTPUT":
            kind = f"unconnected output, {role(instance.getName())}"
            rows.append((kind, "-", [(pin_name(iterm), instance.getMaster().getName())], [], False))

# Driven nets without a *D_NET
driven = 0
tie_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    drivers, loads = drivers_and_loads(net)
    if not drivers:
        continue
    driven += 1
    tie = any(TIE_CELLS.match(master) for _, master in drivers)
    tie_nets += tie
    if plain_name(net.getName()) in annotated:
        continue
    wired = net.getWire() is not None
    if tie:
        kind = "tie cell net"
    elif not loads:
        kind = "unloaded net, " + ("wired" if wired else "no wire")
    elif not wired:
        kind = "pins joined by abutment"
    else:
        kind = "loaded and wired"
    rows.append((kind, net.getName(), drivers, loads, wired))

# Summary
missing_nets = sum(1 for row in rows if row[1] != "-")
print(f"database {database_path}")
print(f"spef {spef_path}")
print(f"{len(annotated)} *D_NET, {driven} driven signal nets, {tie_nets} of them from tie cells")
print(f"{missing_nets} driven nets without *D_NET, "
      f"{len(rows) - missing_nets} output pins without a net, "
      f"{sum(len(row[2]) for row in rows)} driver pins without parasitics")
print()

print(f"{'kind':42} {'driver pins':>11}")
for kind, count in collections.Counter(row[0] for row in rows for _ in row[2]).most_common():
    print(f"{kind:42} {count:>11}")
print()

print(f"{'kind':42} {'driver cell':32} {'pin':6} {'loads':>5} {'wire':>4} {'pins':>5}")
detail = collections.Counter()
for kind, _, drivers, loads, wired in rows:
    for name, master in drivers:
        pin = "-" if master == "port" else name.rsplit("/", 1)[-1]
        detail[(kind, master, pin, len(loads), "yes" if wired else "no")] += 1
for (kind, master, pin, loads, wired), count in sorted(detail.items()):
    print(f"{kind:42} {master:32} {pin:6} {loads:>5} {wired:>4} {count:>5}")

if list_path:
    with open(list_path, "w") as listing:
        listing.write("kind\tnet\tdrivers\tloads\twire\n")
        for kind, net, drivers, loads, wired in sorted(rows):
            listing.write(f"{kind}\t{net}\t{' '.join(name for name, _ in drivers)}\t"
                          f"{' '.join(name for name, _ in loads)}\t{'yes' if wired else 'no'}\n")

# A loaded, routed net without parasitics is an extraction fault.
faults = sum(1 for row in rows if row[0] == "loaded and wired")
if faults:
    print(f"FAIL {faults} loaded, routed nets have no *D_NET")
    sys.exit(1)
