import random

import pytest

from model.checkers import CUSTOM, D10_2, SCRAMBLER
from model.code8b10b import NEGATIVE, encode
from model.lane import (
    FIELD_BIT_ERROR,
    FIELD_BURST_START,
    FIELD_CODE_ERROR,
    FIELD_DISPARITY_ERROR,
    FIELD_LOCKED,
    LANE_ALIGN,
    LANE_CLEAR,
    LANE_CTRL,
    LANE_LOCK,
    LANE_STATUS,
    LANE_STICKY,
    LOCK_LOSS_COUNT,
    PATTERN0,
    PATTERN1,
    PATTERN2,
    PATTERN_COMMIT,
    PRESET_HI,
    PRESET_LO,
    REALIGN_COUNT,
    SNAP_COUNTERS,
    Lane,
)
from model.stimulus import (
    dp_items,
    encoded_words,
    offset_words,
    phase_of,
    prbs_words,
    to_bits,
    to_words,
)

RAW = 0xFF03


def run(lane, words):
    return [lane.step(word, True) for word in words]


def counts(lane):
    return {name: counter.value for name, counter in lane.counters.items()}


def flip(words, index, mask=1):
    words = list(words)
    words[index] ^= mask
    return words


def locked_raw_prbs7():
    lane = Lane()
    lane.write(LANE_CTRL, RAW)
    words = prbs_words(7, 700)
    run(lane, words[:40])
    assert lane.locked and lane.active == 0
    return lane, words


@pytest.mark.parametrize("offset", range(10))
def test_alignment_and_scrambler_lock_at_every_phase(offset):
    lane = Lane()
    words = offset_words(encoded_words(dp_items(700)), offset)
    outputs = run(lane, words)
    assert lane.read(LANE_STATUS) & 0x3F == phase_of(offset) | 0x30
    assert lane.active == SCRAMBLER
    assert outputs[-1].field & FIELD_LOCKED

    checked = [o for o in outputs if o.field & FIELD_LOCKED and not o.field & 0x100]
    assert counts(lane) == {
        "symbols": len(words),
        "bits": 8 * len(checked),
        "bit_errors": 0,
        "code_errors": 0,
        "disparity_errors": 0,
    }


@pytest.mark.parametrize("offset", range(10))
def test_d10_2_locks_at_odd_and_even_offsets(offset):
    lane = Lane()
    d10_2 = encode(0x4A)[0]
    outputs = run(lane, offset_words([d10_2] * 100, offset))
    assert lane.aligned and lane.phase == 0
    assert lane.locked and lane.active == D10_2
    assert outputs[-1].field & 0x3FF == (0xB5 if offset % 2 else 0x4A)
    assert lane.counters["bit_errors"].value == 0
    assert lane.counters["disparity_errors"].value == 0


@pytest.mark.parametrize("order", [7, 9, 15, 23, 31])
def test_raw_prbs_locks_and_counts_errors(order):
    lane = Lane()
    lane.write(LANE_CTRL, RAW)
    words = prbs_words(order, 300)
    words = flip(words, 100, 0x001)
    words = flip(words, 150, 0x300)
    outputs = run(lane, words)
    assert lane.active == order_index(order)
    lock = next(i for i, o in enumerate(outputs) if o.field & FIELD_LOCKED)
    assert counts(lane)["bits"] == 10 * (len(words) - lock)
    assert counts(lane)["bit_errors"] == 3
    assert [i for i, o in enumerate(outputs) if o.field & FIELD_BIT_ERROR] == [100, 150]


def order_index(order):
    return (7, 9, 15, 23, 31).index(order)


@pytest.mark.parametrize("order", [7, 9, 15, 23, 31])
def test_decoded_prbs_locks(order):
    lane = Lane()
    data = prbs_words(order, 300, width=8)
    data[200] ^= 0x80
    outputs = run(lane, encoded_words([(byte, False) for byte in data]))
    assert lane.aligned and lane.phase == 0
    assert lane.active == order_index(order)
    assert counts(lane)["bit_errors"] == 1
    assert outputs[200].field & FIELD_BIT_ERROR


@pytest.mark.parametrize("raw", [True, False])
def test_dead_lane_never_locks(raw):
    lane = Lane()
    if raw:
        lane.write(LANE_CTRL, RAW)
    outputs = run(lane, [0] * 2000)
    assert not any(o.field & FIELD_LOCKED for o in outputs)
    assert not lane.locked
    assert counts(lane)["bits"] == 0


@pytest.mark.parametrize("slip", [-1, 1])
def test_raw_bit_slip_drops_and_relocks(slip):
    lane, words = locked_raw_prbs7()
    bits = to_bits(words[40:], 10)
    if slip < 0:
        del bits[55]
    else:
        bits.insert(55, 0)
    outputs = run(lane, to_words(bits))
    assert lane.locked and lane.active == 0
    assert lane.read(LOCK_LOSS_COUNT) == 1
    assert lane.read(LANE_STICKY) == 2
    errored = [i for i, o in enumerate(outputs) if o.field & FIELD_BIT_ERROR]
    assert len(errored) == 8
    assert errored[0] == 5
    assert not any(o.field & FIELD_BIT_ERROR for o in outputs[errored[-1] + 1:])
    lane.write(LANE_STICKY, 2)
    assert lane.read(LANE_STICKY) == 0


@pytest.mark.parametrize("slip", [-1, 1])
def test_decoded_bit_slip_realigns_and_relocks(slip):
    lane = Lane()
    words = encoded_words(dp_items(900))
    run(lane, words[:200])
    assert lane.locked and lane.phase == 0

    bits = to_bits(words[200:], 10)
    if slip < 0:
        del bits[3]
    else:
        bits.insert(3, 1)
    outputs = run(lane, to_words(bits))
    assert lane.read(REALIGN_COUNT) == 1
    assert lane.read(LANE_STICKY) & 1
    assert lane.phase == (1 if slip < 0 else 9)
    assert sum(o.realign for o in outputs) == 1
    assert lane.locked and lane.active == SCRAMBLER
    assert lane.read(LOCK_LOSS_COUNT) == 1
    assert not any(o.field & (FIELD_BIT_ERROR | FIELD_CODE_ERROR) for o in outputs[-400:])


def commit(lane, pattern):
    lane.write(PATTERN0, pattern & 0xFFFF_FFFF)
    lane.write(PATTERN1, (pattern >> 32) & 0xFFFF_FFFF)
    lane.write(PATTERN2, pattern >> 64)
    lane.write(PATTERN_COMMIT, 1)


def rotated_words(pattern, rotation, count):
    bits = to_bits([pattern], 80) * (count // 8 + 2)
    return to_words(bits[rotation:rotation + 10 * count])


def test_custom_checker_at_every_rotation():
    pattern = random.Random(80).getrandbits(80)
    for rotation in range(80):
        lane = Lane()
        lane.write(LANE_CTRL, RAW)
        commit(lane, pattern)
        assert lane.read(LANE_STATUS) & 0x1000
        words = flip(rotated_words(pattern, rotation, 40), 30, 0x0F0)
        outputs = run(lane, words)
        lock = next(i for i, o in enumerate(outputs) if o.field & FIELD_LOCKED)
        assert lock == 16
        assert lane.active == CUSTOM
        assert (lane.custom.position - 10 * len(words) - rotation) % 80 == 0
        assert counts(lane)["bit_errors"] == 4
        assert counts(lane)["bits"] == 10 * (len(words) - lock)


def test_custom_checker_waits_for_commit_and_periodic_pattern():
    lane = Lane()
    lane.write(LANE_CTRL, RAW)
    period = 0b10110011100011110000
    pattern = period | (period << 20) | (period << 40) | (period << 60)
    run(lane, rotated_words(pattern, 7, 60))
    assert not lane.locked

    # every rotation seven apart from a multiple of 20 agrees, and the lowest wins
    commit(lane, pattern)
    words = rotated_words(pattern, 7, 60)
    locked_at = next(i for i, word in enumerate(words) if lane.step(word, True) and lane.locked)
    assert lane.active == CUSTOM
    assert lane.custom.position == (7 + 10 * (locked_at + 1)) % 20
    run(lane, words[locked_at + 1:])
    assert counts(lane)["bit_errors"] == 0

    commit(lane, pattern ^ 1)
    assert not lane.locked and lane.read(LOCK_LOSS_COUNT) == 1


def test_unlock_needs_errors_within_one_window():
    lane = Lane()
    lane.write(LANE_CTRL, RAW)
    lane.write(LANE_LOCK, 0x0010_0310)
    words = prbs_words(7, 200)
    for i in (20, 25, 40, 47, 50, 52, 60):
        words = flip(words, i)
    outputs = run(lane, words)
    assert outputs[16].field & FIELD_LOCKED == 0
    assert all(o.field & FIELD_LOCKED for o in outputs[17:61])
    assert not outputs[61].field & FIELD_LOCKED
    assert lane.read(LOCK_LOSS_COUNT) == 1
    assert lane.locked


def test_lock_dropped_by_control_write_only_on_change():
    lane, _ = locked_raw_prbs7()
    lane.write(LANE_CTRL, RAW)
    assert lane.locked
    lane.write(LANE_CTRL, RAW & ~0x200)
    assert not lane.locked and lane.read(LOCK_LOSS_COUNT) == 1
    assert lane.counters["symbols"].value == 40


def test_scrambler_counts_data_errors():
    errors = {300: 0x01, 301: 0x81, 450: 0xFF}
    items = dp_items(600, data=lambda position: errors.get(position, 0))
    lane = Lane()
    run(lane, encoded_words(items))
    assert lane.active == SCRAMBLER
    assert counts(lane)["bit_errors"] == 1 + 2 + 8
    assert counts(lane)["code_errors"] == 0


def test_disparity_error_follows_received_code():
    items = dp_items(400)
    words = encoded_words(items)
    rd = NEGATIVE
    columns_differ = []
    for i, (byte, k) in enumerate(items):
        columns_differ.append(encode(byte, k, rd)[0] != encode(byte, k, -rd)[0])
        if i >= 300 and columns_differ[i] and encode(byte, k, rd)[1] != rd:
            index = i
            break
        rd = encode(byte, k, rd)[1]

    # the other column's form of an unbalanced code leaves the receiver one
    # code out of step, until the next code whose two columns differ
    words[index] = encode(*items[index], -rd)[0]
    following_rd = -rd
    second = next(j for j in range(index + 1, 400) if encode(*items[j], following_rd)[0] != encode(*items[j], -following_rd)[0])
    lane = Lane()
    outputs = run(lane, words)
    assert [i for i, o in enumerate(outputs) if o.field & FIELD_DISPARITY_ERROR] == [index, second]
    assert counts(lane)["disparity_errors"] == 2
    assert counts(lane)["code_errors"] == 0
    assert counts(lane)["bit_errors"] == 0


def test_code_errors_and_alignment_loss():
    lane = Lane()
    words = encoded_words(dp_items(1000))
    acquired = next(i for i, word in enumerate(words) if lane.step(word, True) and lane.aligned)

    # three code errors in the second block of 64 keep alignment, four in the third lose it
    start = acquired + 1 + 64
    broken = list(words)
    for i in (start + 1, start + 20, start + 63, start + 70, start + 71, start + 72, start + 73):
        broken[i] = 0
    run(lane, broken[acquired + 1:start + 64])
    assert lane.aligned
    assert lane.counters["code_errors"].value == 3

    outputs = run(lane, broken[start + 64:start + 74])
    assert not lane.aligned
    assert lane.read(REALIGN_COUNT) == 1
    assert lane.counters["code_errors"].value == 7
    assert outputs[-1].field & FIELD_CODE_ERROR

    run(lane, broken[start + 74:])
    assert lane.aligned and lane.phase == 0
    assert lane.read(LOCK_LOSS_COUNT) == 0


def test_raw_mode_freezes_alignment():
    lane = Lane()
    words = offset_words(encoded_words(dp_items(200)), 4)
    run(lane, words)
    assert lane.aligned and lane.phase == 6
    lane.write(LANE_CTRL, RAW)
    run(lane, [0] * 300)
    assert lane.aligned and lane.phase == 6
    assert lane.counters["code_errors"].value == 0

    lane.write(LANE_CLEAR, 4)
    assert not lane.aligned


def test_bursts_and_histogram():
    lane, words = locked_raw_prbs7()
    stream = words[40:]
    for i in (100, 200, 202, 300, 304, 400, 405) + tuple(range(500, 541, 2)):
        stream = flip(stream, i - 40)
    lane.write(LANE_LOCK, 0x0040_4010)
    outputs = run(lane, stream)
    starts = [i + 40 for i, o in enumerate(outputs) if o.field & FIELD_BURST_START]
    assert starts == [100, 200, 300, 400, 405, 500]
    assert lane.histogram[:6] == [3, 1, 1, 0, 0, 1]
    assert sum(lane.histogram) == 6


def test_histogram_bin_caps_at_fifteen():
    lane = Lane()
    lane._burst(True)
    for _ in range(40000):
        lane._burst(False)
        lane._burst(True)
    for _ in range(4):
        lane._burst(False)
    assert lane.histogram[15] == 1 and sum(lane.histogram) == 1


def test_counter_preset_carry_and_saturation():
    lane, words = locked_raw_prbs7()
    lane.write(PRESET_LO, 0xFFFF_FFFF)
    lane.write(PRESET_HI, 0)
    lane.write(LANE_CLEAR, 0x10)
    run(lane, words[40:41])
    lane.snapshot()
    assert lane.read(SNAP_COUNTERS) == 0 and lane.read(SNAP_COUNTERS + 4) == 1
    assert lane.read(SNAP_COUNTERS + 8) == 9 and lane.read(SNAP_COUNTERS + 12) == 1

    lane.write(PRESET_LO, 0xFFFF_FFFD)
    lane.write(PRESET_HI, 0xFFFF)
    lane.write(LANE_CLEAR, 0x10)
    run(lane, words[41:46])
    lane.snapshot()
    assert lane.read(SNAP_COUNTERS) == 0xFFFF_FFFF
    assert lane.read(SNAP_COUNTERS + 4) == 0x8000_FFFF
    assert lane.read(SNAP_COUNTERS + 0x10) == 0xFFFF_FFFD
    assert lane.read(SNAP_COUNTERS + 0x14) == 0x0000_FFFF

    lane.write(LANE_CLEAR, 1)
    assert lane.read(SNAP_COUNTERS + 4) == 0x8000_FFFF
    lane.snapshot()
    assert lane.read(SNAP_COUNTERS + 4) == 0


def test_alignment_settings_respected():
    lane = Lane()
    lane.write(LANE_ALIGN, 0x0040_0440)
    words = offset_words(encoded_words(dp_items(200)), 2)
    outputs = run(lane, words)
    acquired = [i for i, o in enumerate(outputs) if o.realign]
    assert len(acquired) == 1
    assert lane.phase == 8
    assert acquired[0] >= 63
