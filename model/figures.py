"""Figures for verification: twiddle error, steered Doppler error, engine stalls and latency."""

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dda_model  # noqa: E402


def decibels(error):
    return 20 * math.log10(error / 32768)


def twiddle_error_db():
    """Worst |(c + js) - 32767 exp(j theta)| over all phases, in dB of full scale."""
    phases = np.arange(65536)
    table = np.array(dda_model.twiddles(), dtype=float)
    exact = 32767 * np.exp(2j * np.pi * phases / 65536)
    error = np.abs(table[:, 0] + 1j * table[:, 1] - exact)
    return decibels(float(np.max(error)))


def steered_doppler_error_db(trials=200, amplitude=16000, seed=10, fixed_step=None):
    """Worst error of the steered Doppler pass against an exact ramp and DFT, over random steps."""
    rng = random.Random(seed)
    echoes = np.arange(64)
    worst = 0.0
    for _ in range(trials):
        column = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(64)]
        step = rng.randrange(65536) if fixed_step is None else fixed_step
        values = np.array([complex(i, q) for i, q in column])
        exact = np.fft.fft(values * np.exp(-2j * np.pi * step * echoes / 65536)) / 64
        beams = dda_model.doppler_transform(column, step)
        error = np.abs(np.array([complex(i, q) for i, q in beams]) - exact)
        worst = max(worst, float(np.max(error)))
    return decibels(worst), worst


# Allowances outside the engine schedule, in clk cycles: the capture pipeline
# and FIFO synchronizer before the last pop, the stack pipeline drain, two
# reads of 64 words for each of three retired locations, the divider and loop,
# and a 4-byte command frame at half rate up to the fe_clk edge that captures
# byte 3.
CAPTURE_TO_POP = 10
STACK_DRAIN = 12
RETRACK_READS = 3 * 2 * 64
DIVIDER_AND_LOOP = 3 * (8 + 4) + 8
COMMAND_FRAME = 4 * 2 + 4


def engine_figures():
    try:
        import engine_schedule
    except ImportError:
        return None

    # Worst case: minimum spacing and the largest window offset (63 samples)
    offset_clk = 2 * 63
    schedule = engine_schedule.burst_schedule(2 * dda_model.MIN_SPACING, offset_clk)
    tail = STACK_DRAIN + RETRACK_READS + DIVIDER_AND_LOOP + COMMAND_FRAME
    latency = CAPTURE_TO_POP + schedule["last_word_to_doppler_done"] + tail
    return schedule, latency


def main():
    print(f"twiddle error, worst over 65,536 phases: {twiddle_error_db():.1f} dB of full scale (limit -80 dB)")
    steered_db, steered_lsb = steered_doppler_error_db()
    plain_db, plain_lsb = steered_doppler_error_db(fixed_step=0)
    print(f"steered Doppler pass against an exact ramp, 200 random steps: worst {steered_lsb:.2f} LSB, "
          f"{steered_db:.1f} dB of full scale (unsteered: {plain_lsb:.2f} LSB, {plain_db:.1f} dB)")

    result = engine_figures()
    if result is None:
        print("engine schedule: model/engine_schedule.py not present, stalls and latency not computed")
        return
    schedule, latency = result
    print(f"burst at {dda_model.MIN_SPACING} adc_clk spacing, offset 63: capture write skips "
          f"{schedule['capture_skips']}, Doppler stalls {schedule['doppler_stall_cycles']}, "
          f"last range pass {schedule['last_range_pass_cycles']}, Doppler pass {schedule['doppler_pass_cycles']}, "
          f"peak FIFO {schedule['peak_fifo_words']} words")
    print(f"latency estimate, last sample to byte 3 of the command: {latency} clk cycles (limit 24,000)")


if __name__ == "__main__":
    main()
