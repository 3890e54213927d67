# ----------------------------------------------------------------------------
# mra_model.py: bit-exact reference model of mra
# ----------------------------------------------------------------------------
"""Follows *KANJIROBA-MRA ranging accumulator: interface datasheet*.

Beats are taken in the order in which the block reads them from the sample
FIFO. The model has no cycles, so where an outcome depends on timing the
value comes with a mask of the bits that are defined.
"""

TAPS = 48
PULSES = 2048
LINE_BEATS = (TAPS + 14) // 8
SWAP_CYCLES = TAPS // 4 + 6
RECORD_FIFO = 4
SLOT_TIME_SETTLE = 32

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

CTRL = 0x000
ROUND_LEN = 0x001
STATUS = 0x002
SLOT = 0x003
SWAP_MAX = 0x004
STALL_COUNT = 0x005
PULSE_COUNT = 0x006
RECORD_DROPS = 0x007
CONTEXT_BASE = 0x100
CIR_BASE = 0x400

FIFO_OVERFLOW = 1
CTX_WRITE_ERR = 2
SLOT_ABORT = 4
STROBE_ERR = 8


def context_address(context, word, half=0):
    return CONTEXT_BASE + 8 * context + 2 * word + half


def cir_address(context, tap):
    return CIR_BASE + 64 * context + tap


def pulse_beat(pulse, window):
    """Beat, counted from the strobe, that pulse `pulse` waits for."""
    return pulse + window // 8 + LINE_BEATS - 1


def beats_needed(window):
    return pulse_beat(PULSES - 1, window) + 1


# ----------------------------------------------------------------------------
# Arithmetic of one slot
# ----------------------------------------------------------------------------

def ingress(code):
    """Sample code as the block uses it: -16 is replaced by -15."""
    return -15 if code == -16 else code


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def correlate(samples_i, samples_q, signs, window):
    """Tap accumulators of one slot; signs[p] is the keystream bit of pulse p."""
    weights = [-1 if bit else 1 for bit in signs]
    taps_i = []
    taps_q = []
    for tap in range(TAPS):
        start = window + tap
        stop = start + 8 * PULSES
        taps_i.append(sum(map(int.__mul__, weights, samples_i[start:stop:8])))
        taps_q.append(sum(map(int.__mul__, weights, samples_q[start:stop:8])))
    for value in taps_i + taps_q:
        assert -(1 << 15) <= value < (1 << 15)
    return taps_i, taps_q


def magnitudes(taps_i, taps_q):
    return [abs(i) + abs(q) for i, q in zip(taps_i, taps_q)]


def first_crossing(magnitude, threshold):
    """(found, tap, fraction) of the lowest tap above threshold."""
    for tap, level in enumerate(magnitude):
        if level > threshold:
            before = magnitude[tap - 1] if tap else 0
            numerator = threshold - before
            denominator = level - before
            return True, tap, (64 * numerator) // denominator
    return False, 0, 0


def arrival_time(slot_time, window, tap, fraction, offset):
    return (slot_time + 64 * (window + tap - 1) + fraction - offset) & MASK40


def pack_record(time, tap, found, context, fraction):
    return (time & MASK40) | (tap << 40) | (int(found) << 46) | (context << 48) | (fraction << 52)


def unpack_record(record):
    return {
        "time": record & MASK40,
        "tap": (record >> 40) & 63,
        "found": (record >> 46) & 1,
        "context": (record >> 48) & 15,
        "fraction": (record >> 52) & 63,
    }


def cir_word(tap_i, tap_q):
    return ((tap_q & MASK16) << 16) | (tap_i & MASK16)


def advance_offset(offset, drift):
    return (offset + signed(drift, 32)) & MASK40


# Record bits that hold whatever the samples gave, when the samples are unknown
RECORD_DATA_BITS = MASK40 | (63 << 40) | (1 << 46) | (63 << 52)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Slot:
    """Operands of a slot, taken from its context when the strobe is accepted."""

    def __init__(self, number, words, slot_time):
        self.number = number
        self.offset = words[0] & MASK40
        self.drift = words[1] & MASK32
        self.threshold = words[2] & MASK16
        self.window = (words[2] >> 16) & 63
        self.responder = (words[2] >> 24) & 15
        self.slot_time = slot_time
        self.samples_i = []
        self.samples_q = []
        self.corrupt = False
        self.time_defined = True

    def beats_needed(self):
        return beats_needed(self.window)


class Mra:
    """Port-level state of the block, driven one event at a time."""

    def __init__(self):
        self.keystream = [[None] * 32 for _ in range(16)]
        self.context = [[0] * 4 for _ in range(16)]
        self.context_known = [[0] * 4 for _ in range(16)]
        self.cir = [[None] * TAPS for _ in range(16)]
        self.held = False
        self.delivered = []
        self.pushed = []
        self.core_reset()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self):
        self.busy = False
        self.last = 15
        self.status = 0
        self.status_unknown = 0
        self.slot_number = 0
        self.slot_known = True
        self.swap_max = 0
        self.stall = 0
        self.pulses = 0
        self.drops = 0
        self.queue = []
        self.state = "idle"
        self.next_slot = 0
        self.current = None

    def smp_reset(self):
        if self.state == "run":
            self.status |= SLOT_ABORT
            self.pulses = None
            self.current = None
            self.state = "wait"

    # ------------------------------------------------------------------------
    # Keystream port
    # ------------------------------------------------------------------------

    def ks_ready(self):
        return not self.busy

    def ks_write(self, address, data):
        if self.busy:
            return False
        self.keystream[(address >> 5) & 15][address & 31] = data & MASK64
        return True

    # ------------------------------------------------------------------------
    # Host port
    # ------------------------------------------------------------------------

    def host_write(self, address, data):
        address &= 0xFFF
        data &= MASK32
        if address == CTRL:
            if data & 1 and not self.busy:
                self.start_round()
        elif address == ROUND_LEN:
            if not self.busy:
                self.last = data & 15
        elif address == STATUS:
            self.status &= ~data & 15
            self.status_unknown &= ~data & 15
        elif address == SWAP_MAX:
            self.swap_max = 0
        elif address == STALL_COUNT:
            self.stall = 0
        elif address == PULSE_COUNT:
            self.pulses = 0
        elif address == RECORD_DROPS:
            self.drops = 0
        elif CONTEXT_BASE <= address < CONTEXT_BASE + 0x80:
            if self.busy:
                self.status |= CTX_WRITE_ERR
                return
            index = (address - CONTEXT_BASE) >> 1
            context, word = index >> 2, index & 3
            shift = 32 * (address & 1)
            value = self.context[context][word] & ~(MASK32 << shift)
            self.context[context][word] = value | (data << shift)
            self.context_known[context][word] |= MASK32 << shift

    def host_read(self, address):
        """(value, mask): mask 0 where the value is not defined."""
        address &= 0xFFF
        if address == CTRL:
            return int(self.busy), MASK32
        if address == ROUND_LEN:
            return self.last, MASK32
        if address == STATUS:
            return self.status, MASK32 & ~self.status_unknown
        if address == SLOT:
            return self.slot_number, MASK32 if self.slot_known else 0
        if address == SWAP_MAX:
            return self.swap_max, MASK32
        if address == STALL_COUNT:
            return self.stall, MASK32
        if address == PULSE_COUNT:
            return (0, 0) if self.pulses is None else (self.pulses, MASK32)
        if address == RECORD_DROPS:
            return self.drops, MASK32
        if CONTEXT_BASE <= address < CONTEXT_BASE + 0x80:
            index = (address - CONTEXT_BASE) >> 1
            context, word = index >> 2, index & 3
            shift = 32 * (address & 1)
            value = (self.context[context][word] >> shift) & MASK32
            return value, (self.context_known[context][word] >> shift) & MASK32
        if CIR_BASE <= address < CIR_BASE + 0x400:
            context, tap = (address - CIR_BASE) >> 6, address & 63
            value = self.cir[context][tap] if tap < TAPS else None
            return (0, 0) if value is None else (value & MASK32, MASK32)
        return 0, MASK32

    # ------------------------------------------------------------------------
    # Round and slots
    # ------------------------------------------------------------------------

    def start_round(self):
        self.busy = True
        self.state = "wait"
        self.next_slot = 0
        self.slot_number = 0
        self.slot_known = False

    def beat(self, samples, strobe, time):
        """One beat as read from the sample FIFO."""
        if self.state == "wait":
            if not strobe:
                return
            words = self.context[self.next_slot]
            known = self.context_known[self.next_slot]
            if known[0] & MASK40 != MASK40 or known[1] & MASK32 != MASK32 or known[2] & 0xFFFFFFF != 0xFFFFFFF:
                raise ValueError(f"context {self.next_slot} is not written")
            self.current = Slot(self.next_slot, words, time & MASK40)
            self.slot_number = self.next_slot
            self.slot_known = True
            self.state = "run"
        elif self.state == "run":
            if strobe:
                self.status |= STROBE_ERR
                if len(self.current.samples_i) < 8 * SLOT_TIME_SETTLE:
                    self.current.time_defined = False
        else:
            return
        slot = self.current
        for sample_i, sample_q in samples:
            slot.samples_i.append(ingress(sample_i))
            slot.samples_q.append(ingress(sample_q))
        if len(slot.samples_i) == 8 * slot.beats_needed():
            self.finish_slot()

    def corrupt_slot(self):
        """The running slot has lost beats, so only its framing is defined."""
        assert self.state == "run"
        self.current.corrupt = True

    def fifo_overflow(self):
        self.status |= FIFO_OVERFLOW

    def finish_slot(self):
        slot = self.current
        number = slot.number
        words = self.keystream[slot.responder]
        if any(word is None for word in words):
            raise ValueError(f"keystream {slot.responder} is not loaded")
        signs = [(words[p >> 6] >> (p & 63)) & 1 for p in range(PULSES)]
        taps_i, taps_q = correlate(slot.samples_i, slot.samples_q, signs, slot.window)
        found, tap, fraction = first_crossing(magnitudes(taps_i, taps_q), slot.threshold)
        if found:
            time = arrival_time(slot.slot_time, slot.window, tap, fraction, slot.offset)
        else:
            time = 0
        record = pack_record(time, tap, found, number, fraction)
        mask = MASK64
        if not slot.time_defined:
            mask &= ~MASK40
        if slot.corrupt:
            mask &= ~RECORD_DATA_BITS
            self.cir[number] = [None] * TAPS
        else:
            self.cir[number] = [cir_word(i, q) for i, q in zip(taps_i, taps_q)]
        self.context[number][0] = advance_offset(slot.offset, slot.drift)
        self.context_known[number][0] = MASK64
        if self.pulses is not None:
            self.pulses += PULSES
        self.swap_max = max(self.swap_max, SWAP_CYCLES)
        self.push(record, mask)
        self.current = None
        if number == self.last:
            self.busy = False
            self.state = "idle"
        else:
            self.next_slot = number + 1
            self.slot_known = False
            self.state = "wait"

    # ------------------------------------------------------------------------
    # Result port
    # ------------------------------------------------------------------------

    def push(self, record, mask):
        self.pushed.append((record, mask))
        if not self.held:
            self.delivered.append((record, mask))
        elif len(self.queue) < RECORD_FIFO:
            self.queue.append((record, mask))
        else:
            self.drops = (self.drops + 1) & MASK16

    def hold_results(self, held):
        self.held = held
        if not held:
            self.delivered.extend(self.queue)
            self.queue = []
