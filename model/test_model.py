"""Self-test of the reference model against numpy. Runs under pytest or as a script."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dda_model  # noqa: E402
import figures  # noqa: E402
import gen_cases  # noqa: E402


def random_values(rng, count, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(count)]


def as_complex(values):
    return np.array([complex(i, q) for i, q in values])


def worst_error(model_output, exact):
    return float(np.max(np.abs(as_complex(model_output) - exact)))


def test_range_transform_matches_numpy():
    rng = random.Random(11)
    for _ in range(20):
        samples = random_values(rng, 128, 16000)
        exact = np.fft.fft(as_complex(samples)) / 128
        assert worst_error(dda_model.range_transform(samples), exact) < 4.0


def test_doppler_transform_matches_steered_numpy():
    rng = random.Random(12)
    echoes = np.arange(64)
    for _ in range(20):
        column = random_values(rng, 64, 16000)
        step = rng.randrange(65536)
        ramp = np.exp(-2j * np.pi * step * echoes / 65536)
        exact = np.fft.fft(as_complex(column) * ramp) / 64
        assert worst_error(dda_model.doppler_transform(column, step), exact) < 4.0


def test_twiddle_bound():
    assert figures.twiddle_error_db() < -80.0


def test_tone_lands_in_its_bin():
    samples = [(int(round(20000 * np.cos(2 * np.pi * 9 * n / 128))), int(round(20000 * np.sin(2 * np.pi * 9 * n / 128))))
               for n in range(128)]
    bins = dda_model.range_transform(samples)
    assert max(range(128), key=lambda k: dda_model.power(bins[k])) == 9


def point_burst(bin_position, amplitude=60):
    """64 identical raw echoes with one tone, so all power lands in beam 0."""
    raw = []
    for t in range(dda_model.RAW_SAMPLES):
        phase = 2 * np.pi * bin_position * t / 128
        raw.append((int(round(amplitude * np.cos(phase))), int(round(amplitude * np.sin(phase)))))
    return [raw] * 64


def test_moving_window_stacks_into_one_gate():
    chip = dda_model.Chip()
    chip.write(dda_model.WINDOW_DELAY, 1000)
    chip.write(dda_model.GEO_LOC, 5)
    chip.write(dda_model.GEO_COMMIT, 0)
    chip.idle(300)

    # A point at range 1040 is bin 40 at delay 1000 and bin 36 at delay 1004
    chip.play(point_burst(40), True, 256)
    chip.wait_fe(1)
    chip.write(dda_model.WINDOW_DELAY, 1004)
    chip.write(dda_model.GEO_LOC, (1 << 12) | (5 << 6) | 5)
    chip.write(dda_model.GEO_COMMIT, 0)
    chip.idle(300)
    chip.play(point_burst(36), True, 256)

    frame = chip.wf_frames[0]
    gates = [int.from_bytes(bytes(frame[4 + 4 * g:8 + 4 * g]), "big") for g in range(128)]
    assert max(range(128), key=lambda g: gates[g]) == 40
    assert sum(1 for value in gates if value > gates[40] // 100) == 1


def test_start_near_the_end_of_processing_is_rejected():
    chip = dda_model.Chip()
    chip.write(dda_model.GEO_COMMIT, 0)
    chip.idle(300)
    chip.play(point_burst(20), True, 256)
    chip.idle(13000)
    try:
        chip.play(point_burst(20)[:1], True, 256)
    except dda_model.Ambiguous:
        return
    raise AssertionError("a start that may meet the end of retire was accepted")


def aborted_stream(second_retire_count):
    """Burst 1 stops after 8 echoes with locations 10 to 12 to retire, and the start of burst 2 aborts it.

    The three aborted frames stream for at least 3,096 cycles, during the
    two echoes of burst 2 and beyond. Burst 2's set retires the given number
    of locations from location 20.
    """
    chip = dda_model.Chip()
    chip.write(dda_model.GEO_LOC, (3 << 12) | (10 << 6))
    chip.write(dda_model.GEO_COMMIT, 0)
    chip.idle(300)
    chip.play(point_burst(20)[:8], True, 256)
    chip.write(dda_model.GEO_LOC, (second_retire_count << 12) | (20 << 6) | 1)
    chip.write(dda_model.GEO_COMMIT, 0)
    chip.idle(300)
    chip.play(point_burst(20)[:2], True, 256)
    return chip


def frame_heads(chip):
    return [frame[:4] for frame in chip.wf_frames]


def test_dropped_start_holds_the_partial_burst():
    for ending in ("start", "adc_reset"):
        # Burst 3 starts while burst 1 streams, so all 64 of its echoes are lost
        chip = aborted_stream(1)
        chip.play(point_burst(20), True, 256)
        assert chip.status & dda_model.START_DROPPED
        assert chip.state == "capturing" and len(chip.echoes) == 2
        assert sum(1 for entry in chip.log if entry[0] == "discarded") == 63
        assert len(chip.fe_frames) == 1 and len(chip.wf_frames) == 3

        # The held burst ends as an aborted burst with its two echoes
        if ending == "start":
            chip.play(point_burst(20)[:1], True, 256)
            assert chip.state == "capturing" and chip.log[-1][0] == "accepted"
        else:
            chip.write(dda_model.CTRL, 1)
            assert chip.state == "idle"
        assert [entry for entry in chip.log if entry[0] == "aborted"][-1] == ("aborted", 1, 2)
        assert [frame[3] for frame in chip.fe_frames] == [0, 1]
        assert frame_heads(chip)[3] == [0x80 | 20, 1, 0, 0]


def test_start_dropped_while_an_aborted_burst_waits():
    chip = aborted_stream(1)
    chip.write(dda_model.CTRL, 1)
    chip.write(dda_model.CTRL, 0)
    chip.idle(300)

    # Burst 2's retirement waits for the three frames of burst 1, and the
    # SPI bounds leave a start after the reset on either side of that
    try:
        chip.play(point_burst(20)[:1], True, 256)
    except dda_model.Ambiguous as error:
        assert "aborted burst's stream" in str(error)
    else:
        raise AssertionError("a start that may meet an aborted burst's wait was decided")

    # The pins cannot place a start surely inside that wait, so this one is
    # placed at the end of burst 1's first frame. It is dropped with the echo
    # after it, and a start after burst 2's frame is accepted.
    chip = aborted_stream(1)
    chip.write(dda_model.CTRL, 1)
    chip.write(dda_model.CTRL, 0)
    chip.echo(point_burst(20)[0], True, chip.wf_events[0])
    chip.echo(point_burst(20)[1], False, chip.wf_events[0].after((512, 520)))
    assert chip.status & dda_model.START_DROPPED and chip.state == "idle"
    assert [entry[0] for entry in chip.log[-2:]] == ["dropped", "discarded"]
    chip.wait_fe(2)
    chip.wait_wf(4)
    chip.idle(300)
    chip.play(point_burst(20)[:1], True, 256)
    assert chip.state == "capturing" and chip.log[-1][0] == "accepted"


def test_aborted_bursts_queue_with_their_own_sequence_numbers():
    # An ADC reset while burst 1 streams queues burst 2's location behind it,
    # with the sequence number of burst 2's own command
    chip = aborted_stream(1)
    chip.write(dda_model.CTRL, 1)
    assert [frame[3] for frame in chip.fe_frames] == [0, 1]
    assert frame_heads(chip) == [[0x80 | 10, 0, 0, 0], [0x80 | 11, 0, 0, 0], [0x80 | 12, 0, 0, 0],
                                 [0x80 | 20, 1, 0, 0]]
    assert dda_model.separation(chip.wf_events[3], chip.wf_events[2])[0] >= dda_model.FRAME_TIME[0]

    # Burst 2 retires nothing, so it takes no place: nothing follows burst 1's
    # frames, and a start after them is accepted. With a location to retire
    # the same start may meet the wait or the stream of burst 2.
    for second_retire_count in (0, 1):
        chip = aborted_stream(second_retire_count)
        chip.write(dda_model.CTRL, 1)
        chip.write(dda_model.CTRL, 0)
        chip.wait_fe(2)
        chip.wait_wf(3)
        chip.idle(300)
        try:
            chip.play(point_burst(20)[:1], True, 256)
        except dda_model.Ambiguous:
            assert second_retire_count == 1
            continue
        assert second_retire_count == 0
        assert [frame[3] for frame in chip.fe_frames] == [0, 1] and len(chip.wf_frames) == 3
        assert chip.state == "capturing" and chip.log[-1][0] == "accepted"


def test_restoring_divider():
    for numerator, denominator in [(1, 3), (5, 7), (7, 7), (100, 4096), (1 << 31, (1 << 32) - 1)]:
        expected = min(numerator * 256 // denominator, 255)
        assert dda_model.restoring_divide(numerator, denominator) == expected


class PhaseRecorder:
    def __init__(self):
        self.phases = set()

    def __getitem__(self, phase):
        self.phases.add(phase)
        return (32767, 0)


def table_entries(steps):
    """Twiddle table indices that a range pass and Doppler passes at these steps read."""
    recorder = PhaseRecorder()
    original = dda_model.twiddles
    dda_model.twiddles = lambda: recorder
    try:
        dda_model.range_transform([(0, 0)] * 128)
        for step in steps:
            dda_model.doppler_transform([(0, 0)] * 64, step)
    finally:
        dda_model.twiddles = original
    return {(phase >> 6) & 0xFF for phase in recorder.phases}


def test_steering_case_reaches_every_table_entry():
    assert table_entries(gen_cases.STEERING_STEPS) == set(range(256))

    # Each step has entries of its own, so the check fails without any of them
    for left_out in range(len(gen_cases.STEERING_STEPS)):
        steps = gen_cases.STEERING_STEPS[:left_out] + gen_cases.STEERING_STEPS[left_out + 1:]
        assert len(table_entries(steps)) < 256


def test_check_fails_on_broken_butterfly():
    """The comparison must catch a butterfly that drops its rounding."""
    original = dda_model.butterfly

    def truncating(a, b, w):
        ar, ai = a
        br, bi = b
        c, s = w
        tr = (br * c + bi * s) >> 15
        ti = (bi * c - br * s) >> 15
        return ((dda_model.sat16((ar + tr) >> 1), dda_model.sat16((ai + ti) >> 1)),
                (dda_model.sat16((ar - tr) >> 1), dda_model.sat16((ai - ti) >> 1)))

    dda_model.butterfly = truncating
    try:
        failed = False
        try:
            test_range_transform_matches_numpy()
        except AssertionError:
            failed = True
        assert failed
    finally:
        dda_model.butterfly = original


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"{test.__name__}: pass")
