# ----------------------------------------------------------------------------
# mra_cases.py: test programs for the testbench, run on the model
# ----------------------------------------------------------------------------
"""Each operation is applied to the model in program order, so every check
carries the model's value at that point. Beats reach the model lazily: a
wait for a beat hands it every beat up to that one.
"""

from mra_model import (
    CTRL, MASK32, MASK40, MASK64, Mra, PULSE_COUNT, PULSES, SLOT_ABORT, STATUS, TAPS, beats_needed,
    cir_address, context_address, correlate, ingress,
)
from mra_stimulus import Rng, SLOT_BEATS, keystream_words, stream_beats

MAGIC = 0x4D52410000000001

# ----------------------------------------------------------------------------
# Case file layout (64-bit word addresses)
# ----------------------------------------------------------------------------

HEADER_BASE = 0x0000
SEED_BASE = 0x0010
STREAM_BASE = 0x0040
STREAM_WORDS = 8
STREAM_MAX = 64
RECORD_BASE = 0x0240
RECORD_MAX = 160
OP_BASE = 0x0400
OP_MAX = 3072
DATA_BASE = 0x3400
DATA_END = 0x10000

# ----------------------------------------------------------------------------
# Operation codes (tb/mra_tb.sv has the same table)
# ----------------------------------------------------------------------------

KS_LOAD = 0x01
KS_WORD = 0x02
KS_ATTEMPT = 0x03
KS_BG = 0x04
KS_JOIN = 0x05
KS_STREAM = 0x06
KS_RESET = 0x07
HOST_WRITE = 0x10
HOST_READ = 0x11
HOST_READ2 = 0x12
HOST_BG = 0x13
HOST_JOIN = 0x14
CHECK_CIR = 0x15
FIGURE = 0x16
ARM = 0x17
WAIT_IDLE = 0x18
READ_ACKED = 0x19
WAIT_REQ = 0x1A
SEG = 0x20
WAIT_BEAT = 0x21
WAIT_PS = 0x22
SMP_PERIOD = 0x23
WAIT_DRAIN = 0x24
RESET_ON = 0x30
RESET_OFF = 0x31
RES_MODE = 0x40
RECORDS = 0x41
MARK = 0x42
OUTCOME = 0x43
TALLY = 0x44
RECORD_WINDOW = 0x45
TEST_MODE = 0x50
SCAN_RESET = 0x51
END = 0x7F

CORE = 1
SMP = 2
HOST = 4

# Outcomes that TALLY counts
READ_BEFORE_RESET = 1
READ_IN_RESET = 2
READ_AFTER_RESET = 4
SLOT_COMPLETED = 8
SLOT_ABORTED = 16
RECORD_BEFORE = 32
RECORD_FIRST = 64
RECORD_SECOND = 128
RECORD_LOST = 256

RESET_PS = 64103
BEAT_PS = 8013
CORE_PS = 7512
# A core reset whose pin falls between two edges takes effect at the second
# edge after the fall, and ks_ready is still 1 there, so the edge before the
# fall and the two after it each take a word.
KS_WINDOW_WORDS = 3
HOST_PS = 16026
# 32 core cycles from the last pulse, and 12 for the sample FIFO and window
RECORD_DEADLINE_PS = 44 * CORE_PS
# first smp_clk edge after a release of smp_rst_n whose beat is taken
SMP_FIRST_EDGE = 3

FIGURE_NAMES = {"swap_cycles": 0, "stall_cycles": 1}


class Case:
    def __init__(self, name, title, seed, watchdog_us):
        self.name = name
        self.title = title
        self.rng = Rng(seed)
        self.model = Mra()
        self.seeds = [self.rng.next() | 1 for _ in range(16)]
        self.keystreams = [keystream_words(seed) for seed in self.seeds]
        self.noise_seed = self.rng.next() | 1
        self.watchdog_us = watchdog_us
        self.streams = []
        self.stream_cache = {}
        self.ops = []
        self.data = []
        self.segments = []
        self.must_close = set()
        self.consumed = (0, 0)
        self.last_was_segment = False
        self.dead_until = -1
        self.dead_ambiguous = False
        self.dead_exact_from = None
        self.since_beat_ps = 0
        self.pending_ks = None

    # ------------------------------------------------------------------------
    # Program
    # ------------------------------------------------------------------------

    def op(self, code, a=0, b=0, c=0):
        if code != SEG and self.last_was_segment:
            self.must_close.add(len(self.segments) - 1)
        self.last_was_segment = code == SEG
        self.ops.append((code, a & MASK64, b & MASK64, c & MASK64))

    def stream(self, stream):
        self.streams.append(stream)
        return len(self.streams) - 1

    def beats(self, index, length):
        cached = self.stream_cache.get(index)
        if cached is None or len(cached) < length:
            stream = self.streams[index]
            cached = list(stream_beats(stream, self.keystreams[stream.responder], max(length, SLOT_BEATS)))
            self.stream_cache[index] = cached
        return cached[:length]

    # ------------------------------------------------------------------------
    # Model feed
    # ------------------------------------------------------------------------

    def position(self, segment, beat):
        return sum(length for _, length in self.segments[:segment]) + beat

    def advance(self, segment, beat):
        """Hand the model every beat up to beat `beat` of segment `segment`."""
        done_segment, done_beat = self.consumed
        while (done_segment, done_beat) <= (segment, beat):
            if done_segment >= len(self.segments):
                raise ValueError("wait beyond the queued segments")
            index, length = self.segments[done_segment]
            if done_beat < length:
                samples, strobe, time = self.beats(index, length)[done_beat]
                position = self.position(done_segment, done_beat)
                if position < self.dead_until:
                    exact = self.dead_exact_from is not None and position >= self.dead_exact_from
                    if strobe and not self.dead_ambiguous and not exact:
                        raise ValueError("strobe inside a reset window")
                else:
                    self.model.beat(samples, strobe, time)
                done_beat += 1
            if done_beat >= length:
                if done_segment in self.must_close and self.model.state == "run":
                    raise ValueError(f"segment {done_segment} ends inside a slot")
                done_segment, done_beat = done_segment + 1, 0
        self.consumed = (done_segment, done_beat)

    def advance_all(self):
        if self.segments:
            last = len(self.segments) - 1
            self.advance(last, self.segments[last][1] - 1)

    # ------------------------------------------------------------------------
    # Keystream port
    # ------------------------------------------------------------------------

    def ks_load(self, responders):
        mask = 0
        for responder in responders:
            mask |= 1 << responder
            for word, value in enumerate(self.keystreams[responder]):
                assert self.model.ks_write(32 * responder + word, value)
        self.op(KS_LOAD, mask)

    def ks_word(self, address, data):
        assert self.model.ks_write(address, data)
        self.op(KS_WORD, address, data)

    def ks_window_reset(self, address, words, delay_ps):
        """Offer words to consecutive addresses of one responder on every
        edge from the edge N that takes the first, with core_rst_n falling
        delay_ps after edge N. The program releases the reset itself."""
        assert 0 < delay_ps < CORE_PS and len(words) > KS_WINDOW_WORDS
        for index, data in enumerate(words[:KS_WINDOW_WORDS]):
            assert self.model.ks_write(address & ~31 | (address + index) & 31, data)
        self.model.core_reset()
        self.op(KS_RESET, address | KS_WINDOW_WORDS << 16 | len(words) << 24, DATA_BASE + len(self.data), delay_ps)
        self.data.extend(words)

    def ks_attempt(self, address, data, cycles):
        assert not self.model.ks_ready()
        self.op(KS_ATTEMPT, address, data, cycles)

    # ------------------------------------------------------------------------
    # Host port
    # ------------------------------------------------------------------------

    def write(self, address, data):
        self.model.host_write(address, data)
        self.op(HOST_WRITE, address, data)

    def read(self, address, mask=MASK32):
        value, defined = self.model.host_read(address)
        self.op(HOST_READ, address, value & defined & mask, defined & mask)
        return value

    def read_either(self, address, first, second):
        self.op(HOST_READ2, address, first, second)

    def read_acked(self, address, acknowledged, otherwise):
        """Read that expects `acknowledged` if the background access saw
        host_ack before the last core reset ended, else `otherwise`."""
        self.op(READ_ACKED, address, acknowledged, otherwise)

    def write_context(self, context, words):
        for word, value in enumerate(words):
            for half in range(2):
                self.write(context_address(context, word, half), (value >> (32 * half)) & MASK32)

    def check_cir(self, context):
        words = []
        for tap in range(TAPS):
            value, defined = self.model.host_read(cir_address(context, tap))
            words.append(value if defined else 1 << 32)
        self.op(CHECK_CIR, context, DATA_BASE + len(self.data))
        self.data.extend(words)

    def check_offset(self, context):
        self.read(context_address(context, 0, 0))
        self.read(context_address(context, 0, 1))

    def figure(self, name, address):
        value, defined = self.model.host_read(address)
        self.op(FIGURE, address, value & defined, (FIGURE_NAMES[name] << 32) | defined)

    def arm(self):
        starts = not self.model.busy
        self.model.host_write(CTRL, 1)
        self.op(ARM, int(starts))

    def wait_idle(self, timeout_us=100):
        self.advance_all()
        assert not self.model.busy, "round still busy at the end of the queued beats"
        self.op(WAIT_IDLE, timeout_us * 1000)

    # ------------------------------------------------------------------------
    # Sample bus
    # ------------------------------------------------------------------------

    def segment(self, index, length=SLOT_BEATS, after_release=0):
        """Queue a segment; after_release = k holds it until the k-th smp_clk
        edge after the release of smp_rst_n by the operation just before.
        Its beat b is then sampled on edge k + 1 + b, so the beats before
        SMP_FIRST_EDGE are dropped, and a strobe among them is a defined case.

        The testbench counts a release only when its program next waits,
        so any operation in between makes the segment wait for a later
        release."""
        if after_release:
            previous = self.ops[-1] if self.ops else (0, 0, 0, 0)
            if previous[0] != RESET_OFF or not previous[1] & SMP:
                raise ValueError("a segment held for a release must follow the release of smp_rst_n")
        self.segments.append((index, length))
        if after_release:
            start = self.position(len(self.segments) - 1, 0)
            self.dead_until = start + max(0, SMP_FIRST_EDGE - 1 - after_release)
            self.dead_exact_from = start
        self.op(SEG, index, length, after_release)
        return len(self.segments) - 1

    def wait_beat(self, segment, beat):
        self.advance(segment, beat)
        self.since_beat_ps = 0
        self.op(WAIT_BEAT, segment, beat)

    def wait_ps(self, picoseconds):
        self.since_beat_ps += picoseconds
        self.op(WAIT_PS, picoseconds)

    def wait_drain(self):
        self.advance_all()
        assert self.model.state != "run"
        self.op(WAIT_DRAIN)

    def smp_period(self, picoseconds):
        self.op(SMP_PERIOD, picoseconds)

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def reset(self, mask, length=RESET_PS, ambiguous=False):
        """Assert the resets in mask now (after the last wait) for length ps."""
        self.reset_on(mask, length, ambiguous)
        self.wait_ps(length)
        self.reset_off(mask)

    def reset_on(self, mask, length=RESET_PS, ambiguous=False):
        """A smp_clk reset loses the beats in the sample FIFO and those that
        arrive until its synchronizer releases, so no strobe may lie there
        unless the case accepts both outcomes (ambiguous)."""
        if mask & SMP:
            segment, beat = self.consumed
            now = self.position(segment, beat) + self.since_beat_ps // BEAT_PS
            self.dead_until = now + (length + 3 * BEAT_PS) // BEAT_PS + 1
            self.dead_ambiguous = ambiguous
            self.dead_exact_from = None
            if not ambiguous and segment < len(self.segments):
                index, length_beats = self.segments[segment]
                recent = self.beats(index, length_beats)[max(0, beat - 16):beat]
                if any(strobe for _, strobe, _ in recent):
                    raise ValueError("strobe in the sample FIFO at a reset")
            self.model.smp_reset()
            if ambiguous:
                self.model.status_unknown |= SLOT_ABORT
        if mask & CORE:
            self.model.core_reset()
        self.op(RESET_ON, mask)

    def reset_off(self, mask):
        self.op(RESET_OFF, mask)

    def test_mode(self, on):
        """Stop the functional clocks and run every root on scan_clk, with
        scan_en low, or go back to the functional clocks."""
        self.op(TEST_MODE, int(on))

    def scan_reset(self, mask):
        """Resets in test mode, taken at their pins; ks_ready is checked on
        the first two scan_clk edges after a core reset."""
        if mask & SMP:
            self.model.smp_reset()
        if mask & CORE:
            self.model.core_reset()
        self.op(SCAN_RESET, mask)

    def host_background(self, write, address, data=0, after_release=False):
        self.op(HOST_BG, (int(write) << 32) | address, data, int(after_release))

    def host_join(self, expected=0, mask=0, may_abort=False, tally=False):
        """tally counts a read as acknowledged before, during or after the
        last core reset."""
        self.op(HOST_JOIN, expected, mask, int(may_abort) | int(tally) << 1)

    def wait_request(self):
        """Wait for host_req of the background access to rise."""
        self.op(WAIT_REQ)

    def ks_background(self, address, data, after_release=False):
        self.pending_ks = (address, data)
        self.op(KS_BG, address, data, int(after_release))

    def ks_join(self, cycles_after_release):
        assert self.model.ks_write(*self.pending_ks)
        self.pending_ks = None
        self.op(KS_JOIN, cycles_after_release)

    def ks_stream(self, responder):
        """Rewrite a responder's own words until the next round starts."""
        assert self.model.ks_ready()
        self.op(KS_STREAM, responder)

    def ks_stream_join(self, at_least):
        self.op(KS_JOIN, at_least, 1)

    # ------------------------------------------------------------------------
    # Result port
    # ------------------------------------------------------------------------

    def result_mode(self, mode):
        """0: res_ready high, 1: pseudo-random pattern, 2: held low."""
        self.model.hold_results(mode == 2)
        self.op(RES_MODE, mode)

    def records(self, deadline_ps=RECORD_DEADLINE_PS):
        self.op(RECORDS, len(self.model.delivered), deadline_ps)

    def mark_records(self):
        """Note the records received so far, for slot_outcome."""
        self.op(MARK)

    def slot_outcome(self):
        """The slot that met the last smp reset either completed, with its
        record in by the mark and SLOT_ABORT clear, or was aborted and run
        again. The model has completed it, so SLOT_ABORT and PULSE_COUNT are
        cleared here to keep its registers defined."""
        self.op(OUTCOME, len(self.model.delivered), PULSES)
        self.write(STATUS, SLOT_ABORT)
        self.write(PULSE_COUNT, 0)

    def record_window(self, settle_ns=1000):
        """The record of the slot just completed may be delivered before the
        core reset that follows takes effect, or lost to it. The testbench
        checks it settle_ns after the reset and does not count it, so it
        leaves the model's list too; mark_records must come before it is due."""
        record, mask = self.model.delivered.pop()
        self.op(RECORD_WINDOW, record, mask, settle_ns)

    def tally(self, needed):
        """Print the outcomes of the sweeps; each kind in needed must occur."""
        self.op(TALLY, needed)

    def end(self, settle_ns=2000):
        self.advance_all()
        self.op(END, settle_ns)

    # ------------------------------------------------------------------------
    # File
    # ------------------------------------------------------------------------

    def write_file(self, path, generator):
        assert len(self.streams) <= STREAM_MAX
        assert len(self.model.delivered) <= RECORD_MAX
        assert len(self.ops) <= OP_MAX
        assert DATA_BASE + len(self.data) <= DATA_END
        lines = [
            f"// generated by {generator} from the reference model, do not edit",
            f"// {self.name}: {self.title}",
            f"@{HEADER_BASE:04x}",
            f"{MAGIC:x} {self.watchdog_us * 1000:x} {len(self.ops):x} {len(self.streams):x}",
            f"{len(self.model.delivered):x} {self.noise_seed:x} {len(self.data):x} {TAPS:x}",
            f"@{SEED_BASE:04x}",
            " ".join(f"{seed:x}" for seed in self.seeds),
            f"@{STREAM_BASE:04x}",
        ]
        for stream in self.streams:
            lines.append(" ".join(f"{word:x}" for word in stream.words()))
        lines.append(f"@{RECORD_BASE:04x}")
        for record, mask in self.model.delivered:
            lines.append(f"{record:x} {mask:x}")
        lines.append(f"@{OP_BASE:04x}")
        for code, a, b, c in self.ops:
            lines.append(f"{code:x} {a:x} {b:x} {c:x}")
        if self.data:
            lines.append(f"@{DATA_BASE:04x}")
            for start in range(0, len(self.data), 8):
                lines.append(" ".join(f"{word:x}" for word in self.data[start:start + 8]))
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Slot design
# ----------------------------------------------------------------------------

def slot_taps(case, stream_index, window, responder):
    """Tap accumulators that a slot with this window gives on a stream."""
    needed = beats_needed(window)
    samples_i = []
    samples_q = []
    for samples, _, _ in case.beats(stream_index, SLOT_BEATS)[:needed]:
        for sample_i, sample_q in samples:
            samples_i.append(ingress(sample_i))
            samples_q.append(ingress(sample_q))
    words = case.keystreams[responder]
    signs = [(words[p >> 6] >> (p & 63)) & 1 for p in range(PULSES)]
    return correlate(samples_i, samples_q, signs, window)


def threshold_for(magnitude, tap, rng, where="random"):
    """A threshold whose first crossing is `tap`, or None if there is none."""
    below = max(magnitude[:tap]) if tap else 0
    if magnitude[tap] <= below:
        return None
    if where == "low":
        return below
    if where == "high":
        return magnitude[tap] - 1
    return below + rng.below(magnitude[tap] - below)


def context_words(rng, offset, drift, threshold, window, responder):
    """Context words with the unused bits filled, so that decoding is tested."""
    word0 = (offset & MASK40) | (rng.next() & 0xFFFFFF) << 40
    word1 = (drift & MASK32) | rng.next() << 32
    word2 = (threshold & 0xFFFF) | window << 16 | (rng.below(4) << 22) | responder << 24
    word2 |= (rng.next() & 0xFFFFFFF) << 36 | rng.below(256) << 28
    word3 = rng.next() << 32 | rng.next()
    return [word0, word1, word2 & MASK64, word3]
