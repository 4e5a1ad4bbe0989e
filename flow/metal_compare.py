#!/usr/bin/env python3
"""Metal revision: timing before and after the change, at slow and at fast.

usage: metal_compare.py REPORT BEFORE_SLOW AFTER_SLOW BEFORE_FAST AFTER_FAST

The tables come from flow/metal_timing.tcl. Every clock pin's arrival, and
the worst setup and hold slack of every endpoint that the changed nets do
not reach, must stay within the extraction's noise; an endpoint behind a
net coupled to the changed wires is listed with its figures when it moves
beyond it. The endpoints that the changed nets reach see another constant,
so they are listed with both figures and must keep positive slack. A pin
timed on one side only fails.
"""
import sys

# The extraction repeats exactly, so an endpoint that nothing reaches only
# moves by rounding; 5 ps leaves room for the slew of a far fan-in
NOISE_NS = 0.005
# The flow's slew target, which the new wires are held to
MAX_SLEW_NS = 1.5


def read(path):
    rows = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or line.startswith("kind\t"):
                continue
            kind, pin, setup, hold, touched = line.rstrip("\n").split("\t")
            value = lambda text: float(text) if text else None
            rows[(kind, pin)] = (value(setup), value(hold), int(touched or 0))
    return rows


def main():
    report_path = sys.argv[1]
    corners = {"slow": sys.argv[2:4], "fast": sys.argv[4:6]}
    lines = []
    failures = []

    def say(text):
        print(text)
        lines.append(text)

    for corner, (before_path, after_path) in corners.items():
        before = read(before_path)
        after = read(after_path)
        if not before or not after:
            failures.append(f"{corner}: an empty timing table")
            continue
        missing = sorted(key for key in set(before) ^ set(after) if key[0] not in ("slew", "through"))
        for kind, pin in missing[:10]:
            failures.append(f"{corner}: {kind} {pin} is timed on one side only")
        clock_moves = []
        endpoint_moves = []
        touched = []
        neighbours = []
        for key in sorted(set(before) & set(after)):
            kind, pin = key
            old = before[key]
            new = after[key]
            if kind in ("slew", "through"):
                continue
            if kind == "clock":
                move = new[0] - old[0]
                if abs(move) > NOISE_NS:
                    clock_moves.append((move, pin))
                continue
            reach = max(old[2], new[2])
            if reach == 1:
                touched.append((pin, old, new))
                continue
            if reach == 2:
                neighbours.append((pin, old, new))
                continue
            for index, side in ((0, "setup"), (1, "hold")):
                if old[index] is None and new[index] is None:
                    continue
                if old[index] is None or new[index] is None:
                    endpoint_moves.append((0.0, side, pin, old[index], new[index]))
                elif abs(new[index] - old[index]) > NOISE_NS:
                    endpoint_moves.append((new[index] - old[index], side, pin, old[index], new[index]))
        clocks = sum(1 for kind, pin in before if kind == "clock")
        endpoints = sum(1 for kind, pin in before if kind == "endpoint")
        worst_clock = max((abs(new_key[0] - before[key][0]) for key, new_key in after.items()
                           if key[0] == "clock" and key in before), default=0.0)
        say(f"{corner}: {clocks} clock pins, largest arrival change {worst_clock * 1000:.1f} ps; "
            f"{endpoints} endpoints, {len(touched)} reached from the changed nets, "
            f"{len(neighbours)} only from nets coupled to them")
        for move, pin in clock_moves[:20]:
            failures.append(f"{corner}: clock arrival at {pin} moved {move * 1000:+.1f} ps")
        for move, side, pin, old, new in endpoint_moves[:20]:
            failures.append(f"{corner}: {side} slack at {pin} from {old} to {new} ns")
        for pin, old, new in touched:
            say(f"  reached: {pin}  setup {old[0]} -> {new[0]} ns, hold {old[1]} -> {new[1]} ns")
            for index, side in ((0, "setup"), (1, "hold")):
                if new[index] is not None and new[index] < 0:
                    failures.append(f"{corner}: {side} slack at {pin} is {new[index]} ns")
        moves = []
        for pin, old, new in neighbours:
            for index, side in ((0, "setup"), (1, "hold")):
                if old[index] is None and new[index] is None:
                    continue
                if old[index] is None or new[index] is None:
                    failures.append(f"{corner}: {side} slack at {pin}, behind a coupled net, is timed on one side only")
                    continue
                moves.append((new[index] - old[index], side, pin, old[index], new[index]))
        coupled_moves = [item for item in moves if abs(item[0]) > NOISE_NS]
        largest = max((abs(item[0]) for item in moves), default=0.0)
        say(f"{corner}: {len(neighbours)} endpoints behind coupled nets, largest move {largest * 1000:.1f} ps, "
            f"{len(coupled_moves)} beyond {NOISE_NS * 1000:.0f} ps")
        for move, side, pin, old, new in sorted(coupled_moves):
            say(f"  coupled: {side} at {pin}: {old} -> {new} ns ({move * 1000:+.1f} ps)")
            failures.append(f"{corner}: {side} slack at {pin}, behind a coupled net, moved {move * 1000:+.1f} ps")
        through = sorted((pin, value) for (kind, pin), value in after.items() if kind == "through")
        if not through:
            failures.append(f"{corner}: no path through the changed nets timed")
        for pin, value in through:
            say(f"  through {pin}: worst setup {value[0]} ns, worst hold {value[1]} ns")
            for index, side in ((0, "setup"), (1, "hold")):
                if value[index] is not None and value[index] < 0:
                    failures.append(f"{corner}: {side} slack through {pin} is {value[index]} ns")
        slews = sorted(((value[0], pin) for (kind, pin), value in after.items() if kind == "slew"), reverse=True)
        if not slews:
            failures.append(f"{corner}: no slew on the changed nets")
        for slew, pin in slews:
            if slew > MAX_SLEW_NS:
                failures.append(f"{corner}: slew {slew:.3f} ns at {pin}, over the {MAX_SLEW_NS} ns target")
        if slews:
            say(f"{corner}: worst slew on the changed nets {slews[0][0]:.3f} ns at {slews[0][1]}")
        unmoved = endpoints - len(touched) - len(neighbours) - len(endpoint_moves)
        say(f"{corner}: {unmoved} other endpoints within {NOISE_NS * 1000:.0f} ps, "
            f"{len(endpoint_moves)} beyond; {len(clock_moves)} clock pins beyond")
    for failure in failures:
        say("FAIL " + failure)
    say("METAL TIMING COMPARE " + ("FAIL" if failures else "PASS"))
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


main()
