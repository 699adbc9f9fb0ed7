from typing import NamedTuple

# 5b/6b sub-blocks as abcdei, negative and positive running disparity
SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
SIX_K28 = ("001111", "110000")

# 3b/4b sub-blocks as fghj, by running disparity after the 6b sub-block
FOUR_DATA = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
FOUR_DATA_A7 = ("0111", "1000")
FOUR_K = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

CONTROL_BYTES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)

K28_0 = 0x1C
K28_5 = 0xBC

NEGATIVE = -1
POSITIVE = 1


class Decoded(NamedTuple):
    byte: int
    k: bool
    code_error: bool
    disparity_error: bool
    rd: int


def _bits(text):
    return sum(int(c) << i for i, c in enumerate(text))


def _column(rd):
    return 0 if rd == NEGATIVE else 1


def _rd_after(text, rd):
    ones = text.count("1")
    zeros = len(text) - ones
    if ones > zeros:
        return POSITIVE
    if zeros > ones:
        return NEGATIVE
    return rd


def _code(byte, k, rd):
    x = byte & 0x1F
    y = byte >> 5
    if k and x == 28:
        six = SIX_K28[_column(rd)]
    else:
        six = SIX[x][_column(rd)]
    middle = _rd_after(six, rd)
    if k:
        four = FOUR_K[y][_column(middle)]
    elif y == 7 and ((middle == NEGATIVE and x in (17, 18, 20)) or (middle == POSITIVE and x in (11, 13, 14))):
        four = FOUR_DATA_A7[_column(middle)]
    else:
        four = FOUR_DATA[y][_column(middle)]
    return _bits(six + four), _rd_after(four, middle)


def _build():
    encode_table = {}
    decode_table = {}
    entries = [(byte, False) for byte in range(256)] + [(byte, True) for byte in CONTROL_BYTES]
    for byte, k in entries:
        for rd in (NEGATIVE, POSITIVE):
            symbol, rd_out = _code(byte, k, rd)
            encode_table[(byte, k, rd)] = (symbol, rd_out)
            decode_table.setdefault(symbol, {})[rd] = (byte, k, rd_out)
    return encode_table, decode_table


ENCODE, DECODE = _build()


def encode(byte, k=False, rd=NEGATIVE):
    return ENCODE[(byte, k, rd)]


def is_code(symbol):
    return symbol in DECODE


def decode(symbol, rd):
    columns = DECODE.get(symbol)
    if columns is None:
        return Decoded(0, False, True, False, NEGATIVE)
    if rd in columns:
        byte, k, rd_out = columns[rd]
        return Decoded(byte, k, False, False, rd_out)

    # a code of the other column only: flag it and follow the received code
    byte, k, rd_out = columns[-rd]
    return Decoded(byte, k, False, True, rd_out)


def encode_stream(items, rd=NEGATIVE):
    symbols = []
    for byte, k in items:
        symbol, rd = encode(byte, k, rd)
        symbols.append(symbol)
    return symbols, rd


def text(symbol):
    return "".join(str((symbol >> i) & 1) for i in range(10))
