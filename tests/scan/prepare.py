#!/usr/bin/env python3
"""Simulation copy of a scan-stitched dda_chip netlist, with its chain table."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 4
FLOP_CELLS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
LOCKUP_CELLS = {"sg13g2_dllrq_1"}
SCAN_CELLS = re.compile(r"sg13g2_sdf\w+$")
TEST_GATES = {"sg13g2_slgcp_1"}
SUPPLY_PINS = {"vdd", "vss", "vpwr", "vgnd", "vpb", "vnb", "iovdd", "iovss"}
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "tri0", "tri1", "wand", "wor", "parameter",
    "localparam", "defparam", "specify", "endspecify", "initial", "always",
    "function", "task", "genvar", "generate", "endgenerate", "integer", "real",
    "time", "primitive", "table", "if", "else", "for", "begin", "end",
}
DELAY_PREFIX = "delayed_"
Q_DELAY = "0.1"

# Escaped identifiers run to the next white space and may hold any character
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
EXPRESSION = r"(?:\\\S+\s|[^()\\;])*?"
CONNECTION = re.compile(r"\s*\.\s*([A-Za-z_]\w*)\s*\(\s*(" + EXPRESSION + r")\s*\)\s*(,|(?=\)))")
LIST_END = re.compile(r"\s*\)\s*;")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(" + NAME + r")\s*\(", re.M)
ASSIGN = re.compile(r"^[ \t]*assign\s+((?:\\\S+\s|[^=;\\])+)=((?:\\\S+\s|[^;\\])+);", re.M)
NET = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\[[^\]]*\]|[{},\s]")
MODULE_HEADER = re.compile(r"^\s*module\s+([A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)


class Failure(Exception):
    pass


def plain(name):
    return name.strip().replace("\\", "")


def nets_of(expression):
    """Net names in a connection; a bit of a bus counts as the whole bus."""
    nets = set()
    for match in NET.finditer(expression):
        if match.group(1):
            simple = re.fullmatch(r"[A-Za-z_][\w$]*", match.group(1))
            nets.add(match.group(1) if simple else "\\" + match.group(1))
        elif match.group(2):
            nets.add(match.group(2))
    return nets


def read_kit(paths):
    """Ports, outputs and sequential cells of the kit's simulation models."""
    ports = {}
    outputs = {}
    sequential = set()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in MODULE_HEADER.finditer(text):
            cell = match.group(1)
            body = text[match.end():text.find("endmodule", match.end())]
            names = [re.sub(r"^(input|output|inout)\s+(wire\s+|reg\s+)?(\[[^\]]*\]\s*)?", "", item.strip())
                     for item in match.group(2).split(",")]
            ports[cell] = [name for name in names if name]
            driven = set()
            for declaration in re.findall(r"^\s*(?:output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]*);",
                                          body, re.M):
                driven.update(name.strip() for name in declaration.split(","))
            outputs[cell] = driven
            if re.search(r"\bihp_(dff|latch)\w*\s*\(", body) and "GCLK" not in ports[cell]:
                sequential.add(cell)
    return ports, outputs, sequential


def parse_instances(text):
    """Cell instances with named connections: type, name, spans and pins."""
    instances = []
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        start = match.end() - 1
        pins = {}
        position = start + 1
        while True:
            connection = CONNECTION.match(text, position)
            if not connection:
                tail = LIST_END.match(text, position)
                break
            pins[connection.group(1)] = (connection.start(2), connection.end(2))
            position = connection.end()
        instances.append({
            "cell": cell,
            "cell_span": match.span(1),
            "name": match.group(2).rstrip(),
            "span": (match.start(), tail.end()) if tail else None,
            "list_span": (start, tail.end()) if tail else None,
            "pins": pins if tail else None,
        })
    return instances


def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise Failure(f"chain file {path} is empty")
    header = [field.strip().lower() for field in lines[0].split("\t")]
    columns = ["chain", "position", "instance", "kind", "clock"]
    if sorted(header) != sorted(columns):
        raise Failure(f"chain file header is {lines[0]!r}, expected the columns {' '.join(columns)}")
    index = {column: header.index(column) for column in columns}

    chains = {number: {} for number in range(CHAINS)}
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"chain file line {number} has {len(fields)} fields")
        row = {column: fields[index[column]].strip() for column in columns}
        try:
            chain = int(row["chain"])
            position = int(row["position"])
        except ValueError:
            raise Failure(f"chain file line {number}: chain and position must be integers")
        if chain not in chains:
            raise Failure(f"chain file line {number}: chain {chain} does not exist")
        if row["kind"] not in ("flop", "lockup"):
            raise Failure(f"chain file line {number}: kind {row['kind']!r}")
        if position in chains[chain]:
            raise Failure(f"chain file line {number}: position {position} of chain {chain} given twice")
        if not row["instance"] or plain(row["instance"]) in seen:
            raise Failure(f"chain file line {number}: instance {row['instance']!r} empty or listed twice")
        seen.add(plain(row["instance"]))
        chains[chain][position] = row

    ordered = []
    for chain in range(CHAINS):
        rows = chains[chain]
        if sorted(rows) != list(range(len(rows))):
            raise Failure(f"chain {chain} positions are not 0 to {len(rows) - 1}")
        if not any(row["kind"] == "flop" for row in rows.values()):
            raise Failure(f"chain {chain} has no flip-flop")
        ordered.append([rows[position] for position in range(len(rows))])
    return ordered


def ignored_in_shift(cell, pin):
    """Pins that a cell ignores while its scan or test enable is 1."""
    return (pin == "D" and SCAN_CELLS.match(cell)) or (pin == "GATE" and cell in TEST_GATES)


def connectivity(text, instances, outputs):
    """Driving instances of every net, and the nets behind each assign."""
    drivers = {}
    for number, item in enumerate(instances):
        for pin in outputs.get(item["cell"], ()):
            if pin in item["pins"]:
                for net in nets_of(text[slice(*item["pins"][pin])]):
                    drivers.setdefault(net, []).append(number)
    through = {}
    for match in ASSIGN.finditer(text):
        for net in nets_of(match.group(1)):
            through.setdefault(net, set()).update(nets_of(match.group(2)))
    return drivers, through


def falling_edge(text, instances, drivers, through, item):
    """True when an odd number of inverters lies between a clock pin and the
    clock mux, pad or other cell that drives its tree."""
    net = next(iter(nets_of(text[slice(*item["pins"]["CLK"])])), None)
    inversions = 0
    for _ in range(256):
        if net in through and len(through[net]) == 1:
            net = next(iter(through[net]))
            continue
        sources = drivers.get(net, [])
        if len(sources) != 1:
            break
        source = instances[sources[0]]
        pin = "CLK" if "gcp_" in source["cell"] else "A"
        if not re.match(r"sg13g2_(inv|buf|slgcp|lgcp)_", source["cell"]) or pin not in source["pins"]:
            break
        inversions += source["cell"].startswith("sg13g2_inv_")
        net = next(iter(nets_of(text[slice(*source["pins"][pin])])), None)
    return inversions % 2 == 1


def shift_cone(instances, text, drivers, through, top_outputs):
    """Instances that can reach a scan pin, a lockup latch or an output pad."""
    kept = set()
    pending = []
    for number, item in enumerate(instances):
        if SCAN_CELLS.match(item["cell"]) or item["cell"] in LOCKUP_CELLS:
            kept.add(number)
            pending.append(number)
    nets = set(top_outputs)
    visited = set()
    while pending or nets:
        while nets:
            net = nets.pop()
            if net in visited:
                continue
            visited.add(net)
            nets.update(through.get(net, ()))
            for number in drivers.get(net, ()):
                if number not in kept:
                    kept.add(number)
                    pending.append(number)
        if pending:
            item = instances[pending.pop()]
            for pin, span in item["pins"].items():
                if not ignored_in_shift(item["cell"], pin):
                    nets.update(nets_of(text[slice(*span)]))
    return kept


def delay_wrappers(cells, kit_ports, outputs):
    """A wrapper per sequential cell that delays every output by Q_DELAY."""
    lines = ["// Generated by tests/scan/prepare.py", "`timescale 1ns/10ps", ""]
    for cell in sorted(cells):
        order = kit_ports[cell]
        driven = [port for port in order if port in outputs[cell]]
        inputs = [port for port in order if port not in outputs[cell]]
        lines.append(f"module {DELAY_PREFIX}{cell} ({', '.join(order)});")
        lines.append(f"    input {', '.join(inputs)};")
        for port in driven:
            lines.append(f"    output {port};")
            lines.append(f"    wire {port}_cell;")
            lines.append(f"    assign #{Q_DELAY} {port} = {port}_cell;")
        connections = ", ".join(f".{port}({port}_cell)" if port in driven else f".{port}({port})" for port in order)
        lines.append(f"    {cell} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("outdir")
    parser.add_argument("--kit", required=True, help="libs.ref folder of the PDK")
    parser.add_argument("--top", default="dda_chip")
    parser.add_argument("--full", action="store_true", help="keep the logic outside the shift cone")
    parser.add_argument("--break-chain", type=int, default=None)
    parser.add_argument("--reset-spare", action="store_true", help="hold the first spare flip-flop in reset")
    args = parser.parse_args()

    kit = Path(args.kit)
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_io/verilog/sg13g2_io.v"]
    models += sorted((kit / "sg13g2_sram/verilog").glob("RM_IHPSG13_1P_*_bm_bist.v"))
    for model in models:
        if not model.is_file():
            raise Failure(f"missing kit model {model}")
    kit_ports, outputs, sequential = read_kit(models)

    text = Path(args.netlist).read_text(errors="replace")
    defined = set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M))
    if args.top not in defined:
        raise Failure(f"netlist defines no module {args.top}")
    if len(defined) > 1:
        raise Failure(f"netlist is not flat: it defines {' '.join(sorted(defined))}")
    top_outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", text, re.M):
        top_outputs.update(nets_of(declaration))
    instances = parse_instances(text)
    chains = read_chains(args.chains)

    # Cell types and pins against the kit. Cells without a model (bond pads,
    # for example) are left out, so a net that one of them should drive stays
    # undriven and fails any chain that it reaches.
    unknown = sorted({item["cell"] for item in instances} - set(kit_ports))
    if unknown:
        print(f"cells without a model, left out: {' '.join(unknown)}")
    unparsed = [item["name"] for item in instances if item["pins"] is None]
    if unparsed:
        raise Failure(f"cannot read the connections of {len(unparsed)} instances, such as {unparsed[0]}")
    by_name = {}
    dropped = 0
    for item in instances:
        by_name[plain(item["name"])] = item
        if item["cell"] not in kit_ports:
            continue
        extra = [pin for pin in item["pins"] if pin not in kit_ports[item["cell"]]]
        if not extra:
            continue
        wrong = [pin for pin in extra if pin.lower() not in SUPPLY_PINS]
        if wrong:
            raise Failure(f"instance {item['name']} of {item['cell']} has no pin {wrong[0]}")
        item["drop"] = extra
        dropped += len(extra)

    # Chain members against the netlist
    table = []
    lengths = []
    for chain, rows in enumerate(chains):
        stage = -1
        for row in rows:
            item = by_name.get(plain(row["instance"]))
            if item is None:
                raise Failure(f"chain {chain} position {row['position']}: no instance {row['instance']} in the netlist")
            expected = FLOP_CELLS if row["kind"] == "flop" else LOCKUP_CELLS
            if item["cell"] not in expected:
                raise Failure(f"chain {chain} position {row['position']}: {row['instance']} is a {item['cell']}, "
                              f"not a {row['kind']}")
            if row["kind"] == "flop":
                stage += 1
                table.append((chain, stage, item["name"]))
            row["item"] = item
        lengths.append(stage + 1)
        lockups = sum(row["kind"] == "lockup" for row in rows)
        print(f"chain {chain}: {stage + 1} flip-flops, {lockups} lockup latches")

    stitched = {id(row["item"]) for rows in chains for row in rows}
    loose = sum(1 for item in instances if item["cell"] in FLOP_CELLS and id(item) not in stitched)
    other = sum(1 for item in instances if item["cell"] in sequential - FLOP_CELLS - LOCKUP_CELLS)
    print(f"netlist: {len(instances)} instances, {loose} scan flip-flops on no chain, "
          f"{other} other flip-flops and latches, {dropped} supply connections removed")

    # Falling-edge flip-flops that follow rising-edge ones take a bit half a
    # cycle after their predecessor, so such a chain shifts in fewer cycles
    # than it has flip-flops
    drivers, through = connectivity(text, instances, outputs)
    for chain, rows in enumerate(chains):
        rising_seen = False
        positions = []
        for row in rows:
            if row["kind"] != "flop" or "CLK" not in row["item"]["pins"]:
                continue
            if falling_edge(text, instances, drivers, through, row["item"]):
                if rising_seen:
                    positions.append(int(row["position"]))
            else:
                rising_seen = True
        if positions:
            spans = []
            for position in positions:
                if spans and position == spans[-1][1] + 1:
                    spans[-1][1] = position
                else:
                    spans.append([position, position])
            text_spans = ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)
            print(f"chain {chain}: falling-edge flip-flops behind rising-edge ones at positions {text_spans}")

    # Broken copy for the negative control
    if args.break_chain is not None:
        if args.break_chain not in range(CHAINS):
            raise Failure(f"chain {args.break_chain} does not exist")
        rows = chains[args.break_chain]
        candidates = [index for index in range(len(rows) // 2, len(rows))
                      if rows[index]["kind"] == "flop" and rows[index - 1]["kind"] == "flop"]
        if not candidates:
            raise Failure(f"chain {args.break_chain} has no two adjacent flip-flops to break")
        index = candidates[0]
        bypassed = rows[index - 1]["item"]
        receiver = rows[index]["item"]
        if "SCD" not in bypassed["pins"] or "SCD" not in receiver["pins"]:
            raise Failure("cannot find the SCD connections to break")
        receiver["new_scd"] = text[slice(*bypassed["pins"]["SCD"])]
        print(f"broken copy: position {index} of chain {args.break_chain} takes the scan data of "
              f"{plain(bypassed['name'])}, which leaves the chain one stage short")

    # Copy with a spare flip-flop held in reset, for the second negative
    # control. RESET_B tied low is the fault that a spare on the wrong tie
    # would make, and the chain behind it must then read 0.
    if args.reset_spare:
        spares = [(chain, row) for chain, rows in enumerate(chains) for row in rows
                  if row["kind"] == "flop" and plain(row["instance"]).startswith("spare_")]
        if not spares:
            raise Failure("no spare flip-flop in the chains")
        chain, row = spares[0]
        if "RESET_B" not in row["item"]["pins"]:
            raise Failure(f"cannot find the RESET_B connection of {row['instance']}")
        row["item"]["new_reset"] = "1'b0"
        print(f"reset copy: {plain(row['item']['name'])} at position {row['position']} of chain {chain} held in reset")

    # Shift cone. The functional logic ahead of the D pins and the clock gate
    # enables cannot change what shifts while the scan and test enables are
    # 1, and it is nearly all of the netlist, so those pins are tied to 0 and
    # their fan-in is left out. A scan or test enable that is not 1 in shift
    # still fails the chain.
    if args.full:
        kept = {number for number, item in enumerate(instances) if item["cell"] in kit_ports}
    else:
        kept = shift_cone(instances, text, drivers, through, top_outputs)
        print(f"shift cone: {len(kept)} of {len(instances)} instances simulated")

    # Netlist copy
    edits = []
    for number, item in enumerate(instances):
        if number not in kept:
            edits.append((*item["span"], ""))
            continue
        if item["cell"] in sequential:
            edits.append((*item["cell_span"], DELAY_PREFIX + item["cell"]))
        replaced = {}
        if "new_scd" in item:
            replaced["SCD"] = item["new_scd"]
        if "new_reset" in item:
            replaced["RESET_B"] = item["new_reset"]
        if not args.full:
            replaced.update((pin, "1'b0") for pin in item["pins"] if ignored_in_shift(item["cell"], pin))
        if replaced or "drop" in item:
            kept_pins = [f".{pin}({replaced.get(pin, text[slice(*span)])})"
                         for pin, span in item["pins"].items() if pin not in item.get("drop", ())]
            edits.append((*item["list_span"], "(" + ",\n    ".join(kept_pins) + ");"))
    edits.sort()
    pieces = []
    position = 0
    for start, end, replacement in edits:
        if start < position:
            raise Failure("overlapping netlist edits")
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])

    out = Path(args.outdir)
    (out / "netlist.v").write_text("".join(pieces))
    used = {instances[number]["cell"] for number in kept} & sequential
    (out / "delay_cells.v").write_text(delay_wrappers(used, kit_ports, outputs))

    # Chain table for the testbench
    lines = ["// Generated by tests/scan/prepare.py"]
    lines.append(f"localparam int LONGEST = {max(lengths)};")
    lines.append(f"localparam int FLOPS = {len(table)};")
    lines.append(f"int chain_length [0:{CHAINS - 1}];")
    lines.append("int flop_chain [0:FLOPS - 1];")
    lines.append("int flop_stage [0:FLOPS - 1];")
    lines.append("logic flop_value [0:FLOPS - 1];")
    lines.append("")
    lines.append("task automatic load_chains;")
    for chain, length in enumerate(lengths):
        lines.append(f"    chain_length[{chain}] = {length};")
    for number, (chain, stage, _) in enumerate(table):
        lines.append(f"    flop_chain[{number}] = {chain}; flop_stage[{number}] = {stage};")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic read_flops;")
    for number, (_, _, name) in enumerate(table):
        lines.append(f"    flop_value[{number}] = dut.{name} .Q;")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic string flop_name(int number);")
    lines.append("    case (number)")
    for number, (_, _, name) in enumerate(table):
        quoted = plain(name).replace('"', '\\"')
        lines.append(f'        {number}: return "{quoted}";')
    lines.append('        default: return "";')
    lines.append("    endcase")
    lines.append("endfunction")
    (out / "chains.svh").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(failure, file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"{error.filename}: {error.strerror}", file=sys.stderr)
        sys.exit(1)
