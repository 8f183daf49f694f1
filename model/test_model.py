#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Self-test of the reference model and its vectors
# =============================================================================

import itertools
import pathlib
import random
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import emp_model as model
import make_cases

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def random_codewords(count, seed):
    generator = random.Random(seed)
    return [model.codeword(generator.getrandbits(model.DATA_BITS)) for _ in range(count)]


# -----------------------------------------------------------------------------
# Interleave
# -----------------------------------------------------------------------------

def test_worked_example():
    # Address 13 with P(x) = x^2 + x + 1 lies in bank 3
    assert model.polynomial_mod(13, 0b111) == 3
    assert model.interleave(13, 2) == (3, 3)


def test_polynomials():
    # Row 1 with bank bits 0 gives x^k mod P_k
    assert model.interleave(1 << 1, 1) == (1, 1)
    assert model.interleave(1 << 2, 2) == (3, 1)
    assert model.interleave(1 << 3, 3) == (3, 1)
    assert model.interleave(1 << 4, 4) == (3, 1)
    assert model.interleave(0x80 << 4, 4) == (0b1110, 0x80)
    assert model.interleave(0x80 << 3, 3) == (0b011, 0x80)


def test_interleave_bijection():
    for size in range(model.MAX_GROUP_SIZE + 1):
        seen = set()
        for address in range(1 << (size + 8)):
            bank_in_group, row = model.interleave(address, size)
            assert 0 <= bank_in_group < (1 << size)
            assert 0 <= row < model.ROWS
            seen.add((bank_in_group, row))
        assert len(seen) == (1 << size) * model.ROWS, "size %d is not a bijection" % size


def test_interleave_is_remainder():
    for size in range(1, model.MAX_GROUP_SIZE + 1):
        for address in range(1 << (size + 8)):
            bank_in_group, row = model.interleave(address, size)
            assert bank_in_group == model.polynomial_mod(address, model.POLYNOMIALS[size])
            assert row == address >> size


def test_interleave_ignores_high_bits():
    for size in range(8):
        k = min(size, model.MAX_GROUP_SIZE)
        for address in range(1 << model.BUCKET_BITS):
            low = address & ((1 << (k + 8)) - 1)
            assert model.interleave(address, size) == model.interleave(low, k)


def test_global_bank():
    assert model.map_bucket(0, 4 * 3, 2) == (3, 0, 0)
    assert model.global_bank(0xF, 4, 5) == 5
    assert model.global_bank(0xF, 0, 0) == 0xF
    assert model.global_bank(0x7, 2, 1) == 0x5
    for base in range(16):
        for size in range(5):
            banks = {model.global_bank(base, size, b) for b in range(1 << size)}
            assert len(banks) == 1 << size
            assert min(banks) % (1 << size) == 0


# -----------------------------------------------------------------------------
# SEC-DED
# -----------------------------------------------------------------------------

def test_code_columns():
    assert len(model.COVER) == model.DATA_BITS
    assert len(model.SYNDROME_TO_BIT) == model.DATA_BITS
    assert model.COVER[0] == (0, 1, 2)
    assert model.COVER[1] == (0, 1, 3)
    assert model.COVER[-1] == (5, 6, 7)
    assert model.ecc_encode(0) == 0
    assert model.ecc_decode(0) == (0, False, False)


def test_clean_words():
    for word in random_codewords(500, 1):
        assert model.ecc_decode(word) == (word & model.DATA_MASK, False, False)


def test_single_errors_corrected():
    for word in random_codewords(300, 2):
        for bit in range(model.ENTRY_BITS):
            data, corrected, error = model.ecc_decode(word ^ (1 << bit))
            assert data == word & model.DATA_MASK, "bit %d of %016x" % (bit, word)
            assert corrected and not error


def test_double_errors_detected():
    for word in random_codewords(40, 3):
        for first, second in itertools.combinations(range(model.ENTRY_BITS), 2):
            _, corrected, error = model.ecc_decode(word ^ (1 << first) ^ (1 << second))
            assert error and not corrected, "bits %d, %d of %016x" % (first, second, word)


# -----------------------------------------------------------------------------
# Bucket write and lookup
# -----------------------------------------------------------------------------

def enabled_pool(ways=model.WAYS):
    pool = model.Pool(ways)
    pool.set_port(0, base=8, size=2)
    return pool


def test_lookup_ways():
    pool = enabled_pool()
    bank, row = 9, 0x35
    address = next(a for a in range(4096) if model.map_bucket(a, 8, 2) == (2, 1, row))
    keys = [0x11_2233_4455, 0xAA_BBCC_DDEE, 0x11_2233_4455, 0x01]
    pool.write_bucket(bank, row, [(1, keys[0], 0x111), (1, keys[1], 0x222),
                                  (1, keys[2], 0x333), (0, keys[3], 0x444)])

    result = pool.lookup(0, address, keys[0], handle=0xABCDEF)
    assert result == model.Result(0xABCDEF, 1, 0x111, model.location(2, 1, row, 0), 0, 0)

    result = pool.lookup(0, address, keys[1], handle=1)
    assert result == model.Result(1, 1, 0x222, model.location(2, 1, row, 1), 0, 0)

    # Invalid way and unknown key miss with zeros
    assert pool.lookup(0, address, keys[3], handle=2) == model.Result(2, 0, 0, 0, 0, 0)
    assert pool.lookup(0, address, 0x77, handle=3) == model.Result(3, 0, 0, 0, 0, 0)


def test_lookup_ecc_flags():
    pool = enabled_pool()
    bank, row = 8, 0
    address = next(a for a in range(4096) if model.map_bucket(a, 8, 2) == (2, 0, row))
    entries = [(1, 0x10, 0x1), (1, 0x20, 0x2), (1, 0x30, 0x3), (1, 0x40, 0x4)]
    good = [model.entry_data(*entry) for entry in entries]

    # One check bit flipped in way 1: corrected, still hits
    check = model.ecc_encode(good[1]) ^ 0x10
    pool.write_bucket(bank, row, entries, override_check=check, override_mask=0b0010)
    result = pool.lookup(0, address, 0x20)
    assert (result.hit, result.action, result.ecc_corrected, result.ecc_error) == (1, 0x2, 1, 0)

    # Two check bits flipped in way 2: never matches, flag on hits and misses
    check = model.ecc_encode(good[2]) ^ 0x03
    pool.write_bucket(bank, row, entries, override_check=check, override_mask=0b0100)
    result = pool.lookup(0, address, 0x30)
    assert (result.hit, result.location, result.ecc_corrected, result.ecc_error) == (0, 0, 0, 1)
    result = pool.lookup(0, address, 0x40)
    assert (result.hit, result.action, result.ecc_error) == (1, 0x4, 1)


def test_lookup_two_ways_built():
    pool = enabled_pool(ways=2)
    address = next(a for a in range(4096) if model.map_bucket(a, 8, 2) == (2, 3, 7))
    pool.write_bucket(11, 7, [(1, 0x5, 0x15), (0, 0, 0), (1, 0x6, 0x16), (1, 0x7, 0x17)],
                      override_check=0xFF, override_mask=0b1000)
    assert pool.lookup(0, address, 0x5).hit == 1
    result = pool.lookup(0, address, 0x6)
    assert (result.hit, result.ecc_error) == (0, 0)


def test_registers_and_reset():
    pool = model.Pool()
    assert [pool.read_register(model.REG_PORT_CFG + p) for p in range(4)] == [0x20, 0x24, 0x28, 0x2C]
    pool.write_register(model.REG_ENTRY_HI, 0xFFFFFFFF)
    assert pool.read_register(model.REG_ENTRY_HI) == 0x807FFFFF
    pool.write_register(model.REG_OVERRIDE, 0xFFFFFFFF)
    assert pool.read_register(model.REG_OVERRIDE) == 0x000F00FF
    assert pool.read_register(model.REG_COMMIT) == 0
    assert pool.read_register(0x3F) == 0
    pool.set_port(1, base=3, size=0)
    assert pool.read_register(model.REG_PORT_CFG + 1) == 0x103
    pool.core_reset()
    assert pool.read_register(model.REG_PORT_CFG + 1) == 0x24
    assert pool.read_register(model.REG_OVERRIDE) == 0x000F00FF


# -----------------------------------------------------------------------------
# Generated vectors
# -----------------------------------------------------------------------------

def test_vectors_current():
    for name, text in make_cases.outputs().items():
        path = CASES / name
        assert path.exists(), "%s is missing, run %s" % (path, make_cases.COMMAND)
        assert path.read_text() == text, "%s is stale, run %s" % (path, make_cases.COMMAND)
    lines = (CASES / "interleave.memh").read_text().splitlines()
    assert len(lines) == 1 + 5 * 4096
    assert lines[1 + 2 * 4096 + 13] == "303"
    lines = (CASES / "ecc.memh").read_text().splitlines()
    assert len(lines) == 1 + make_cases.ECC_WORDS
    assert lines[1] == "0000000000000000"


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
