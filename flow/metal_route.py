# Metal revision: routes only the changed nets, every other net held
#
# Run: openroad -exit -no_init -threads N -python flow/metal_route.py, once
# with METAL_PASS=from_spares on the patched DEF and once with
# METAL_PASS=to_spares on the DEF that the first pass writes
# (METAL_WIRES.first.def).
# Environment: METAL_PASS, METAL_DEF, METAL_NETS (changed nets),
# METAL_WIRES (routes out), METAL_REPORTS (folder), METAL_AVOID (pins
# beside a violation are added to it), TECH_LEF, CELL_LEFS, MIN_LAYER,
# MAX_LAYER, THREADS.
#
# The router moves neighbouring nets and clock trunks when it routes an
# ECO on the whole database, and no cell may be added or resized to mend
# what it disturbs. So this scratch session reads the patched DEF (the
# tool crashes doing this from the .odb), turns every other net into
# special wiring of the same shapes, and routes the changed nets alone.
# Their routes are written out, as DEF statements, for
# flow/metal_splice.py.
#
# No antenna diode may be added, so each net must reach a far gate from
# the highest layer that it uses: then, at every lower layer, the gate's
# piece of the net is short. The spares lie in the stack channel, south
# and east of the logic, with the macros' Metal4 above them.
# - A net that a spare drives runs west on Metal3 along the channel and
#   up to its gate on Metal4, the top layer it is given, so that Metal4
#   joins the gate and the driver at once.
# - A net that comes from the logic to a spare runs down on Metal4 and
#   into the channel on Metal5, with Metal2 and Metal3 left for the pins
#   and Metal4 kept out of a band around each far gate but for a window at
#   its pin; the last leg is then Metal5.
# The nets of the first kind are routed first and then held as well.
import json
import os
import re
import sys

import odb
import openroad

# Gates farther than this from their driver get the Metal4 keep-out: a
# band this wide each side, this long above and below, and a window this
# wide at the pin
FAR_GATE_UM = 200
BAND_UM = 60
REACH_UM = 300
WINDOW_UM = 3

tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    """A Tcl command of the session; any error stops the stage."""
    status = design.evalTclString(f"catch {{{command}}} metal_result")
    result = design.evalTclString("set metal_result")
    if status.strip() != "0":
        sys.exit(f"FAIL {command.split()[0]}: {result}")
    return result


tcl(f"read_lef {os.environ['TECH_LEF']}")
for lef in os.environ["CELL_LEFS"].split():
    tcl(f"read_lef {lef}")
tcl(f"read_def {os.environ['METAL_DEF']}")
tcl(f"set_thread_count {os.environ.get('THREADS', '4')}")
block = openroad.get_db_block()
dbu = block.getDbUnitsPerMicron()
tech_layers = {layer.getName(): layer for layer in openroad.get_db_tech().getLayers()}
changed = [line.strip() for line in open(os.environ["METAL_NETS"]) if line.strip()]
reports = os.environ["METAL_REPORTS"]


def read_patches(path):
    """The detailed router's patches (DEF RECT statements) of every net in a DEF, which
    the wire path iterator does not give."""
    patches = {}
    inside = False
    name = None
    pattern = re.compile(r"(?:NEW|\+ ROUTED|\+ FIXED)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.lstrip().startswith("- "):
            name = line.split()[1]
        match = pattern.search(line)
        if match and name is not None:
            layer_name, x, y, x1, y1, x2, y2 = match.groups()
            x, y = int(x), int(y)
            patches.setdefault(name, []).append((layer_name, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return patches


def hold(net):
    """The net's wires and patches become special wiring of the same shapes."""
    count = 0
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = piece.point.getX(), piece.point.getY()
                    for box in via.getBoxes():
                        odb.dbSBox_create(swire, box.getTechLayer(), x + box.xMin(), y + box.yMin(),
                                          x + box.xMax(), y + box.yMax(), "NONE")
                        count += 1
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                    count += 1
        odb.dbWire_destroy(wire)
        for layer_name, x1, y1, x2, y2 in patches.get(net.getName(), []):
            odb.dbSBox_create(swire, tech_layers[layer_name], x1, y1, x2, y2, "NONE")
            count += 1
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    return count


def stored_markers():
    """Markers that the last detailed_route left in the database, or None if it kept none."""
    categories = list(block.getMarkerCategories())
    if not categories:
        return None
    count = 0
    for category in categories:
        print(f"marker category {category.getName()}: {category.getMarkerCount()} markers")
        count += category.getMarkerCount()
    return count


def check_routed(names):
    """Every net of a pass has wiring that reaches each of its pins."""
    for name in names:
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None or wire.getLength() == 0:
            sys.exit(f"FAIL {name} has no wiring after detailed routing")
        pins = len(list(net.getITerms())) + len(list(net.getBTerms()))
        if pins > 1 and wire.getLength() < dbu:
            sys.exit(f"FAIL {name} has {wire.getLength() / dbu:.2f} um of wiring for {pins} pins")


def clear_markers():
    for category in list(block.getMarkerCategories()):
        odb.dbMarkerCategory_destroy(category)


def release(net):
    net.clearSpecial()
    for iterm in net.getITerms():
        iterm.clearSpecial()


def routes(names):
    """The routes of the given nets, as DEF statements."""
    path = os.environ["METAL_WIRES"] + ".def"
    tcl(f"write_def {path}")
    found = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            current = name if name in names else None
            if current:
                found[current] = []
        if current:
            found[current].append(line.rstrip("\n"))
            if line.rstrip().endswith(";"):
                current = None
    os.remove(path)
    return found


# The two kinds of net are routed in sessions of their own: a second
# global and detailed route in one session leaves guides that miss the
# pins (DRT-0218). The first session writes its DEF for the second.
kind = os.environ["METAL_PASS"]
from_spares = [name for name in changed
               if block.findNet(name) is not None and block.findNet(name).getFirstOutput() is not None
               and block.findNet(name).getFirstOutput().getInst().getName().startswith("spare_")]
to_spares = [name for name in changed if name not in from_spares]
routed = from_spares if kind == "from_spares" else to_spares
print(f"{len(changed)} changed nets; from spares: {' '.join(from_spares)}; to spares: {' '.join(to_spares)}; "
      f"this pass routes {kind}")

patches = read_patches(os.environ["METAL_DEF"])
print(f"{sum(len(items) for items in patches.values())} patches of {len(patches)} nets read from the DEF")
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    if kind == "from_spares" and net.getName() in to_spares:
        # routed again in the second pass, so its old wiring goes
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    shapes += hold(net)
    held += 1
print(f"{held} nets held as special wiring ({shapes} shapes)")
unheld = sum(len(items) for name, items in patches.items() if name not in routed and not block.findNet(name).isSpecial())
if unheld:
    sys.exit(f"FAIL {unheld} patches of held nets were not held")
for name in routed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"FAIL changed net {name} is not in the DEF")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    # held without wiring in the first pass
    net.destroySWires()
    release(net)

for stale in (f"{reports}/metal_route_drc_{kind}.rpt", f"{reports}/metal_antenna_{kind}.rpt"):
    if os.path.exists(stale):
        os.remove(stale)
tcl(f"set_routing_layers -signal {os.environ['MIN_LAYER']}-{os.environ['MAX_LAYER']}")
tcl("set_global_routing_layer_adjustment Metal2 1.0")
if kind == "from_spares":
    # Up to Metal4, which joins each far gate and its driver at once
    tcl("set_global_routing_layer_adjustment Metal5 1.0")
else:
    # Up to Metal5, with Metal4 kept out around each far gate so that the
    # last leg comes down from Metal5
    metal4 = openroad.get_db_tech().findLayer("Metal4")
    keepouts = []
    for name in routed:
        net = block.findNet(name)
        driver = net.getFirstOutput()
        if driver is None:
            continue
        driver_box = driver.getBBox()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            box = iterm.getBBox()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            if abs(x - (driver_box.xMin() + driver_box.xMax()) // 2) + abs(y - (driver_box.yMin() + driver_box.yMax()) // 2) \
                    < FAR_GATE_UM * dbu:
                continue
            band = BAND_UM * dbu
            reach = REACH_UM * dbu
            window = WINDOW_UM * dbu
            for x1, y1, x2, y2 in ((x - band, y + window, x + band, y + reach), (x - band, y - reach, x + band, y - window),
                                   (x - band, y - window, x - window, y + window), (x + window, y - window, x + band, y + window)):
                odb.dbObstruction_create(block, metal4, x1, y1, x2, y2)
            keepouts.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    print(f"Metal4 kept out around {len(keepouts)} far gates: {' '.join(keepouts)}")
    tcl("set_global_routing_layer_adjustment Metal3 1.0")
tcl("global_route -allow_congestion -verbose")
if kind == "to_spares":
    tcl("repair_antennas -jumper_only -iterations 5")
clear_markers()
tcl(f"detailed_route -output_drc {reports}/metal_route_drc_{kind}.rpt -verbose 1")
check_routed(routed)
router_markers = {kind: stored_markers()}
antenna_nets = {kind: tcl(f"check_antennas -report_file {reports}/metal_antenna_{kind}.rpt")}
wires = {}
if kind == "to_spares":
    wires = json.load(open(os.environ["METAL_WIRES"] + ".first"))
wires.update(routes(routed))
lengths = {name: block.findNet(name).getWire().getLength() / dbu for name in routed}
if kind == "from_spares":
    tcl(f"write_def {os.environ['METAL_WIRES']}.first.def")
if os.environ.get("METAL_SCRATCH_DB"):
    odb.write_db(openroad.get_db(), os.environ["METAL_SCRATCH_DB"])

# check_antennas gives the count of violating nets; its report is written
# only when there are some
violated = 0
antenna_pins = set()
for kind, count in antenna_nets.items():
    if not count.strip().isdigit():
        sys.exit(f"FAIL the antenna check gave no count of violating nets ({count!r})")
    violated += int(count)
    path = f"{reports}/metal_antenna_{kind}.rpt"
    if not os.path.exists(path):
        continue
    net = pin = None
    for line in open(path):
        words = line.split()
        if line.startswith("Net:"):
            net = words[1]
        elif words[:1] == ["Pin:"]:
            pin = words[1]
        elif "VIOLATED" in line and pin is not None:
            print(f"{kind}: {net} at {pin}: {line.strip()}")
            inst, _, terminal = pin.rpartition("/")
            antenna_pins.add(f"{inst} {terminal}")
print(f"antenna check after routing: {violated} violating nets")

# Pins of the change beside a violation left, for the next plan to avoid.
# The router writes its report only when violations are left; without one,
# its marker store must be empty too.
markers = 0
avoid = set(antenna_pins)
unreported = []
path = f"{reports}/metal_route_drc_{kind}.rpt"
if not os.path.exists(path):
    stored = router_markers[kind]
    if stored:
        unreported.append(f"{kind}: no routing report {path} and {stored} markers in the router's store")
    else:
        print(f"{kind}: no routing report written, none of the router's markers left")
else:
    for marker in open(path).read().split("violation type")[1:]:
        markers += 1
        pairs = re.findall(r"\(([-\d.]+), ([-\d.]+)\)", marker)
        numbers = [float(value) for pair in pairs for value in pair]
        x1, y1, x2, y2 = (round(value * dbu) for value in numbers[:4])
        margin = dbu
        for name in changed:
            if f"net:{name.replace(chr(92), '')}" not in marker.replace(chr(92), ""):
                continue
            beside = set()
            for iterm in block.findNet(name).getITerms():
                box = iterm.getBBox()
                if box.xMin() - margin <= x2 and x1 <= box.xMax() + margin \
                        and box.yMin() - margin <= y2 and y1 <= box.yMax() + margin:
                    beside.add(f"{iterm.getInst().getName()} {iterm.getMTerm().getName()}")
            # Away from any pin, the spares on the net are given up
            if not beside:
                beside = {f"{iterm.getInst().getName()} {iterm.getMTerm().getName()}"
                          for iterm in block.findNet(name).getITerms()
                          if iterm.getInst().getName().startswith("spare_")}
            avoid |= beside
print(f"detailed routing: {markers} violations left" + (f", beside {' '.join(sorted(avoid))}" if avoid else ""))
if os.environ.get("METAL_AVOID") and avoid:
    with open(os.environ["METAL_AVOID"], "a") as out:
        for item in sorted(avoid):
            out.write(item + "\n")

expected = set(from_spares) if kind == "from_spares" else set(changed)
missing = sorted(expected - set(wires))
if missing:
    sys.exit(f"FAIL no route written for {' '.join(missing)}")
for name in routed:
    print(f"{name}: {lengths[name]:.1f} um")
json.dump(wires, open(os.environ["METAL_WIRES"] + (".first" if kind == "from_spares" else ""), "w"), indent=1)
if unreported:
    sys.exit("FAIL " + "; ".join(unreported))
if violated or markers:
    sys.exit(f"FAIL {violated} antenna ratios violated and {markers} routing violations on the changed nets")
print("METAL ROUTE PASS")
