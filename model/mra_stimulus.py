# ----------------------------------------------------------------------------
# mra_stimulus.py: procedural keystreams and sample streams
# ----------------------------------------------------------------------------
"""Stimulus shared by the vector generator and the testbench.

Both sides step the same xorshift32 generator, so a case file stores only
seeds and channel parameters. tb/mra_tb.sv repeats these functions and must
stay equal to them.
"""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
PULSES = 2048
SLOT_BEATS = 2072
SHAPE_TAPS = 16


# ----------------------------------------------------------------------------
# Generator
# ----------------------------------------------------------------------------

def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


class Rng:
    def __init__(self, seed):
        if seed & MASK32 == 0:
            raise ValueError("xorshift32 seed must be non-zero")
        self.state = seed & MASK32

    def next(self):
        self.state = xorshift32(self.state)
        return self.state

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)


# ----------------------------------------------------------------------------
# Keystream
# ----------------------------------------------------------------------------

def keystream_words(seed):
    rng = Rng(seed)
    words = []
    for _ in range(32):
        high = rng.next()
        low = rng.next()
        words.append((high << 32) | low)
    return words


def sign_bit(words, pulse):
    return (words[pulse >> 6] >> (pulse & 63)) & 1


# ----------------------------------------------------------------------------
# Sample stream
# ----------------------------------------------------------------------------

@dataclass
class Stream:
    """One responder's STS pulse train as the radio delivers it from a strobe.

    The signal of pulse p is the pulse shape, negated when the keystream bit
    is 1, starting at sample delay + 8p. Noise is uniform in -noise..+noise,
    and level_i and level_q are added to every sample.
    """
    seed: int
    responder: int = 0
    noise: int = 2
    delay: int = 0
    shape_i: list = field(default_factory=lambda: [0] * SHAPE_TAPS)
    shape_q: list = field(default_factory=lambda: [0] * SHAPE_TAPS)
    slot_time: int = 0
    strobe: bool = True
    extra_strobe_beat: int = 0
    extra_time: int = 0
    level_i: int = 0
    level_q: int = 0

    def words(self):
        """The eight 64-bit words that the case file holds for this stream."""
        assert 0 <= self.noise < 8 and 0 <= self.delay < 256 and self.extra_strobe_beat < 1 << 16
        word0 = (self.seed & MASK32) | (self.responder << 32) | (self.noise << 40) | (self.delay << 48)
        assert -128 <= self.level_i < 128 and -128 <= self.level_q < 128
        word1 = (self.slot_time & MASK40) | (int(self.strobe) << 40)
        word1 |= (self.level_i & 0xFF) << 48 | (self.level_q & 0xFF) << 56
        word2 = self.extra_strobe_beat
        word3 = self.extra_time & MASK40
        shape = []
        for base in range(0, SHAPE_TAPS, 4):
            value = 0
            for lane in range(4):
                tap = base + lane
                pair = ((self.shape_q[tap] & 0xFF) << 8) | (self.shape_i[tap] & 0xFF)
                value |= pair << (16 * lane)
            shape.append(value)
        return [word0, word1, word2, word3] + shape


def clamp_code(value):
    return max(-16, min(15, value))


def stream_beats(stream, keystream, length):
    """Yield (samples, strobe, time) for each beat; samples are (i, q) codes."""
    rng = Rng(stream.seed)
    span = 2 * stream.noise + 1
    for beat in range(length):
        samples = []
        first = last = 0
        for lane in range(8):
            draw = rng.next()
            if lane == 0:
                first = draw
            last = draw
            noise_i = (draw & 0xFF) % span - stream.noise
            noise_q = ((draw >> 8) & 0xFF) % span - stream.noise
            signal_i = signal_q = 0
            offset = 8 * beat + lane - stream.delay
            if offset >= 0:
                for back in range(2):
                    pulse = (offset >> 3) - back
                    tap = (offset & 7) + 8 * back
                    if 0 <= pulse < PULSES:
                        if sign_bit(keystream, pulse):
                            signal_i -= stream.shape_i[tap]
                            signal_q -= stream.shape_q[tap]
                        else:
                            signal_i += stream.shape_i[tap]
                            signal_q += stream.shape_q[tap]
            code_i = clamp_code(signal_i + stream.level_i + noise_i)
            code_q = clamp_code(signal_q + stream.level_q + noise_q)
            samples.append((code_i, code_q))
        if beat == 0 and stream.strobe:
            yield samples, True, stream.slot_time & MASK40
        elif stream.extra_strobe_beat and beat == stream.extra_strobe_beat:
            yield samples, True, stream.extra_time & MASK40
        else:
            yield samples, False, ((last & 0xFF) << 32) | first


def pack_beat(samples):
    """smp_data of one beat: sample j in bits 10j+9..10j, I above Q."""
    value = 0
    for lane, (sample_i, sample_q) in enumerate(samples):
        value |= (((sample_i & 0x1F) << 5) | (sample_q & 0x1F)) << (10 * lane)
    return value


# ----------------------------------------------------------------------------
# Pulse shapes
# ----------------------------------------------------------------------------

PULSE = (2, 5, 9, 5, 2)


def channel_shape(paths):
    """Sum of pulses, one per path given as (start, gain_i, gain_q) in eighths."""
    shape_i = [0] * SHAPE_TAPS
    shape_q = [0] * SHAPE_TAPS
    for start, gain_i, gain_q in paths:
        for index, level in enumerate(PULSE):
            tap = start + index
            if tap < SHAPE_TAPS:
                shape_i[tap] += (level * gain_i) // 8
                shape_q[tap] += (level * gain_q) // 8
    return shape_i, shape_q
