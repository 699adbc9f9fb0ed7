from typing import NamedTuple

from . import checkers
from .checkers import CONTROL, CUSTOM, DATA, INVALID, RESET, Item
from .code8b10b import K28_0, NEGATIVE, decode, is_code

COUNTER_MAX = (1 << 48) - 1
BIN_MAX = 0xFFFF_FFFF
COUNTER_NAMES = ("symbols", "bits", "bit_errors", "code_errors", "disparity_errors")

LANE_CTRL = 0x000
LANE_ALIGN = 0x004
LANE_LOCK = 0x008
LANE_IDLE = 0x00C
LANE_BURST = 0x010
LANE_MARKER = 0x014
PRESET_LO = 0x018
PRESET_HI = 0x01C
PATTERN0 = 0x020
PATTERN1 = 0x024
PATTERN2 = 0x028
PATTERN_COMMIT = 0x02C
LANE_CLEAR = 0x030
LANE_STATUS = 0x040
LANE_STICKY = 0x044
LOCK_LOSS_COUNT = 0x048
REALIGN_COUNT = 0x04C
SNAP_COUNTERS = 0x080
SNAP_HIST = 0x0C0

# writable registers with their reset values and defined bits
SETTINGS = {
    LANE_CTRL: (0x0000_FF01, 0x0000_FF07),
    LANE_ALIGN: (0x0040_0410, 0x00FF_FFFF),
    LANE_LOCK: (0x0040_0810, 0x00FF_FFFF),
    LANE_IDLE: (0x0000_0100, 0x0000_FFFF),
    LANE_BURST: (0x0000_0004, 0x0000_00FF),
    LANE_MARKER: (0x00BC_017C, 0x00FF_03FF),
    PRESET_LO: (0, 0xFFFF_FFFF),
    PRESET_HI: (0, 0x0000_FFFF),
    PATTERN0: (0, 0xFFFF_FFFF),
    PATTERN1: (0, 0xFFFF_FFFF),
    PATTERN2: (0, 0x0000_FFFF),
}

FIELD_VALID = 1 << 10
FIELD_BIT_ERROR = 1 << 11
FIELD_CODE_ERROR = 1 << 12
FIELD_DISPARITY_ERROR = 1 << 13
FIELD_BURST_START = 1 << 14
FIELD_LOCKED = 1 << 15


class LaneOutput(NamedTuple):
    field: int
    marker: bool
    realign: bool
    trigger: bool
    known: int


class Counter:
    def __init__(self):
        self.value = 0
        self.saturated = False

    def add(self, amount):
        if self.value + amount > COUNTER_MAX:
            self.value = COUNTER_MAX
            self.saturated = True
        else:
            self.value += amount

    def load(self, value):
        self.value = value
        self.saturated = False


class Lane:
    def __init__(self):
        self.reset()

    def reset(self):
        self.settings = {offset: value for offset, (value, _) in SETTINGS.items()}
        self.counters = {name: Counter() for name in COUNTER_NAMES}
        self.histogram = [0] * 16
        self.snap_counters = {name: (0, False) for name in COUNTER_NAMES}
        self.snap_histogram = [0] * 16
        self.previous = 0
        self.idle_cycles = 0

        self.phase = 0
        self.aligned = False
        self.runs = [0] * 10
        self.loss_errors = 0
        self.loss_position = 0
        self.rd = NEGATIVE
        self.realign_count = 0
        self.lock_loss_count = 0
        self.align_lost = False
        self.lock_lost = False

        self.raw_checkers = checkers.build(True)
        self.decoded_checkers = checkers.build(False)
        self.custom = checkers.CustomChecker()
        self.locked = False
        self.active = 0
        self.unlock_errors = 0
        self.unlock_position = 0

        self.in_burst = False
        self.burst_length = 0
        self.burst_gap = 0

    def _field(self, offset, shift, width):
        return (self.settings[offset] >> shift) & ((1 << width) - 1)

    @property
    def enabled(self):
        return bool(self._field(LANE_CTRL, 0, 1))

    @property
    def raw(self):
        return bool(self._field(LANE_CTRL, 1, 1))

    @property
    def invert(self):
        return bool(self._field(LANE_CTRL, 2, 1))

    @property
    def checker_mask(self):
        return self._field(LANE_CTRL, 8, 8)

    @property
    def running(self):
        idle = self._field(LANE_IDLE, 0, 16)
        return self.enabled and (idle == 0 or self.idle_cycles < idle)

    def enabled_checkers(self):
        indices = checkers.RAW_CHECKERS if self.raw else checkers.DECODED_CHECKERS
        return [i for i in indices if (self.checker_mask >> i) & 1]

    def checker(self, index):
        if index == CUSTOM:
            return self.custom
        return (self.raw_checkers if self.raw else self.decoded_checkers)[index]

    def restart_hunt(self):
        for group in (self.raw_checkers, self.decoded_checkers):
            for checker in group.values():
                checker.restart()
        self.custom.restart()

    def drop_lock(self):
        if self.locked:
            self.locked = False
            self.lock_loss_count = min(self.lock_loss_count + 1, 0xFFFF)
            self.lock_lost = True
        self.restart_hunt()

    def step(self, word=0, valid=False):
        if not (valid and self.enabled):
            self.idle_cycles += 1
            return None
        self.idle_cycles = 0
        word &= 0x3FF
        window = (word << 10) | self.previous
        self.previous = word

        # main decoder on the phase held before this window
        aligned = self.aligned and not self.raw
        symbol = (window >> (10 - self.phase)) & 0x3FF
        decoded = decode(symbol, self.rd)
        self.rd = decoded.rd
        code_error = aligned and decoded.code_error
        disparity_error = aligned and decoded.disparity_error

        realign = False
        if not self.raw:
            errors = [not is_code((window >> (10 - p)) & 0x3FF) for p in range(10)]
            realign = self._align(errors)

        # checker input
        inversion = 0x3FF if self.invert else 0
        if self.raw:
            item = Item(word ^ inversion, 10, DATA)
        elif decoded.code_error:
            item = Item(0, 8, INVALID)
        elif decoded.k:
            item = Item(decoded.byte ^ (inversion & 0xFF), 8, RESET if decoded.byte == K28_0 else CONTROL)
        else:
            item = Item(decoded.byte ^ (inversion & 0xFF), 8, DATA)

        was_locked = self.locked
        checked, bit_errors = self._check(item)
        if realign:
            self.drop_lock()

        # statistics
        errored = (checked and bit_errors > 0) or code_error or disparity_error
        burst_start = self._burst(errored)
        self.counters["symbols"].add(1)
        if checked:
            self.counters["bits"].add(item.width)
            self.counters["bit_errors"].add(bit_errors)
        self.counters["code_errors"].add(int(code_error))
        self.counters["disparity_errors"].add(int(disparity_error))

        # lane field
        marker_raw = self._field(LANE_MARKER, 0, 10)
        marker_k = self._field(LANE_MARKER, 16, 8)
        known = 0xFFFF
        if self.raw:
            field = word
            marker = word == marker_raw
        else:
            field = decoded.byte | (int(decoded.k) << 8)
            marker = decoded.k and decoded.byte == marker_k
            # the byte of a code error is undefined, so bits 8:0 are left out of comparisons
            if decoded.code_error:
                field = 0
                known = 0xFE00
        field |= FIELD_VALID
        field |= FIELD_BIT_ERROR if checked and bit_errors else 0
        field |= FIELD_CODE_ERROR if code_error else 0
        field |= FIELD_DISPARITY_ERROR if disparity_error else 0
        field |= FIELD_BURST_START if burst_start else 0
        field |= FIELD_LOCKED if was_locked else 0
        return LaneOutput(field, marker, realign, burst_start, known)

    def _align(self, errors):
        align_run = self._field(LANE_ALIGN, 0, 8)
        loss_limit = self._field(LANE_ALIGN, 8, 8)
        loss_window = self._field(LANE_ALIGN, 16, 8)
        if not self.aligned:
            for p in range(10):
                self.runs[p] = 0 if errors[p] else min(self.runs[p] + 1, 255)
            for p in range(10):
                if self.runs[p] >= align_run:
                    realign = p != self.phase
                    self.phase = p
                    self.aligned = True
                    self.loss_errors = 0
                    self.loss_position = 0
                    self.rd = NEGATIVE
                    return realign
            return False

        if errors[self.phase]:
            self.loss_errors += 1
            if self.loss_errors >= loss_limit:
                self.aligned = False
                self.runs = [0] * 10
                self.realign_count = min(self.realign_count + 1, 0xFFFF)
                self.align_lost = True
                return False

        self.loss_position += 1
        if self.loss_position >= (loss_window or 256):
            self.loss_position = 0
            self.loss_errors = 0
        return False

    def _check(self, item):
        lock_run = self._field(LANE_LOCK, 0, 8)
        unlock_limit = self._field(LANE_LOCK, 8, 8)
        unlock_window = self._field(LANE_LOCK, 16, 8)
        if not self.locked:
            winners = [i for i in self.enabled_checkers() if self.checker(i).hunt(item, lock_run)]
            if winners:
                self.locked = True
                self.active = winners[0]
                self.unlock_errors = 0
                self.unlock_position = 0
            return False, 0

        checked, bit_errors = self.checker(self.active).check(item)
        if not checked:
            return False, 0
        if bit_errors:
            self.unlock_errors += 1
            if self.unlock_errors >= unlock_limit:
                self.drop_lock()
                return True, bit_errors
        self.unlock_position += 1
        if self.unlock_position >= (unlock_window or 256):
            self.unlock_position = 0
            self.unlock_errors = 0
        return True, bit_errors

    def _burst(self, errored):
        gap_limit = self._field(LANE_BURST, 0, 8)
        start = False
        if errored:
            if self.in_burst:
                self.burst_length += self.burst_gap + 1
            else:
                self.in_burst = True
                self.burst_length = 1
                start = True
            self.burst_gap = 0
        elif self.in_burst:
            self.burst_gap += 1
        if self.in_burst and self.burst_gap >= gap_limit:
            self.in_burst = False
            k = min(self.burst_length.bit_length() - 1, 15)
            self.histogram[k] = min(self.histogram[k] + 1, BIN_MAX)
        return start

    def snapshot(self):
        self.snap_counters = {name: (c.value, c.saturated) for name, c in self.counters.items()}
        self.snap_histogram = list(self.histogram)

    def write(self, offset, data):
        offset &= 0x3FC
        if offset in SETTINGS:
            old_raw, old_mask = self.raw, self.checker_mask
            self.settings[offset] = data & SETTINGS[offset][1]
            if offset == LANE_CTRL and (self.raw != old_raw or self.checker_mask != old_mask):
                self.drop_lock()
        elif offset == PATTERN_COMMIT and data & 1:
            self._commit()
        elif offset == LANE_CLEAR:
            self._clear(data)
        elif offset == LANE_STICKY:
            self.align_lost &= not data & 1
            self.lock_lost &= not data & 2

    def _commit(self):
        pattern = self.settings[PATTERN0] | (self.settings[PATTERN1] << 32) | (self.settings[PATTERN2] << 64)
        self.custom.commit(pattern)
        if self.locked and self.active == CUSTOM:
            self.drop_lock()

    def _clear(self, data):
        if data & 1:
            for counter in self.counters.values():
                counter.load(0)
        if data & 2:
            self.histogram = [0] * 16
        if data & 4:
            self.aligned = False
            self.runs = [0] * 10
        if data & 8:
            self.drop_lock()
        if data & 16:
            preset = self.settings[PRESET_LO] | (self.settings[PRESET_HI] << 32)
            for counter in self.counters.values():
                counter.load(preset)

    def status(self):
        return (
            self.phase
            | (int(self.aligned) << 4)
            | (int(self.locked) << 5)
            | ((self.active if self.locked else 0) << 8)
            | (int(self.custom.committed) << 12)
            | (int(self.running) << 13)
        )

    def read(self, offset):
        offset &= 0x3FC
        if offset in SETTINGS:
            return self.settings[offset]
        if offset == LANE_STATUS:
            return self.status()
        if offset == LANE_STICKY:
            return int(self.align_lost) | (int(self.lock_lost) << 1)
        if offset == LOCK_LOSS_COUNT:
            return self.lock_loss_count
        if offset == REALIGN_COUNT:
            return self.realign_count
        if SNAP_COUNTERS <= offset < SNAP_COUNTERS + 8 * len(COUNTER_NAMES):
            value, saturated = self.snap_counters[COUNTER_NAMES[(offset - SNAP_COUNTERS) // 8]]
            if offset & 4:
                return (value >> 32) | (int(saturated) << 31)
            return value & 0xFFFF_FFFF
        if SNAP_HIST <= offset < SNAP_HIST + 64:
            return self.snap_histogram[(offset - SNAP_HIST) // 4]
        return 0
