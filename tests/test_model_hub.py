import random

import pytest

from model.hub import (
    BANK_WORDS,
    CAPTURE_CTRL,
    CAPTURE_DROPPED,
    CAPTURE_POST,
    CAPTURE_STATUS,
    CAPTURE_STICKY,
    CAPTURE_TRIGGER,
    CAPTURE_WORDS,
    DESKEW_CTRL,
    DESKEW_STATUS,
    DESKEW_STICKY,
    DESKEW_TAP,
    LOG_CLEAR,
    LOG_CTRL,
    LOG_ENTRY,
    LOG_LOST,
    LOG_POP,
    LOG_STATUS,
    Hub,
)
from model.lane import FIELD_BURST_START, FIELD_VALID, LaneOutput

MARKER_EVERY = 100


def symbol(sequence, flags=0):
    return LaneOutput((sequence & 0x3FF) | FIELD_VALID | flags, sequence % MARKER_EVERY == 0, False, False, 0xFFFF)


def lane_sequence(word, n):
    return (word >> (16 * n)) & 0x3FF


def aligned_hub(**options):
    hub = Hub(**options)
    hub.step([symbol(0)] * 4)
    assert hub.read(DESKEW_STATUS) == 1
    return hub


def feed(hub, count, start=1, ready=True, flags=None):
    stream = []
    words = []
    for sequence in range(start, start + count):
        extra = flags.get(sequence, [0] * 4) if flags else [0] * 4
        out = hub.step([symbol(sequence, extra[n]) for n in range(4)], readout_ready=ready(sequence) if callable(ready) else ready)
        if out.word is not None:
            words.append(out.word)
        if out.readout is not None:
            stream.append(out.readout)
    return words, stream


def drain(hub, cycles=5000):
    stream = []
    for _ in range(cycles):
        out = hub.step([None] * 4)
        if out.readout is not None:
            stream.append(out.readout)
    return stream


def schedule(rng, cycles, skew):
    # eighteen valid cycles in every 25, placed at random, after `skew` idle cycles
    valid = [False] * skew
    while len(valid) < cycles:
        block = [True] * 18 + [False] * 7
        rng.shuffle(block)
        valid += block
    return valid[:cycles]


def test_deskew_with_independent_gaps():
    rng = random.Random(3)
    skews = (4, 0, 11, 7)
    valids = [schedule(rng, 3000, skew) for skew in skews]
    next_sequence = [0] * 4
    hub = Hub()
    words = []
    for cycle in range(3000):
        inputs = []
        for n in range(4):
            if valids[n][cycle]:
                inputs.append(symbol(next_sequence[n]))
                next_sequence[n] += 1
            else:
                inputs.append(None)
        out = hub.step(inputs)
        if out.word is not None:
            words.append(out.word)
    assert hub.read(DESKEW_STICKY) == 0
    assert len(words) >= min(next_sequence) - 32
    for j, word in enumerate(words):
        assert [lane_sequence(word, n) for n in range(4)] == [j & 0x3FF] * 4


@pytest.mark.parametrize("skew", [31, 32])
def test_deskew_maximum_skew(skew):
    # lane 2 leads lane 0 by `skew` symbols, lanes 1 and 3 sit one symbol ahead of lane 0
    delays = (skew, skew - 1, 0, skew - 1)
    hub = Hub()
    words = []
    for cycle in range(400):
        out = hub.step([symbol(cycle - delay) if cycle >= delay else None for delay in delays])
        if out.word is not None:
            words.append(out.word)

    if skew == 31:
        assert hub.read(DESKEW_STICKY) == 0
        assert [hub.read(DESKEW_TAP + 4 * n) for n in range(4)] == [1, 2, 32, 2]
        assert [lane_sequence(w, n) for w in words for n in range(4)] == [j & 0x3FF for j in range(len(words)) for n in range(4)]
        assert len(words) == 400 - skew
    else:
        assert hub.read(DESKEW_STICKY) & 0x4
        assert words == []


def test_deskew_disabled_lane_and_restart():
    hub = Hub()
    hub.write(DESKEW_CTRL, 0x1B)
    words, _ = feed(hub, 50, start=0)
    assert len(words) == 50
    assert all((w >> 32) & 0xFFFF == 0 for w in words)
    hub.write(DESKEW_STICKY, 0xF)
    assert hub.read(DESKEW_CTRL) == 0x1B


def arm(hub, control=1):
    hub.write(CAPTURE_CTRL, control)


@pytest.mark.parametrize("length", [1, 1023, 1024, 1025, 2048, 2049])
def test_capture_lengths(length):
    hub = aligned_hub()
    arm(hub)
    _, early = feed(hub, length)
    hub.write(CAPTURE_CTRL, 0)
    stream = early + drain(hub)
    assert len(stream) == length
    assert [lane_sequence(word, 0) for word, _ in stream] == [s & 0x3FF for s in range(1, length + 1)]
    assert [i for i, (_, last) in enumerate(stream) if last] == [length - 1]
    assert hub.read(CAPTURE_WORDS) == length


def test_newest_word_held_back_until_end():
    hub = aligned_hub()
    arm(hub)
    _, stream = feed(hub, 1024)
    assert stream == []
    assert drain(hub, 100) == []
    assert hub.read(CAPTURE_STATUS) & 0xF == 0b1011
    hub.write(CAPTURE_CTRL, 0)
    stream = drain(hub)
    assert len(stream) == 1024 and stream[-1][1]
    assert hub.read(CAPTURE_STATUS) & 0xF == 0b0110


def test_zero_word_capture_sends_nothing():
    hub = aligned_hub()
    arm(hub)
    hub.step([None] * 4)
    hub.write(CAPTURE_CTRL, 0)
    assert drain(hub, 50) == []
    assert hub.read(CAPTURE_WORDS) == 0


def test_overrun_without_reader():
    hub = aligned_hub()
    arm(hub)
    feed(hub, 5000, ready=False)
    assert hub.read(CAPTURE_STICKY) == 1
    assert hub.read(CAPTURE_WORDS) == 4 * BANK_WORDS
    assert hub.read(CAPTURE_DROPPED) == 5000 - 4 * BANK_WORDS
    stream = drain(hub)
    assert len(stream) == 4 * BANK_WORDS
    assert [i for i, (_, last) in enumerate(stream) if last] == [len(stream) - 1]

    # drops are counted only while arm stays one
    hub.write(CAPTURE_CTRL, 0)
    feed(hub, 10)
    assert hub.read(CAPTURE_DROPPED) == 5000 - 4 * BANK_WORDS
    hub.write(CAPTURE_STICKY, 1)
    assert hub.read(CAPTURE_STICKY) == 0


def test_overrun_with_slow_reader():
    hub = aligned_hub()
    arm(hub)
    _, stream = feed(hub, 12000, ready=lambda cycle: cycle % 3 == 0)
    stream += drain(hub, 10000)
    written = hub.read(CAPTURE_WORDS)
    assert hub.read(CAPTURE_STICKY) == 1
    assert written + hub.read(CAPTURE_DROPPED) == 12000
    assert len(stream) == written
    assert [lane_sequence(word, 1) for word, _ in stream] == [s & 0x3FF for s in range(1, written + 1)]
    assert [i for i, (_, last) in enumerate(stream) if last] == [written - 1]


def test_rearm_waits_for_drain():
    hub = aligned_hub()
    arm(hub)
    feed(hub, 100, ready=False)
    hub.write(CAPTURE_CTRL, 0)
    arm(hub)
    feed(hub, 20, start=101, ready=False)
    assert hub.read(CAPTURE_STATUS) & 0xF == 0b1110
    assert hub.read(CAPTURE_WORDS) == 100

    _, stream = feed(hub, 150, start=121)
    assert len(stream) == 100 and stream[-1][1]
    assert hub.read(CAPTURE_STATUS) & 0x3 == 0b11
    assert hub.read(CAPTURE_WORDS) == 50


def test_start_on_trigger_and_stop_after_post():
    hub = aligned_hub()
    hub.write(CAPTURE_POST, 5)
    arm(hub, 0x47)
    _, stream = feed(hub, 300, flags={150: [0, 0, FIELD_BURST_START, 0], 152: [FIELD_BURST_START] * 4})
    stream += drain(hub, 20)
    assert [lane_sequence(word, 2) for word, _ in stream] == list(range(150, 156))
    assert hub.read(CAPTURE_TRIGGER) == 0
    assert hub.read(CAPTURE_STATUS) & 0x7 == 0b110


def test_trigger_index_and_trig_in():
    hub = aligned_hub()
    arm(hub, 0x11)
    feed(hub, 60, flags={10: [0, 0, FIELD_BURST_START, 0], 40: [FIELD_BURST_START, 0, 0, 0]})
    assert hub.read(CAPTURE_TRIGGER) == 39
    hub.write(CAPTURE_CTRL, 0)
    drain(hub)

    arm(hub, 0x0D)
    hub.write(CAPTURE_POST, 2)
    for cycle in range(30):
        hub.step([symbol(cycle)] * 4, trigger_in=cycle == 12)
    assert hub.read(CAPTURE_TRIGGER) == 12
    assert hub.read(CAPTURE_WORDS) == 15


def log_entry(hub):
    return sum(hub.read(LOG_ENTRY + 4 * i) << (32 * i) for i in range(4))


def test_log_shares_one_entry_per_cycle():
    hub = aligned_hub()
    hub.write(LOG_CTRL, 0xF1)
    hub.step([symbol(1, FIELD_BURST_START)] * 4, timebase=0x1234)
    hub.step([symbol(2)] * 4, timebase=0x1235)
    hub.step([symbol(3)] * 4, timebase=0x1236)
    assert hub.read(LOG_STATUS) == 1
    hub.write(LOG_POP, 1)
    hub.step([None] * 4)
    assert hub.read(LOG_STATUS) == 0x1_0000
    entry = log_entry(hub)
    assert entry & ((1 << 64) - 1) == 0x1234
    assert all(lane_sequence(entry >> 64, n) == 1 and (entry >> (64 + 16 * n)) & FIELD_BURST_START for n in range(4))

    hub.write(LOG_POP, 1)
    hub.step([None] * 4)
    assert hub.read(LOG_STATUS) == 0


def test_log_lane_selection():
    hub = aligned_hub()
    hub.write(LOG_CTRL, 0x41)
    hub.step([symbol(1, FIELD_BURST_START), None, None, None])
    hub.step([symbol(2)] * 4)
    assert hub.read(LOG_STATUS) == 0
    hub.step([symbol(3), symbol(3), symbol(3, FIELD_BURST_START), symbol(3)])
    hub.step([None] * 4)
    assert hub.read(LOG_STATUS) == 1


def dense(cycle):
    return cycle % 2 == 0 or 100 <= cycle < 120


def run_log(pop_first):
    # software pops at its own pace and never while a pop is pending
    hub = aligned_hub(pop_first=pop_first)
    hub.write(LOG_CTRL, 0x11)
    popped = []
    served = []
    for cycle in range(1, 400):
        if cycle % 3 == 0 and not hub.log.pop_pending:
            hub.write(LOG_POP, 1)
        hub.step([symbol(cycle, FIELD_BURST_START if dense(cycle) else 0)] * 4, timebase=cycle)
        if hub.read(LOG_STATUS) & 0x1_0000 and (not popped or popped[-1] != log_entry(hub)):
            popped.append(log_entry(hub))
            served.append(cycle)
    return hub, popped, served


@pytest.mark.parametrize("pop_first", [False, True])
def test_log_pops_meet_entries_in_either_order(pop_first):
    hub, popped, served = run_log(pop_first)
    made = [cycle for cycle in range(1, 400) if dense(cycle)]
    stamps = [entry & 0xFFFF for entry in popped]
    assert stamps == sorted(set(stamps)) and set(stamps) <= set(made)
    assert (hub.read(LOG_STATUS) & 0x1FF) + len(popped) + hub.read(LOG_LOST) == len(made)

    # pops that win the port hold entries in the queue of four, which then overflows
    if pop_first:
        assert hub.read(LOG_LOST) > 0
    else:
        assert hub.read(LOG_LOST) == 0
        assert stamps == made[: len(popped)]

    # while entries arrive in every cycle a pop waits unless it wins the port
    during = [cycle for cycle in served if 101 <= cycle < 120]
    assert (during == []) != pop_first


def test_log_queue_of_four_overflows_when_pops_win():
    hub = aligned_hub(pop_first=True)
    hub.write(LOG_CTRL, 0x11)
    hub.step([symbol(1, FIELD_BURST_START)] * 4)
    hub.step([symbol(2, FIELD_BURST_START)] * 4)
    for cycle in range(3, 12):
        hub.write(LOG_POP, 1)
        hub.step([symbol(cycle, FIELD_BURST_START)] * 4)
    assert hub.read(LOG_LOST) > 0
    assert len(hub.log.queue) == 4


def test_log_full_and_clear():
    hub = aligned_hub()
    hub.write(LOG_CTRL, 0x11)
    for cycle in range(1, 301):
        hub.step([symbol(cycle, FIELD_BURST_START)] * 4)
    hub.step([None] * 4)
    assert hub.read(LOG_STATUS) == 256
    assert hub.read(LOG_LOST) == 300 - 256
    hub.write(LOG_POP, 1)
    hub.step([None] * 4)
    assert lane_sequence(log_entry(hub) >> 64, 0) == 1
    hub.write(LOG_CLEAR, 1)
    assert hub.read(LOG_STATUS) == 0 and hub.read(LOG_LOST) == 0
