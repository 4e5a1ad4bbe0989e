#!/usr/bin/env python3
"""Name the late ECO's synthesis netlist after the base synthesis.

Yosys numbers the cells and nets that have no RTL name, and the patched
RTL numbers them differently, so a number in the ECO netlist can name a
different cell of the base. Every such name gets the prefix eco_. A
register without a name takes the base synthesis's name for the register
that has the same type, clock and data net, so the equivalence check
matches the two from the same start state.

usage: eco_names.py BASE_SYNTH ECO_SYNTH OUTPUT
"""
import re
import sys

CELL = re.compile(r"\n  (sg13g2_\w+) (\S+)\s+\((.*?)\n  \);", re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)
NUMBERED = re.compile(r"(?<![\w\\$.\[])_(\d+)_(?!\w)")


def registers(text):
    found = {}
    for kind, name, body in CELL.findall(text):
        if "dfrbp" not in kind and "dll" not in kind and "dlh" not in kind:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        found[name] = (kind, pins.get("CLK", pins.get("GATE", pins.get("GATE_N"))), pins.get("D"))
    return found


def main():
    base_path, eco_path, output = sys.argv[1:4]
    base = open(base_path).read()
    eco = NUMBERED.sub(r"eco_\1_", open(eco_path).read())

    # Numbered base registers by type, clock and data net
    wanted = {}
    for name, key in registers(base).items():
        if not NUMBERED.fullmatch(name):
            continue
        if NUMBERED.fullmatch(key[2] or "") or key in wanted:
            print(f"eco_names: FAIL base register {name} has no unique named data net ({key[2]})")
            return 1
        wanted[key] = name

    # Their twins in the ECO netlist
    renames = {}
    for name, key in registers(eco).items():
        if name.startswith("eco_") and key in wanted:
            if wanted[key] in renames.values():
                print(f"eco_names: FAIL two ECO registers match {wanted[key]}")
                return 1
            renames[name] = wanted[key]
    missing = sorted(set(wanted.values()) - set(renames.values()))
    if missing:
        print(f"eco_names: FAIL {len(missing)} base registers have no twin: {' '.join(missing[:5])}")
        return 1

    for old, new in renames.items():
        eco, count = re.subn(rf"(?<![\w\\$.\[]){old}(?!\w)", new, eco)
        if count != 1:
            print(f"eco_names: FAIL {old} appears {count} times")
            return 1
        print(f"eco_names: {old} -> {new}")
    with open(output, "w") as handle:
        handle.write(eco)
    print(f"eco_names: {len(NUMBERED.findall(eco))} numbered names left, {len(renames)} registers named after the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
