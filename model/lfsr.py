def parity(value):
    return bin(value).count("1") & 1


# a matrix is a tuple of row masks: row i gives register i + 1 (state bit i)
# and bit j of a row selects register j + 1, so register 1 is the rightmost
def apply(matrix, state):
    result = 0
    for i, row in enumerate(matrix):
        result |= parity(row & state) << i
    return result


def multiply(left, right):
    rows = []
    for row in left:
        product = 0
        j = 0
        while row:
            if row & 1:
                product ^= right[j]
            row >>= 1
            j += 1
        rows.append(product)
    return tuple(rows)


def identity(order):
    return tuple(1 << i for i in range(order))


def power(matrix, exponent):
    result = identity(len(matrix))
    base = matrix
    while exponent:
        if exponent & 1:
            result = multiply(base, result)
        base = multiply(base, base)
        exponent >>= 1
    return result


def inverse(matrix):
    order = len(matrix)
    rows = [(matrix[i] << order) | (1 << i) for i in range(order)]
    for column in range(order):
        bit = 1 << (order + column)
        pivot = next(i for i in range(column, order) if rows[i] & bit)
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(order):
            if i != column and rows[i] & bit:
                rows[i] ^= rows[column]
    return tuple(row & ((1 << order) - 1) for row in rows)


def fibonacci_matrix(polynomial, order):
    # register 1 takes the feedback row Rk, the polynomial without its LSB
    return (polynomial >> 1,) + tuple(1 << (i - 1) for i in range(1, order))


def galois_matrix(polynomial, order):
    top = order - 1
    rows = []
    for i in range(order):
        row = (1 << (i - 1)) if i else 0
        if (polynomial >> i) & 1:
            row ^= 1 << top
        rows.append(row)
    return tuple(rows)


def article_rows(matrix):
    order = len(matrix)
    return [[(matrix[i] >> j) & 1 for j in reversed(range(order))] for i in reversed(range(order))]


def cycle_lengths(matrix, include_zero=False):
    order = len(matrix)
    seen = set()
    lengths = []
    for start in range(0 if include_zero else 1, 1 << order):
        if start in seen:
            continue
        state = start
        length = 0
        while True:
            seen.add(state)
            state = apply(matrix, state)
            length += 1
            if state == start:
                break
            if state in seen:
                raise ValueError("transition matrix is not invertible")
        lengths.append(length)
    return sorted(lengths)


def reverse_bits(value, width):
    result = 0
    for i in range(width):
        result |= ((value >> i) & 1) << (width - 1 - i)
    return result


class Fibonacci:
    def __init__(self, polynomial, order, width):
        self.order = order
        self.width = width
        self.mask = (1 << order) - 1
        self.step = fibonacci_matrix(polynomial, order)
        self.advance = power(self.step, width)
        self.output = self._output_matrix()

    def _output_matrix(self):
        rows = []
        stepped = identity(self.order)
        for _ in range(self.width):
            stepped = multiply(self.step, stepped)
            rows.append(stepped[0])
        return tuple(rows)

    def predict(self, state):
        return apply(self.output, state), apply(self.advance, state)

    def load(self, state, bits):
        return ((state << self.width) | reverse_bits(bits, self.width)) & self.mask


PRBS = {
    7: (1 << 7) | (1 << 6) | 1,
    9: (1 << 9) | (1 << 5) | 1,
    15: (1 << 15) | (1 << 14) | 1,
    23: (1 << 23) | (1 << 18) | 1,
    31: (1 << 31) | (1 << 28) | 1,
}


class PrbsGenerator:
    def __init__(self, order, seed=None):
        self.order = order
        self.taps = PRBS[order] >> 1
        self.mask = (1 << order) - 1
        self.state = self.mask if seed is None else seed & self.mask

    def bit(self):
        bit = parity(self.state & self.taps)
        self.state = ((self.state << 1) | bit) & self.mask
        return bit

    def word(self, width):
        return sum(self.bit() << i for i in range(width))


SCRAMBLER_POLYNOMIAL = (1 << 16) | (1 << 5) | (1 << 4) | (1 << 3) | 1
SCRAMBLER_SEED = 0xFFFF
SCRAMBLER_GALOIS = galois_matrix(SCRAMBLER_POLYNOMIAL, 16)

# the Galois output (register 16) obeys o[n] = o[n-16] ^ o[n-13] ^ o[n-12] ^ o[n-11],
# so the Fibonacci checker taps registers 16, 13, 12 and 11 (the reciprocal polynomial)
SCRAMBLER_FIBONACCI_POLYNOMIAL = (1 << 16) | (1 << 13) | (1 << 12) | (1 << 11) | 1


class Scrambler:
    def __init__(self):
        self.state = SCRAMBLER_SEED

    def reset(self):
        self.state = SCRAMBLER_SEED

    def keystream(self):
        value = 0
        for i in range(8):
            value |= ((self.state >> 15) & 1) << i
            self.state = apply(SCRAMBLER_GALOIS, self.state)
        return value

    def scramble(self, byte, k=False):
        if k and byte == 0x1C:
            self.reset()
            return byte
        keystream = self.keystream()
        return byte if k else byte ^ keystream


def galois_to_fibonacci(state):
    future = 0
    galois = state
    for i in range(16):
        future |= ((galois >> 15) & 1) << i
        galois = apply(SCRAMBLER_GALOIS, galois)

    # the state sixteen bits ahead holds the future bits, newest in register 1
    ahead = reverse_bits(future, 16)
    back = power(inverse(fibonacci_matrix(SCRAMBLER_FIBONACCI_POLYNOMIAL, 16)), 16)
    return apply(back, ahead)


SCRAMBLER_FIBONACCI_SEED = galois_to_fibonacci(SCRAMBLER_SEED)
