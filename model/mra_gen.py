#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mra_gen.py: writes the testbench cases into tests/cases
# ----------------------------------------------------------------------------
"""Writes one case file for each testbench run.

    python3 model/mra_gen.py [--out tests/cases] [name ...]
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mra_cases import (  # noqa: E402
    CORE, HOST, HOST_PS, KS_WINDOW_WORDS, READ_AFTER_RESET, READ_IN_RESET, RECORD_FIRST, RECORD_SECOND, RESET_PS,
    SLOT_ABORTED, SLOT_COMPLETED, SMP, SMP_FIRST_EDGE, Case, context_words, slot_taps, threshold_for,
)
from mra_model import (  # noqa: E402
    CTRL, CTX_WRITE_ERR, FIFO_OVERFLOW, MASK32, MASK40, PULSE_COUNT, RECORD_DROPS, ROUND_LEN,
    SLOT, SLOT_ABORT, STALL_COUNT, STATUS, STROBE_ERR, SWAP_MAX, TAPS, advance_offset, beats_needed,
    cir_address, context_address, magnitudes, pulse_beat,
)
from mra_stimulus import Rng, Stream, channel_shape  # noqa: E402

GENERATOR = "model/mra_gen.py"

# 20 core cycles from the last pulse, 12 for the sample FIFO and window and
# 4 for the request crossing, less 3 host_clk cycles of the read itself
EARLY_CIR_PS = 36 * 7512 - 3 * HOST_PS
LAST_TAP = TAPS - 1

# Host accesses of the collision case that meet the slot's own accesses in
# the same core cycle. The clock phases are fixed, so the hits are
# repeatable; the values were found by sweeping the delays.
PREFETCH_LEAD_BEATS = 65
PREFETCH_DELAY_PS = 2000
WRITE_BACK_CONTEXTS = (0, 2)
WRITE_BACK_LEAD_BEATS = 2
WRITE_BACK_DELAY_PS = 6000
FLUSH_GROUP_LEAD = 2
REGISTERS = (CTRL, ROUND_LEN, STATUS, SLOT, SWAP_MAX, STALL_COUNT, PULSE_COUNT, RECORD_DROPS)


# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

def design_slot(case, context, window, responder, target, where="random", noise=2,
                echo=True, offset=None, drift=None, slot_time=None, extra_strobe_beat=0,
                threshold=None):
    """A stream and the context words that put the first crossing on `target`.

    The channel has a first path whose leading sample falls on the target tap
    and, when echo is set, a stronger later path. target None gives a slot
    without a crossing (threshold equal to the largest magnitude), and a
    given threshold overrides the choice.
    """
    rng = case.rng
    for _ in range(20):
        gain_i = rng.between(-12, 12)
        gain_q = rng.between(-12, 12)
        if abs(gain_i) + abs(gain_q) < 8:
            continue
        paths = [(0, gain_i, gain_q)]
        if echo:
            paths.append((rng.between(3, 9), rng.between(-14, 14), rng.between(-14, 14)))
        shape_i, shape_q = channel_shape(paths)
        lead = next(tap for tap in range(16) if shape_i[tap] or shape_q[tap])
        place = 20 if target is None else target
        if where == "edge":
            place -= 1
        delay = place + window - lead
        if delay < 0:
            continue
        stream = Stream(
            seed=rng.next() | 1, responder=responder, noise=noise, delay=delay,
            shape_i=shape_i, shape_q=shape_q,
            slot_time=rng.next() << 8 | rng.below(256) if slot_time is None else slot_time,
            extra_strobe_beat=extra_strobe_beat, extra_time=rng.next() << 8,
        )
        index = case.stream(stream)
        taps_i, taps_q = slot_taps(case, index, window, responder)
        magnitude = magnitudes(taps_i, taps_q)
        if threshold is not None:
            pass
        elif target is None:
            threshold = max(magnitude)
        else:
            threshold = threshold_for(magnitude, target, rng, "low" if where == "edge" else where)
            if where == "edge" and threshold != magnitude[target - 1]:
                threshold = None
            if threshold is None or threshold > 0xFFFF:
                case.streams.pop()
                case.stream_cache.pop(index, None)
                continue
        words = context_words(
            rng,
            rng.next() << 8 | rng.below(256) if offset is None else offset,
            rng.next() if drift is None else drift,
            threshold, window, responder,
        )
        return index, words
    raise RuntimeError("no channel gives the requested crossing")


def noise_stream(case, noise=3):
    return case.stream(Stream(seed=case.rng.next() | 1, noise=noise, strobe=False))


def setup(case, slots, last):
    """Keystreams, contexts and ROUND_LEN, then clear the counters."""
    case.ks_load(range(16))
    for context, (_, words) in enumerate(slots):
        case.write_context(context, words)
    case.write(ROUND_LEN, last)
    case.read(ROUND_LEN)
    for address in (SWAP_MAX, STALL_COUNT, PULSE_COUNT, RECORD_DROPS):
        case.write(address, 0)


def needed(words):
    """Beats from the strobe to the one that allows the last pulse."""
    return beats_needed((words[2] >> 16) & 63)


def check_registers(case, skip=()):
    for address in REGISTERS:
        if address not in skip:
            case.read(address)


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", "one round of 16 back-to-back slots at the real periods", 0x3A7C1D, 700)
    windows = [12, 40, 63, 0, 33, 57, 63, 0, 27, 50, 8, 18, 44, 7, 63, 0]
    responders = [(5 * n + 3) % 16 for n in range(16)]
    slots = []
    for context in range(16):
        target = case.rng.below(TAPS)
        noise = 1 + case.rng.below(3)
        slots.append(design_slot(case, context, windows[context], responders[context], target,
                                 noise=noise, echo=context % 3 != 2))
    setup(case, slots, 15)
    case.read(STATUS)
    case.result_mode(1)
    case.arm()
    segments = [case.segment(index) for index, _ in slots]
    for context, segment in enumerate(segments):
        case.wait_beat(segment, needed(slots[context][1]) - 1)
        case.records()
        case.check_cir(context)
        case.check_offset(context)
    case.wait_idle()
    case.figure("swap_cycles", SWAP_MAX)
    case.figure("stall_cycles", STALL_COUNT)
    check_registers(case, skip=(SWAP_MAX, STALL_COUNT))
    case.end()
    return case


# ----------------------------------------------------------------------------
# First crossing in every position that the swap makes hard
# ----------------------------------------------------------------------------

def case_crossing():
    title = f"first crossing at tap 0, taps {TAPS - 12} to {LAST_TAP} and none"
    case = Case("crossing", title, 0x51C0DE, 400)
    # tap 0, the last tap and each of the last three flush groups; the third
    # slot crosses at tap 0 after a slot with strong last taps, as m[-1] is 0
    plan = [
        # window, target, threshold placement, offset, drift, slot time
        (5, 0, "random", None, None, None),
        (0, LAST_TAP, "random", None, None, None),
        (3, 0, "random", None, None, None),
        (63, LAST_TAP - 10, "random", 5, -7, 0x20),
        (0, LAST_TAP - 5, "edge", MASK40 - 20, 100, None),
        (20, LAST_TAP - 2, "random", None, None, None),
        (30, None, None, None, None, None),
        (11, LAST_TAP - 1, "high", 0, -1, None),
        (0, 0, "high", None, 0x7FFFFFFF, 10),
        (47, LAST_TAP - 7, "random", None, -0x80000000, MASK40 - 3000),
        (2, LAST_TAP - 3, "random", None, None, None),
        (9, None, 0, None, None, None),
        (2, LAST_TAP - 2, 0xFFFF, None, None, None),
        (6, LAST_TAP - 11, "low", None, None, None),
        (14, LAST_TAP - 9, "high", None, None, None),
        (1, LAST_TAP - 4, "random", None, None, None),
    ]
    slots = []
    for context, (window, target, where, offset, drift, slot_time) in enumerate(plan):
        threshold = where if isinstance(where, int) else None
        slots.append(design_slot(case, context, window, (context * 7 + 1) % 16, target,
                                 where=where if isinstance(where, str) else "random",
                                 echo=target != LAST_TAP, threshold=threshold,
                                 offset=offset, drift=drift & MASK32 if drift is not None else None,
                                 slot_time=slot_time))
    setup(case, slots, len(plan) - 1)
    case.result_mode(1)
    case.arm()
    segments = [case.segment(index) for index, _ in slots]
    for context, segment in enumerate(segments):
        case.wait_beat(segment, needed(slots[context][1]) - 1)
        # the last CIR word is written within 20 cycles of the last pulse
        case.wait_ps(EARLY_CIR_PS)
        case.read(cir_address(context, LAST_TAP))
        case.records()
        case.check_cir(context)
        case.check_offset(context)
    case.wait_idle()
    check_registers(case)
    case.end()
    return case


# ----------------------------------------------------------------------------
# smp_clk domain reset
# ----------------------------------------------------------------------------

def case_reset_smp():
    case = Case("reset_smp", "smp_rst_n alone, mid-slot, in FIFO transfers, in a swap, first beat after it", 0x5A4D, 400)
    plan = [(9, 17), (63, 40), (0, 3), (22, LAST_TAP - 3)]
    slots = [design_slot(case, n, window, (n * 3 + 2) % 16, target) for n, (window, target) in enumerate(plan)]
    quiet = noise_stream(case)
    setup(case, slots, 3)
    case.result_mode(0)
    case.arm()

    # slot 0 completes, slot 1 is aborted in the middle
    first = case.segment(slots[0][0])
    aborted = case.segment(slots[1][0])
    case.wait_beat(first, needed(slots[0][1]) - 1)
    case.records()
    case.wait_beat(aborted, 1000)
    case.reset(SMP)
    case.read(STATUS)
    case.read(CTRL)
    case.write(STATUS, SLOT_ABORT)
    case.read(STATUS)
    case.check_cir(0)
    case.check_offset(0)
    case.check_offset(1)
    case.wait_drain()

    # reset at each step of the strobe's way through the FIFO
    for step in range(24):
        lead = case.segment(quiet, 24)
        case.segment(slots[1][0], 40)
        case.wait_beat(lead, 23)
        case.wait_ps(step * 3100)
        case.reset(SMP, ambiguous=True)
        case.wait_drain()
    case.read(STATUS)
    case.write(STATUS, 0xF)
    case.read(CTRL)

    # aborts around pulse 64, where the slot moves to its second keystream word
    first_word_end = pulse_beat(64, (slots[1][1][2] >> 16) & 63)
    for step in range(-3, 9):
        case.segment(quiet, 24)
        start = case.segment(slots[1][0], first_word_end + 40)
        case.wait_beat(start, first_word_end + step)
        case.reset(SMP)
        case.wait_drain()
    case.read(STATUS)
    case.write(STATUS, SLOT_ABORT)

    # slot 1 reruns from a strobe 4 smp_clk cycles after a release
    case.reset(SMP)
    rerun = case.segment(slots[1][0], after_release=4)
    case.segment(quiet, 100)
    prefetch = case.segment(slots[2][0])
    case.segment(quiet, 40)
    third = case.segment(slots[2][0])
    fourth = case.segment(slots[3][0])
    case.wait_beat(rerun, needed(slots[1][1]) - 1)

    # reset inside the swap after slot 1: the swap completes
    case.wait_ps(80000)
    case.reset(SMP)
    case.records()
    case.read(STATUS)
    case.check_cir(1)
    case.check_offset(1)

    # reset in the last 64 pulses of slot 2, after the prefetch of slot 3
    case.wait_beat(prefetch, needed(slots[2][1]) - 30)
    case.reset(SMP)
    case.read(STATUS)
    case.write(STATUS, SLOT_ABORT)
    case.check_offset(2)
    case.wait_beat(third, needed(slots[2][1]) - 1)
    case.records()
    case.check_cir(2)
    case.wait_beat(fourth, needed(slots[3][1]) - 1)
    case.records()
    case.wait_idle()
    case.check_cir(3)

    # a round armed while smp_rst_n is low waits for the first strobe after it
    case.write(ROUND_LEN, 0)
    case.wait_drain()
    case.reset_on(SMP)
    case.wait_ps(20000)
    case.arm()
    case.read(CTRL)
    case.read(STATUS)
    case.write(PULSE_COUNT, 0)
    case.reset_off(SMP)

    # a strobe on the second smp_clk edge after the release is not taken, so
    # no pulse is counted and the next reset finds no slot to abort
    case.segment(slots[0][0], 1, after_release=SMP_FIRST_EDGE - 2)
    gap = case.segment(quiet, 200)
    case.wait_beat(gap, 199)
    case.read(PULSE_COUNT)

    # one on the third edge starts the slot
    case.reset(SMP)
    again = case.segment(slots[0][0], after_release=SMP_FIRST_EDGE - 1)
    case.read(STATUS)
    case.read(CTRL)
    case.wait_beat(again, needed(case_words(case, 0)) - 1)
    case.records()
    case.wait_idle()
    case.check_cir(0)
    for context in range(4):
        case.check_offset(context)
    check_registers(case)
    case.end()
    return case


# ----------------------------------------------------------------------------
# core_clk domain reset
# ----------------------------------------------------------------------------

def case_reset_core():
    case = Case("reset_core", "core_rst_n alone, mid-slot, in FIFO transfers and host handshakes", 0xC0E7, 400)
    plan = [(14, 30), (41, 9), (0, LAST_TAP - 1)]
    slots = [design_slot(case, n, window, (n * 5 + 4) % 16, target) for n, (window, target) in enumerate(plan)]
    quiet = noise_stream(case)
    setup(case, slots, 2)
    fixed_word = 32 * ((slots[1][1][2] >> 24) & 15) + 5
    fixed_data = case.keystreams[fixed_word >> 5][fixed_word & 31]
    case.ks_word(fixed_word, fixed_data ^ 0xFFFF0000FFFF0000)
    case.result_mode(1)
    case.arm()

    # slot 0 completes, then core reset in the middle of slot 1 with a
    # keystream word and a host read waiting on their ports
    first = case.segment(slots[0][0])
    second = case.segment(slots[1][0])
    case.wait_beat(first, needed(slots[0][1]) - 1)
    case.records()
    case.wait_beat(second, 1500)
    case.ks_background(fixed_word, fixed_data)
    case.reset_on(CORE)
    case.wait_ps(20000)
    case.host_background(False, ROUND_LEN)
    case.wait_ps(RESET_PS - 20000)
    case.reset_off(CORE)
    case.host_join(15, MASK32)
    case.ks_join(12)
    check_registers(case, skip=(ROUND_LEN,))
    case.check_cir(0)
    for context in range(3):
        case.check_offset(context)
    case.wait_drain()

    # reset at each step of a strobe's way through the FIFO
    for step in range(16):
        case.write(ROUND_LEN, 0)
        case.arm()
        lead = case.segment(quiet, 24)
        case.segment(slots[1][0], 40)
        case.wait_beat(lead, 23)
        case.wait_ps(step * 4700)
        case.reset(CORE)
        case.wait_drain()
        if step % 4 == 3:
            case.read(CTRL)
            case.read(STATUS)

    # reset at each host_clk step of a context write and a register write
    target = context_address(9, 3, 0)
    for step in range(24):
        value = case.rng.next()
        case.host_background(True, target, value)
        case.wait_ps(2000 + step * 10000)
        case.reset(CORE)
        case.host_join()
        case.model.host_write(target, value)
        case.read(target)
    for step in range(12):
        case.host_background(True, ROUND_LEN, 6)
        case.wait_ps(2000 + step * 20000)
        case.reset(CORE)
        case.host_join()
        case.read_acked(ROUND_LEN, 15, 6)
        case.write(ROUND_LEN, 15)

    # reset in the last 64 pulses of slot 0, after the prefetch of slot 1
    case.write(ROUND_LEN, 2)
    case.arm()
    cut = case.segment(slots[0][0])
    case.wait_beat(cut, needed(slots[0][1]) - 30)
    case.reset(CORE)
    case.read(CTRL)
    case.check_offset(0)
    case.wait_drain()

    # a full round afterwards: no replayed or phantom beats or records
    case.write(ROUND_LEN, 2)
    case.arm()
    segments = [case.segment(index) for index, _ in slots]
    for context, segment in enumerate(segments):
        case.wait_beat(segment, needed(case_words(case, context)) - 1)
        case.records()
        case.check_cir(context)
    case.wait_idle()
    for context in range(3):
        case.check_offset(context)
    check_registers(case)
    case.end()
    return case


def case_words(case, context):
    return [case.model.context[context][word] for word in range(4)]


# ----------------------------------------------------------------------------
# host_clk domain reset
# ----------------------------------------------------------------------------

def case_reset_host():
    case = Case("reset_host", "host_rst_n alone, in each step of a handshake and mid-traffic", 0x4057, 300)
    plan = [(3, 12), (50, 44)]
    slots = [design_slot(case, n, window, n + 6, target) for n, (window, target) in enumerate(plan)]
    setup(case, slots, 1)
    spare = context_address(5, 3, 1)
    case.write(spare, 0x0BADF00D)

    # reset at each step of a context write and a register write
    for step in range(48):
        value = case.rng.next()
        old, _ = case.model.host_read(spare)
        case.host_background(True, spare, value)
        case.wait_ps(1000 + step * 5000)
        case.reset(HOST)
        case.host_join(may_abort=True)
        case.read_either(spare, old, value)
        case.write(spare, value)
    for step in range(16):
        old, _ = case.model.host_read(ROUND_LEN)
        value = (old + 3) & 15
        case.host_background(True, ROUND_LEN, value)
        case.wait_ps(1000 + step * 15000)
        case.reset(HOST)
        case.host_join(may_abort=True)
        case.read_either(ROUND_LEN, old, value)
        case.write(ROUND_LEN, value)
    case.write(ROUND_LEN, 1)

    # accesses in the first host_clk cycle after a release
    case.host_background(False, spare, after_release=True)
    case.reset(HOST)
    value, _ = case.model.host_read(spare)
    case.host_join(value, MASK32)
    case.host_background(True, context_address(5, 2, 1), 0x600DCAFE, after_release=True)
    case.reset(HOST)
    case.host_join()
    case.model.host_write(context_address(5, 2, 1), 0x600DCAFE)
    case.read(context_address(5, 2, 1))

    # mid-traffic: the round goes on untouched
    case.result_mode(1)
    case.arm()
    first = case.segment(slots[0][0])
    second = case.segment(slots[1][0])
    case.wait_beat(first, 700)
    case.host_background(False, cir_address(3, 7))
    case.wait_ps(30000)
    case.reset(HOST)
    case.host_join(may_abort=True)
    case.read(SLOT)
    case.wait_beat(first, needed(slots[0][1]) + 1)
    case.reset(HOST)
    case.records()
    case.wait_beat(second, 300)
    case.reset(HOST)
    case.wait_beat(second, needed(slots[1][1]) - 1)
    case.records()
    case.wait_idle()
    case.check_cir(0)
    case.check_cir(1)
    for context in range(2):
        case.check_offset(context)
    check_registers(case)
    case.end()
    return case


# ----------------------------------------------------------------------------
# All three resets together
# ----------------------------------------------------------------------------

def case_reset_all():
    case = Case("reset_all", "all three resets together at random points of the traffic", 0xA11, 400)
    plan = [(25, 5), (7, 33), (63, LAST_TAP - 1), (0, 21)]
    slots = [design_slot(case, n, window, 15 - n, target) for n, (window, target) in enumerate(plan)]
    setup(case, slots, 3)
    case.result_mode(1)
    rng = case.rng
    for round_length, final in ((3, False), (3, False), (1, True)):
        case.write(ROUND_LEN, round_length)
        case.arm()
        stop = None if final else 1 + rng.below(round_length)
        count = round_length + 1 if stop is None else stop + 1
        segments = [case.segment(slots[n][0]) for n in range(count)]
        for context, segment in enumerate(segments):
            if context == stop:
                case.wait_beat(segment, 150 + rng.below(1750))
                if rng.below(2):
                    case.host_background(False, context_address(context, 2))
                else:
                    case.host_background(True, context_address(8, 3, 1), rng.next())
                case.wait_ps(rng.below(HOST_PS))
                case.reset(CORE | SMP | HOST)
                case.host_join(may_abort=True)
                case.write(context_address(8, 3, 1), 0)
                check_registers(case)
                for done in range(round_length + 1):
                    case.check_offset(done)
                for done in range(context):
                    case.check_cir(done)
                case.wait_drain()
                break
            case.wait_beat(segment, needed(case_words(case, context)) - 1)
            case.records()
            if context + 1 != stop:
                case.check_cir(context)
        else:
            case.wait_idle()
    check_registers(case)
    case.end()
    return case


# ----------------------------------------------------------------------------
# Collisions on the context memory, the CIR store and the keystream
# ----------------------------------------------------------------------------

def case_collision():
    case = Case("collision", "host accesses against prefetch, write-back, flush and a busy round", 0xC011, 600)
    windows = [4, 63, 0, 36, 19, 55, 10, 41]
    slots = len(windows)
    first = [design_slot(case, n, windows[n], (n * 9 + 5) % 16, 5 + 6 * n) for n in range(slots)]
    setup(case, first, slots - 1)
    case.result_mode(1)

    # round A fills the CIR store, so that every word has a known old value
    case.arm()
    segments = [case.segment(index) for index, _ in first]
    for context, segment in enumerate(segments):
        case.wait_beat(segment, needed(first[context][1]) - 1)
        case.records()
    case.wait_idle()

    # round B: other channels on the same contexts
    second = []
    for context in range(slots):
        words = case_words(case, context)
        window = (words[2] >> 16) & 63
        responder = (words[2] >> 24) & 15
        index, _ = design_slot(case, context, window, responder, LAST_TAP - 6 * context)
        second.append(index)
    case.ks_stream((case_words(case, 0)[2] >> 24) & 15)
    for context in range(3):
        case.read(context_address(context, 1, 0))
    case.arm()
    case.ks_stream_join(32)
    case.write(context_address(2, 2, 0), 0x003F0010)
    case.write(context_address(4, 0, 1), 0x55)
    rng = case.rng
    responder = (case_words(case, 3)[2] >> 24) & 15
    case.ks_attempt(32 * responder + 7, 0x0123456789ABCDEF, 40)
    segments = [case.segment(index) for index in second]
    for context, segment in enumerate(segments):
        end = needed(case_words(case, context)) - 1
        if context + 1 < slots:
            case.wait_beat(segment, end - 150)
            case.read(context_address(context + 1, 0, 0))
            case.read(context_address(context + 1, 1, 0))

            # against the prefetch of the next context, from pulse 1984
            case.wait_beat(segment, end - PREFETCH_LEAD_BEATS)
            case.wait_ps(PREFETCH_DELAY_PS)
            case.read(context_address(context + 1, 2, 0))
        old_cir = [case.model.host_read(cir_address(context, tap))[0] for tap in range(TAPS)]
        old_offset, _ = case.model.host_read(context_address(context, 0, 0))
        words = case_words(case, context)
        new_offset = advance_offset(words[0], words[1]) & MASK32
        taps = [rng.below(TAPS - 4), TAPS - 4 + context % 4]

        # against the offset write-back, or against the flush of one group
        if context in WRITE_BACK_CONTEXTS:
            case.wait_beat(segment, end - WRITE_BACK_LEAD_BEATS)
            case.wait_ps(WRITE_BACK_DELAY_PS)
            case.read_either(context_address(context, 0, 0), old_offset, new_offset)
            case.advance(segment, end)
        else:
            case.wait_beat(segment, end)
            delay = 20000 + 8000 * context
            group = min(TAPS // 4 - 1, max(0, round(delay / 7512) + FLUSH_GROUP_LEAD))
            case.wait_ps(delay)
            taps.insert(0, 4 * group + context % 4)
        for tap in taps:
            new, _ = case.model.host_read(cir_address(context, tap))
            case.read_either(cir_address(context, tap), old_cir[tap], new)
        case.read_either(context_address(context, 0, 0), old_offset, new_offset)
        case.records()
        for tap in taps:
            case.read(cir_address(context, tap))
        case.check_offset(context)
    case.wait_idle()
    case.read(STATUS)
    case.write(STATUS, CTX_WRITE_ERR)
    case.read(STATUS)
    for context in range(slots):
        case.check_cir(context)
        case.read(context_address(context, 2, 0))
    check_registers(case)
    case.end()
    return case


# ----------------------------------------------------------------------------
# Sample FIFO overflow and strobe errors
# ----------------------------------------------------------------------------

def case_fifo():
    case = Case("fifo", "sample FIFO overflow, strobes twice, early, late and idle", 0xF1F0, 400)
    windows = [21, 9, 0, 0, 30, 45, 16, 60]
    targets = [40, 12, 27, 33, 8, 19, 44, 2]
    slots = []
    for n in range(8):
        slots.append(design_slot(case, n, windows[n], (n * 11 + 7) % 16, targets[n],
                                 extra_strobe_beat={0: 700, 4: 2}.get(n, 0)))
    quiet = noise_stream(case)
    setup(case, slots, 7)
    case.result_mode(1)

    # strobe while no round is busy: ignored without a flag
    idle = case.segment(slots[3][0], 100)
    case.wait_beat(idle, 99)
    case.wait_drain()
    case.read(STATUS)
    case.arm()

    # slot 0 with a second strobe at beat 700
    seg0 = case.segment(slots[0][0])
    # slot 1, cut at beat 1960 by the strobe of slot 2, which is lost
    case.segment(slots[1][0], 1960)
    early = case.segment(slots[2][0])
    # slot 2 late, after 300 beats without a strobe
    case.segment(quiet, 300)
    seg2 = case.segment(slots[2][0], 2062)
    # slot 3 begins 2062 beats after slot 2 (w = 0 needs 2054), accepted;
    # slot 4's strobe then comes at beat 2050 of slot 3, inside its window
    case.segment(slots[3][0], 2050)
    lost = case.segment(slots[4][0], 200)
    case.segment(quiet, 40)
    seg4 = case.segment(slots[4][0])

    case.wait_beat(seg0, 800)
    case.read(STATUS)
    case.write(STATUS, STROBE_ERR)
    case.wait_beat(seg0, needed(slots[0][1]) - 1)
    case.records()
    case.read(STATUS)
    case.wait_beat(early, 100)
    case.records()
    case.read(STATUS)
    case.write(STATUS, STROBE_ERR)
    case.wait_beat(seg2, needed(slots[2][1]) - 1)
    case.records()
    case.read(STATUS)
    case.wait_beat(lost, 100)
    case.records()
    case.read(STATUS)
    case.write(STATUS, STROBE_ERR)
    case.check_cir(3)
    case.wait_beat(seg4, needed(slots[4][1]) - 1)
    case.records()
    case.read(STATUS)
    case.write(STATUS, STROBE_ERR)

    # slot 5 overflows the sample FIFO: smp_clk at 5 ns for 600 beats
    seg5 = case.segment(slots[5][0])
    tail = case.segment(quiet, 700)
    case.wait_beat(seg5, 300)
    case.smp_period(5000)
    case.model.corrupt_slot()
    case.model.fifo_overflow()
    case.wait_beat(seg5, 900)
    case.smp_period(0)
    case.wait_beat(tail, 500)
    case.records()
    case.read(STATUS)
    case.write(STATUS, FIFO_OVERFLOW)
    case.read(STATUS)
    case.check_offset(5)

    # slots 6 and 7 are right again, 7 after a late strobe
    seg6 = case.segment(slots[6][0])
    case.segment(quiet, 500)
    seg7 = case.segment(slots[7][0])
    case.wait_beat(seg6, needed(slots[6][1]) - 1)
    case.records()
    case.check_cir(6)
    case.wait_beat(seg7, needed(slots[7][1]) - 1)
    case.records()
    case.wait_idle()
    case.check_cir(7)
    for context in range(8):
        case.check_offset(context)
    check_registers(case)
    case.end()
    return case


# ----------------------------------------------------------------------------
# Strobe on the last beat that a slot needs and on the first one after it
# ----------------------------------------------------------------------------

def case_boundary():
    """The last pulse of a slot needs beat 2053 + floor(w/8), and no later beat
    is taken before it, so a strobe on that beat is lost and one on the next
    beat is accepted, whatever the clock phases. Each early strobe starts a
    slot with w = 63, whose window takes 14 beats, to leave the sample FIFO
    room for the beats that the swap holds."""
    case = Case("boundary", "strobes on the last needed beat and the first free one", 0xB0DE, 400)
    plan = [(0, 63), (7, 63), (30, 63), (8, 63)]
    windows = [window for pair in plan for window in pair]
    slots = [design_slot(case, n, windows[n], (n * 3 + 1) % 16, 5 + 6 * n) for n in range(len(windows))]
    quiet = noise_stream(case)
    setup(case, slots, len(windows) - 1)
    case.result_mode(1)
    case.arm()
    for pair in range(len(plan)):
        first, second = 2 * pair, 2 * pair + 1
        case.segment(quiet, 1 + 5 * pair)
        head = case.segment(slots[first][0], needed(slots[first][1]))
        case.segment(slots[second][0], needed(slots[second][1]) - 1)
        lost = case.segment(slots[(second + 1) % len(slots)][0], 120)
        case.segment(quiet, 40)
        case.wait_beat(head, needed(slots[first][1]) - 1)
        case.records()
        case.read(STATUS)
        case.wait_beat(lost, 60)
        case.records()
        case.read(STATUS)
        case.write(STATUS, STROBE_ERR)
        case.wait_drain()
    case.wait_idle()
    for context in range(len(windows)):
        case.check_offset(context)
    check_registers(case)
    case.end()
    return case


# ----------------------------------------------------------------------------
# Record FIFO, result port and register access rules
# ----------------------------------------------------------------------------

def case_records():
    case = Case("records", "record FIFO full under res_ready low, register access rules", 0x7EC0, 400)
    windows = [31, 2, 17, 63, 0, 48]
    slots = [design_slot(case, n, windows[n], (n * 13 + 3) % 16, 2 + 9 * n) for n in range(6)]
    setup(case, slots, 5)

    # register rules with no round busy
    for address in (0x008, 0x0FF, 0x180, 0x3FF, 0x800, 0xFFF):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    for context in (0, 3):
        for word in range(4):
            for half in range(2):
                case.read(context_address(context, word, half))
    case.write(SLOT, 9)
    case.write(CTRL, 0)
    case.write(ROUND_LEN, 0xFFFFFFF5)
    check_registers(case)
    case.write(ROUND_LEN, 5)

    # six slots with res_ready low: four records kept, two dropped
    case.result_mode(2)
    case.arm()
    segments = [case.segment(index) for index, _ in slots]
    case.wait_beat(segments[2], 1000)
    case.read(SLOT)
    case.write(CTRL, 0)
    case.write(ROUND_LEN, 2)
    case.write(cir_address(0, 9), 0x12345678)
    case.read(CTRL)
    case.read(ROUND_LEN)
    case.check_cir(0)
    case.wait_beat(segments[5], needed(slots[5][1]) - 1)
    case.wait_ps(1000000)
    case.wait_idle()
    case.read(RECORD_DROPS)
    case.result_mode(1)
    case.records(deadline_ps=2000000)
    case.write(RECORD_DROPS, 1)
    case.read(RECORD_DROPS)
    for context in (4, 5):
        case.check_cir(context)
        case.check_offset(context)

    # a short round with a random res_ready pattern
    case.write(ROUND_LEN, 1)
    case.arm()
    again = [case.segment(slots[n][0]) for n in range(2)]
    for context, segment in enumerate(again):
        case.wait_beat(segment, needed(case_words(case, context)) - 1)
        case.records()
    case.wait_idle()
    case.write(STATUS, 0xF)
    case.write(SWAP_MAX, 0)
    case.write(PULSE_COUNT, 0)
    check_registers(case)
    case.end()
    return case


# ----------------------------------------------------------------------------
# Capture on scan_clk
# ----------------------------------------------------------------------------

def case_scan():
    """test_mode = 1 and scan_en = 0, with the functional clocks stopped: every
    root runs on scan_clk and every reset synchronizer takes its pin. The
    SRAM enables are held low in test mode, so only registers are used."""
    case = Case("scan", "host registers with every clock root on scan_clk", 0x5CA9, 100)
    case.write(ROUND_LEN, 9)
    case.write(SWAP_MAX, 0)
    case.test_mode(True)
    case.read(ROUND_LEN)
    case.write(ROUND_LEN, 4)
    case.read(ROUND_LEN)
    case.scan_reset(CORE | SMP | HOST)
    check_registers(case)
    case.write(ROUND_LEN, 0xFFFFFFFA)
    case.read(ROUND_LEN)
    case.write(0x008, 0xFFFFFFFF)
    case.read(0x008)
    case.scan_reset(CORE)
    case.read(ROUND_LEN)
    case.write(ROUND_LEN, 3)
    case.scan_reset(HOST)
    case.read(ROUND_LEN)
    case.test_mode(False)
    case.read(ROUND_LEN)
    case.write(ROUND_LEN, 7)
    check_registers(case)
    case.end()
    return case


# ----------------------------------------------------------------------------
# Resets that meet a transfer in flight
# ----------------------------------------------------------------------------

# core_rst_n after the core_clk edge that takes a keystream word
KS_RESET_DELAYS_PS = (500, 1400, 2300, 3200, 4100, 5000, 5900, 7000)
# core_rst_n after host_req of a context read rises
READ_RESET_DELAYS_PS = range(110000, 146000, 1000)
READ_WORD = 0x5AAB0169
# smp_rst_n after the smp_clk edge that samples a slot's last needed beat
ABORT_DELAYS_PS = range(14000, 33000, 2000)
# core_rst_n after the smp_clk edge that samples a slot's last needed beat
RECORD_RESET_DELAYS_PS = range(202000, 228000, 2000)
# wait_beat returns this long after the edge that samples the beat
SAMPLE_EDGE_PS = 1600
RERUN_AFTER_RELEASE = 40


def window_words(responder):
    """Words of 64, 32, 16, 8 and 4 ones, so that the sum of the signs in
    CIR tap 0 tells which of them were written."""
    rng = Rng(0x51A7 + responder)
    words = []
    for count in (64, 32, 16, 8, 4):
        bits = list(range(64))
        for index in range(63, 0, -1):
            other = rng.below(index + 1)
            bits[index], bits[other] = bits[other], bits[index]
        words.append(sum(1 << bit for bit in bits[:count]))
    return words


def case_reset_edge():
    title = "resets that meet keystream words, a host read, a slot's last pulse and a record"
    case = Case("reset_edge", title, 0xED6E, 1000)
    rng = case.rng

    # keystream words offered from the edge before a core reset until
    # ks_ready falls are written, the one at the edge where it falls too
    level = case.stream(Stream(seed=rng.next() | 1, noise=0, slot_time=rng.next() << 8, level_i=1))
    responders = range(16 - len(KS_RESET_DELAYS_PS), 16)
    for responder in responders:
        for word in range(32):
            case.ks_word(32 * responder + word, 0)
    case.write_context(0, context_words(rng, rng.next() << 8, rng.next(), 0xFFFF, 0, responders[0]))
    for responder, delay in zip(responders, KS_RESET_DELAYS_PS):
        word = (7 * responder + 3) % 32
        words = window_words(responder)
        case.write(context_address(0, 2, 0), 0xFFFF | responder << 24)
        case.ks_window_reset(32 * responder + word, words, delay)
        case.wait_ps(RESET_PS)
        case.reset_off(CORE)
        case.write(ROUND_LEN, 0)
        case.arm()
        slot = case.segment(level)
        case.wait_beat(slot, beats_needed(0) - 1)
        case.records()
        written = sum(bin(data).count("1") for data in words[:KS_WINDOW_WORDS])
        assert case.model.host_read(cir_address(0, 0))[0] == 2048 - 2 * written
        case.read(cir_address(0, 0))
        case.read(cir_address(0, LAST_TAP))

    # a host read that the core performed before a core reset returns its word
    case.write(context_address(0, 0, 1), READ_WORD)
    for delay in READ_RESET_DELAYS_PS:
        case.host_background(False, context_address(0, 0, 1))
        case.wait_request()
        case.wait_ps(delay)
        case.reset(CORE)
        case.host_join(READ_WORD, MASK32, tally=True)

    # an smp reset that meets a slot's last pulse either lets it complete or
    # aborts it, and the slot then runs again on a strobe after the release
    responder = 3
    index, words = design_slot(case, 0, 45, responder, 17)
    end = needed(words) - 1
    case.ks_load([responder])
    case.write_context(0, words)
    case.write(ROUND_LEN, 0)
    for address in (SWAP_MAX, STALL_COUNT, PULSE_COUNT, RECORD_DROPS):
        case.write(address, 0)
    case.result_mode(0)
    for delay in ABORT_DELAYS_PS:
        case.arm()
        first = case.segment(index)
        case.wait_beat(first, end)
        case.wait_ps(delay - SAMPLE_EDGE_PS)
        case.reset(SMP, ambiguous=True)
        rerun = case.segment(index, after_release=RERUN_AFTER_RELEASE)
        case.wait_beat(rerun, 100)
        case.mark_records()
        case.wait_beat(rerun, end)
        case.records()
        case.slot_outcome()
        case.read(STATUS)
        case.read(CTRL)
        case.check_offset(0)

    # a core reset that meets a slot's record: delivered once before the
    # reset takes effect, or lost, and nothing after res_valid falls
    for delay in RECORD_RESET_DELAYS_PS:
        case.write_context(0, words)
        case.write(ROUND_LEN, 0)
        case.arm()
        slot = case.segment(index)
        case.wait_beat(slot, end)
        case.mark_records()
        case.wait_ps(delay - SAMPLE_EDGE_PS)
        case.reset(CORE)
        case.record_window()
        case.read(CTRL)

    # the next round after the last reset
    case.write_context(0, words)
    case.write(ROUND_LEN, 0)
    case.arm()
    last = case.segment(index)
    case.wait_beat(last, end)
    case.records()
    case.wait_idle()
    case.check_cir(0)
    case.check_offset(0)
    check_registers(case)
    case.tally(READ_IN_RESET | READ_AFTER_RESET | SLOT_COMPLETED | SLOT_ABORTED | RECORD_FIRST | RECORD_SECOND)
    case.end()
    return case


CASES = {
    "workload": case_workload,
    "crossing": case_crossing,
    "reset_smp": case_reset_smp,
    "reset_core": case_reset_core,
    "reset_host": case_reset_host,
    "reset_all": case_reset_all,
    "collision": case_collision,
    "fifo": case_fifo,
    "boundary": case_boundary,
    "records": case_records,
    "scan": case_scan,
    "reset_edge": case_reset_edge,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        case = CASES[name]()
        path = os.path.join(arguments.out, f"{name}.hex")
        case.write_file(path, GENERATOR)
        print(f"{name}: {len(case.ops)} operations, {len(case.model.delivered)} records")


if __name__ == "__main__":
    main()
