"""Cycle-level replica of the transform engine's schedule.

burst_schedule() plays 64 echoes into the engine as the FIFO delivers them and
follows the sequencer and read scheduler of fft_engine cycle by cycle. It gives
the stall cycles, the length of the Doppler pass and the peak FIFO occupancy.
replay() plays any word and control sequence of the unit testbench, with its
retire model. The testbench compares the per-cycle trace of either with the RTL.
"""

DEPTH = 8
OUTPUT_DEPTH = 9
DRAIN = 7
FIFO_WORDS = 16
WORDS_PER_ECHO = 64
ECHOES = 64
WORD_SPACING = 4


def bitrev6(value):
    return int(format(value, "06b")[::-1], 2)


def parity(value):
    return bin(value).count("1") & 1


def bank_of(q, m):
    return (((q >> 5) ^ m) & 1) << 1 | (parity(q) ^ parity(m))


def word_arrivals(echo_spacing_clk=512, offset_clk=0, first_gate=20, latency=6):
    """Cycle at which each word is at the FIFO output, with its two tag bits."""
    words = []
    for echo in range(ECHOES):
        gate = first_gate + echo * echo_spacing_clk
        for word in range(WORDS_PER_ECHO):
            first = word == 0
            words.append((gate + offset_clk + latency + WORD_SPACING * word, first, first and echo == 0))
    return words


def range_leader(stage, index, cls, q):
    low = cls ^ (q >> 5)
    if stage == 0:
        return (index << 2) | ((parity(index) ^ cls ^ (q >> 5) ^ parity(q)) << 1)
    if stage >= 5:
        return (index << 1) | low
    upper = index >> (stage - 1)
    lower = index & ((1 << (stage - 1)) - 1)
    return (upper << (stage + 1)) | (lower << 1) | low


def doppler_leader(stage, index, cls, column):
    if stage == 5:
        return (index << 1) | cls
    high = cls ^ column
    upper = index >> stage
    lower = index & ((1 << stage) - 1)
    return (high << 5) | (upper << (stage + 1)) | lower


class Engine:
    """State of fft_engine's sequencer and scheduler, updated once a cycle.

    The stack clear, retire and abort inputs default to idle, so a burst
    start is then accepted unless a Doppler pass is running.
    """

    def __init__(self):
        self.parity = 0
        self.start_taken = False
        self.burst_active = False
        self.drop_hold = False
        self.echo_open = False
        self.echo_count = 0
        self.word_count = 0
        self.doppler_running = False
        self.mode = "idle"
        self.stage = 0
        self.column = 0
        self.pair = 0
        self.counts = [0, 0]
        self.drain = 0
        self.range_echo = 0
        self.line = [None] * (OUTPUT_DEPTH + 1)

    def step(self, head, stack_clearing=False, retire_busy=False, abort_stream_busy=False,
             abort_waiting=False, capture_abort=False):
        """One cycle. head is (first, start) of the FIFO head word or None."""
        echo_count = self.echo_count
        result = {"pop": False, "read": False, "skip": False, "done": False, "start": False,
                  "capture": False, "capturing": self.burst_active, "events": []}

        # Capture candidate and burst start
        head_start = head is not None and head[1] and not self.start_taken
        head_first = head is not None and head[0]
        capture_word = 0 if head_first else self.word_count
        capture_m = bitrev6(capture_word)
        capture_q = bitrev6(self.echo_count & 63)
        capture_bank = bank_of(capture_q, capture_m)
        if self.mode == "range" and self.stage == 0:
            capture_class = (capture_bank >> 1) ^ (capture_bank & 1)
        else:
            capture_class = capture_bank >> 1
        pending = self.line[DEPTH - 1]
        write_hits = pending is not None and pending[0] == "write" and capture_bank in pending[1]

        # A start is dropped while an aborted burst's retirements wait, and
        # during a capture while an aborted burst streams
        decide_start = head_start and not capture_abort
        start_refuse = decide_start and stack_clearing
        start_drop = (decide_start and not stack_clearing
                      and (self.doppler_running or retire_busy or abort_waiting
                           or (self.burst_active and abort_stream_busy)))
        start_accept = decide_start and not stack_clearing and not start_drop
        take_abort = capture_abort and self.burst_active
        flush = start_accept or take_abort
        wanted = self.burst_active and not self.drop_hold and (head_first or self.echo_open)
        capture_go = head is not None and not head_start and wanted and not capture_abort and not write_hits
        discard = head is not None and ((start_refuse or start_drop) if head_start else not wanted)
        result["pop"] = capture_go or discard
        result["capture"] = capture_go
        if start_accept:
            result["events"].append("accept")
        if (start_accept and self.burst_active) or take_abort:
            result["events"].append("abort")
        if start_drop:
            result["events"].append("dropped")
        if start_refuse:
            result["events"].append("refused")

        # Read slot
        slot = self.parity
        slot_count = self.counts[slot]
        other_count = self.counts[1 - slot]
        slot_open = self.mode in ("range", "doppler") and self.drain == 0 and slot_count < 16
        skip = capture_go and self.mode == "range" and capture_class == slot
        read_go = slot_open and not skip and not flush
        last_read = read_go and slot_count == 15 and other_count == 16
        result["read"] = read_go
        result["skip"] = slot_open and skip

        operation = None
        if read_go:
            index = slot_count & 15
            if self.mode == "range":
                q = bitrev6(self.range_echo & 63)
                m = range_leader(self.stage, index, slot, q)
                partner = m | (32 if self.stage == 6 else 1 << self.stage)
                banks = (bank_of(q, m), bank_of(q, partner))
                operation = ("write", banks)
            else:
                column = (self.pair << 1) | self.column
                r = doppler_leader(self.stage, index, slot, self.column)
                banks = (bank_of(r, column), bank_of(r | (1 << self.stage), column))
                if self.stage == 5:
                    last = last_read and self.column == 1 and self.pair == 31
                    operation = ("output", banks, r & 31, column, last)
                else:
                    operation = ("write", banks)

        # Outputs leaving the line
        leaving = self.line[OUTPUT_DEPTH]
        if leaving is not None and leaving[0] == "output" and leaving[4]:
            result["done"] = True
        result["output"] = leaving if leaving is not None and leaving[0] == "output" else None
        result["start"] = not flush and self.mode == "idle" and self.range_echo == 64

        # Sequencer update
        if result["pop"] or capture_abort:
            self.start_taken = False
        # A dropped start holds the partial burst until the next accepted
        # start or an ADC reset
        if start_accept or capture_abort:
            self.drop_hold = False
        elif start_drop:
            self.drop_hold = True
        if start_accept:
            self.start_taken = True
            self.burst_active = True
            self.echo_open = False
            self.echo_count = 0
            self.word_count = 0
        elif take_abort:
            self.burst_active = False
            self.echo_open = False
        elif capture_go:
            self.word_count = (capture_word + 1) & 63
            self.echo_open = capture_word != 63
            if capture_word == 63:
                self.echo_count += 1
                if self.echo_count == 64:
                    self.burst_active = False
                    self.doppler_running = True
        elif discard and head_first:
            self.echo_open = False
        if result["done"]:
            self.doppler_running = False

        # Scheduler update
        self.parity ^= 1
        if flush:
            self.line = [None] * (OUTPUT_DEPTH + 1)
            self.mode = "idle"
            self.stage = 0
            self.counts = [0, 0]
            self.drain = 0
            self.range_echo = 0
            return result
        self.line = [None, operation] + self.line[1:OUTPUT_DEPTH]
        if self.drain:
            self.drain -= 1
        if read_go:
            self.counts[slot] = slot_count + 1
        if last_read:
            self.counts = [0, 0]
        if self.mode == "idle":
            if self.range_echo == 64:
                self.mode = "doppler"
                self.stage = 0
                self.column = 0
                self.pair = 0
            elif self.range_echo < echo_count:
                self.mode = "range"
                self.stage = 0
        elif self.mode == "range" and last_read:
            self.drain = DRAIN
            if self.stage == 6:
                self.stage = 0
                self.range_echo += 1
                self.mode = "idle"
            else:
                self.stage += 1
        elif self.mode == "doppler" and last_read:
            if self.column:
                if self.stage == 5:
                    self.stage = 0
                    self.pair += 1
                    if self.pair == 32:
                        self.mode = "done"
                else:
                    self.stage += 1
                    if self.stage == 5:
                        self.drain = DRAIN
            self.column ^= 1
        return result


def replay(words, controls, bursts, retire_tail, limit=2_000_000):
    """Play the unit testbench's stimulus and return its per-cycle trace and events.

    words holds (arrival cycle, first, start) in arrival order, and controls
    holds (cycle, name, value) in cycle order, as the testbench applies them.
    The retire input follows the testbench's model: high from doppler_start
    until retire_tail cycles after doppler_done. The run ends as the
    testbench's does, once bursts Doppler passes are done, the retire tail has
    run out and the FIFO is empty. The trace holds (pop, read, capture write,
    capturing) for each cycle, and the events (cycle, name) the registered
    pulses in the order that the testbench logs them.
    """
    engine = Engine()
    inputs = {"stack_clearing": False, "abort_stream_busy": False, "abort_waiting": False, "capture_abort": False}
    rst_n = True
    retire_busy = False
    retire_left = 0
    dones = 0
    fifo = []
    next_word = 0
    next_control = 0
    pulses = []
    capture_write = False
    trace = []
    events = []
    cycle = 0

    def apply_controls():
        nonlocal next_control, rst_n
        while next_control < len(controls) and controls[next_control][0] == cycle:
            _, name, value = controls[next_control]
            if name == "rst_n":
                rst_n = bool(value)
            elif name in inputs:
                inputs[name] = bool(value)
            next_control += 1

    def push_words():
        nonlocal next_word
        if not rst_n:
            fifo.clear()
        while next_word < len(words) and words[next_word][0] == cycle:
            if rst_n:
                fifo.append(words[next_word])
            next_word += 1

    apply_controls()
    push_words()
    while True:
        # Registered pulses of this cycle, and the retire model
        if not rst_n:
            engine = Engine()
            pulses = []
            capture_write = False
        for name in pulses:
            events.append((cycle, name))
        if "doppler_start" in pulses:
            retire_busy = True
            retire_left = -1
        if "doppler_done" in pulses:
            retire_left = retire_tail
            dones += 1
        if retire_left > 0:
            retire_left -= 1
            if retire_left == 0:
                retire_busy = False

        if rst_n:
            head = (fifo[0][1], fifo[0][2]) if fifo else None
            result = engine.step(head, retire_busy=retire_busy, **inputs)
            trace.append((int(result["pop"]), int(result["read"]), int(capture_write), int(result["capturing"])))
            pulses = list(result["events"])
            if result["start"]:
                pulses.append("doppler_start")
            if result["done"]:
                pulses.append("doppler_done")
            capture_write = result["capture"]
            if result["pop"]:
                fifo.pop(0)
        else:
            trace.append((0, 0, 0, 0))

        cycle += 1
        apply_controls()
        push_words()
        if dones == bursts and retire_left == 0 and next_word == len(words) and not fifo:
            break
        if cycle > limit:
            raise RuntimeError("replay does not finish")
    return trace, events


def burst_schedule(echo_spacing_clk=512, offset_clk=0, trace=False):
    """Play one burst at the given echo spacing and report the schedule figures."""
    arrivals = word_arrivals(echo_spacing_clk, offset_clk)
    engine = Engine()
    fifo = []
    next_word = 0
    peak = 0
    pops = []
    reads = []
    outputs = []
    skips = 0
    range_reads = 0
    doppler_start = None
    doppler_done = None
    last_pop = None
    cycle = 0
    while doppler_done is None:
        while next_word < len(arrivals) and arrivals[next_word][0] <= cycle:
            fifo.append(arrivals[next_word])
            next_word += 1
        peak = max(peak, len(fifo))
        if peak > FIFO_WORDS:
            raise RuntimeError(f"FIFO overflow at cycle {cycle}")
        head = (fifo[0][1], fifo[0][2]) if fifo else None
        mode = engine.mode
        result = engine.step(head)
        if result["pop"]:
            fifo.pop(0)
            last_pop = cycle
        if result["skip"]:
            skips += 1
        if result["read"] and mode == "range":
            range_reads += 1
        if result["start"]:
            doppler_start = cycle + 1
        if result["output"] is not None:
            outputs.append((cycle, result["output"][2], result["output"][3]))
        if result["done"]:
            doppler_done = cycle + 1
        if trace:
            pops.append(int(result["pop"]))
            reads.append(int(result["read"]))
        cycle += 1
        if cycle > 10_000_000:
            raise RuntimeError("schedule does not finish")

    figures = {
        "echo_spacing_clk": echo_spacing_clk,
        "capture_skips": skips,
        "range_reads": range_reads,
        "peak_fifo_words": peak,
        "last_pop_cycle": last_pop,
        "doppler_start_cycle": doppler_start,
        "doppler_done_cycle": doppler_done,
        "last_range_pass_cycles": doppler_start - last_pop,
        "doppler_pass_cycles": doppler_done - doppler_start,
        "doppler_stall_cycles": doppler_done - doppler_start - 64 * 6 * 32,
        "last_word_to_doppler_done": doppler_done - last_pop,
    }
    if trace:
        figures["pops"] = pops
        figures["reads"] = reads
        figures["outputs"] = outputs
    return figures


if __name__ == "__main__":
    for spacing in (512, 600, 1024):
        figures = burst_schedule(spacing)
        print(", ".join(f"{key} {value}" for key, value in figures.items()))
