from collections import deque
from typing import NamedTuple

from .hub import DESKEW_DEPTH, Hub
from .lane import Lane

IDENTIFICATION = 0x5442_4552
TIMEBASE_MASK = (1 << 64) - 1
TRIGGER_LATENCY = 4
SYNC_LOAD_DELAY = 3

ID = 0x000
PARAMS = 0x004
SCRATCH = 0x008
SNAPSHOT = 0x00C
TRIG_CTRL = 0x010
TB_CTRL = 0x014
TB_PRESET_LO = 0x018
TB_PRESET_HI = 0x01C
TB_CMD = 0x020
TB_SNAP_LO = 0x024
TB_SNAP_HI = 0x028
TB_SYNC_COUNT = 0x02C

SETTINGS = {
    SCRATCH: (0, 0xFFFF_FFFF),
    TRIG_CTRL: (0, 0x0000_000F),
    TB_CTRL: (1, 0x0000_0003),
    TB_PRESET_LO: (0, 0xFFFF_FFFF),
    TB_PRESET_HI: (0, 0xFFFF_FFFF),
}

HUB_BASE = 0x1000
LANE_BASE = 0x2000
REGION_SIZE = 0x400

OKAY = 0
SLVERR = 2


class TopOutput(NamedTuple):
    trig_out: bool
    readout: object
    word: object
    lanes: list


class Top:
    def __init__(self, depth=DESKEW_DEPTH, pop_first=False):
        self.depth = depth
        self.lanes = [Lane() for _ in range(4)]
        self.hub = Hub(depth, pop_first)
        self.reset()

    def reset(self):
        for lane in self.lanes:
            lane.reset()
        self.hub.reset()
        self.settings = {offset: value for offset, (value, _) in SETTINGS.items()}
        self.in_reset = False
        self.timebase = 0
        self.timebase_snapshot = 0
        self.sync_count = 0
        self.sync_samples = deque([False] * (SYNC_LOAD_DELAY + 2), maxlen=SYNC_LOAD_DELAY + 2)
        self.trigger_pipeline = deque([False] * TRIGGER_LATENCY, maxlen=TRIGGER_LATENCY)

    @property
    def preset(self):
        return self.settings[TB_PRESET_LO] | (self.settings[TB_PRESET_HI] << 32)

    def step(self, symbols=(0, 0, 0, 0), valids=(False, False, False, False), ready=True, trig_in=False, timebase_sync=False):
        if self.in_reset:
            return TopOutput(False, None, None, [None] * 4)

        # timebase, loaded three edges after the first synchronizer stage sees a rise
        self.sync_samples.append(bool(timebase_sync))
        control = self.settings[TB_CTRL]
        rise = self.sync_samples[1] and not self.sync_samples[0]
        if rise and control & 2:
            self.timebase = self.preset
            self.sync_count = (self.sync_count + 1) & 0xFFFF_FFFF
        elif control & 1:
            self.timebase = (self.timebase + 1) & TIMEBASE_MASK

        outputs = [lane.step(symbol, valid) for lane, symbol, valid in zip(self.lanes, symbols, valids)]

        # undeskewed trigger, registered at E4 for the symbol sampled at E0
        trig_out = self.trigger_pipeline[0]
        lanes = self.settings[TRIG_CTRL]
        self.trigger_pipeline.append(any(out is not None and out.trigger and (lanes >> n) & 1 for n, out in enumerate(outputs)))

        hub = self.hub.step(outputs, self.timebase, trig_in, ready)
        return TopOutput(trig_out, hub.readout, hub.word, outputs)

    def snapshot(self):
        for lane in self.lanes:
            lane.snapshot()
        self.timebase_snapshot = self.timebase

    def core_reset(self, asserted=True):
        if asserted:
            self.reset()
        self.in_reset = asserted

    def _decode(self, address):
        address &= 0xFFFC
        base = address & ~(REGION_SIZE - 1)
        offset = address & (REGION_SIZE - 1)
        if base == 0:
            return self._write_own, self._read_own, offset
        if base == HUB_BASE:
            return self.hub.write, self.hub.read, offset
        for n, lane in enumerate(self.lanes):
            if base == LANE_BASE + 0x1000 * n:
                return lane.write, lane.read, offset
        return None, None, offset

    def write(self, address, data, strobe=0xF):
        if self.in_reset or strobe != 0xF:
            return SLVERR
        write, _, offset = self._decode(address)
        if write is not None:
            write(offset, data & 0xFFFF_FFFF)
        return OKAY

    def read(self, address):
        if self.in_reset:
            return 0, SLVERR
        _, read, offset = self._decode(address)
        return (read(offset) if read is not None else 0), OKAY

    def _write_own(self, offset, data):
        if offset in SETTINGS:
            self.settings[offset] = data & SETTINGS[offset][1]
        elif offset == SNAPSHOT and data & 1:
            self.snapshot()
        elif offset == TB_CMD and data & 1:
            self.timebase = self.preset

    def _read_own(self, offset):
        if offset in SETTINGS:
            return self.settings[offset]
        if offset == ID:
            return IDENTIFICATION
        if offset == PARAMS:
            return self.depth & 0xFF
        if offset == TB_SNAP_LO:
            return self.timebase_snapshot & 0xFFFF_FFFF
        if offset == TB_SNAP_HI:
            return self.timebase_snapshot >> 32
        if offset == TB_SYNC_COUNT:
            return self.sync_count
        return 0
