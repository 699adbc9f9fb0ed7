import random

import pytest

from model.lfsr import (
    PRBS,
    SCRAMBLER_FIBONACCI_POLYNOMIAL,
    SCRAMBLER_FIBONACCI_SEED,
    SCRAMBLER_GALOIS,
    Fibonacci,
    PrbsGenerator,
    Scrambler,
    apply,
    article_rows,
    cycle_lengths,
    fibonacci_matrix,
    galois_matrix,
    galois_to_fibonacci,
    identity,
    inverse,
    multiply,
    power,
    reverse_bits,
)

# hand-worked cases from "Analyseverfahren spart Rechenzeit: Polynome schneller
# auf Primitivität prüfen", section "Konvention"


def test_article_fibonacci_matrix_for_dh():
    assert article_rows(fibonacci_matrix(0xD, 3)) == [[0, 1, 0], [0, 0, 1], [1, 1, 0]]


def test_article_galois_matrix_for_dh():
    assert article_rows(galois_matrix(0xD, 3)) == [[1, 1, 0], [0, 0, 1], [1, 0, 0]]


def test_article_cycles_of_1dh():
    fibonacci = fibonacci_matrix(0x1D, 4)
    galois = galois_matrix(0x1D, 4)
    assert cycle_lengths(fibonacci) == [1, 7, 7]
    assert cycle_lengths(galois) == [1, 7, 7]
    assert [s for s in range(1, 16) if apply(fibonacci, s) == s] == [15]
    assert [s for s in range(1, 16) if apply(galois, s) == s] == [11]


def test_fibonacci_step_shifts_toward_the_msb():
    # register 1 takes the XOR of the registers named by the terms, here 3 and 2
    step = fibonacci_matrix(0xD, 3)
    assert apply(step, 0b100) == 0b001
    assert apply(step, 0b110) == 0b100
    assert apply(step, 0b011) == 0b111


@pytest.mark.parametrize("order", [7, 9, 15])
def test_prbs_period(order):
    step = fibonacci_matrix(PRBS[order], order)
    period = (1 << order) - 1
    assert power(step, period) == identity(order)
    for divisor in (3, 5, 7, 31, 73, 127, 151):
        if period % divisor == 0:
            assert power(step, period // divisor) != identity(order)
    if order <= 9:
        assert cycle_lengths(step) == [period]

    generator = PrbsGenerator(order, seed=1)
    steps = 1
    generator.bit()
    while generator.state != 1:
        generator.bit()
        steps += 1
    assert steps == period


@pytest.mark.parametrize("order, taps", [(7, (7, 6)), (9, (9, 5)), (15, (15, 14)), (23, (23, 18)), (31, (31, 28))])
def test_prbs_recurrence(order, taps):
    generator = PrbsGenerator(order, seed=0x1234567 | 1)
    stream = [generator.bit() for _ in range(400)]
    for n in range(order, len(stream)):
        assert stream[n] == stream[n - taps[0]] ^ stream[n - taps[1]]


def test_prbs7_first_bits_from_all_ones():
    generator = PrbsGenerator(7)
    bits = "".join(str(generator.bit()) for _ in range(16))
    assert bits == "0000001000001100"


@pytest.mark.parametrize("order", [7, 9, 15, 23, 31])
@pytest.mark.parametrize("width", [8, 10])
def test_matrix_power_equals_single_steps(order, width):
    step = fibonacci_matrix(PRBS[order], order)
    lfsr = Fibonacci(PRBS[order], order, width)
    assert lfsr.advance == power(step, width)
    rng = random.Random(order * width)
    for _ in range(20):
        state = rng.getrandbits(order) | 1
        stepped = state
        for _ in range(width):
            stepped = apply(step, stepped)
        predicted, advanced = lfsr.predict(state)
        assert advanced == stepped

        # the predicted bits are the next stream bits, oldest first
        generator = PrbsGenerator(order, seed=state)
        assert predicted == generator.word(width)
        assert lfsr.load(state, predicted) == advanced


def test_matrix_algebra():
    rng = random.Random(5)
    matrix = fibonacci_matrix(PRBS[15], 15)
    assert multiply(matrix, inverse(matrix)) == identity(15)
    assert power(matrix, 25) == multiply(power(matrix, 10), power(matrix, 15))
    for _ in range(10):
        state = rng.getrandbits(15)
        assert apply(multiply(matrix, matrix), state) == apply(matrix, apply(matrix, state))
    assert reverse_bits(0b0000000011, 10) == 0b1100000000


def test_scrambler_first_bytes_after_reset():
    scrambler = Scrambler()
    first = [scrambler.keystream() for _ in range(8)]
    assert first == [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82]


def test_scrambler_galois_form():
    # output is register 16, feedback into registers 1, 4, 5 and 6
    state = 0x8000
    assert apply(SCRAMBLER_GALOIS, state) == 0x0039
    assert apply(SCRAMBLER_GALOIS, 0x0001) == 0x0002
    assert power(SCRAMBLER_GALOIS, 0xFFFF) == identity(16)
    assert power(SCRAMBLER_GALOIS, 0xFFFF // 3) != identity(16)


def test_scrambler_control_symbols():
    plain = Scrambler()
    with_k = Scrambler()
    expected = [plain.keystream() for _ in range(4)]
    assert with_k.scramble(0x00) == expected[0]
    assert with_k.scramble(0xBC, True) == 0xBC
    assert with_k.scramble(0x00) == expected[2]
    assert with_k.scramble(0x1C, True) == 0x1C
    assert with_k.scramble(0x00) == 0xFF


def test_fibonacci_checker_state_tracks_galois_scrambler():
    galois = Scrambler()
    fibonacci = Fibonacci(SCRAMBLER_FIBONACCI_POLYNOMIAL, 16, 8)
    state = SCRAMBLER_FIBONACCI_SEED
    for _ in range(3000):
        predicted, state = fibonacci.predict(state)
        assert predicted == galois.keystream()
    assert state == galois_to_fibonacci(galois.state)


def test_fibonacci_checker_loads_from_galois_output():
    galois = Scrambler()
    for _ in range(37):
        galois.keystream()
    fibonacci = Fibonacci(SCRAMBLER_FIBONACCI_POLYNOMIAL, 16, 8)
    state = 0
    for _ in range(2):
        state = fibonacci.load(state, galois.keystream())
    for _ in range(100):
        predicted, state = fibonacci.predict(state)
        assert predicted == galois.keystream()
