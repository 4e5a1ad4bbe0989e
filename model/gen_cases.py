#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from scenarios played through the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dda_model as dda  # noqa: E402
from dda_model import (CTRL, GAIN, GEO_COMMIT, GEO_LOC, GEO_SHIFT, GEO_STEP, ID, BURST_COUNT,  # noqa: E402
                       LOOP_SHIFTS, STATUS, TARGET_EXP, THRESHOLD, TRACK_GATE, WINDOW_DELAY, WINDOW_RATE,
                       IRQ_MASK, GATE_IGNORED_COUNT)

WRITE = 0x01
READ = 0x02
ECHOES = 0x03
SPACING = 0x04
WAIT_FE = 0x05
WAIT_WF = 0x06
IDLE = 0x07
END = 0x08

SETTLE = 300


def signed_beam(beam):
    return beam if beam < 32 else beam - 64


class Scene:
    """A surface seen by the altimeter, burst by burst.

    The leading edge lies at an absolute range in samples that drifts slowly,
    and an optional specular point (a calm lead) sits at a fixed distance from
    it. Deramping turns each gate of the window into a tone of the echo. Each
    Doppler beam sees its part of the surface with its own speckle and a
    parabolic range migration, and the burst carries the steering ramp that
    GEO_STEP removes again.
    """

    def __init__(self, rng, surface, drift, level, migration=0.02, beam_spread=6.0, tail=0.03,
                 noise=1.5, lead=None):
        self.rng = rng
        self.surface = surface
        self.drift = drift
        self.level = level
        self.migration = migration
        self.beam_spread = beam_spread
        self.tail = tail
        self.noise = noise
        self.lead = lead

    def shifts(self, migration=None):
        migration = self.migration if migration is None else migration
        return [-int(round(migration * signed_beam(b) ** 2)) for b in range(64)]

    def profile(self, edge):
        gates = np.arange(128, dtype=float)
        rise = 0.5 * (1 + np.tanh((gates - edge) / 1.5))
        decay = np.exp(-self.tail * np.maximum(gates - edge, 0))
        return rise * decay + 0.002

    def burst(self, delay, gain, step, count=64, lead_beam=0):
        """Raw echoes for a burst captured at the integer window delay and gain code."""
        offset = delay & 0x3F
        edge = self.surface - delay
        rng = self.rng

        # Cells of beam x gate, each a speckled amplitude
        cells = np.zeros((64, 128), dtype=complex)
        for beam in range(64):
            beam_offset = signed_beam(beam)
            weight = np.exp(-(beam_offset / self.beam_spread) ** 2)
            if weight < 1e-4:
                continue
            shifted = self.profile(edge + self.migration * beam_offset ** 2)
            speckle = (rng.standard_normal(128) + 1j * rng.standard_normal(128)) / np.sqrt(2)
            cells[beam] = np.sqrt(weight * shifted) * speckle

        # Echo e, gate k: the beams as a Doppler ramp, then the steering ramp
        echoes = np.arange(64)
        by_gate = np.fft.ifft(cells, axis=0) * 64
        by_gate *= np.exp(2j * np.pi * step * echoes / 65536)[:, None]
        signal = np.fft.ifft(by_gate, axis=1) * 128
        scale = self.level * 2.0 ** ((gain >> 4) - 5) / np.sqrt(np.mean(np.abs(signal) ** 2))
        signal *= scale

        # Specular point on the leading edge, seen in one beam
        if self.lead is not None:
            lead_offset, amplitude = self.lead
            samples = np.arange(128)
            ramp = np.exp(2j * np.pi * (lead_beam * echoes / 64 + step * echoes / 65536))
            tone = np.exp(2j * np.pi * (edge + lead_offset) * samples / 128)
            amplitude *= 2.0 ** ((gain >> 4) - 5)
            signal += amplitude * (1 + 1j) * ramp[:, None] * tone[None, :]

        raw_echoes = []
        raw_index = (np.arange(dda.RAW_SAMPLES) - offset) % 128
        for e in range(count):
            raw = signal[e % 64][raw_index]
            raw = raw + self.noise * (rng.standard_normal(dda.RAW_SAMPLES) + 1j * rng.standard_normal(dda.RAW_SAMPLES))
            i = np.clip(np.round(raw.real), -128, 127).astype(int)
            q = np.clip(np.round(raw.imag), -128, 127).astype(int)
            raw_echoes.append(list(zip(i.tolist(), q.tolist())))

        self.surface += self.drift
        return raw_echoes


class Case:
    def __init__(self, name, seed, saturate=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.chip = dda.Chip(saturate=saturate)
        self.stim = []
        self.adc = []
        self.spacing = dda.MIN_SPACING

    # Stimulus

    def command(self, opcode, argument):
        self.stim.append((opcode << 24) | (argument & 0xFFFFFF))

    def write(self, addr, value):
        self.chip.write(addr, value)
        self.command(WRITE, (addr << 16) | (value & 0xFFFF))

    def read(self, addr, expected=None):
        value = self.chip.read(addr)
        if expected is not None and value != expected:
            raise AssertionError(f"{self.name}: register 0x{addr:02x} reads 0x{value:04x}, scenario expects 0x{expected:04x}")
        self.command(READ, (addr << 16) | value)
        return value

    def set_spacing(self, cycles):
        self.spacing = cycles
        self.command(SPACING, cycles)

    def echoes(self, raw_echoes, burst):
        self.chip.play(raw_echoes, burst, self.spacing)
        self.command(ECHOES, (int(burst) << 16) | len(raw_echoes))
        for raw in raw_echoes:
            for i, q in raw:
                self.adc.append(((i & 0xFF) << 8) | (q & 0xFF))

    def wait_fe(self, count):
        if count == 0:
            return
        self.chip.wait_fe(count)
        self.command(WAIT_FE, count)

    def wait_wf(self, count):
        if count == 0:
            return
        self.chip.wait_wf(count)
        self.command(WAIT_WF, count)

    def idle(self, cycles):
        self.chip.idle(cycles)
        self.command(IDLE, cycles)

    def end(self):
        self.command(END, 0)

    # Scenario steps

    def configure(self, settings):
        for addr, value in settings:
            self.write(addr, value)
        for addr, value in settings:
            self.read(addr, value)

    def geometry(self, step, loc_base, retire_slot, retire_count, shifts, commit=True):
        self.write(GEO_STEP, step)
        self.write(GEO_LOC, (retire_count << 12) | (retire_slot << 6) | loc_base)
        for k in range(32):
            self.write(GEO_SHIFT + k, ((shifts[2 * k + 1] & 0xFF) << 8) | (shifts[2 * k] & 0xFF))
        if commit:
            self.write(GEO_COMMIT, 0)

    def burst(self, scene, step, count=64, lead_beam=0):
        loop = self.chip.loop
        raw_echoes = scene.burst(loop.delay_integer, loop.gain, step, count, lead_beam)
        self.echoes(raw_echoes, True)

    def frames(self):
        return len(self.chip.fe_frames), len(self.chip.wf_frames)

    def finish(self):
        self.wait_fe(len(self.chip.fe_frames))
        self.wait_wf(len(self.chip.wf_frames))
        self.end()

    # Output

    def save(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        fe = [byte for frame in self.chip.fe_frames for byte in frame]
        wf = [byte for frame in self.chip.wf_frames for byte in frame]
        header = "// Generated by model/gen_cases.py; do not edit"
        files = {
            "count.hex": (8, [len(self.stim), len(self.chip.fe_frames), len(self.chip.wf_frames), len(self.adc)]),
            "stim.hex": (8, self.stim),
            "adc.hex": (4, self.adc),
            "fe.hex": (2, fe),
            "wf.hex": (2, wf),
        }
        for name, (digits, values) in files.items():
            with open(os.path.join(path, name), "w") as handle:
                handle.write(header + "\n")
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")


def loop_settings(delay, rate, gain, track_gate, threshold, shifts, target_exp):
    return [
        (THRESHOLD, threshold),
        (TRACK_GATE, track_gate),
        (LOOP_SHIFTS, shifts),
        (TARGET_EXP, target_exp),
        (WINDOW_DELAY, delay),
        (WINDOW_RATE, rate),
        (GAIN, gain),
    ]


# Cases

def workload(saturate):
    """Three bursts at the minimum spacing with a moving surface, steering and retirements."""
    case = Case("workload", 101, saturate)
    scene = Scene(case.rng, surface=0x2340 + 38.3, drift=2.2, level=40.0, beam_spread=4.0, tail=0.05,
                  lead=(0.6, 14.0))

    case.read(ID, dda.CHIP_ID)
    case.configure([(IRQ_MASK, 0x60)] + loop_settings(0x2340, 0x01C0, 0x50, 40, 0x70, 0x42, 23))
    case.write(STATUS, 0xFF)

    steps = [0x0A3C, 0x0A71, 0x0AA9]
    retire = [(0, 0), (62, 3), (61, 3)]
    case.geometry(steps[0], 0, retire[0][0], retire[0][1], scene.shifts())
    case.idle(SETTLE)

    for index in range(3):
        case.burst(scene, steps[index])
        if index < 2:
            case.geometry(steps[index + 1], index + 1, retire[index + 1][0], retire[index + 1][1], scene.shifts())
        fe, wf = case.frames()
        case.wait_fe(fe)
        case.wait_wf(wf)
        case.read(WINDOW_DELAY)
        case.read(BURST_COUNT, index + 1)
        case.idle(SETTLE)

    case.read(WINDOW_RATE)
    case.read(GAIN)
    case.read(STATUS)
    case.read(GATE_IGNORED_COUNT, 0)
    case.finish()
    return case


def min_spacing(saturate):
    """One burst with the largest window offset and fine gain, three locations retired."""
    case = Case("min_spacing", 202, saturate)
    delay = 0x1A7F
    scene = Scene(case.rng, surface=delay + 30.6, drift=0.0, level=45.0, beam_spread=8.0, lead=(1.3, 10.0))

    case.configure([(IRQ_MASK, 0x00)] + loop_settings(delay, 0xFF40, 0x6F, 30, 0x80, 0x31, 24))
    case.write(STATUS, 0xFF)
    case.set_spacing(dda.MIN_SPACING)
    case.geometry(0xF3D1, 37, 35, 3, scene.shifts(0.03))
    case.idle(SETTLE)

    case.burst(scene, 0xF3D1)
    case.wait_fe(1)
    case.wait_wf(3)
    case.read(WINDOW_DELAY)
    case.read(WINDOW_RATE)
    case.read(GAIN)
    case.read(STATUS)
    case.finish()
    return case


def abort(saturate):
    """A start cuts a partial burst, an ADC reset cuts the next one, then a full burst.

    The loop rate is zero, so coasting leaves the delay alone and no outcome
    depends on when the coast lands against the next burst's capture.
    """
    case = Case("abort", 303, saturate)
    scene = Scene(case.rng, surface=0x0C80 + 33.7, drift=0.4, level=40.0, beam_spread=4.0, tail=0.05)
    shifts = scene.shifts()

    case.configure(loop_settings(0x0C80, 0x0000, 0x58, 34, 0x80, 0x21, 22))
    case.write(STATUS, 0xFF)

    # Burst 1 fills the stack
    case.geometry(0x0511, 4, 0, 0, shifts)
    case.idle(SETTLE)
    case.burst(scene, 0x0511)
    case.geometry(0x0530, 5, 5, 2, shifts)
    case.wait_fe(1)
    case.idle(SETTLE)

    # Burst 2 stops after 40 echoes, and the start of burst 3 aborts it
    case.burst(scene, 0x0530, count=40)
    case.geometry(0x0550, 6, 2, 1, shifts)
    case.idle(SETTLE)
    case.burst(scene, 0x0550, count=40)

    # An ADC reset aborts burst 3 after 40 echoes, and two echoes are lost
    case.write(CTRL, 1)
    case.echoes(scene.burst(case.chip.loop.delay_integer, case.chip.loop.gain, 0x0550, 2), False)
    case.write(CTRL, 0)
    case.wait_fe(3)
    case.wait_wf(3)
    case.read(STATUS)
    case.read(WINDOW_DELAY, 0x0C80)
    case.write(STATUS, 0xFF)
    case.idle(SETTLE)

    # Burst 4 has no commit, so it reuses burst 3's set. A small gain code
    # and a target exponent of 0 drive the gain to its lower limit.
    case.write(GAIN, 0x03)
    case.write(TARGET_EXP, 0)
    case.idle(SETTLE)
    case.burst(scene, 0x0550)
    case.wait_fe(4)
    case.wait_wf(4)
    case.read(STATUS)
    case.read(BURST_COUNT, 4)
    case.read(GAIN, 0x00)
    case.finish()
    return case


def dropped_start(saturate):
    """A start in the Doppler pass is dropped, and the set armed before it waits for the next burst."""
    case = Case("dropped_start", 404, saturate)
    scene = Scene(case.rng, surface=0x3000 + 44.2, drift=-1.3, level=40.0, beam_spread=4.0, tail=0.04,
                  lead=(2.0, 12.0))

    case.configure(loop_settings(0x3000, 0xFEC0, 0x48, 44, 0x60, 0x32, 23))
    case.write(STATUS, 0xFF)
    case.geometry(0x1234, 20, 19, 2, scene.shifts())
    case.idle(SETTLE)
    case.burst(scene, 0x1234)

    # The new set is armed while the Doppler pass runs
    case.write(GEO_STEP, 0x1260)
    case.write(GEO_LOC, (3 << 12) | (20 << 6) | 21)
    case.write(GEO_COMMIT, 0)
    case.idle(2000)
    case.burst(scene, 0x1260, count=2)

    case.wait_fe(1)
    case.wait_wf(2)
    case.read(STATUS)
    case.write(STATUS, 0xFF)
    case.idle(SETTLE)

    case.burst(scene, 0x1260)
    case.wait_fe(2)
    case.wait_wf(5)
    case.read(STATUS)
    case.read(WINDOW_DELAY)
    case.finish()
    return case


def geometry_reload(saturate):
    """A commit undone by a later shadow write, over a sea-ice lead that overflows the stack.

    Bursts 1 and 2 use set A, in which the lead lands in beam 0 of location 10
    at full scale. The third burst uses set B, in which it is beam 2 of the
    same location, so location 10 stacks three lead returns and wraps in the
    base design.
    """
    case = Case("geometry_reload", 505, saturate)
    scene = Scene(case.rng, surface=0x0800 + 40.5, drift=0.0, level=8.0, lead=(-8.5, 40.0))

    case.configure(loop_settings(0x0800, 0x0000, 0x7F, 40, 0x80, 0x31, 24))
    case.write(STATUS, 0xFF)

    # Set A
    case.geometry(0x0000, 10, 0, 0, scene.shifts(0.02))
    case.idle(SETTLE)
    case.burst(scene, 0x0000, lead_beam=0)

    # Set B written and committed, then a late shift write disarms it
    shifts_b = scene.shifts(0.025)
    shifts_b[40] = -5
    case.geometry(0x02C7, 8, 9, 3, shifts_b)
    case.write(GEO_SHIFT + 20, 0x00F9)
    case.read(GEO_LOC, (3 << 12) | (9 << 6) | 8)
    case.wait_fe(1)
    case.read(STATUS)
    case.write(STATUS, 0xFF)
    case.idle(SETTLE)
    case.burst(scene, 0x0000, lead_beam=0)

    # The set as it now stands is committed for burst 3
    case.write(GEO_COMMIT, 0)
    case.wait_fe(2)
    case.read(STATUS)
    case.write(STATUS, 0xFF)
    case.idle(SETTLE)
    case.burst(scene, 0x02C7, lead_beam=2)
    case.wait_fe(3)
    case.wait_wf(3)
    case.read(STATUS)
    case.read(WINDOW_DELAY)
    case.read(GAIN)
    case.finish()
    return case


# In Doppler stage s the table index is bits 13:6 of (k << (15 - s)) +
# (GEO_STEP << (5 - s)), so one step reaches at most 32 of the 256 entries,
# and every range pass reaches the multiples of 8. Bits 9:1 of these steps
# share out the other 224 entries with no overlap, and the upper bits move
# the quadrant from burst to burst. Few beams of the last bursts reach a
# waveform frame, so the order puts the two steps whose stage 5 entries other
# cases also reach last, and the rest so that the frames show 60 of the 64
# entries that no other case reaches.
STEERING_STEPS = [0xF1FF, 0x84AB, 0x1754, 0xAC67, 0x4B98, 0xDD33, 0x3ACC]


def steering(saturate):
    """Seven bursts whose steering steps between them reach every entry of the twiddle table.

    The locations advance by one a burst and each burst retires the next
    three, so a location stacks a different beam of every burst until it is
    retired.
    """
    case = Case("steering", 606, saturate)
    scene = Scene(case.rng, surface=0x1C00 + 36.4, drift=0.8, level=40.0, beam_spread=12.0, tail=0.04,
                  lead=(1.1, 12.0))

    case.configure(loop_settings(0x1C00, 0x00C0, 0x52, 36, 0x70, 0x32, 19))
    case.write(STATUS, 0xFF)
    case.geometry(STEERING_STEPS[0], 0, 0, 3, scene.shifts())
    case.idle(SETTLE)

    for index, step in enumerate(STEERING_STEPS):
        case.burst(scene, step)
        if index + 1 < len(STEERING_STEPS):
            following = index + 1
            case.write(GEO_STEP, STEERING_STEPS[following])
            case.write(GEO_LOC, (3 << 12) | (3 * following << 6) | following)
            case.write(GEO_COMMIT, 0)
        fe, wf = case.frames()
        case.wait_fe(fe)
        case.wait_wf(wf)
        case.idle(SETTLE)

    case.read(WINDOW_DELAY)
    case.read(WINDOW_RATE)
    case.read(GAIN)
    case.read(BURST_COUNT, len(STEERING_STEPS))
    case.read(STATUS)
    case.finish()
    return case


CASES = [workload, min_spacing, abort, dropped_start, geometry_reload, steering]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--saturate", action="store_true", help="stack accumulators saturate (the late ECO)")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()

    for build in CASES:
        if args.only and build.__name__ not in args.only:
            continue
        case = build(args.saturate)
        case.save(args.out)
        fe, wf = case.frames()
        print(f"{case.name}: {len(case.stim)} commands, {fe} command frames, {wf} waveform frames, "
              f"{len(case.adc) // dda.RAW_SAMPLES} echoes")


if __name__ == "__main__":
    main()
