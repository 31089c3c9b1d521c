#!/usr/bin/env python3
# Directed step cases

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import bru_model as bm

AMOUNTS = [0, 1, 3, 4, 5, 21, 1023, 1024, 1027, 2047]
PROBES = [0, 1, 2, 15, 16, 511, 1022, 1023]

HEADER = """\
# Gianfarrow-BRU directed steps, written by tests/cases/generate.py
#
# A case loads one slot, runs one step with its amount and applies its products.
#   accumulator SEED      coefficients from xorshift32(SEED), polynomial 0 first; 0 means all zero
#   set P J VALUE         then ACC_P[J] = VALUE
#   products SEED         products from xorshift32(SEED), polynomial 0 first; 0 means all zero
#   digits P J D0 D1 D2   expected digits of coefficient J of D_P
#   digit_crc C0 C1       CRC-32 of the 64 digit beats of each polynomial, each beat as 48 bytes little endian
#   unload_crc C          CRC-32 of the 512 unload words after the update, each word as 16 bytes little endian
"""


def make_cases():
    cases = []

    # Wrapped lane with x = 0x80 and y = 0
    cases.append({"name": "wrapped_lane", "slot": 0, "amount": 5, "accumulator": 0,
                  "set": [(0, 1021, 0x80)], "products": 0, "probes": [(0, 2), (0, 3), (0, 5)]})
    cases.append({"name": "wrapped_lane_negated", "slot": 1, "amount": 1029, "accumulator": 0,
                  "set": [(1, 5, 0x80)], "products": 0, "probes": [(1, 10), (1, 4)]})

    # Rounding and carry edges, D = value at J = 10k + 1 and D = -value at J = 10k
    edges = [0x7F, 0x80, 0x7FFFFF80, 0xFFFFFF7F, 0x7F80, 0xFF8000]
    cases.append({"name": "rounding_edges", "slot": 2, "amount": 1, "accumulator": 0,
                  "set": [(0, 10 * k + 10, value) for k, value in enumerate(edges)],
                  "products": 0,
                  "probes": [(0, 10 * k + 10 + d) for k in range(len(edges)) for d in (1, 0)]})

    # Listed amounts on seeded accumulators
    for n, a in enumerate(AMOUNTS):
        cases.append({"name": f"amount_{a}", "slot": n % bm.SLOTS, "amount": a, "accumulator": 0x1000 + a,
                      "set": [], "products": 0x2000 + a,
                      "probes": [(p, j) for p in range(bm.POLYS) for j in PROBES]})
    return cases


def expected(case):
    acc = bm.accumulator_from_seed(case["accumulator"])
    for p, j, value in case["set"]:
        acc[p][j] = value
    beats = bm.step_digit_beats(acc, case["amount"], case["slot"])
    products = bm.accumulator_from_seed(case["products"])
    after = [bm.update(acc[p], products[p]) for p in range(bm.POLYS)]
    differences = [bm.rotate_subtract(acc[p], case["amount"]) for p in range(bm.POLYS)]
    digits = [(p, j, bm.decompose(differences[p][j])) for p, j in case["probes"]]
    return {"digit_crc": bm.digit_checksums(beats), "unload_crc": bm.word_checksum(bm.pack_words(after)),
            "digits": digits}


def render():
    lines = [HEADER]
    for case in make_cases():
        result = expected(case)
        lines.append(f"case {case['name']}")
        lines.append(f"slot {case['slot']}")
        lines.append(f"amount {case['amount']}")
        lines.append(f"accumulator 0x{case['accumulator']:08x}")
        for p, j, value in case["set"]:
            lines.append(f"set {p} {j} 0x{value:08x}")
        lines.append(f"products 0x{case['products']:08x}")
        for p, j, (d0, d1, d2) in result["digits"]:
            lines.append(f"digits {p} {j} {d0} {d1} {d2}")
        lines.append("digit_crc " + " ".join(f"0x{c:08x}" for c in result["digit_crc"]))
        lines.append(f"unload_crc 0x{result['unload_crc']:08x}")
        lines.append("end")
        lines.append("")
    return "\n".join(lines)


def main():
    target = Path(__file__).resolve().parent / "steps.txt"
    text = render()
    target.write_text(text)
    print(f"wrote {target.name}: {text.count('case ')} cases")


if __name__ == "__main__":
    main()
