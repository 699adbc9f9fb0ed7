from typing import NamedTuple

from .lfsr import (
    PRBS,
    SCRAMBLER_FIBONACCI_POLYNOMIAL,
    SCRAMBLER_FIBONACCI_SEED,
    Fibonacci,
)

PRBS7, PRBS9, PRBS15, PRBS23, PRBS31, SCRAMBLER, D10_2, CUSTOM = range(8)
NAMES = ("PRBS7", "PRBS9", "PRBS15", "PRBS23", "PRBS31", "DP scrambler", "D10.2", "custom")
RAW_CHECKERS = (PRBS7, PRBS9, PRBS15, PRBS23, PRBS31, CUSTOM)
DECODED_CHECKERS = (PRBS7, PRBS9, PRBS15, PRBS23, PRBS31, SCRAMBLER, D10_2)

DATA = "data"
CONTROL = "control"
RESET = "reset"
INVALID = "invalid"


class Item(NamedTuple):
    value: int
    width: int
    kind: str


def popcount(value):
    return bin(value).count("1")


class PrbsChecker:
    def __init__(self, order, width):
        self.lfsr = Fibonacci(PRBS[order], order, width)
        self.restart()

    def restart(self):
        self.state = 0
        self.run = 0

    def hunt(self, item, lock_run):
        predicted, advanced = self.lfsr.predict(self.state)
        if item.kind == INVALID:
            self.state = advanced
            self.run = 0
            return False
        self.run = self.run + 1 if predicted == item.value else 0
        self.state = self.lfsr.load(self.state, item.value)
        return self.run >= lock_run and self.state != 0

    def check(self, item):
        predicted, self.state = self.lfsr.predict(self.state)
        if item.kind == INVALID:
            return False, 0
        return True, popcount(predicted ^ item.value)


class ScramblerChecker:
    def __init__(self):
        self.lfsr = Fibonacci(SCRAMBLER_FIBONACCI_POLYNOMIAL, 16, 8)
        self.restart()

    def restart(self):
        self.state = 0
        self.run = 0

    def hunt(self, item, lock_run):
        if item.kind == RESET:
            self.state = SCRAMBLER_FIBONACCI_SEED
            return False
        predicted, advanced = self.lfsr.predict(self.state)
        if item.kind == CONTROL:
            self.state = advanced
            return False
        if item.kind == INVALID:
            self.state = advanced
            self.run = 0
            return False
        self.run = self.run + 1 if predicted == item.value else 0
        self.state = self.lfsr.load(self.state, item.value)
        return self.run >= lock_run and self.state != 0

    def check(self, item):
        if item.kind == RESET:
            self.state = SCRAMBLER_FIBONACCI_SEED
            return False, 0
        predicted, self.state = self.lfsr.predict(self.state)
        if item.kind != DATA:
            return False, 0
        return True, popcount(predicted ^ item.value)


class AlternationChecker:
    VALUES = (0x4A, 0xB5)

    def __init__(self):
        self.restart()

    def restart(self):
        self.reference = None
        self.run = 0

    def hunt(self, item, lock_run):
        if item.kind == INVALID:
            self.restart()
            return False
        if self.reference is not None and item.value == self.reference:
            self.run += 1
        elif item.value in self.VALUES:
            self.reference = item.value
            self.run = 1
        else:
            self.restart()
            return False
        return self.run >= lock_run

    def check(self, item):
        if item.kind == INVALID:
            return False, 0
        return True, popcount(item.value ^ self.reference)


class CustomChecker:
    PERIOD = 80
    ALL = (1 << 80) - 1

    def __init__(self):
        self.committed = False
        self.windows = [0] * self.PERIOD
        self.restart()

    def commit(self, pattern):
        doubled = pattern | (pattern << self.PERIOD)
        self.windows = [(doubled >> k) & 0x3FF for k in range(self.PERIOD)]
        self.committed = True
        self.restart()

    def restart(self):
        self.candidates = self.ALL
        self.position = 0
        self.run = 0

    def _move(self, mask):
        return ((mask << 10) | (mask >> (self.PERIOD - 10))) & self.ALL

    def hunt(self, item, lock_run):
        if not self.committed:
            return False
        kept = 0
        for k in range(self.PERIOD):
            if (self.candidates >> k) & 1 and self.windows[k] == item.value:
                kept |= 1 << k
        if not kept:
            self.restart()
            return False
        self.candidates = self._move(kept)
        self.run += 1
        if self.run < lock_run:
            return False
        self.position = (self.candidates & -self.candidates).bit_length() - 1
        return True

    def check(self, item):
        expected = self.windows[self.position]
        self.position = (self.position + 10) % self.PERIOD
        return True, popcount(expected ^ item.value)


def build(raw):
    width = 10 if raw else 8
    checkers = {index: PrbsChecker(order, width) for index, order in enumerate((7, 9, 15, 23, 31))}
    checkers[SCRAMBLER] = ScramblerChecker()
    checkers[D10_2] = AlternationChecker()
    return checkers
