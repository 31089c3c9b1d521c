# Reference model tests

import os
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import bru_model as bm
import generate

CASES = Path(os.environ.get("BRU_CASES", ROOT / "tests" / "cases" / "steps.txt"))


def read_cases(path):
    cases = []
    case = None
    for line in path.read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        key, values = fields[0], fields[1:]
        if key == "case":
            case = {"name": values[0], "set": [], "digits": []}
        elif key == "end":
            cases.append(case)
            case = None
        elif key in ("slot", "amount"):
            case[key] = int(values[0])
        elif key in ("accumulator", "products", "unload_crc"):
            case[key] = int(values[0], 0)
        elif key == "set":
            case["set"].append((int(values[0]), int(values[1]), int(values[2], 0)))
        elif key == "digits":
            case["digits"].append(tuple(int(v) for v in values))
        elif key == "digit_crc":
            case["digit_crc"] = [int(v, 0) for v in values]
        else:
            raise ValueError(f"unknown line {line!r}")
    return cases


def negacyclic_shift(poly, a):
    # Multiply by the monomial X^a and fold with X^N = -1
    result = [0] * bm.COEFFS
    for i, c in enumerate(poly):
        e = (i + a) % (2 * bm.COEFFS)
        if e >= bm.COEFFS:
            result[e - bm.COEFFS] = (result[e - bm.COEFFS] - c) & bm.MASK
        else:
            result[e] = (result[e] + c) & bm.MASK
    return result


def test_negacyclic_shift_steps():
    rng = random.Random(3)
    poly = [rng.getrandbits(32) for _ in range(bm.COEFFS)]
    stepped = list(poly)
    for _ in range(3):
        stepped = [(-stepped[-1]) & bm.MASK] + stepped[:-1]
    assert negacyclic_shift(poly, 3) == stepped


def test_cases_are_current():
    assert CASES.read_text() == generate.render()


@pytest.mark.parametrize("case", read_cases(CASES), ids=lambda c: c["name"])
def test_case(case):
    acc = bm.accumulator_from_seed(case["accumulator"])
    for p, j, value in case["set"]:
        acc[p][j] = value
    words = bm.pack_words(acc)
    block = bm.Block()
    block.load(case["slot"], words)

    beats = block.rotate(bm.rotation_word(case["amount"], case["slot"], last=True))
    assert bm.digit_checksums(beats) == case["digit_crc"]
    for p, j, d0, d1, d2 in case["digits"]:
        t, lane = divmod(j, bm.LANES)
        field = (beats[bm.BEATS_PER_POLY * p + t]["data"] >> (24 * lane)) & 0xFFFFFF
        assert bm.lane_digits(field) == (d0, d1, d2), f"coefficient {j} of polynomial {p}"
    assert [b["last"] for b in beats] == [0] * (bm.BEATS - 1) + [1]
    assert all(b["slot"] == case["slot"] for b in beats)

    products = bm.accumulator_from_seed(case["products"])
    unloaded = block.answer(bm.product_beats(products, case["slot"]))
    assert bm.word_checksum(unloaded) == case["unload_crc"]
    assert block.error == 0


def test_wrapped_lane_digits():
    # x = 0x80 on a wrapped lane with y = 0; ~x + ~y + 1 would give (-1, 0, 0)
    acc = bm.accumulator_from_seed(0)
    acc[0][1021] = 0x80
    d = bm.rotate_subtract(acc[0], 5)
    assert d[2] == 0xFFFFFF80
    assert bm.decompose(d[2]) == (0, 0, 0)
    assert bm.decompose((~0x80 + ~0 + 1) & bm.MASK) == (-1, 0, 0)


@pytest.mark.parametrize("value, digits", [
    (0x0000007F, (0, 0, 0)),
    (0x00000080, (1, 0, 0)),
    (0xFFFFFF80, (0, 0, 0)),
    (0xFFFFFF7F, (-1, 0, 0)),
    (0x7FFFFF80, (0, 0, -128)),
    (0x80000080, (1, 0, -128)),
    (0xFFFF8080, (-127, 0, 0)),
    (0x00007F80, (-128, 1, 0)),
    (0xFF008000, (-128, 1, -1)),
    (0x00FF8000, (-128, 0, 1)),
])
def test_decompose_edges(value, digits):
    assert bm.decompose(value) == digits


def test_decompose_recomposes():
    rng = random.Random(7)
    for _ in range(20000):
        value = rng.getrandbits(32)
        digits = bm.decompose(value)
        assert all(-128 <= d <= 127 for d in digits)
        top = (((value + 128) & bm.MASK) >> 8)
        assert sum(d << (8 * k) for k, d in enumerate(digits)) % (1 << 24) == top


@pytest.mark.parametrize("a", generate.AMOUNTS + [2, 512, 1536, 1025])
def test_rotation_matches_negacyclic_product(a):
    rng = random.Random(a)
    poly = [rng.getrandbits(32) for _ in range(bm.COEFFS)]
    shifted = negacyclic_shift(poly, a)
    expected = [(x - y) & bm.MASK for x, y in zip(shifted, poly)]
    assert bm.rotate_subtract(poly, a) == expected


def test_word_map():
    seen = set()
    for slot in range(bm.SLOTS):
        for p in range(bm.POLYS):
            for w in range(bm.WORDS_PER_POLY):
                macro, row = bm.word_location(slot, p, w)
                assert 0 <= macro < bm.MACROS and 0 <= row < 256
                seen.add((macro, row))
    assert len(seen) == bm.MACROS * 256


def test_pack_round_trip():
    acc = bm.accumulator_from_seed(99)
    words = bm.pack_words(acc)
    assert len(words) == bm.WORDS
    assert words[1] & bm.MASK == acc[0][4] and words[256] >> 96 == acc[1][3]
    assert bm.unpack_words(words) == acc


def test_rotation_word_fields():
    word = bm.rotation_word(1027, 3, True, reserved=2)
    assert word == 0x8000 | 0x2000 | (3 << 11) | 1027
    assert bm.decode_rotation_word(word) == {"amount": 1027, "slot": 3, "last": 1, "reserved": 2}


def test_block_errors():
    block = bm.Block()
    block.load(1, bm.pack_words(bm.accumulator_from_seed(5)))
    block.rotate(bm.rotation_word(3, 1, False, reserved=1))
    assert block.error == 2
    products = bm.accumulator_from_seed(6)
    beats = bm.product_beats(products, 2)
    before = [list(poly) for poly in block.acc[1]]
    assert block.answer(beats) is None
    assert block.error == 3
    assert block.acc[1][0] == bm.update(before[0], products[0])


def run_script(*arguments):
    result = subprocess.run([sys.executable, *arguments], cwd=ROOT / "model", capture_output=True, text=True,
                            timeout=600)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def test_schedule_walk():
    code, last = run_script("schedule.py")
    assert code == 0 and last.endswith(" 0 failed"), last


def test_schedule_walk_fails_on_nearest_free_group():
    code, last = run_script("schedule.py", "--mutate", "nearest-free")
    assert code == 1 and not last.endswith(" 0 failed"), last


def test_schedule_walk_fails_without_parity_rule():
    code, last = run_script("schedule.py", "--mutate", "no-parity")
    assert code == 1, last


def test_throughput():
    code, last = run_script("throughput.py")
    assert code == 0 and last.endswith(" 0 failed"), last


def test_throughput_fails_without_parity_rule():
    code, last = run_script("throughput.py", "--mutate", "no-parity")
    assert code == 1, last
