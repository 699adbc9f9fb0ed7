from collections import deque
from typing import NamedTuple

from .lane import FIELD_BURST_START

DESKEW_DEPTH = 32
BANKS = 4
BANK_WORDS = 1024
LOG_DEPTH = 256
LOG_QUEUE = 4
WORD_MAX = 0xFFFF_FFFF

DESKEW_CTRL = 0x000
DESKEW_CMD = 0x004
DESKEW_STATUS = 0x008
DESKEW_STICKY = 0x00C
DESKEW_TAP = 0x010
CAPTURE_CTRL = 0x020
CAPTURE_POST = 0x024
CAPTURE_STATUS = 0x028
CAPTURE_STICKY = 0x02C
CAPTURE_WORDS = 0x030
CAPTURE_DROPPED = 0x034
CAPTURE_TRIGGER = 0x038
LOG_CTRL = 0x040
LOG_STATUS = 0x044
LOG_POP = 0x048
LOG_CLEAR = 0x04C
LOG_LOST = 0x050
LOG_ENTRY = 0x060

SETTINGS = {
    DESKEW_CTRL: (0x0000_001F, 0x0000_001F),
    CAPTURE_CTRL: (0, 0x0000_00FF),
    CAPTURE_POST: (0, 0xFFFF_FFFF),
    LOG_CTRL: (0, 0x0000_00F1),
}


class HubOutput(NamedTuple):
    word: object
    readout: object


def burst_starts(word, lanes):
    return any((lanes >> n) & 1 and (word >> (16 * n)) & FIELD_BURST_START for n in range(4))


class Deskew:
    def __init__(self, depth=DESKEW_DEPTH):
        self.depth = depth
        self.reset()

    def reset(self):
        self.queues = [deque() for _ in range(4)]
        self.taps = [0] * 4
        self.overflow = 0
        self.start()

    def start(self):
        self.aligned = False
        self.aligning = True

    def step(self, inputs, lanes, auto):
        enabled = [n for n in range(4) if (lanes >> n) & 1]
        for n in range(4):
            if n not in enabled:
                self.queues[n].clear()
        if auto and any(inputs[n] is not None and inputs[n].realign for n in enabled):
            self.start()

        # a symbol arriving at a full queue is dropped and every queue is
        # emptied, so that alignment pairs only markers that arrive later
        arriving = [n for n in enabled if inputs[n] is not None]
        full = [n for n in arriving if len(self.queues[n]) == self.depth]
        if full:
            for n in full:
                self.overflow |= 1 << n
            for queue in self.queues:
                queue.clear()
            self.start()
        for n in arriving:
            if n not in full:
                self.queues[n].append((inputs[n].field, inputs[n].marker))
        if not enabled:
            return None

        # marker alignment
        if self.aligning:
            for n in enabled:
                queue = self.queues[n]
                while queue and not queue[0][1]:
                    queue.popleft()
            if all(self.queues[n] for n in enabled):
                self.aligning = False
                self.aligned = True
                self.taps = [len(self.queues[n]) if n in enabled else 0 for n in range(4)]

        if not self.aligned or not all(self.queues[n] for n in enabled):
            return None
        word = 0
        for n in enabled:
            word |= self.queues[n].popleft()[0] << (16 * n)
        return word


class Bank:
    def __init__(self):
        self.clear()

    def clear(self):
        self.words = []
        self.ready = False
        self.last = False
        self.read = 0


class Capture:
    def __init__(self):
        self.reset()

    def reset(self):
        self.banks = [Bank() for _ in range(BANKS)]
        self.active = False
        self.pending = False
        self.started = False
        self.ended = False
        self.overrun = False
        self.counting_drops = False
        self.write_bank = 0
        self.read_bank = 0
        self.words = 0
        self.dropped = 0
        self.trigger_index = 0
        self.trigger_seen = False
        self.trigger_in_seen = False

    @property
    def draining(self):
        return any(bank.words for bank in self.banks)

    def arm(self):
        self.pending = True

    def disarm(self):
        self.pending = False
        self.counting_drops = False
        if self.active:
            self.end()

    def begin(self):
        for bank in self.banks:
            bank.clear()
        self.pending = False
        self.active = True
        self.started = False
        self.ended = False
        self.counting_drops = False
        self.write_bank = 0
        self.read_bank = 0
        self.words = 0
        self.dropped = 0
        self.trigger_index = 0
        self.trigger_seen = False
        self.trigger_in_seen = False

    def end(self):
        self.active = False
        self.ended = True
        bank = self.banks[self.write_bank]
        if bank.words:
            bank.ready = True
            bank.last = True

    def step(self, word, trigger_in, control, post):
        if self.pending and not self.draining:
            self.begin()
        if self.active and trigger_in and control & 8:
            self.trigger_in_seen = True
        if word is None:
            return
        if not self.active:
            if self.counting_drops:
                self.dropped = min(self.dropped + 1, WORD_MAX)
            return

        event = False
        if not self.trigger_seen:
            event = burst_starts(word, control >> 4) or (control & 8 and self.trigger_in_seen)
        if control & 2 and not self.started and not event:
            return

        bank = self.banks[self.write_bank]
        if len(bank.words) == BANK_WORDS:
            following = (self.write_bank + 1) % BANKS
            if self.banks[following].words:
                self.overrun = True
                self.counting_drops = True
                self.dropped = min(self.dropped + 1, WORD_MAX)
                self.end()
                return
            bank.ready = True
            self.write_bank = following
            bank = self.banks[following]
        bank.words.append(word)
        self.started = True
        if event:
            self.trigger_seen = True
            self.trigger_index = self.words
        self.words += 1
        if control & 4 and self.trigger_seen and self.words - 1 - self.trigger_index >= post:
            self.end()

    def drain(self, ready):
        bank = self.banks[self.read_bank]
        if not ready or not bank.ready:
            return None
        word = bank.words[bank.read]
        bank.read += 1
        last = bank.last and bank.read == len(bank.words)
        if bank.read == len(bank.words):
            bank.clear()
            self.read_bank = (self.read_bank + 1) % BANKS
        return word, last


class EventLog:
    def __init__(self, pop_first=False):
        self.pop_first = pop_first
        self.reset()

    def reset(self):
        self.clear()
        self.entry = 0

    def clear(self):
        self.memory = deque()
        self.queue = deque()
        self.lost = 0
        self.pop_pending = False
        self.entry_valid = False

    @property
    def entries(self):
        return len(self.memory) + len(self.queue)

    def pop(self):
        self.pop_pending = True
        self.entry_valid = False

    def step(self, entry):
        # one port: a pop is served only in a cycle without a write, except
        # that with pop_first a waiting pop of a nonempty memory goes first
        pop_wins = self.pop_first and self.pop_pending and self.memory
        if self.queue and not pop_wins:
            self.memory.append(self.queue.popleft())
        elif self.pop_pending:
            self.pop_pending = False
            self.entry_valid = bool(self.memory)
            if self.memory:
                self.entry = self.memory.popleft()

        if entry is None:
            return
        if len(self.queue) == LOG_QUEUE or self.entries == LOG_DEPTH:
            self.lost = min(self.lost + 1, WORD_MAX)
        else:
            self.queue.append(entry)


class Hub:
    def __init__(self, depth=DESKEW_DEPTH, pop_first=False):
        self.deskew = Deskew(depth)
        self.capture = Capture()
        self.log = EventLog(pop_first)
        self.reset()

    def reset(self):
        self.settings = {offset: value for offset, (value, _) in SETTINGS.items()}
        self.deskew.reset()
        self.capture.reset()
        self.log.reset()

    def step(self, inputs, timebase=0, trigger_in=False, readout_ready=True):
        control = self.settings[DESKEW_CTRL]
        word = self.deskew.step(inputs, control & 0xF, control & 0x10)
        self.capture.step(word, trigger_in, self.settings[CAPTURE_CTRL], self.settings[CAPTURE_POST])

        log_control = self.settings[LOG_CTRL]
        entry = None
        if word is not None and log_control & 1 and burst_starts(word, log_control >> 4):
            entry = timebase | (word << 64)
        self.log.step(entry)

        return HubOutput(word, self.capture.drain(readout_ready))

    def write(self, offset, data):
        offset &= 0x3FC
        if offset in SETTINGS:
            old = self.settings[offset]
            self.settings[offset] = data & SETTINGS[offset][1]
            if offset == CAPTURE_CTRL:
                if data & 1 and not old & 1:
                    self.capture.arm()
                elif old & 1 and not data & 1:
                    self.capture.disarm()
        elif offset == DESKEW_CMD and data & 1:
            self.deskew.start()
        elif offset == DESKEW_STICKY:
            self.deskew.overflow &= ~data & 0xF
        elif offset == CAPTURE_STICKY and data & 1:
            self.capture.overrun = False
        elif offset == LOG_POP and data & 1:
            self.log.pop()
        elif offset == LOG_CLEAR and data & 1:
            self.log.clear()

    def read(self, offset):
        offset &= 0x3FC
        capture = self.capture
        if offset in SETTINGS:
            return self.settings[offset]
        if offset == DESKEW_STATUS:
            return int(self.deskew.aligned) | (int(self.deskew.aligning) << 1)
        if offset == DESKEW_STICKY:
            return self.deskew.overflow
        if DESKEW_TAP <= offset < DESKEW_TAP + 16:
            return self.deskew.taps[(offset - DESKEW_TAP) // 4]
        if offset == CAPTURE_STATUS:
            return (
                int(capture.active)
                | (int(capture.started) << 1)
                | (int(capture.ended) << 2)
                | (int(capture.draining) << 3)
                | (capture.write_bank << 4)
                | (capture.read_bank << 6)
            )
        if offset == CAPTURE_STICKY:
            return int(capture.overrun)
        if offset == CAPTURE_WORDS:
            return capture.words & WORD_MAX
        if offset == CAPTURE_DROPPED:
            return capture.dropped
        if offset == CAPTURE_TRIGGER:
            return capture.trigger_index
        if offset == LOG_STATUS:
            return self.log.entries | (int(self.log.entry_valid) << 16)
        if offset == LOG_LOST:
            return self.log.lost
        if LOG_ENTRY <= offset < LOG_ENTRY + 16:
            return (self.log.entry >> (32 * ((offset - LOG_ENTRY) // 4))) & WORD_MAX
        return 0
