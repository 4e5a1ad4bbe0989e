"""Layer RC table for the flow's estimates, fitted to the per-corner extraction of a routed database.

Run with OpenROAD's python and the flow's environment, from the project's root:
    make --eval='rc: ; openroad -exit -no_init -python scripts/layer_rc.py $(BUILD_DIR)/6_route' rc
"""

import argparse
import collections
import os
import re
import shlex
import sys
import tempfile

import numpy
import odb
import openroad

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
CORNERS = ["slow", "fast"]

# Nets shorter than this are mostly pin access
MIN_LENGTH_UM = 20.0
# Resistance matters to delay only on long nets, and the placement
# estimate's resistance is fitted on those
LONG_NET_UM = 200.0
# A net counts as single-layer where this share of its length is on one layer
DOMINANT_SHARE = 0.9

parser = argparse.ArgumentParser()
parser.add_argument("base", help="routed database without suffix; BASE.slow.spef and BASE.fast.spef beside it")
parser.add_argument("--out", default="flow/layer_rc.tcl")
parser.add_argument("--source", default="", help="run named in the table's header")
parser.add_argument("--rules", default=os.environ.get("RCX_RULES"), help="the kit's extraction rules")
parser.add_argument("--raw", help="folder for the per-net lengths, extraction and fit ratios")
args = parser.parse_args(sys.argv[1:])


def plain(name):
    return name.replace("\\", "")


# Routed length per layer and vias per cut layer of each net
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.base + ".odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

cut_count = {}


def via_cuts(via):
    name = via.getName()
    if name not in cut_count:
        cuts = collections.Counter()
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "CUT":
                cuts[layer.getName()] += 1
        cut_count[name] = cuts
    return cut_count[name]


routed = {}
kinds = {}
decoder = odb.dbWireDecoder()
starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
for net in block.getNets():
    kind = net.getSigType()
    wire = net.getWire()
    if kind not in ("SIGNAL", "CLOCK") or wire is None:
        continue
    length = collections.Counter()
    layer = None
    last = None
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in starts:
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                length[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            # A via of n parallel cuts counts as 1/n of a single one.
            for cut, count in via_cuts(via).items():
                length[cut] += 1.0 / count
            layer = decoder.getLayer().getName()
    name = plain(net.getName())
    routed[name] = length
    kinds[name] = "ndr" if kind == "SIGNAL" and net.getNonDefaultRule() is not None else kind.lower()


# Estimated lengths: the placement estimate's Steiner trees, and the global
# routes per layer, each read back as wire capacitance at 1 fF/um
def estimate_lengths(setup, mode):
    with tempfile.NamedTemporaryFile("r", suffix=".tsv") as dump:
        design.evalTclString(f"""
            {setup}
            estimate_parasitics -{mode}
            set scene [sta::cmd_scene]
            set dump [open {dump.name} w]
            foreach net [get_nets *] {{
                puts $dump "[get_full_name $net]\\t[$net wire_capacitance $scene max]"
            }}
            close $dump
        """)
        lengths = {}
        for line in dump:
            name, capacitance = line.split("\t")
            lengths[plain(name)] = float(capacitance) / 1e-15
        return lengths


design.evalTclString(f"""
    source flow/libraries.tcl
    set_routing_layers -signal {os.environ.get('MIN_LAYER', 'Metal2')}-{os.environ.get('MAX_LAYER', 'Metal5')}
""")
steiner = estimate_lengths("set_wire_rc -signal -resistance 0 -capacitance 1e-3\n"
                           "set_wire_rc -clock -resistance 0 -capacitance 1e-3", "placement")
global_routes = collections.defaultdict(collections.Counter)
for layer in ROUTING:
    setup = "\n".join(f"set_layer_rc -layer {other} -resistance 0 -capacitance {1e-3 if other == layer else 0}"
                      for other in ROUTING)
    for name, length in estimate_lengths(setup, "global_routing").items():
        global_routes[name][layer] = length


# Extraction: total capacitance and the sum of all resistors of each net
def read_spef(path):
    nets = {}
    names = {}
    c_unit = r_unit = 1.0
    net = None
    in_resistors = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = plain(names.get(name, name))
                nets[net] = [float(total) * c_unit, 0.0]
                in_resistors = False
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith(("*CAP", "*CONN", "*END")):
                in_resistors = False
            elif in_resistors:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * r_unit
            elif net is None and line.startswith("*"):
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
    return nets


extraction = {corner: read_spef(f"{args.base}.{corner}.spef") for corner in CORNERS}


# Least squares, each net weighted so that its relative error counts
# alike (its variance grows with its length)
def fit(lengths, values, columns):
    matrix = numpy.array([[length.get(column, 0.0) for column in columns] for length in lengths])
    values = numpy.array(values)
    weight = 1.0 / numpy.sqrt(numpy.maximum(matrix.sum(axis=1), 1.0))
    solution = numpy.linalg.lstsq(matrix * weight[:, None], values * weight, rcond=None)[0]
    return dict(zip(columns, solution)), values / (matrix @ solution)


def spread(ratio):
    return (f"median {numpy.median(ratio):.3f}, mean {numpy.mean(ratio):.3f}, sd {numpy.std(ratio):.3f},"
            f" 5-95% {numpy.percentile(ratio, 5):.3f}-{numpy.percentile(ratio, 95):.3f}")


def nets_of(kind, corner, estimate=None):
    return [name for name, length in routed.items()
            if kinds[name] == kind and name in extraction[corner]
            and sum(length[layer] for layer in ROUTING) >= MIN_LENGTH_UM
            and (estimate is None or name in estimate)]


# Metal1 carries too little routing to fit (pin access only), so it takes
# the rules' resistance at minimum width and Metal2's capacitance.
def rules_resistance(path, layer_number):
    with open(path) as rules:
        text = rules.read()
    match = re.search(rf"Metal {layer_number} RESOVER 0\s*\nDIST count \d+ width \S+\s*\n\S+ \S+ \S+ (\S+)", text)
    return float(match.group(1)) * 1e3


metal1_resistance = rules_resistance(args.rules, 1)

report = []
table = {}
for corner in CORNERS:
    spef = extraction[corner]

    # per layer on the routed wires
    names = nets_of("signal", corner)
    lengths = [routed[name] for name in names]
    capacitance, c_ratio = fit(lengths, [spef[name][0] for name in names], ROUTING[1:])
    resistance, r_ratio = fit(lengths, [spef[name][1] for name in names], ROUTING[1:] + CUTS)
    report.append(f"{corner}, routed wires of {len(names)} signal nets:")
    report.append(f"  C extracted/fitted {spread(c_ratio)}")
    report.append(f"  R extracted/fitted {spread(r_ratio)}")
    for layer in ROUTING[1:] + CUTS:
        single = [spef[name][0] / sum(routed[name][metal] for metal in ROUTING) for name in names
                  if routed[name][layer] >= DOMINANT_SHARE * sum(routed[name][metal] for metal in ROUTING)]
        single_text = (f", {len(single)} single-layer nets at {numpy.median(single) * 1e18:.1f} aF/um median"
                       if layer in ROUTING and single else "")
        c_text = f"C {capacitance[layer] * 1e18:6.1f} aF/um, " if layer in ROUTING else ""
        report.append(f"  {layer}: {c_text}R {resistance[layer]:.3f} ohm{'/um' if layer in ROUTING else ''}{single_text}")
    if args.raw:
        with open(f"{args.raw}/nets.{corner}.tsv", "w") as raw:
            raw.write("net\tc_F\tr_ohm\t" + "\t".join(ROUTING + CUTS) + "\tsteiner\t"
                      + "\t".join(f"grt_{layer}" for layer in ROUTING) + "\n")
            for name in names:
                raw.write(f"{name}\t{spef[name][0]:.6g}\t{spef[name][1]:.6g}\t"
                          + "\t".join(f"{routed[name][column]:.4g}" for column in ROUTING + CUTS)
                          + f"\t{steiner.get(name, 0.0):.4g}\t"
                          + "\t".join(f"{global_routes[name][layer]:.4g}" for layer in ROUTING) + "\n")

    # Capacitance per layer on the global routes' lengths, which run
    # longer than the wires; resistance stays that of the wires and vias.
    names = nets_of("signal", corner, global_routes)
    grt_capacitance, grt_ratio = fit([global_routes[name] for name in names],
                                     [spef[name][0] for name in names], ROUTING[1:])
    report.append(f"  global routes of {len(names)} nets, C extracted/fitted {spread(grt_ratio)}")
    report.append("  " + ", ".join(f"{layer} {grt_capacitance[layer] * 1e18:.1f}" for layer in ROUTING[1:])
                  + " aF per global-route um")
    grt_capacitance["Metal1"] = grt_capacitance["Metal2"]
    resistance["Metal1"] = metal1_resistance

    # The placement estimate has no vias, so its resistance per Steiner
    # micron carries them. On short nets they are most of the resistance
    # but little of the delay.
    wire = {}
    for kind in ("signal", "clock"):
        names = nets_of(kind, corner, steiner)
        lengths = [{"steiner": steiner[name]} for name in names]
        c, c_fit = fit(lengths, [spef[name][0] for name in names], ["steiner"])
        long_names = [name for name in names if steiner[name] >= LONG_NET_UM]
        r, r_fit = fit([{"steiner": steiner[name]} for name in long_names],
                       [spef[name][1] for name in long_names], ["steiner"])
        routed_share = sum(sum(routed[name][layer] for layer in ROUTING) for name in names) / sum(
            steiner[name] for name in names)
        wire[kind] = (r["steiner"], c["steiner"])
        report.append(f"  {kind}, {len(names)} nets on Steiner trees: C {c['steiner'] * 1e18:.1f} aF/um"
                      f" ({spread(c_fit)}), R {r['steiner']:.3f} ohm/um on {len(long_names)} nets ({spread(r_fit)}),"
                      f" routed/Steiner length {routed_share:.3f}")
    table[corner] = (grt_capacitance, resistance, wire)


def kohm(ohms):
    return f"{ohms * 1e-3:.4E}"


def pf(farads):
    return f"{farads * 1e12:.4E}"


# The header names the build folder by its place in the repository, not
# by the absolute path of the run that made it
shown = [os.path.join("build", os.path.basename(os.path.dirname(args.base)), os.path.basename(args.base)) if arg == args.base else arg for arg in sys.argv]
command = shlex.join(["openroad", "-exit", "-no_init", "-python"] + shown)
lines = [
    f"# Generated by scripts/layer_rc.py ({command})",
    f"# from {args.source}." if args.source else f"# from {args.base}.",
    "# Layer capacitance is per um of global route, layer resistance per um of",
    "# wire, and set_wire_rc per um of the placement estimate's Steiner tree,",
    "# vias included. Units: kohm/um and pF/um, kohm for a via of one cut.",
]
for corner in CORNERS:
    capacitance, resistance, wire = table[corner]
    lines += ["", f"# {corner}"]
    for layer in ROUTING:
        lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {kohm(resistance[layer])}"
                     f" -capacitance {pf(capacitance[layer])}")
    for cut in CUTS:
        lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {kohm(resistance[cut])}")
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {kohm(wire[kind][0])}"
                     f" -capacitance {pf(wire[kind][1])}")

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(report))
