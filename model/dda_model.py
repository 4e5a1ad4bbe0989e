"""Bit-exact reference model of Dutar-DDA, from the datapath arithmetic up to the pins."""

import math
import sys

ECHOES_PER_BURST = 64
RANGE_POINTS = 128
RAW_SAMPLES = 192
LOCATIONS = 64
GATES = 128
MIN_SPACING = 256

CHIP_ID = 0xDDA1

# Moments are compared by recursion along their chains of delays
sys.setrecursionlimit(20000)


# Number helpers

def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def leading_one(value):
    # An all-zero peak has no leading one. We take 0, the same as a peak of 1.
    return value.bit_length() - 1 if value > 0 else 0


# Twiddle generator

SINE_TABLE = [math.floor(32767 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(256)] + [32767]


def twiddle(phase):
    """Return (c, s) in Q1.15 for the 16-bit phase, as the generator computes it."""
    phase &= 0xFFFF
    quadrant = phase >> 14
    index = (phase >> 6) & 0xFF
    fraction = phase & 0x3F

    near = SINE_TABLE[256 - index]
    far = SINE_TABLE[index]
    if quadrant == 0:
        c0, s0 = near, far
    elif quadrant == 1:
        c0, s0 = -far, near
    elif quadrant == 2:
        c0, s0 = -near, -far
    else:
        c0, s0 = far, -near

    # First-order correction, rounded at bit 24 with an arithmetic shift
    d = fraction * 1609
    c = clamp(c0 - ((s0 * d + (1 << 23)) >> 24), -32767, 32767)
    s = clamp(s0 + ((c0 * d + (1 << 23)) >> 24), -32767, 32767)
    return c, s


_twiddle_cache = None


def twiddles():
    global _twiddle_cache
    if _twiddle_cache is None:
        _twiddle_cache = [twiddle(phase) for phase in range(65536)]
    return _twiddle_cache


# Butterfly and transforms

def butterfly(a, b, w):
    """One lane: a' = sat16((a + bW + 1) >>> 1), b' = sat16((a - bW + 1) >>> 1)."""
    ar, ai = a
    br, bi = b
    c, s = w

    # Exact products and sums, then an arithmetic shift (17-bit result)
    tr = (br * c + bi * s + (1 << 14)) >> 15
    ti = (bi * c - br * s + (1 << 14)) >> 15

    top = (sat16((ar + tr + 1) >> 1), sat16((ai + ti + 1) >> 1))
    bottom = (sat16((ar - tr + 1) >> 1), sat16((ai - ti + 1) >> 1))
    return top, bottom


def dit_transform(values, phase_of_stage):
    """In-place decimation in time on bit-reversed input, natural-order output.

    Stage s joins positions p and p + 2^s (bit s of p clear) with the twiddle
    phase phase_of_stage(s, p mod 2^s). The butterflies of one stage are
    independent, so their order does not change the result.
    """
    table = twiddles()
    size = len(values)
    stages = size.bit_length() - 1
    for stage in range(stages):
        half = 1 << stage
        for position in range(size):
            if position & half:
                continue
            w = table[phase_of_stage(stage, position & (half - 1)) & 0xFFFF]
            values[position], values[position + half] = butterfly(values[position], values[position + half], w)
    return values


def range_transform(samples):
    """128 captured samples in time order to 128 range bins (DFT / 128)."""
    values = [samples[bitrev(position, 7)] for position in range(RANGE_POINTS)]
    return dit_transform(values, lambda stage, k: k << (15 - stage))


def doppler_transform(column, step):
    """64 values of one bin in echo order to 64 beams, steered by GEO_STEP."""
    values = [column[bitrev(position, 6)] for position in range(ECHOES_PER_BURST)]
    return dit_transform(values, lambda stage, k: (k << (15 - stage)) + (step << (5 - stage)))


def capture(raw, offset, fine_gain):
    """Raw samples o .. o + 127 of a 192-sample echo, times (16 + G[3:0]) x 8."""
    factor = (16 + fine_gain) * 8
    return [(raw[offset + n][0] * factor, raw[offset + n][1] * factor) for n in range(RANGE_POINTS)]


def power(value):
    return value[0] * value[0] + value[1] * value[1]


# Retracker

def restoring_divide(numerator, denominator):
    """Eight-step restoring division giving numerator / denominator in 1/256.

    The remainder starts at the numerator, which never exceeds the
    denominator. Equal operands give 255, not 256, because only eight
    quotient bits exist.
    """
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
    """Return (peak, position) of one location, position as gate x 256 + fraction."""
    peak = max(gates)
    level = (peak * threshold) >> 8
    first = next(g for g in range(GATES) if gates[g] >= level)
    if first == 0:
        return peak, 0
    below = gates[first - 1]
    fraction = restoring_divide(level - below, gates[first] - below)
    return peak, (first - 1) * 256 + fraction


# Loop state

class Loop:
    """Window delay D (16.8 unsigned), rate R (8.8 signed) and gain code G."""

    DELAY_MAX = (1 << 24) - 1

    def __init__(self):
        self.delay = 0
        self.rate = 0
        self.gain = 0x40

    def coast(self):
        self.delay = clamp(self.delay + self.rate, 0, self.DELAY_MAX)

    def update(self, error, alpha_shift, beta_shift, exponent, target_exp):
        # R is held to its 16-bit range, saturating like D
        self.delay = clamp(self.delay + self.rate + (error >> alpha_shift), 0, self.DELAY_MAX)
        self.rate = clamp(self.rate + (error >> beta_shift), -32768, 32767)
        self.gain = clamp(self.gain + 8 * (target_exp - exponent), 0, 255)

    @property
    def delay_integer(self):
        return self.delay >> 8


# Geometry set

class Geometry:
    def __init__(self):
        self.step = 0
        self.loc = 0
        self.shift_words = [0] * 32

    def copy(self):
        other = Geometry()
        other.step = self.step
        other.loc = self.loc
        other.shift_words = list(self.shift_words)
        return other

    @property
    def loc_base(self):
        return self.loc & 0x3F

    @property
    def retire_slot(self):
        return (self.loc >> 6) & 0x3F

    @property
    def retire_count(self):
        return (self.loc >> 12) & 0x3

    def shift(self, beam):
        word = self.shift_words[beam >> 1]
        return to_signed(word >> (8 * (beam & 1)), 8)

    def retired(self):
        return [(self.retire_slot + i) % LOCATIONS for i in range(self.retire_count)]


# Timing

# Each delay is bounded by what any implementation that meets the interface can
# take, in clk cycles. An outcome is unambiguous when the bounds of two
# competing events do not overlap.
SPI_WRITE = (240, 1500)
SPI_READ = (320, 2000)
CLK_PER_ADC = (1.98, 2.02)
WORD_LATENCY = (4, 100)
DOPPLER_PASS = (12288, 14000)
RETRACK_TIME = (100, 1500)
COMMAND_TIME = (8, 100)
FRAME_TIME = (1032, 1300)
FRAME_START = (0, 300)
REGISTER_EFFECT = (0, 300)


class Ambiguous(Exception):
    pass


class Event:
    """A moment that follows its parent by a bounded delay, or the later of two moments.

    Events form a graph, so two moments are compared through the moments that
    they share and the uncertainty that lies before those cancels.
    """

    def __init__(self, parent=None, delay=(0, 0), other=None):
        self.parent = parent
        self.other = other
        self.delay = delay
        depths = [event.depth for event in (parent, other) if event is not None]
        self.depth = max(depths) + 1 if depths else 0

    def after(self, delay):
        return Event(self, delay)


def later_of(first, second):
    return Event(first, (0, 0), second)


def separation(later, earlier, memo=None):
    """Bounds of (later - earlier) in clk cycles."""
    if later is earlier:
        return (0, 0)
    memo = {} if memo is None else memo
    key = (id(later), id(earlier))
    if key in memo:
        return memo[key]

    if later.depth >= earlier.depth and later.parent is not None:
        if later.other is not None:
            first = separation(later.parent, earlier, memo)
            second = separation(later.other, earlier, memo)
            result = (max(first[0], second[0]), max(first[1], second[1]))
        else:
            base = separation(later.parent, earlier, memo)
            result = (base[0] + later.delay[0], base[1] + later.delay[1])
    else:
        if earlier.other is not None:
            first = separation(later, earlier.parent, memo)
            second = separation(later, earlier.other, memo)
            result = (min(first[0], second[0]), min(first[1], second[1]))
        else:
            base = separation(later, earlier.parent, memo)
            result = (base[0] - earlier.delay[1], base[1] - earlier.delay[0])
    memo[key] = result
    return result


def surely_after(later, earlier):
    return separation(later, earlier)[0] >= 0


def surely_before(earlier, later):
    return separation(later, earlier)[0] > 0


# Register addresses

ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_MASK = 0x03
GATE_IGNORED_COUNT = 0x04
BURST_COUNT = 0x05
WINDOW_DELAY = 0x08
WINDOW_RATE = 0x09
GAIN = 0x0A
TRACK_GATE = 0x0B
THRESHOLD = 0x0C
LOOP_SHIFTS = 0x0D
TARGET_EXP = 0x0E
GEO_STEP = 0x10
GEO_LOC = 0x11
GEO_COMMIT = 0x12
GEO_SHIFT = 0x20

BURST_ABORTED = 1 << 0
START_DROPPED = 1 << 1
GATE_IGNORED = 1 << 2
GEOMETRY_REUSED = 1 << 3
START_REFUSED = 1 << 4
BURST_DONE = 1 << 5
WAVEFORM_DONE = 1 << 6
ADC_RESET_DONE = 1 << 7
CLEARING = 1 << 8
CAPTURING = 1 << 9
PROCESSING = 1 << 10
ARMED = 1 << 11

CONFIG_MASKS = {
    IRQ_MASK: 0xFF,
    TRACK_GATE: 0x7F,
    THRESHOLD: 0xFF,
    LOOP_SHIFTS: 0xFF,
    TARGET_EXP: 0x1F,
}

CONFIG_RESET = {
    IRQ_MASK: 0,
    TRACK_GATE: 32,
    THRESHOLD: 128,
    LOOP_SHIFTS: 0x31,
    TARGET_EXP: 24,
}


class Chip:
    """dda_chip seen from its pins, from the end of the stack clear after rst_n."""

    def __init__(self, saturate=False):
        self.saturate = saturate
        self.config = dict(CONFIG_RESET)
        self.ctrl = 0
        self.status = 0
        self.gate_ignored_count = 0
        self.burst_count = 0
        self.loop = Loop()
        self.shadow = Geometry()
        self.active = Geometry()
        self.armed = False

        self.stack = [[0] * GATES for _ in range(LOCATIONS)]
        self.ref_delay = [None] * LOCATIONS

        self.fe_frames = []
        self.wf_frames = []
        self.fe_events = []
        self.wf_events = []

        # Burst state
        self.now = Event()
        self.state = "idle"
        self.echoes = []
        self.burst_delay = 0
        self.capture_offset = 0
        self.capture_gain = 0
        self.processing_start = self.now
        self.processing_end = self.now
        self.stream_end = self.now
        self.stream_start = None
        self.drop_hold = False
        self.adc_reset_release = None

        # Moments after which the loop state and STATUS are stable, and after
        # which an SPI write has reached the core and the capture unit
        self.changes = []
        self.write_effects = []
        self.log = []

    # Time

    def advance(self, delay):
        self.now = self.now.after(delay)

    def idle(self, cycles):
        self.advance((cycles, cycles + 5))

    def wait_for(self, event):
        gap = separation(event, self.now)
        if gap[0] >= 0:
            self.now = event
        elif gap[1] > 0:
            self.now = later_of(self.now, event)

    def wait_fe(self, count):
        if len(self.fe_events) < count:
            raise Ambiguous(f"WAIT_FE {count} never ends, {len(self.fe_events)} frames expected")
        self.wait_for(self.fe_events[count - 1])

    def wait_wf(self, count):
        if len(self.wf_events) < count:
            raise Ambiguous(f"WAIT_WF {count} never ends, {len(self.wf_events)} frames expected")
        self.wait_for(self.wf_events[count - 1])

    def settled(self, moment, what, writes=False):
        for change in self.changes + (self.write_effects if writes else []):
            if not surely_after(moment, change):
                raise Ambiguous(f"{what} may meet a register write, loop update or status event")

    def quiet(self, moment, what):
        if self.state == "capturing":
            raise Ambiguous(f"{what} during capture")
        for end in (self.processing_end, self.stream_end):
            if not surely_after(moment, end):
                raise Ambiguous(f"{what} while a burst may still be in processing")

    # Registers

    def write(self, addr, value):
        self.advance(SPI_WRITE)
        value &= 0xFFFF
        if addr in CONFIG_MASKS:
            self.settled(self.now, "configuration write")
            self.config[addr] = value & CONFIG_MASKS[addr]
        elif addr == CTRL:
            self.write_ctrl(value & 1)
        elif addr == STATUS:
            self.settled(self.now, "STATUS write")
            self.status &= ~(value & 0xFF)
        elif addr == GATE_IGNORED_COUNT:
            self.gate_ignored_count = 0
        elif addr == WINDOW_DELAY:
            self.settled(self.now, "WINDOW_DELAY write")
            self.loop.delay = value << 8
        elif addr == WINDOW_RATE:
            self.settled(self.now, "WINDOW_RATE write")
            self.loop.rate = to_signed(value, 16)
        elif addr == GAIN:
            self.settled(self.now, "GAIN write")
            self.loop.gain = value & 0xFF
        elif addr == GEO_STEP:
            self.shadow.step = value
            self.armed = False
        elif addr == GEO_LOC:
            self.shadow.loc = value & 0x3FFF
            self.armed = False
        elif GEO_SHIFT <= addr < GEO_SHIFT + 32:
            self.shadow.shift_words[addr - GEO_SHIFT] = value
            self.armed = False
        elif addr == GEO_COMMIT:
            self.armed = True
        self.write_effects.append(self.now.after(REGISTER_EFFECT))
        self.log.append(("write", addr, value))

    def write_ctrl(self, value):
        if value and not self.ctrl:
            if self.state == "capturing":
                self.abort(self.now.after(REGISTER_EFFECT))
            self.adc_reset_release = None
        if self.ctrl and not value:
            self.adc_reset_release = self.now.after(REGISTER_EFFECT)
            self.status |= ADC_RESET_DONE
        self.ctrl = value

    def read(self, addr):
        # The snapshot is taken once the command byte is in, at least 80 cycles
        # into the frame, and every check is made against that moment
        snapshot = self.now.after((80, SPI_READ[1]))
        self.advance(SPI_READ)
        if addr == ID:
            value = CHIP_ID
        elif addr in CONFIG_MASKS:
            value = self.config[addr]
        elif addr == CTRL:
            value = self.ctrl
        elif addr == STATUS:
            self.settled(snapshot, "STATUS read")
            self.quiet(snapshot, "STATUS read")
            value = self.status | (ARMED if self.armed else 0)
        elif addr == GATE_IGNORED_COUNT:
            value = self.gate_ignored_count
        elif addr == BURST_COUNT:
            self.settled(snapshot, "BURST_COUNT read")
            value = self.burst_count & 0xFFFF
        elif addr == WINDOW_DELAY:
            self.settled(snapshot, "WINDOW_DELAY read")
            value = self.loop.delay_integer
        elif addr == WINDOW_RATE:
            self.settled(snapshot, "WINDOW_RATE read")
            value = self.loop.rate & 0xFFFF
        elif addr == GAIN:
            self.settled(snapshot, "GAIN read")
            value = self.loop.gain
        elif addr == GEO_STEP:
            value = self.shadow.step
        elif addr == GEO_LOC:
            value = self.shadow.loc
        elif GEO_SHIFT <= addr < GEO_SHIFT + 32:
            value = self.shadow.shift_words[addr - GEO_SHIFT]
        else:
            value = 0
        self.log.append(("read", addr, value))
        return value

    # Echoes

    def play(self, raw_echoes, burst, spacing):
        """Echoes at the given spacing in adc_clk cycles, the first with adc_burst = burst."""
        start = self.now
        previous_end = None
        for index, raw in enumerate(raw_echoes):
            gate = start.after((index * spacing * CLK_PER_ADC[0], index * spacing * CLK_PER_ADC[1]))
            flag = burst and index == 0

            # A gate inside the capture of the previous echo is ignored
            if previous_end is not None and index * spacing < previous_end:
                self.status |= GATE_IGNORED
                self.gate_ignored_count = min(self.gate_ignored_count + 1, 0xFFFF)
                continue

            if self.ctrl:
                continue
            if self.adc_reset_release is not None and not surely_after(gate, self.adc_reset_release):
                raise Ambiguous("echo meets the ADC reset release")

            offset = self.loop.delay_integer & 0x3F if flag else self.capture_offset
            previous_end = index * spacing + offset + RANGE_POINTS
            self.echo(raw, flag, gate)

        total = len(raw_echoes) * spacing
        self.now = start.after((total * CLK_PER_ADC[0], total * CLK_PER_ADC[1] + 20))

    def core_state(self, gate, flag):
        """State of the core when the first word of the echo at this gate reaches it."""
        arrival = gate.after((0, 2 * 2 * 64 + WORD_LATENCY[1]))
        if self.state == "capturing" and not flag:
            return "capturing"
        if self.state == "capturing":
            if surely_after(gate, self.stream_end):
                return "capturing"
            if surely_before(arrival, self.stream_end):
                return "capturing while streaming"
            raise Ambiguous("burst start meets the end of an aborted burst's stream")
        if self.state == "processing":
            if not surely_after(gate, self.processing_start):
                raise Ambiguous("burst start meets the end of the 64th echo")
            if surely_after(gate, self.processing_end):
                self.state = "idle"
                return self.idle_state(gate, arrival)
            if surely_before(arrival, self.processing_end):
                return "processing"
            raise Ambiguous("burst start meets the end of retire")
        return self.idle_state(gate, arrival)

    def idle_state(self, gate, arrival):
        # A start from idle is dropped until the last aborted burst in the
        # queue begins to stream, since an abort of the burst it would start
        # could find no place
        if self.stream_start is None:
            return "idle"
        if surely_after(gate, self.stream_start):
            self.stream_start = None
            return "idle"
        if surely_before(arrival, self.stream_start):
            return "waiting"
        raise Ambiguous("burst start meets the start of an aborted burst's stream")

    def echo(self, raw, flag, gate):
        state = self.core_state(gate, flag)

        if flag:
            if state in ("idle", "capturing"):
                self.accept(gate, abort=state == "capturing")
            else:
                # A dropped start discards its own echo and every echo up to
                # the next accepted start. A partial burst stays open with the
                # echoes that it has.
                self.status |= START_DROPPED
                self.drop_hold = True
                self.log.append(("dropped", len(self.fe_frames)))
                return
        elif self.drop_hold or state != "capturing":
            self.log.append(("discarded", len(self.fe_frames)))
            return

        samples = capture(raw, self.capture_offset, self.capture_gain)
        self.echoes.append(range_transform(samples))
        if len(self.echoes) == ECHOES_PER_BURST:
            span = 2 * (self.capture_offset + 127)
            last_word = gate.after((span * CLK_PER_ADC[0], span * CLK_PER_ADC[1])).after(WORD_LATENCY)
            self.complete(last_word)

    def accept(self, gate, abort):
        self.settled(gate, "burst start", writes=True)

        # Offset, gain and burst delay are taken before an abort coasts the loop
        self.burst_delay = self.loop.delay_integer
        self.capture_offset = self.loop.delay_integer & 0x3F
        self.capture_gain = self.loop.gain & 0xF

        # The aborted burst retires from the set it ran with, before the copy
        if abort:
            self.abort(gate)

        if self.armed:
            self.active = self.shadow.copy()
            self.armed = False
        else:
            self.status |= GEOMETRY_REUSED

        self.echoes = []
        self.state = "capturing"
        self.drop_hold = False
        self.log.append(("accepted", len(self.fe_frames), self.burst_delay, self.capture_offset, self.capture_gain))

    # Burst outcomes

    def send_command(self, ready):
        delay = self.loop.delay_integer
        seq = self.burst_count & 0xFF
        self.fe_frames.append([delay >> 8, delay & 0xC0, (self.loop.gain >> 4) & 0xF, seq])
        end = ready.after(COMMAND_TIME)
        self.fe_events.append(end)
        self.burst_count += 1
        self.status |= BURST_DONE
        self.changes.append(end)
        self.write_effects.append(end.after(REGISTER_EFFECT))
        return seq, end

    def stream(self, location, seq, position, aborted, start):
        gates = self.stack[location]
        frame = [(0x80 if aborted else 0) | location, seq, (position >> 8) & 0xFF, position & 0xFF]
        for value in gates:
            frame += [(value >> 24) & 0xFF, (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF]
        self.wf_frames.append(frame)
        end = start.after(FRAME_TIME)
        self.wf_events.append(end)
        self.status |= WAVEFORM_DONE
        self.changes.append(end)
        self.stack[location] = [0] * GATES
        self.ref_delay[location] = None
        return end

    def abort(self, moment):
        """The partial burst ends without a Doppler pass, but its retirements still stand."""
        self.status |= BURST_ABORTED
        self.log.append(("aborted", len(self.fe_frames), len(self.echoes)))
        self.loop.coast()
        seq, _ = self.send_command(moment.after(RETRACK_TIME))

        # Retirements queue behind an aborted burst that may still stream,
        # and a burst that retires nothing takes no place
        retired = self.active.retired()
        if retired:
            start = moment.after(FRAME_START)
            if not surely_after(moment, self.stream_end):
                start = later_of(start, self.stream_end)
            self.stream_start = start
            end = start
            for location in retired:
                end = self.stream(location, seq, 0, True, end)
            self.stream_end = end
        self.echoes = []
        self.state = "idle"
        self.drop_hold = False

    def complete(self, last_word):
        geometry = self.active
        self.state = "processing"
        self.processing_start = last_word

        # Doppler pass and stacking
        for m in range(RANGE_POINTS):
            column = [self.echoes[e][m] for e in range(ECHOES_PER_BURST)]
            beams = doppler_transform(column, geometry.step)
            for b in range(ECHOES_PER_BURST):
                location = (geometry.loc_base + b) % LOCATIONS
                if self.ref_delay[location] is None:
                    self.ref_delay[location] = self.burst_delay
                gate = m + geometry.shift(b) + (self.burst_delay - self.ref_delay[location])
                if 0 <= gate < GATES:
                    self.accumulate(location, gate, power(beams[b]))

        # Retracker, then the loop on the largest peak. Every level takes
        # THRESHOLD as written before the last echo, since a later write that
        # may land before the burst's command is refused as ambiguous.
        results = []
        for location in geometry.retired():
            peak, position = retrack(self.stack[location], self.config[THRESHOLD])
            current = position - 256 * (self.burst_delay - self.ref_delay[location])
            results.append((location, peak, position, current))

        if results:
            best = results[0]
            for result in results[1:]:
                if result[1] > best[1]:
                    best = result
            error = best[3] - 256 * self.config[TRACK_GATE]
            shifts = self.config[LOOP_SHIFTS]
            self.loop.update(error, shifts & 0xF, shifts >> 4, leading_one(best[1]), self.config[TARGET_EXP])
        else:
            self.loop.coast()

        loop_done = last_word.after(DOPPLER_PASS).after(RETRACK_TIME)
        seq, command_end = self.send_command(loop_done)
        self.log.append(("completed", seq, results))

        end = command_end
        start = loop_done.after((0, COMMAND_TIME[1] + FRAME_START[1]))
        for location, peak, position, current in results:
            end = self.stream(location, seq, position, False, start)
            start = end
        self.processing_end = end
        self.echoes = []

    def accumulate(self, location, gate, value):
        total = self.stack[location][gate] + value
        if self.saturate:
            total = min(total, (1 << 32) - 1)
        else:
            total &= (1 << 32) - 1
        self.stack[location][gate] = total
