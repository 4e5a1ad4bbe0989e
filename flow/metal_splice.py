# Metal revision: the changed nets' wires spliced into the patched database
#
# Run: openroad -exit -no_init -python flow/metal_splice.py
# Environment: METAL_PATCH (patched database), METAL_WIRES (the changed
# nets' routes as DEF statements, from flow/metal_route.py), METAL_OUT.
#
# Every other net keeps its wires as the late ECO routed them.
import json
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["METAL_PATCH"])
block = db.getChip().getBlock()
tech = db.getTech()
wires = json.load(open(os.environ["METAL_WIRES"]))
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def layer(name):
    found = tech.findLayer(name)
    if found is None:
        fail(f"no layer {name}")
    return found


def statements(lines):
    """The routing statements of a DEF net: (wire type, layer, tokens) each."""
    text = " ".join(lines)
    text = text[text.index("+ ROUTED"):] if "+ ROUTED" in text else ""
    tokens = text.replace(";", " ").replace("(", " ( ").replace(")", " ) ").split()
    found = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            found.append([tokens[index + 1], tokens[index + 2], []])
            index += 3
        elif token == "NEW":
            found.append([found[-1][0], tokens[index + 1], []])
            index += 2
        elif token == "+":
            break
        else:
            found[-1][2].append(token)
            index += 1
    return found


for name, lines in sorted(wires.items()):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the patched database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    paths = statements(lines)
    if not paths:
        fail(f"{name} has no route")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for wire_type, layer_name, tokens in paths:
        encoder.newPath(layer(layer_name), wire_type)
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                encoder.addRect(*values)
                index += 7
            elif token == "MASK":
                index += 2
            elif token in ("VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                fail(f"{name}: {token} in its route is not handled")
            else:
                via = tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(token)
                    if block_via is None:
                        fail(f"{name}: no via {token} in the patched database")
                    encoder.addVia(block_via)
                index += 1
    encoder.end()
    print(f"{name}: {len(paths)} paths, {wire.getLength() / dbu:.1f} um spliced")

odb.write_db(db, os.environ["METAL_OUT"])
print(f"METAL SPLICE PASS: {len(wires)} nets")
