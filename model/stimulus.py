from .code8b10b import K28_0, K28_5, encode_stream
from .lfsr import PrbsGenerator, Scrambler


def to_bits(values, width):
    return [(value >> i) & 1 for value in values for i in range(width)]


def to_words(bits, width=10):
    return [sum(bits[j + i] << i for i in range(width)) for j in range(0, len(bits) - width + 1, width)]


def offset_words(words, offset, fill=0):
    # prepend bits so that symbols start `offset` bits into a word
    return to_words([fill] * offset + to_bits(words, 10))


def phase_of(offset):
    return (10 - offset % 10) % 10


def prbs_words(order, count, width=10, seed=None):
    generator = PrbsGenerator(order, seed)
    return [generator.word(width) for _ in range(count)]


def dp_items(count, blank_every=64, reset_every=8, data=None):
    scrambler = Scrambler()
    items = []
    blanks = 0
    position = 0
    while len(items) < count:
        if position % blank_every == 0:
            byte = K28_0 if blanks % reset_every == 0 else K28_5
            blanks += 1
            items.append((scrambler.scramble(byte, True), True))
        else:
            value = data(position) if data else 0
            items.append((scrambler.scramble(value), False))
        position += 1
    return items


def encoded_words(items):
    return encode_stream(items)[0]
