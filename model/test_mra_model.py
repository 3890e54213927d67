# ----------------------------------------------------------------------------
# test_mra_model.py: hand-worked cases for the reference model
# ----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mra_model import (  # noqa: E402
    CTRL, CTX_WRITE_ERR, MASK40, MASK64, PULSE_COUNT, RECORD_DROPS, ROUND_LEN, SLOT_ABORT, STATUS,
    STROBE_ERR, SWAP_MAX, TAPS, Mra, advance_offset, arrival_time, beats_needed, cir_address,
    context_address, correlate, first_crossing, ingress, pack_record, pulse_beat, unpack_record,
)
from mra_stimulus import Stream, pack_beat, stream_beats, xorshift32  # noqa: E402


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_ingress_maps_minus_sixteen():
    assert ingress(-16) == -15
    assert ingress(-15) == -15
    assert ingress(15) == 15
    assert ingress(0) == 0


def test_first_crossing_interpolates():
    magnitude = [10, 30, 100, 50]
    # N = 40 - 30, D = 100 - 30, 640 / 70 = 9.14
    assert first_crossing(magnitude, 40) == (True, 2, 9)
    # tap 0 uses m[-1] = 0: 64 * 5 / 10
    assert first_crossing(magnitude, 5) == (True, 0, 32)
    # equal to the threshold is not a crossing, so N = 0 at tap 2
    assert first_crossing(magnitude, 30) == (True, 2, 0)
    assert first_crossing(magnitude, 99) == (True, 2, 63)
    assert first_crossing(magnitude, 100) == (False, 0, 0)


def test_arrival_time_wraps():
    assert arrival_time(1000, 2, 3, 9, 300) == 1000 + 64 * 4 + 9 - 300
    assert arrival_time(10, 0, 0, 0, 0) == (1 << 40) - 54
    assert arrival_time(MASK40, 63, 63, 63, 0) == 64 * 125 + 63 - 1


def test_record_fields():
    record = pack_record(0x123456789A, 45, True, 9, 33)
    assert record == 0x02196D123456789A
    assert unpack_record(record) == {"time": 0x123456789A, "tap": 45, "found": 1, "context": 9, "fraction": 33}


def test_offset_write_back():
    assert advance_offset(5, 0xFFFFFFF9) == (1 << 40) - 2
    assert advance_offset(MASK40, 1) == 0
    assert advance_offset(100, 0x7FFFFFFF) == 100 + 0x7FFFFFFF


def test_correlate_single_sample():
    # x[813] = 5 with w = 3: tap k sees sample 8p + 3 + k, so taps 2, 10, ..., 42
    samples = [0] * (8 * 2048 + 128)
    samples[813] = 5
    signs = [0] * 2048
    signs[100] = 1
    taps_i, taps_q = correlate(samples, [0] * len(samples), signs, 3)
    expected = [0] * TAPS
    for tap in range(2, TAPS, 8):
        expected[tap] = -5 if (810 - tap) // 8 == 100 else 5
    assert taps_i == expected
    assert taps_q == [0] * TAPS


def test_correlate_constant():
    samples = [1] * (8 * 2048 + 128)
    taps_i, _ = correlate(samples, samples, [0] * 2048, 0)
    assert taps_i == [2048] * TAPS
    taps_i, _ = correlate(samples, samples, [p & 1 for p in range(2048)], 0)
    assert taps_i == [0] * TAPS


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def test_xorshift_first_value():
    assert xorshift32(1) == 270369


def test_beat_packing():
    samples = [(-1, 2)] + [(0, 0)] * 6 + [(15, -16)]
    assert pack_beat(samples) == 0x3E2 | ((15 << 5 | 0x10) << 70)


def test_level_stream():
    # I = +1 and Q = 0 everywhere, with keystream word 5 all ones: each tap
    # sees 2048 - 64 pulses of +1 and 64 of -1, so I = 1920
    stream = Stream(seed=7, noise=0, slot_time=0x1234, level_i=1)
    assert stream.words()[1] == 0x1234 | 1 << 40 | 1 << 48
    assert Stream(seed=7, level_i=-2, level_q=3).words()[1] >> 48 == 0x03FE
    keystream = [0] * 32
    keystream[5] = (1 << 64) - 1
    beats = list(stream_beats(stream, keystream, beats_needed(0)))
    assert all(samples == [(1, 0)] * 8 for samples, _, _ in beats)
    assert beats[0][1] and not any(strobe for _, strobe, _ in beats[1:])
    samples_i = [i for samples, _, _ in beats for i, _ in samples]
    signs = [(keystream[p >> 6] >> (p & 63)) & 1 for p in range(2048)]
    taps_i, taps_q = correlate(samples_i, [0] * len(samples_i), signs, 0)
    assert taps_i == [1920] * TAPS
    assert taps_q == [0] * TAPS


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

def hand_block():
    """Keystream 2 all zero, context 0: offset 100, drift -3, threshold 9000, w 0."""
    block = Mra()
    for word in range(32):
        assert block.ks_write(64 + word, 0)
    words = [100, 0xFFFFFFFD, 9000 | 2 << 24, 0]
    for word, value in enumerate(words):
        block.host_write(context_address(0, word, 0), value & 0xFFFFFFFF)
        block.host_write(context_address(0, word, 1), value >> 32)
    block.host_write(ROUND_LEN, 0)
    return block


def hand_beat():
    """I = 5 on lane 2 and Q = -16 on lane 3 of every beat."""
    samples = [(0, 0)] * 8
    samples[2] = (5, 0)
    samples[3] = (0, -16)
    return samples


def run_hand_slot(block, strobe_at=()):
    block.beat(hand_beat(), True, 5000)
    for beat in range(1, beats_needed(0)):
        block.beat(hand_beat(), beat in strobe_at, 0)


def test_hand_slot():
    # tap 2: I = 2048 * 5, tap 3: Q = 2048 * -15, so the first crossing of
    # 9000 is tap 2 with N = 9000, D = 10240, fraction 56; time is
    # 5000 + 64 * (0 + 2 - 1) + 56 - 100
    block = hand_block()
    block.host_write(CTRL, 1)
    assert not block.ks_ready()
    run_hand_slot(block)
    assert block.delivered == [(pack_record(5020, 2, True, 0, 56), (1 << 64) - 1)]
    assert block.host_read(cir_address(0, 2)) == (0x00002800, 0xFFFFFFFF)
    assert block.host_read(cir_address(0, 3)) == (0x88000000, 0xFFFFFFFF)
    assert block.host_read(cir_address(0, 4)) == (0, 0xFFFFFFFF)
    assert block.host_read(context_address(0, 0, 0)) == (97, 0xFFFFFFFF)
    assert block.host_read(CTRL)[0] == 0
    assert block.host_read(PULSE_COUNT)[0] == 2048
    assert block.host_read(SWAP_MAX)[0] == 18
    assert block.ks_ready()


def test_pulse_beats():
    # 48 taps: a sample line of 7 beats, so pulse p waits for beat p + floor(w/8) + 6
    assert TAPS == 48
    assert pulse_beat(0, 0) == 6
    assert pulse_beat(2047, 63) == 2047 + 7 + 6
    assert beats_needed(0) == 2054
    assert beats_needed(63) == 2061


def test_cir_beyond_the_last_tap_is_undefined():
    block = hand_block()
    block.host_write(CTRL, 1)
    run_hand_slot(block)
    assert block.host_read(cir_address(0, TAPS - 1))[1] == 0xFFFFFFFF
    assert block.host_read(cir_address(0, TAPS))[1] == 0
    assert block.host_read(cir_address(0, 63))[1] == 0


def test_strobe_inside_a_slot():
    block = hand_block()
    block.host_write(CTRL, 1)
    run_hand_slot(block, strobe_at=(700,))
    assert len(block.delivered) == 1
    assert block.host_read(STATUS)[0] == STROBE_ERR
    block.host_write(STATUS, STROBE_ERR)
    assert block.host_read(STATUS)[0] == 0


def test_second_strobe_within_32_beats():
    # the slot time of the earlier strobe is undefined, the rest stands
    block = hand_block()
    block.host_write(CTRL, 1)
    run_hand_slot(block, strobe_at=(31,))
    record, mask = block.delivered[0]
    assert mask == (1 << 64) - 1 - MASK40
    assert unpack_record(record)["fraction"] == 56


def test_strobe_while_idle_is_ignored():
    block = hand_block()
    run_hand_slot(block)
    assert block.delivered == []
    assert block.host_read(STATUS)[0] == 0


def test_smp_reset_aborts_and_reruns():
    block = hand_block()
    block.host_write(CTRL, 1)
    block.beat(hand_beat(), True, 5000)
    for _ in range(1000):
        block.beat(hand_beat(), False, 0)
    block.smp_reset()
    assert block.host_read(STATUS)[0] == SLOT_ABORT
    assert block.host_read(context_address(0, 0, 0))[0] == 100
    run_hand_slot(block)
    assert block.delivered == [(pack_record(5020, 2, True, 0, 56), (1 << 64) - 1)]


def test_context_write_while_busy():
    block = hand_block()
    block.host_write(CTRL, 1)
    block.host_write(context_address(0, 2, 0), 1)
    block.host_write(ROUND_LEN, 7)
    assert block.host_read(STATUS)[0] == CTX_WRITE_ERR
    assert block.host_read(ROUND_LEN)[0] == 0
    run_hand_slot(block)
    assert unpack_record(block.delivered[0][0])["tap"] == 2


def test_record_fifo_drops():
    block = hand_block()
    block.host_write(ROUND_LEN, 5)
    for context in range(1, 6):
        for word, value in enumerate([100, 0, 9000 | 2 << 24, 0]):
            block.host_write(context_address(context, word, 0), value)
            block.host_write(context_address(context, word, 1), 0)
    block.hold_results(True)
    block.host_write(CTRL, 1)
    for _ in range(6):
        run_hand_slot(block)
    assert block.delivered == []
    assert block.host_read(RECORD_DROPS)[0] == 2
    assert block.host_read(CTRL)[0] == 0
    block.hold_results(False)
    assert [unpack_record(record)["context"] for record, _ in block.delivered] == [0, 1, 2, 3]
    block.host_write(RECORD_DROPS, 5)
    assert block.host_read(RECORD_DROPS)[0] == 0


def test_record_drops_wrap():
    block = Mra()
    block.hold_results(True)
    for _ in range(4):
        block.push(0, MASK64)
    block.drops = 0xFFFE
    block.push(0, MASK64)
    assert block.host_read(RECORD_DROPS)[0] == 0xFFFF
    block.push(0, MASK64)
    assert block.host_read(RECORD_DROPS)[0] == 0


def test_core_reset_keeps_memories():
    block = hand_block()
    block.host_write(CTRL, 1)
    run_hand_slot(block)
    block.host_write(ROUND_LEN, 3)
    block.core_reset()
    assert block.host_read(ROUND_LEN)[0] == 15
    assert block.host_read(PULSE_COUNT)[0] == 0
    assert block.host_read(context_address(0, 0, 0))[0] == 97
    assert block.host_read(cir_address(0, 2))[0] == 0x2800


def test_unmapped_addresses():
    block = Mra()
    block.host_write(0x008, 0xFFFFFFFF)
    assert block.host_read(0x008) == (0, 0xFFFFFFFF)
    assert block.host_read(0xFFF) == (0, 0xFFFFFFFF)
    assert block.host_read(cir_address(3, 3)) == (0, 0)
