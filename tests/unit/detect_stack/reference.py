#!/usr/bin/env python3
"""Stimulus and expected commands and frames for the detect_stack bench."""

import argparse
import os
import random
import sys

LOCATIONS = 64
GATES = 128
BEAMS = 64
BINS = 128

# Stimulus opcodes, shared with tb_detect_stack.sv
GEOM = 0x01
SHIFT = 0x02
ACCEPT = 0x03
ABORT = 0x04
BURST = 0x05
WAIT = 0x06
WRITE = 0x07
CONFIG = 0x08
IDLE = 0x09
WRITE_AT_LOOP = 0x0A
END = 0x0B
RESET = 0x0C
ABORT_PAIR = 0x0D
CHECK = 0x0E
THRESHOLD_AT_LEVEL = 0x0F

THRESHOLD, TRACK_GATE, ALPHA_SHIFT, BETA_SHIFT, TARGET_EXP = range(5)
DELAY, RATE, GAIN = range(3)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def power(sample):
    in_phase = to_signed(sample >> 16, 16)
    quadrature = to_signed(sample, 16)
    return in_phase * in_phase + quadrature * quadrature


def divide(numerator, denominator):
    remainder = numerator
    quotient = 0
    for _ in range(8):
        remainder <<= 1
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient


def retrack(gates, threshold):
    peak = max(gates)
    level = (peak * threshold) >> 8
    first = next(g for g in range(GATES) if gates[g] >= level)
    if first == 0:
        return peak, 0
    below = gates[first - 1]
    return peak, (first - 1) * 256 + divide(level - below, gates[first] - below)


def exponent(value):
    return value.bit_length() - 1 if value else 0


class Units:
    """The three units as seen from their ports."""

    def __init__(self, saturate=False):
        self.saturate = saturate
        self.stack = [[0] * GATES for _ in range(LOCATIONS)]
        self.reference = [None] * LOCATIONS
        self.delay = 0
        self.rate = 0
        self.gain = 0x40
        self.seq = 0
        self.burst_delay = 0
        self.loc_base = 0
        self.retire_slot = 0
        self.retire_count = 0
        self.shift = [0] * BEAMS
        self.config = [128, 32, 1, 3, 24]
        self.loop_write = None
        self.level_threshold = None
        self.commands = []
        self.frames = []
        self.log = []

    def retired(self, slot, count):
        return [(slot + i) % LOCATIONS for i in range(count)]

    def command(self, error, peak):
        if error is None:
            self.delay = clamp(self.delay + self.rate, 0, (1 << 24) - 1)
        else:
            self.delay = clamp(self.delay + self.rate + (error >> self.config[ALPHA_SHIFT]), 0, (1 << 24) - 1)
            self.rate = clamp(self.rate + (error >> self.config[BETA_SHIFT]), -32768, 32767)
            self.gain = clamp(self.gain + 8 * (self.config[TARGET_EXP] - exponent(peak)), 0, 255)
        if self.loop_write is not None:
            self.write(*self.loop_write)
            self.loop_write = None
        seq = self.seq
        self.commands.append((self.delay >> 8, self.gain, seq))
        self.seq = (self.seq + 1) & 0xFF
        return seq

    def write(self, register, value):
        if register == DELAY:
            self.delay = value << 8
        elif register == RATE:
            self.rate = to_signed(value, 16)
        else:
            self.gain = value & 0xFF

    def stream(self, location, seq, position, aborted):
        header = [(0x80 if aborted else 0) | location, seq, position >> 8, position & 0xFF]
        body = []
        for value in self.stack[location]:
            body += [(value >> 24) & 0xFF, (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF]
        self.frames.append(header + body)
        self.stack[location] = [0] * GATES
        self.reference[location] = None

    def abort(self):
        seq = self.command(None, 0)
        for location in self.retired(self.retire_slot, self.retire_count):
            self.stream(location, seq, 0, True)

    def accept(self, aborted):
        self.burst_delay = self.delay >> 8
        if aborted:
            self.abort()

    def burst(self, outputs):
        for location in range(LOCATIONS):
            if self.reference[location] is None:
                self.reference[location] = self.burst_delay

        # Stacking
        for beam, bin_index, samples in outputs:
            for beam_index, bin_value, sample in ((beam, bin_index, samples[0]),
                                                  (beam, bin_index + 64, samples[1]),
                                                  (beam + 32, bin_index, samples[2]),
                                                  (beam + 32, bin_index + 64, samples[3])):
                location = (self.loc_base + beam_index) % LOCATIONS
                gate = bin_value + self.shift[beam_index] + self.burst_delay - self.reference[location]
                if 0 <= gate < GATES:
                    total = self.stack[location][gate] + power(sample)
                    if self.saturate:
                        total = min(total, 0xFFFFFFFF)
                    self.stack[location][gate] = total & 0xFFFFFFFF

        # Retracker and loop
        results = []
        for index, location in enumerate(self.retired(self.retire_slot, self.retire_count)):
            threshold = self.config[THRESHOLD]
            if index == 0 and self.level_threshold is not None:
                threshold = self.level_threshold
            peak, position = retrack(self.stack[location], threshold)
            current = position - 256 * (self.burst_delay - self.reference[location])
            results.append((location, peak, position, current))
        if results:
            best = results[0]
            for result in results[1:]:
                if result[1] > best[1]:
                    best = result
            seq = self.command(best[3] - 256 * self.config[TRACK_GATE], best[1])
        else:
            seq = self.command(None, 0)
        self.level_threshold = None
        self.log.append((self.burst_delay, results))

        for location, peak, position, current in results:
            self.stream(location, seq, position, False)


class Scenario:
    """Stimulus and expected results. A THRESHOLD write while a level forms
    may act on that level as the old value or the new one, whole, and
    level_value chooses which of the two this scenario expects."""

    def __init__(self, seed, saturate, level_value="old"):
        self.level_value = level_value
        self.other = self
        self.random = random.Random(seed)
        self.units = Units(saturate)
        self.stimulus = []
        self.data = []
        self.order = []

    def op(self, opcode, argument=0):
        self.stimulus.append((opcode << 24) | (argument & 0xFFFFFF))

    def geometry(self, loc_base, slot, count):
        self.units.loc_base, self.units.retire_slot, self.units.retire_count = loc_base, slot, count
        self.op(GEOM, loc_base | (slot << 6) | (count << 12))

    def shifts(self, values):
        for beam, value in enumerate(values):
            self.units.shift[beam] = value
            self.op(SHIFT, (beam << 8) | (value & 0xFF))

    def config(self, field, value):
        self.units.config[field] = value
        self.op(CONFIG, (field << 16) | value)

    def write(self, register, value):
        self.units.write(register, value)
        self.op(WRITE, (register << 16) | value)

    def write_at_loop(self, register, value):
        self.units.loop_write = (register, value)
        self.op(WRITE_AT_LOOP, (register << 16) | value)

    def accept(self, aborted=False, quiet=False):
        """quiet: the abort retires nothing, and the bench checks that it takes no place in the queue."""
        self.units.accept(aborted)
        self.op(ACCEPT, (1 if aborted else 0) | (2 if quiet else 0))

    def abort(self, quiet=False):
        self.units.abort()
        self.op(ABORT, 2 if quiet else 0)

    def abort_pair(self, slot, count):
        """An abort with the current geometry, and in the next cycle one with retire_slot and retire_count changed."""
        self.units.abort()
        self.units.retire_slot, self.units.retire_count = slot, count
        self.units.abort()
        self.op(ABORT_PAIR, slot | (count << 6))

    def check(self, retire_busy, abort_stream_busy, abort_waiting):
        self.op(CHECK, (retire_busy << 2) | (abort_stream_busy << 1) | abort_waiting)

    def threshold_at_level(self, value, delay):
        """Write THRESHOLD delay cycles after the next peak pass ends, while its level forms."""
        old = self.units.config[THRESHOLD]
        self.units.level_threshold = old if self.level_value == "old" else value
        self.units.config[THRESHOLD] = value
        self.op(THRESHOLD_AT_LEVEL, value | (delay << 8))

    def wait(self):
        self.op(WAIT)

    def reset(self):
        """rst_n in the first waveform frame of the last burst: its frames are cut,
        and the units start again from reset with the bench's configuration."""
        cut = self.units.log[-1][1]
        del self.units.frames[len(self.units.frames) - len(cut):]
        kept = self.units
        self.units = Units(kept.saturate)
        self.units.config = kept.config
        self.units.commands = kept.commands
        self.units.frames = kept.frames
        self.units.log = kept.log
        self.units.loc_base, self.units.retire_slot, self.units.retire_count = kept.loc_base, kept.retire_slot, kept.retire_count
        self.units.shift = kept.shift
        self.op(RESET)

    def burst(self, style):
        """One Doppler pass. Within each bin pair the beams are shuffled among slots of
        their own parity, so consecutive outputs still alternate parity."""
        outputs = []
        for bin_index in range(64):
            even = list(range(0, 32, 2))
            odd = list(range(1, 32, 2))
            self.random.shuffle(even)
            self.random.shuffle(odd)
            beams = [even[k // 2] if k % 2 == 0 else odd[k // 2] for k in range(32)]
            for beam in beams:
                samples = [self.sample(style, beam, bin_index, part) for part in range(4)]
                outputs.append((beam, bin_index, samples))
        for beam, bin_index, samples in outputs:
            word = 0
            for part, sample in enumerate(samples):
                word |= sample << (32 * part)
            self.data.append(word)
            self.order.append((bin_index << 5) | beam)
        self.units.burst(outputs)
        self.op(BURST)

    def sample(self, style, beam, bin_index, part):
        if style == "loud":
            return self.random.choice([0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x7FFF8000])
        if style == "tie":
            # Equal peaks in every location, leading edges apart by the shifts
            gate = bin_index + (64 if part in (1, 3) else 0)
            return (20000 << 16) if gate >= 40 else 0
        if style == "echo":
            # A leading edge near gate 40, with noise
            gate = bin_index + (64 if part in (1, 3) else 0)
            level = 0 if gate < 36 else min(gate - 36, 8) * 2500
            spread = 400
        elif style == "weak":
            # The same edge a few codes high, in three heights over the beams
            gate = bin_index + (64 if part in (1, 3) else 0)
            height = (2, 10, 40)[(beam + (32 if part >= 2 else 0)) % 3]
            level = 0 if gate < 36 else min(gate - 36, 8) * height
            spread = 1
        else:
            level = 0
            spread = 30000
        in_phase = clamp(level + self.random.randint(-spread, spread), -32768, 32767)
        quadrature = clamp(self.random.randint(-spread, spread), -32768, 32767)
        return ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)

    def build(self):
        units = self.units
        self.config(ALPHA_SHIFT, 2)
        self.config(BETA_SHIFT, 4)

        # Burst 0: nothing retired, the loop coasts on a written rate
        self.write(RATE, 0x0180)
        self.write(DELAY, 1000)
        self.geometry(5, 0, 0)
        self.shifts([self.random.randint(-20, 20) for _ in range(BEAMS)])
        self.accept()
        self.wait()
        self.burst("echo")
        self.wait()

        # Burst 1: three retired, shifts at the extremes so some halves drop
        self.geometry(60, 62, 3)
        self.shifts([self.random.choice([-128, -70, -64, -1, 0, 1, 63, 64, 100, 127]) for _ in range(BEAMS)])
        self.accept()
        self.wait()
        self.burst("echo")
        self.wait()

        # Burst 2: a new window delay, so older locations are offset from the new burst
        self.write(DELAY, 1013)
        self.geometry(17, 30, 2)
        self.shifts([self.random.randint(-8, 8) for _ in range(BEAMS)])
        self.accept()
        self.wait()
        self.burst("echo")
        self.wait()

        # An accepted start aborts a partial burst, then an ADC reset aborts the next
        # one while the first stream still runs
        self.geometry(33, 7, 2)
        self.accept()
        self.accept(aborted=True)
        self.geometry(40, 9, 1)
        self.op(IDLE, 200)
        self.abort()
        self.wait()

        # Two loud bursts into the same locations, so sums wrap at 2^32
        self.geometry(0, 0, 0)
        self.shifts([0] * BEAMS)
        self.accept()
        self.wait()
        self.burst("loud")
        self.wait()
        self.geometry(0, 10, 1)
        self.accept()
        self.wait()
        self.burst("loud")
        self.wait()

        # Noise with a register write in the loop update cycle
        self.config(THRESHOLD, 200)
        self.config(TRACK_GATE, 50)
        self.geometry(30, 31, 3)
        self.shifts([self.random.randint(-30, 30) for _ in range(BEAMS)])
        self.write_at_loop(GAIN, 0x99)
        self.accept()
        self.wait()
        self.burst("noise")
        self.wait()

        # Retire count 0 after an abort that retires nothing, which takes no
        # place in the abort queue, nor does an ADC reset's abort
        self.geometry(2, 50, 0)
        self.accept()
        self.accept(aborted=True, quiet=True)
        self.wait()
        self.abort(quiet=True)
        self.wait()
        self.write_at_loop(DELAY, 777)
        self.burst("echo")
        self.wait()

        # Three aborts that retire locations: P streams, A waits, and B comes
        # while P streams and A waits. Each streams with its own command's
        # sequence number, in the order of the aborts.
        self.geometry(12, 20, 3)
        self.accept()
        self.accept(aborted=True)
        self.op(IDLE, 200)
        self.check(0, 1, 0)
        self.geometry(12, 23, 3)
        self.abort()
        self.check(0, 1, 1)
        self.op(IDLE, 200)
        self.geometry(12, 26, 3)
        self.abort()
        self.check(0, 1, 1)
        self.wait()
        self.check(0, 0, 0)

        # The nine locations were cleared, so retired again they hold only
        # the looks of the burst after them
        self.geometry(12, 20, 3)
        self.accept()
        self.wait()
        self.burst("echo")
        self.wait()
        self.geometry(12, 23, 3)
        self.abort()
        self.wait()
        self.geometry(12, 26, 3)
        self.abort()
        self.wait()

        # Two aborts in consecutive cycles, the second before the first one's
        # command
        self.geometry(12, 40, 2)
        self.abort_pair(44, 1)
        self.wait()
        self.check(0, 0, 0)

        # THRESHOLD written while the first location's level forms, on
        # locations cleared by the aborts above
        self.config(THRESHOLD, 0x0F)
        self.geometry(12, 23, 2)
        self.accept()
        self.wait()
        self.threshold_at_level(0xF0, 3)
        self.burst("echo")
        self.wait()
        self.config(THRESHOLD, 200)

        # Weak edges on locations cleared by an abort, so that the low bits
        # of the level decide the crossing gate and the fraction
        self.config(THRESHOLD, 128)
        self.geometry(12, 50, 3)
        self.abort()
        self.wait()
        self.accept()
        self.wait()
        self.burst("weak")
        self.wait()
        self.config(THRESHOLD, 200)

        # Reset in the middle of a frame, then a burst from a cleared stack
        self.geometry(12, 14, 2)
        self.accept()
        self.wait()
        self.burst("echo")
        self.reset()

        # From the cleared stack, three locations with equal peaks: the first wins
        self.write(DELAY, 2000)
        self.geometry(12, 14, 3)
        self.shifts([8 * (beam % 5) - 16 for beam in range(BEAMS)])
        self.accept()
        self.wait()
        self.burst("tie")
        self.wait()
        self.op(END)

    def write_files(self, folder, broken):
        os.makedirs(folder, exist_ok=True)
        other = self.other
        if (other.stimulus, other.data, other.order) != (self.stimulus, self.data, self.order):
            raise RuntimeError("the two THRESHOLD choices give different stimuli")
        frames = [list(frame) for frame in self.units.frames]
        other_frames = [list(frame) for frame in other.units.frames]
        if broken == "expect":
            frames[1][200] ^= 0x10
            other_frames[1][200] ^= 0x10

        def dump(name, values, digits):
            with open(os.path.join(folder, name), "w") as handle:
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")

        dump("stim.hex", self.stimulus, 8)
        dump("data.hex", self.data, 32)
        dump("order.hex", self.order, 3)
        dump("commands.hex", [(d << 16) | (g << 8) | s for d, g, s in self.units.commands], 8)
        dump("frames.hex", [byte for frame in frames for byte in frame], 2)
        dump("commands_other.hex", [(d << 16) | (g << 8) | s for d, g, s in other.units.commands], 8)
        dump("frames_other.hex", [byte for frame in other_frames for byte in frame], 2)
        dump("count.hex", [len(self.stimulus), len(self.data), len(self.units.commands), len(frames)], 8)


def cross_check(units, scenario_seed):
    """Compare the retracker and loop arithmetic with the project's reference model."""
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
    sys.path.insert(0, os.path.join(root, "model"))
    sys.dont_write_bytecode = True
    try:
        import dda_model
    except ImportError:
        print("cross-check: model not importable, skipped")
        return 0
    rng = random.Random(scenario_seed)
    differences = 0
    for _ in range(2000):
        gates = [rng.choice([0, rng.randint(0, (1 << 32) - 1), rng.randint(0, 5000)]) for _ in range(GATES)]
        threshold = rng.randint(0, 255)
        if retrack(gates, threshold) != dda_model.retrack(gates, threshold):
            differences += 1
    for value in (0, 1, 2, 255, 1 << 31, (1 << 32) - 1):
        if exponent(value) != max(dda_model.leading_one(value), 0):
            differences += 1
    for _ in range(2000):
        loop = dda_model.Loop()
        mine = Units()
        for holder in (loop,):
            holder.delay = rng.randint(0, (1 << 24) - 1)
            holder.rate = rng.randint(-32768, 32767)
            holder.gain = rng.randint(0, 255)
        mine.delay, mine.rate, mine.gain = loop.delay, loop.rate, loop.gain
        error = rng.randint(-(1 << 25), 1 << 25)
        peak = rng.randint(0, (1 << 32) - 1)
        mine.config = [128, 32, rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 31)]
        loop.update(error, mine.config[ALPHA_SHIFT], mine.config[BETA_SHIFT], dda_model.leading_one(peak),
                    mine.config[TARGET_EXP])
        mine.command(error, peak)
        if (loop.delay, loop.rate, loop.gain) != (mine.delay, mine.rate, mine.gain):
            differences += 1
    print(f"cross-check against model/dda_model.py: {differences} differences")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break", dest="broken", choices=["expect"], default=None)
    parser.add_argument("--saturate", action="store_true", help="accumulators saturate at 2^32 - 1")
    args = parser.parse_args()

    scenario = Scenario(args.seed, args.saturate)
    scenario.build()
    scenario.other = Scenario(args.seed, args.saturate, level_value="new")
    scenario.other.build()
    scenario.write_files(args.out, args.broken)
    for burst_delay, results in scenario.units.log:
        print("burst delay", burst_delay, "retired", [(r[0], r[1], r[2]) for r in results])
    print(f"{len(scenario.units.commands)} commands, {len(scenario.units.frames)} frames")
    sys.exit(1 if cross_check(scenario.units, args.seed) else 0)


if __name__ == "__main__":
    main()
