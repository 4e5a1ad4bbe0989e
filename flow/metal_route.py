# Metal revision: routes only the changed nets, every other net held
#
# Run: openroad -exit -no_init -threads N -python flow/metal_route.py
# Environment: METAL_DEF (patched DEF), METAL_NETS (changed nets),
# METAL_WIRES (routes out), METAL_REPORTS (folder), TECH_LEF, CELL_LEFS,
# MIN_LAYER, MAX_LAYER, THREADS.
#
# The router moves neighbouring nets and clock trunks when it routes an
# ECO on the whole database, and no cell may be added or resized to mend
# what it disturbs. So this scratch session reads the patched DEF (the
# tool crashes doing this from the .odb), turns every other net into
# special wiring of the same shapes, and routes the changed nets alone.
# Their routes are written out, as DEF statements, for
# flow/metal_splice.py. A changed net left without loads gets no route.
import json
import os
import re
import sys

import odb
import openroad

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


def centre_line(x1, y1, x2, y2):
    """A held box shortened by half its width at each end. The router extends
    each end of a special wire's box by half its width, which made a held
    wire 0.1 um longer at each end than the wire in the layout. Boxes shorter
    than twice their width stay whole, so that the router still sees them
    along the same axis."""
    width = min(x2 - x1, y2 - y1)
    if x2 - x1 > 2 * width:
        return x1 + width // 2, y1, x2 - width // 2, y2
    if y2 - y1 > 2 * width:
        return x1, y1 + width // 2, x2, y2 - width // 2
    return x1, y1, x2, y2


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
                    odb.dbSBox_create(swire, shape.getTechLayer(), *centre_line(shape.xMin(), shape.yMin(),
                                                                               shape.xMax(), shape.yMax()), "NONE")
                    count += 1
        odb.dbWire_destroy(wire)
        for layer_name, x1, y1, x2, y2 in patches.get(net.getName(), []):
            odb.dbSBox_create(swire, tech_layers[layer_name], *centre_line(x1, y1, x2, y2), "NONE")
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
    """Every routed net has wiring after detailed routing."""
    for name in names:
        if block.findNet(name).getWire() is None:
            sys.exit(f"FAIL {name} has no wiring after detailed routing")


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


routed = [name for name in changed if block.findNet(name) is not None
          and any(iterm.isInputSignal() for iterm in block.findNet(name).getITerms())]
print(f"{len(changed)} changed nets, {len(routed)} with loads to route: {' '.join(routed)}")

patches = read_patches(os.environ["METAL_DEF"])
print(f"{sum(len(items) for items in patches.values())} patches of {len(patches)} nets read from the DEF")
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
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
    release(net)

for stale in (f"{reports}/metal_route_drc.rpt", f"{reports}/metal_antenna.rpt"):
    if os.path.exists(stale):
        os.remove(stale)
tcl(f"set_routing_layers -signal {os.environ['MIN_LAYER']}-{os.environ['MAX_LAYER']}")
tcl("global_route -allow_congestion -verbose")
clear_markers()
tcl(f"detailed_route -output_drc {reports}/metal_route_drc.rpt -verbose 1")
check_routed(routed)
router_markers = stored_markers()
antenna_count = tcl(f"check_antennas -report_file {reports}/metal_antenna.rpt")
wires = routes(routed)
lengths = {name: block.findNet(name).getWire().getLength() / dbu for name in routed}
if os.environ.get("METAL_SCRATCH_DB"):
    odb.write_db(openroad.get_db(), os.environ["METAL_SCRATCH_DB"])

# check_antennas gives the count of violating nets; its report is written
# only when there are some
if not antenna_count.strip().isdigit():
    sys.exit(f"FAIL the antenna check gave no count of violating nets ({antenna_count!r})")
violated = int(antenna_count)
path = f"{reports}/metal_antenna.rpt"
if os.path.exists(path):
    net = pin = None
    for line in open(path):
        words = line.split()
        if line.startswith("Net:"):
            net = words[1]
        elif words[:1] == ["Pin:"]:
            pin = words[1]
        elif "VIOLATED" in line and pin is not None:
            print(f"{net} at {pin}: {line.strip()}")
print(f"antenna check after routing: {violated} violating nets")

# The router writes its report only when violations are left; without one,
# its marker store must be empty too
markers = 0
path = f"{reports}/metal_route_drc.rpt"
if not os.path.exists(path):
    if router_markers:
        sys.exit(f"FAIL no routing report {path} and {router_markers} markers in the router's store")
    print("no routing report written, none of the router's markers left")
else:
    markers = len(open(path).read().split("violation type")[1:])
print(f"detailed routing: {markers} violations left")

missing = sorted(set(routed) - set(wires))
if missing:
    sys.exit(f"FAIL no route written for {' '.join(missing)}")
for name in routed:
    print(f"{name}: {lengths[name]:.1f} um")
json.dump(wires, open(os.environ["METAL_WIRES"], "w"), indent=1)
if violated or markers:
    sys.exit(f"FAIL {violated} antenna ratios violated and {markers} routing violations on the changed nets")
print("METAL ROUTE PASS")
