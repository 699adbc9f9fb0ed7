import pytest

from model.lane import FIELD_BIT_ERROR, FIELD_BURST_START
from model.stimulus import dp_items, encoded_words, offset_words, prbs_words
from model.top import OKAY, SLVERR, Top

HUB = 0x1000


def lane_base(n):
    return 0x2000 + 0x1000 * n


RESET_VALUES = {
    0x000: 0x5442_4552,
    0x004: 0x0000_0020,
    0x008: 0,
    0x010: 0,
    0x014: 1,
    0x018: 0,
    0x01C: 0,
    0x024: 0,
    0x028: 0,
    0x02C: 0,
    HUB + 0x000: 0x1F,
    HUB + 0x00C: 0,
    HUB + 0x010: 0,
    HUB + 0x020: 0,
    HUB + 0x024: 0,
    HUB + 0x028: 0,
    HUB + 0x02C: 0,
    HUB + 0x030: 0,
    HUB + 0x034: 0,
    HUB + 0x038: 0,
    HUB + 0x040: 0,
    HUB + 0x044: 0,
    HUB + 0x050: 0,
    HUB + 0x060: 0,
}
LANE_RESET_VALUES = {
    0x000: 0x0000_FF01,
    0x004: 0x0040_0410,
    0x008: 0x0040_0810,
    0x00C: 0x0000_0100,
    0x010: 0x0000_0004,
    0x014: 0x00BC_017C,
    0x018: 0,
    0x020: 0,
    0x044: 0,
    0x048: 0,
    0x04C: 0,
    0x080: 0,
    0x0A4: 0,
    0x0C0: 0,
    0x0FC: 0,
}


def read(top, address):
    data, response = top.read(address)
    assert response == OKAY
    return data


def test_reset_values():
    top = Top()
    for address, value in RESET_VALUES.items():
        assert read(top, address) == value, hex(address)
    for n in range(4):
        for offset, value in LANE_RESET_VALUES.items():
            assert read(top, lane_base(n) + offset) == value, hex(lane_base(n) + offset)

    # alignment of the queues starts after a core reset, and the lane clocks run
    assert read(top, HUB + 0x008) == 2
    assert read(top, lane_base(0) + 0x040) == 0x2000


def test_register_access_rules():
    top = Top()
    assert top.write(0x008, 0x1234_5678) == OKAY
    assert read(top, 0x00B) == 0x1234_5678
    assert top.write(0x008, 0, strobe=0x3) == SLVERR
    assert read(top, 0x008) == 0x1234_5678
    for address in (0x030, 0x400, 0x0FFC, HUB + 0x058, HUB + 0x400, lane_base(2) + 0x100, 0x6000, 0xF000):
        assert top.write(address, 0xFFFF_FFFF) == OKAY
        assert read(top, address) == 0, hex(address)
    assert read(top, 0x000) == 0x5442_4552
    top.write(0x000, 0)
    assert read(top, 0x000) == 0x5442_4552
    top.write(lane_base(1) + 0x010, 0xFFFF_FFFF)
    assert read(top, lane_base(1) + 0x010) == 0xFF
    assert read(top, lane_base(0) + 0x010) == 0x04


def test_core_reset_refuses_access_and_clears_state():
    top = Top()
    top.write(0x008, 7)
    top.core_reset(True)
    assert top.write(0x008, 9) == SLVERR
    assert top.read(0x000) == (0, SLVERR)
    assert top.step([1, 2, 3, 4], [True] * 4).lanes == [None] * 4
    top.core_reset(False)
    assert read(top, 0x008) == 0
    assert top.write(0x008, 5) == OKAY and read(top, 0x008) == 5


def raw_lanes(top):
    for n in range(4):
        top.write(lane_base(n), 0xFF03)


def test_snapshot_is_taken_at_one_edge():
    top = Top()
    raw_lanes(top)
    streams = [prbs_words(order, 300) for order in (7, 9, 15, 23)]
    for cycle in range(200):
        top.step([s[cycle] for s in streams], [True, True, cycle % 2 == 0, True])
    top.write(0x00C, 1)
    timebase = top.timebase
    expected = [lane.counters["bits"].value for lane in top.lanes]
    assert read(top, lane_base(0) + 0x080) == 200
    assert read(top, lane_base(2) + 0x080) == 100
    for cycle in range(200, 300):
        top.step([s[cycle] for s in streams], [True] * 4)
    assert [read(top, lane_base(n) + 0x088) for n in range(4)] == expected
    assert read(top, 0x024) == timebase == 200
    assert expected[0] > 0 and expected[3] > 0


def test_timebase_sync_load_three_edges_after_first_stage():
    top = Top()
    top.write(0x018, 1000)
    top.write(0x01C, 2)
    top.write(0x014, 3)
    values = []
    for cycle in range(12):
        top.step(timebase_sync=cycle in (4, 5))
        values.append(top.timebase)
    assert values[6] == 7
    assert values[7] == (2 << 32) + 1000
    assert values[8] == (2 << 32) + 1001
    assert read(top, 0x02C) == 1

    top.write(0x014, 0)
    top.step(timebase_sync=True)
    top.step()
    top.write(0x020, 1)
    assert top.timebase == (2 << 32) + 1000
    for cycle in range(6):
        top.step(timebase_sync=cycle < 3)
    assert top.timebase == (2 << 32) + 1000
    assert read(top, 0x02C) == 1


def test_trigger_latency_raw():
    top = Top()
    raw_lanes(top)
    top.write(0x010, 0x5)
    words = prbs_words(7, 120)
    bad = list(words)
    bad[60] ^= 0x10
    bad[90] ^= 0x01
    outputs = []
    for cycle in range(120):
        outputs.append(top.step([bad[cycle], bad[cycle], words[cycle], bad[cycle]], [True] * 4))
    assert [i for i, o in enumerate(outputs) if o.lanes[0].trigger] == [60, 90]
    assert [i for i, o in enumerate(outputs) if o.trig_out] == [64, 94]


@pytest.mark.parametrize("offset", [0, 3, 8])
def test_trigger_latency_decoded_with_gaps(offset):
    top = Top()
    top.write(0x010, 0x2)
    items = dp_items(600, data=lambda position: 0x40 if position == 401 else 0)
    words = offset_words(encoded_words(items), offset)
    outputs = []
    index = 0
    cycle = 0
    while index < len(words):
        valid = cycle % 25 < 18
        outputs.append(top.step([0, words[index] if valid else 0, 0, 0], [False, valid, False, False]))
        index += valid
        cycle += 1
    errored = [i for i, o in enumerate(outputs) if o.lanes[1] is not None and o.lanes[1].field & FIELD_BIT_ERROR]
    assert len(errored) == 1
    assert [i for i, o in enumerate(outputs) if o.trig_out] == [errored[0] + 4]


def test_end_to_end_capture_at_maximum_skew():
    top = Top()
    top.write(HUB + 0x024, 9)
    top.write(HUB + 0x020, 0x27)
    items = dp_items(1200)
    erroneous = dp_items(1200, data=lambda position: 0x08 if position == 700 else 0)
    delays = (0, 30, 5, 17)
    offsets = (0, 3, 7, 9)
    lanes = []
    for n in range(4):
        words = offset_words(encoded_words(erroneous if n == 1 else items), offsets[n])
        lanes.append([None] * delays[n] + words)

    stream = []
    for cycle in range(1300):
        symbols = [lanes[n][cycle] if cycle < len(lanes[n]) else None for n in range(4)]
        out = top.step([s or 0 for s in symbols], [s is not None for s in symbols])
        if out.readout is not None:
            stream.append(out.readout)

    assert read(top, HUB + 0x00C) == 0
    assert read(top, HUB + 0x008) == 1
    assert [read(top, lane_base(n) + 0x040) & 0xF for n in range(4)] == [0, 7, 3, 1]
    assert len(stream) == 10 and stream[-1][1]
    assert read(top, HUB + 0x038) == 0

    fields = [[(word >> (16 * n)) & 0xFFFF for n in range(4)] for word, _ in stream]
    assert fields[0][1] & FIELD_BURST_START
    for row in fields:
        assert row[0] & 0x1FF == row[2] & 0x1FF == row[3] & 0x1FF
    assert (fields[0][1] ^ fields[0][0]) & 0xFF == 0x08
    assert [row[1] & 0x1FF for row in fields[1:]] == [row[0] & 0x1FF for row in fields[1:]]
