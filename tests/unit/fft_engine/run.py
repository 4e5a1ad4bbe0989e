#!/usr/bin/env python3
"""Build and run the fft_engine unit testbench, and check its outputs against the reference."""

import argparse
import os
import pathlib
import random
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "model"))

import engine_schedule  # noqa: E402
import reference  # noqa: E402

PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/foss/pdks")) / "ihp-sg13g2"
RTL = ["sram_1024x64.sv", "clock_gate.sv", "twiddle_rom.sv", "twiddle_gen.sv", "butterfly_lane.sv", "burst_mem.sv", "fft_engine.sv"]
SRAM_MODELS = [
    PDK / "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    PDK / "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
]
CELL_MODELS = HERE.parent / "io" / "cell_models.sv"
LATENCY = 6
SPACING = 512
RETIRE_TAIL = 2000

CONTROL_CODES = {"geo_step": 1, "capture_abort": 2, "stack_clearing": 3, "abort_stream_busy": 4, "rst_n": 5,
                 "abort_waiting": 6}


def random_echo(rng):
    """128 captured samples, mostly within range and some at full scale."""
    samples = []
    for _ in range(128):
        if rng.random() < 0.1:
            samples.append((rng.choice([-32768, 32767]), rng.choice([-32768, 32767])))
        else:
            samples.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    return samples


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.arrivals = []
        self.controls = []
        self.bursts = []
        self.drops = []
        self.expected_events = None

    def echo(self, gate, start, samples=None):
        samples = samples or random_echo(self.rng)
        for k in range(64):
            low, high = samples[2 * k], samples[2 * k + 1]
            word = reference.pack(low) | (reference.pack(high) << 32)
            if k == 0:
                word |= 1 << 64
                if start:
                    word |= 1 << 65
            self.words.append(word)
            self.arrivals.append(gate + LATENCY + 4 * k)
        return samples

    def dropped_start(self, gate, capturing):
        """A burst start that must be dropped. capturing tells whether a partial
        burst stays open, without taking an echo, until the next start."""
        self.drops.append((gate + LATENCY, capturing))
        return self.echo(gate, True)

    def control(self, cycle, name, value):
        self.controls.append((cycle, CONTROL_CODES[name], value))

    def expect(self, echoes, geo_step):
        self.bursts.append(reference.expected_outputs(echoes, geo_step))

    def schedule_words(self):
        """Words as engine_schedule.replay takes them, in the testbench's order."""
        order = sorted(range(len(self.words)), key=lambda i: self.arrivals[i])
        return [(self.arrivals[i], bool(self.words[i] >> 64 & 1), bool(self.words[i] >> 65 & 1)) for i in order]

    def schedule_controls(self):
        names = {code: name for name, code in CONTROL_CODES.items()}
        return [(cycle, names[code], value) for cycle, code, value in sorted(self.controls)]

    def write(self, folder, retire_tail):
        folder.mkdir(parents=True, exist_ok=True)
        order = sorted(range(len(self.words)), key=lambda i: self.arrivals[i])
        (folder / "words.hex").write_text("".join(f"{self.words[i]:017x}\n" for i in order))
        (folder / "arrivals.hex").write_text("".join(f"{self.arrivals[i]:08x}\n" for i in order))
        controls = sorted(self.controls)
        (folder / "controls.hex").write_text("".join(f"{c:08x}{n:02x}{v:06x}\n" for c, n, v in controls))
        counts = [len(self.words), len(controls), len(self.bursts), retire_tail]
        (folder / "counts.hex").write_text("".join(f"{v:08x}\n" for v in counts))


def burst_case(name, seed, spacing):
    case = Case(name, seed)
    geo_step = case.rng.randrange(65536)
    case.control(0, "geo_step", geo_step)
    echoes = [case.echo(20 + e * spacing, e == 0) for e in range(64)]
    case.expect(echoes, geo_step)
    return case


def control_case(seed):
    """Refused, aborted, dropped and restarted bursts in one run."""
    case = Case("control", seed)
    geo_step = case.rng.randrange(65536)
    case.control(0, "geo_step", geo_step)
    gate = 20

    # Refused while the stack clears, and the echoes after it discarded
    case.control(0, "stack_clearing", 1)
    for e in range(3):
        case.echo(gate, e == 0)
        gate += SPACING
    case.control(gate - 100, "stack_clearing", 0)

    # Burst X aborted by the ADC reset in echo 10, two more echoes discarded
    for e in range(11):
        case.echo(gate, e == 0)
        gate += SPACING
    case.control(gate - SPACING + 150, "capture_abort", 1)
    case.control(gate - SPACING + 151, "capture_abort", 0)
    for e in range(2):
        case.echo(gate, False)
        gate += SPACING

    # Burst Y goes on to its Doppler pass
    echoes = []
    for e in range(64):
        echoes.append(case.echo(gate, e == 0))
        gate += SPACING
    case.expect(echoes, geo_step)

    # A start during the Doppler pass is dropped and its echoes discarded
    gate += 3000
    case.dropped_start(gate, capturing=False)
    gate += SPACING
    for e in range(2):
        case.echo(gate, False)
        gate += SPACING

    # After retire: burst W cut short by the start of burst V
    gate += 16000
    for e in range(5):
        case.echo(gate, e == 0)
        gate += SPACING
    geo_step = case.rng.randrange(65536)
    case.control(gate - 10, "geo_step", geo_step)
    echoes = [case.echo(gate + e * SPACING, e == 0) for e in range(64)]
    case.expect(echoes, geo_step)
    case.expected_events = ["refused", "accept", "abort", "accept", "doppler_start", "dropped", "doppler_done",
                            "accept", "accept", "abort", "doppler_start", "doppler_done"]
    return case


def hold_stream_case(seed):
    """A start dropped during a capture while an aborted burst streams holds the
    partial burst, even once the stream has ended, until the next start aborts it."""
    case = Case("hold_stream", seed)
    geo_step = case.rng.randrange(65536)
    case.control(0, "geo_step", geo_step)
    gate = 20

    # Burst X, 20 echoes in
    for e in range(20):
        case.echo(gate, e == 0)
        gate += SPACING

    # Start dropped while the stream runs, which ends two echoes later
    case.control(gate - 50, "abort_stream_busy", 1)
    case.dropped_start(gate, capturing=True)
    gate += SPACING
    for e in range(2):
        case.echo(gate, False)
        gate += SPACING
    case.control(gate - 50, "abort_stream_busy", 0)

    # 64 more echoes, more than X lacks
    for e in range(64):
        case.echo(gate, False)
        gate += SPACING

    # Burst Y aborts X and is captured whole
    echoes = [case.echo(gate + e * SPACING, e == 0) for e in range(64)]
    case.expect(echoes, geo_step)
    case.expected_events = ["accept", "dropped", "accept", "abort", "doppler_start", "doppler_done"]
    return case


def hold_waiting_case(seed):
    """Starts dropped while an aborted burst's retirements wait: from idle, during
    a capture and during the Doppler pass, and a hold that an ADC reset ends."""
    case = Case("hold_waiting", seed)
    geo_step = case.rng.randrange(65536)
    case.control(0, "geo_step", geo_step)
    gate = 20

    # From idle: nothing is captured
    case.control(0, "abort_waiting", 1)
    case.dropped_start(gate, capturing=False)
    gate += SPACING
    for e in range(2):
        case.echo(gate, False)
        gate += SPACING
    case.control(gate - 50, "abort_waiting", 0)

    # Burst X, 10 echoes in, then a start dropped during its capture
    for e in range(10):
        case.echo(gate, e == 0)
        gate += SPACING
    case.control(gate - 50, "abort_waiting", 1)
    case.dropped_start(gate, capturing=True)
    gate += SPACING
    case.control(gate - 50, "abort_waiting", 0)
    for e in range(3):
        case.echo(gate, False)
        gate += SPACING

    # Burst Y aborts X and is captured whole
    echoes = []
    for e in range(64):
        echoes.append(case.echo(gate, e == 0))
        gate += SPACING
    case.expect(echoes, geo_step)

    # A start in Y's Doppler pass while an abort waits
    gate += 3000
    case.control(gate - 50, "abort_waiting", 1)
    case.dropped_start(gate, capturing=False)
    gate += SPACING
    case.control(gate - 50, "abort_waiting", 0)

    # After retire: burst Z held by a dropped start, then the ADC reset aborts it
    gate += 16000
    for e in range(5):
        case.echo(gate, e == 0)
        gate += SPACING
    case.control(gate - 50, "abort_waiting", 1)
    case.dropped_start(gate, capturing=True)
    gate += SPACING
    case.echo(gate, False)
    case.control(gate + 100, "capture_abort", 1)
    case.control(gate + 101, "capture_abort", 0)
    gate += SPACING
    case.control(gate - 50, "abort_waiting", 0)

    # Burst V from idle, captured whole
    geo_step = case.rng.randrange(65536)
    case.control(gate - 10, "geo_step", geo_step)
    echoes = [case.echo(gate + e * SPACING, e == 0) for e in range(64)]
    case.expect(echoes, geo_step)
    case.expected_events = ["dropped", "accept", "dropped", "accept", "abort", "doppler_start", "dropped",
                            "doppler_done", "accept", "dropped", "abort", "accept", "doppler_start", "doppler_done"]
    return case


def reset_case(seed):
    """Reset in the middle of a capture, then a burst whose first word comes in the first cycle after reset."""
    case = Case("reset", seed)
    geo_step = case.rng.randrange(65536)
    case.control(0, "geo_step", geo_step)
    gate = 20
    for e in range(30):
        case.echo(gate, e == 0)
        gate += SPACING
    reset_cycle = gate - SPACING + 100
    kept = [i for i, arrival in enumerate(case.arrivals) if arrival < reset_cycle]
    case.words = [case.words[i] for i in kept]
    case.arrivals = [case.arrivals[i] for i in kept]
    case.control(reset_cycle, "rst_n", 0)
    case.control(reset_cycle + 3, "rst_n", 1)
    gate = reset_cycle + 3 - LATENCY
    echoes = [case.echo(gate + e * SPACING, e == 0) for e in range(64)]
    case.expect(echoes, geo_step)
    return case


def build(work, rtl, top, files):
    folder = work / ("obj_" + top)
    sources = [str(HERE / f"{top}.sv"), str(CELL_MODELS)] + [str(rtl / name) for name in files] + [str(p) for p in SRAM_MODELS]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "--Mdir", str(folder)] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return folder / f"V{top}"


def check_twiddles(folder):
    """Every phase of both lanes against the reference; odd phases are rotated by -j in lane 1."""
    failures = []
    checked = 0
    for line in (folder / "twiddle_out.txt").read_text().split("\n"):
        if not line:
            continue
        values = [int(v) for v in line.split()]
        phase = values[0]
        c, s = reference.twiddle(phase)
        c1, s1 = (-s, c) if phase & 1 else (c, s)
        expected = [c, c - s, c + s, c1, c1 - s1, c1 + s1]
        checked += 1
        if values[1:] != expected and len(failures) < 5:
            failures.append(f"phase {phase}: got {values[1:]} expected {expected}")
    if checked != 65536:
        failures.append(f"{checked} phases checked, expected 65536")
    return failures


def read_outputs(folder):
    outputs = []
    for line in (folder / "dop_out.txt").read_text().split("\n"):
        if line:
            cycle, beam, bin_, data = line.split()
            outputs.append((int(cycle), int(beam), int(bin_), int(data, 16)))
    return outputs


def check_drops(case, trace, events):
    """Each dropped start discards its echo and every echo up to the next start:
    the words are popped and none is written to burst memory, no Doppler pass
    starts, and a partial burst stays open until that start or an abort."""
    failures = []
    dropped = [cycle for cycle, name in events if name == "dropped"]
    if len(dropped) != len(case.drops):
        failures.append(f"{len(dropped)} starts dropped, expected {len(case.drops)}")
    arrivals = sorted(case.arrivals)
    start_arrivals = sorted(a for a, w in zip(case.arrivals, case.words) if w >> 65 & 1)
    for (arrival, capturing), drop in zip(case.drops, dropped):
        following = [cycle for cycle, name in events if cycle > drop and name in ("accept", "dropped", "refused")]
        end = following[0] if following else len(trace)
        next_start = min((a for a in start_arrivals if a > arrival), default=arrivals[-1] + 1)
        discarded = sum(1 for a in arrivals if arrival <= a < next_start)
        pops = sum(line[0] for line in trace[drop - 1:end - 1])
        writes = sum(line[2] for line in trace[drop:end + 1])
        if pops != discarded:
            failures.append(f"start dropped at {drop}: {pops} words popped before the next start, expected {discarded}")
        if writes:
            failures.append(f"start dropped at {drop}: {writes} capture writes before the next start")
        for cycle, name in events:
            if name == "doppler_start" and drop < cycle <= end:
                failures.append(f"start dropped at {drop}: Doppler pass starts at {cycle}, before the next start")
        aborts = [cycle for cycle, name in events if name == "abort" and drop < cycle < end]
        for cycle in range(drop, end):
            expected = capturing and not any(a <= cycle for a in aborts)
            if trace[cycle][3] != expected:
                failures.append(f"start dropped at {drop}: capturing is {trace[cycle][3]} at {cycle}, expected {int(expected)}")
                break
    return failures


def check(case, folder, trace_reference=None, replayed=None):
    failures = []
    events = (folder / "events_out.txt").read_text().split("\n")
    events = [line.split(maxsplit=1) for line in events if line]
    end = events[-1][1]
    if not end.endswith("errors 0"):
        failures.append(f"testbench reported {end}")
    outputs = read_outputs(folder)
    trace = [tuple(int(v) for v in line.split()) for line in (folder / "trace_out.txt").read_text().split("\n") if line]
    named = [(int(cycle), name) for cycle, name in events[:-1]]

    # Sequence of registered pulses, and the dropped starts
    if case.expected_events is not None and [name for _, name in named] != case.expected_events:
        failures.append(f"events {' '.join(name for _, name in named)}, expected {' '.join(case.expected_events)}")
    failures += check_drops(case, trace, named)

    # Beam parity follows cycle parity across the whole stream
    phase = {(cycle - beam) & 1 for cycle, beam, _, _ in outputs}
    if len(phase) > 1:
        failures.append("beam parity does not follow cycle parity")

    # Every burst gives every (beam, bin) once, with the reference value
    per_burst = 32 * 64
    if len(outputs) != per_burst * len(case.bursts):
        failures.append(f"{len(outputs)} outputs, expected {per_burst * len(case.bursts)}")
    mismatches = 0
    for number, expected in enumerate(case.bursts):
        seen = set()
        for cycle, beam, bin_, data in outputs[number * per_burst:(number + 1) * per_burst]:
            if (beam, bin_) in seen:
                failures.append(f"burst {number}: beam {beam} bin {bin_} twice")
            seen.add((beam, bin_))
            if expected.get((beam, bin_)) != data:
                mismatches += 1
                if mismatches <= 5:
                    failures.append(f"burst {number} cycle {cycle}: beam {beam} bin {bin_} got {data:032x} expected {expected.get((beam, bin_), 0):032x}")
    if mismatches:
        failures.append(f"{mismatches} outputs differ from the reference")

    # Cycle by cycle against engine_schedule's replay of the same stimulus
    if replayed is not None:
        model_trace, model_events = replayed
        if trace != model_trace:
            first = next((i for i in range(min(len(trace), len(model_trace))) if trace[i] != model_trace[i]),
                         min(len(trace), len(model_trace)))
            got = trace[first] if first < len(trace) else "end"
            expected = model_trace[first] if first < len(model_trace) else "end"
            failures.append(f"pop, read, write and capturing trace differs from engine_schedule from cycle {first}: "
                            f"got {got}, expected {expected} ({len(trace)} and {len(model_trace)} cycles)")
        if named != model_events:
            first = next((i for i in range(min(len(named), len(model_events))) if named[i] != model_events[i]),
                         min(len(named), len(model_events)))
            got = named[first] if first < len(named) else "end"
            expected = model_events[first] if first < len(model_events) else "end"
            failures.append(f"event {first} differs from engine_schedule: got {got}, expected {expected}")

    if trace_reference is not None:
        length = len(trace_reference["pops"])
        model = list(zip(trace_reference["pops"], trace_reference["reads"]))
        if [line[:2] for line in trace[:length]] != model:
            failures.append("pop and read trace differs from engine_schedule's burst schedule")
        for cycle, name in events:
            if name == "doppler_start" and int(cycle) != trace_reference["doppler_start_cycle"]:
                failures.append(f"doppler_start at {cycle}, schedule says {trace_reference['doppler_start_cycle']}")
            if name == "doppler_done" and int(cycle) != trace_reference["doppler_done_cycle"]:
                failures.append(f"doppler_done at {cycle}, schedule says {trace_reference['doppler_done_cycle']}")
    return failures, events


def model_cross_check(seed):
    """Compare the reference transform with the project model's, where the model has one."""
    try:
        import dda_model
    except ImportError:
        return "model/dda_model.py not found, cross-check skipped"
    rng = random.Random(seed)
    echoes = [random_echo(rng) for _ in range(64)]
    step = rng.randrange(65536)
    ranged = [dda_model.range_transform(list(samples)) for samples in echoes]
    ours = reference.burst_beams([list(samples) for samples in echoes], step)
    differences = 0
    for m in range(128):
        beams = dda_model.doppler_transform([ranged[e][m] for e in range(64)], step)
        differences += sum(1 for b in range(64) if tuple(beams[b]) != tuple(ours[m][b]))
    return f"model/dda_model.py cross-check: {differences} of 8192 beams differ"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "unit" / "fft_engine")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="RTL folder, for a run on a changed copy")
    parser.add_argument("--fault", choices=["twiddle", "data"], help="break the reference or the stimulus to see the checks fail")
    args = parser.parse_args()

    # A one-step error in one table entry, or one flipped sample bit after the reference is taken
    if args.fault == "twiddle":
        reference.TABLE[8] += 1

    failed = False
    folder = args.work / "twiddle"
    folder.mkdir(parents=True, exist_ok=True)
    binary = build(args.work, args.rtl, "tb_twiddle_gen", ["twiddle_rom.sv", "twiddle_gen.sv"])
    subprocess.run([str(binary), f"+case={folder}"], check=True, stdout=subprocess.DEVNULL)
    failures = check_twiddles(folder)
    for failure in failures:
        print(f"twiddle: FAIL {failure}")
    print("twiddle: PASS, 65536 phases" if not failures else "twiddle: FAIL")
    failed |= bool(failures)

    binary = build(args.work, args.rtl, "tb_fft_engine", RTL)
    # Echoes at the minimum spacing, then back to back at half of it, where range passes queue up
    cases = [(burst_case("burst", args.seed, SPACING), engine_schedule.burst_schedule(SPACING, trace=True)),
             (burst_case("close", args.seed + 2, SPACING // 2), engine_schedule.burst_schedule(SPACING // 2, trace=True)),
             (control_case(args.seed + 1), None),
             (hold_stream_case(args.seed + 4), None),
             (hold_waiting_case(args.seed + 5), None),
             (reset_case(args.seed + 3), None)]
    if args.fault == "data":
        cases[0][0].words[1000] ^= 1 << 20
    # The first burst case once more with the Doppler output gate held open
    # by its test enable, where the output registers load on their own condition
    cases.append((burst_case("gates_open", args.seed, SPACING), engine_schedule.burst_schedule(SPACING, trace=True)))
    for case, schedule in cases:
        folder = args.work / case.name
        case.write(folder, retire_tail=RETIRE_TAIL)
        plusargs = ["+gates_open"] if case.name == "gates_open" else []
        simulation = subprocess.run([str(binary), f"+case={folder}"] + plusargs, capture_output=True, text=True)
        if simulation.returncode != 0:
            print(f"{case.name}: FAIL simulation stopped: {simulation.stdout.strip().splitlines()[0]}")
            failed = True
            continue
        replayed = engine_schedule.replay(case.schedule_words(), case.schedule_controls(), len(case.bursts), RETIRE_TAIL)
        failures, events = check(case, folder, schedule, replayed)
        names = " ".join(name for _, name in events[:-1])
        print(f"{case.name}: {len(case.bursts)} bursts, events: {names}")
        if schedule is not None:
            print(f"{case.name}: schedule {', '.join(f'{k} {v}' for k, v in schedule.items() if not isinstance(v, list))}")
        for failure in failures:
            print(f"{case.name}: FAIL {failure}")
        failed |= bool(failures)
        if not failures:
            print(f"{case.name}: PASS")
    print(model_cross_check(args.seed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
