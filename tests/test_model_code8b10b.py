import pytest

from model.code8b10b import (
    CONTROL_BYTES,
    DECODE,
    NEGATIVE,
    POSITIVE,
    decode,
    encode,
    encode_stream,
    is_code,
    text,
)

ALL_CODES = [(byte, False) for byte in range(256)] + [(byte, True) for byte in CONTROL_BYTES]


def disparity(symbol):
    ones = bin(symbol).count("1")
    return ones - (10 - ones)


def test_table_size():
    assert len(CONTROL_BYTES) == 12
    assert len(ALL_CODES) == 268


@pytest.mark.parametrize("rd", [NEGATIVE, POSITIVE])
def test_every_code_decodes_back(rd):
    for byte, k in ALL_CODES:
        symbol, rd_out = encode(byte, k, rd)
        result = decode(symbol, rd)
        assert (result.byte, result.k) == (byte, k)
        assert not result.code_error and not result.disparity_error
        assert result.rd == rd_out


@pytest.mark.parametrize("rd", [NEGATIVE, POSITIVE])
def test_code_disparity(rd):
    for byte, k in ALL_CODES:
        symbol, rd_out = encode(byte, k, rd)
        assert disparity(symbol) in (0, -2 * rd)
        if disparity(symbol):
            assert rd_out == -rd
        else:
            assert rd_out == rd


def test_known_codes():
    assert text(encode(0xBC, True, NEGATIVE)[0]) == "0011111010"
    assert text(encode(0xBC, True, POSITIVE)[0]) == "1100000101"
    assert text(encode(0x4A, False, NEGATIVE)[0]) == "0101010101"
    assert text(encode(0x4A, False, POSITIVE)[0]) == "0101010101"
    assert text(encode(0xB5, False, NEGATIVE)[0]) == "1010101010"
    assert text(encode(0x00, False, NEGATIVE)[0]) == "1001110100"
    assert text(encode(0x00, False, POSITIVE)[0]) == "0110001011"
    assert text(encode(0x1C, True, NEGATIVE)[0]) == "0011110100"
    assert text(encode(0xF1, False, NEGATIVE)[0]) == "1000110111"
    assert text(encode(0xEB, False, POSITIVE)[0]) == "1101001000"
    assert text(encode(0xF7, True, NEGATIVE)[0]) == "1110101000"
    assert encode(0xBC, True, NEGATIVE)[0] == 0x17C


def test_symbols_decode_to_one_byte():
    assert len(DECODE) == len({s for s in DECODE})
    for symbol, columns in DECODE.items():
        assert len({(byte, k) for byte, k, _ in columns.values()}) == 1


def test_run_length_and_comma():
    # every pair of consecutive codes keeps runs at five or less, and the comma
    # 0011111 or 1100000 appears only inside K28.1, K28.5 and K28.7
    comma_owners = set()
    for first_byte, first_k in ALL_CODES:
        for rd in (NEGATIVE, POSITIVE):
            first, middle = encode(first_byte, first_k, rd)
            for second_byte, second_k in ALL_CODES:
                second, _ = encode(second_byte, second_k, middle)
                stream = text(first) + text(second)
                assert "000000" not in stream and "111111" not in stream
            alone = text(first)
            if "0011111" in alone or "1100000" in alone:
                comma_owners.add(first_byte)
    assert comma_owners == {0x3C, 0xBC, 0xFC}


def test_code_error():
    invalid = [s for s in range(1024) if not is_code(s)]
    assert len(invalid) == 1024 - len(DECODE)
    assert not is_code(0) and not is_code(0x3FF)
    result = decode(0, POSITIVE)
    assert result.code_error and result.rd == NEGATIVE


def test_disparity_error_and_following_disparity():
    # K28.5 of the positive column received while the running disparity is negative
    positive_comma = encode(0xBC, True, POSITIVE)[0]
    result = decode(positive_comma, NEGATIVE)
    assert result.disparity_error and not result.code_error
    assert (result.byte, result.k) == (0xBC, True)
    assert result.rd == NEGATIVE

    # a neutral code that differs between the columns follows the received code
    d7 = encode(0x27, False, POSITIVE)[0]
    assert text(d7) == "0001111001"
    result = decode(d7, NEGATIVE)
    assert result.disparity_error and result.rd == POSITIVE


def test_stream_alternates_disparity():
    symbols, rd = encode_stream([(0xBC, True)] * 4)
    assert [text(s) for s in symbols] == ["0011111010", "1100000101"] * 2
    assert rd == NEGATIVE
