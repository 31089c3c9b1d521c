#!/usr/bin/env python3
# Access schedule walk

import argparse
import random
import sys

from bru_model import AMOUNTS, BEATS, BEATS_PER_POLY, MACROS, POLYS, SLOTS, WORDS_PER_POLY, word_location

ISSUE_TO_PORT = 7
LATENCY_BOUND = 9
WRITE_DISTANCE = 3
ISSUE_AFTER_TRANSFER = 2
INPUT_ENTRIES = 2
ROWS_PER_POLY = WORDS_PER_POLY // MACROS


class AddressGenerator:
    def __init__(self, macro, slot, p, q):
        self.base = 64 * slot + 32 * p
        first = -q - 1 + (macro + q + 1) % MACROS
        self.rotated = (first % WORDS_PER_POLY) // MACROS
        self.unrotated = 0

    def next_rotated(self):
        row = self.base + self.rotated
        self.rotated = (self.rotated + 1) % ROWS_PER_POLY
        return row

    def next_unrotated(self):
        row = self.base + self.unrotated
        self.unrotated = (self.unrotated + 1) % ROWS_PER_POLY
        return row


def rotated_words(q, t):
    if t < 0:
        return [(-q - 1) % WORDS_PER_POLY]
    return [(4 * t - q + i) % WORDS_PER_POLY for i in range(4)]


def rotated_macros(q, t):
    return {(4 * t - q + i) % MACROS for i in range(4)}


def unrotated_words(q, t, done, mutate):
    if t < 0:
        return [w for w in range(4) if w % MACROS in rotated_macros(q, 0)]
    free = [k for k in range(MACROS) if k not in rotated_macros(q, t)]
    if mutate != "nearest-free":
        return [w for w in range(4 * t, 4 * t + 8) if w < WORDS_PER_POLY and w % MACROS in free]

    # Take the word nearest to the beat in each free macro, with no read-ahead
    words = []
    for k in free:
        candidates = [w for w in range(4 * t - 4, 4 * t + 8) if w % MACROS == k and 0 <= w < WORDS_PER_POLY]
        nearest = min(candidates, key=lambda w: max(4 * t - w, w - 4 * t - 3, 0))
        if nearest not in done:
            words.append(nearest)
    return sorted(words)


def source_words(a, t):
    shift = a % 1024
    q, m = divmod(shift, 4)
    first = 4 * t - q - (1 if m else 0)
    rotated = [w % WORDS_PER_POLY for w in range(first, 4 * t - q + 4)]
    unrotated = list(range(4 * t, 4 * t + 4))
    return rotated, unrotated


def walk_amount(a, slot, mutate=None, listing=None):
    shift = a % 1024
    q = shift // 4
    failures = []
    cycle = 0
    digit_cycles = []
    worst = 0

    for p in range(POLYS):
        generators = [AddressGenerator(k, slot, p, q) for k in range(MACROS)]
        reads = {"rot": {}, "unrot": {}}
        done = set()
        issue = {}

        for t in range(-1, BEATS_PER_POLY):
            issue[t] = cycle
            accesses = []
            label = f"poly {p} prologue" if t < 0 else f"beat {64 * p + t}"

            # Issue the rotated group and the unrotated read-ahead
            for w in rotated_words(q, t):
                accesses.append(("rot", w % MACROS, generators[w % MACROS].next_rotated(), w))
            for w in unrotated_words(q, t, done, mutate):
                accesses.append(("unrot", w % MACROS, generators[w % MACROS].next_unrotated(), w))
                done.add(w)

            # Check macros and rows
            macros = [k for _, k, _, _ in accesses]
            if len(set(macros)) != len(macros):
                failures.append(f"amount {a} {label}: two accesses meet one macro ({accesses})")
            for stream, k, row, w in accesses:
                expected = word_location(slot, p, w)
                if (k, row) != expected:
                    failures.append(f"amount {a} {label}: {stream} word {w} at macro {k} row {row}, "
                                    f"map gives macro {expected[0]} row {expected[1]}")
                reads[stream].setdefault(w, []).append(t)

            if listing is not None:
                cells = " ".join(f"{s}:m{k}/r{row}/w{w}" for s, k, row, w in accesses)
                listing.append(f"cycle {cycle:4d} {label:16s} {cells}")
            cycle += 1

        # Check each beat's sources and latency
        for t in range(BEATS_PER_POLY):
            rotated, unrotated = source_words(a, t)
            port = issue[t] + ISSUE_TO_PORT
            earliest = issue[t]
            latest = issue[t]
            for stream, words in (("rot", rotated), ("unrot", unrotated)):
                for w in words:
                    beats = [b for b in reads[stream].get(w, []) if b in (t, t - 1)]
                    if not beats:
                        seen = reads[stream].get(w, [])
                        failures.append(f"amount {a} beat {64 * p + t}: {stream} word {w} read in beat(s) {seen}, "
                                        f"not in beat {t} or {t - 1}")
                        later = [issue[b] for b in seen if b > t]
                        if later:
                            latest = max(latest, min(later))
                        continue
                    used = issue[max(beats)]
                    earliest = min(earliest, used)
            carried = [w for w in rotated if max((b for b in reads["rot"].get(w, []) if b <= t), default=t) == t - 1]
            if len(carried) > 1 or (carried and carried[0] != rotated_words(q, t - 1)[-1]):
                failures.append(f"amount {a} beat {64 * p + t}: rotated stream needs words {carried} "
                                f"from the previous beat, one held word is kept")
            port = max(port, latest + ISSUE_TO_PORT)
            latency = port - earliest
            worst = max(worst, latency)
            if latency > LATENCY_BOUND:
                failures.append(f"amount {a} beat {64 * p + t}: earliest read {latency} cycles before its digits")
            digit_cycles.append(port)

    # Check port timing without contention
    gaps = [digit_cycles[b + 1] - digit_cycles[b] for b in range(BEATS - 1)]
    for b, gap in enumerate(gaps):
        expected = 2 if b == BEATS_PER_POLY - 1 else 1
        if gap != expected:
            failures.append(f"amount {a}: {gap - 1} idle cycles between beats {b} and {b + 1}, expected {expected - 1}")
            break
    return failures, worst


# Update read rule

def read_allowed(rule, cycle, half, writes):
    if rule == "parity":
        return cycle % 2 == half
    if rule == "pending-parity":
        pending = any(c > cycle for c in writes)
        return cycle % 2 == half if pending else True
    return writes.get(cycle) != half


def update_train(rule, start, bubbles):
    # Run one train of product beats through the input buffer and the update issue
    offer_from = start
    reads = []
    meets = []
    writes = {}
    buffer = []
    cycle = start
    beat = 0
    limit = start + 20 * len(bubbles)
    while len(reads) < len(bubbles) and cycle < limit:

        # Issue a read of the head beat
        if buffer and buffer[0][1] <= cycle and read_allowed(rule, cycle, buffer[0][0] % 2, writes):
            b, _ = buffer.pop(0)
            reads.append((b, cycle))
            if writes.get(cycle) == b % 2:
                meets.append((b, cycle))
            writes[cycle + WRITE_DISTANCE] = b % 2

        # Accept the offered beat while an entry is free
        ready = len(buffer) < INPUT_ENTRIES
        if beat < len(bubbles) and cycle >= offer_from and ready:
            buffer.append((beat, cycle + ISSUE_AFTER_TRANSFER))
            beat += 1
            if beat < len(bubbles):
                offer_from = cycle + 1 + bubbles[beat]
        cycle += 1
    return reads, meets


def check_update(rule, start, bubbles, label):
    failures = []
    reads, meets = update_train(rule, start, bubbles)
    for b, c in meets:
        failures.append(f"{label}: read of beat {b} meets a write-back on its half in cycle {c}")
    if len(reads) < len(bubbles):
        failures.append(f"{label}: beat {len(reads)} never read")

    # Allow each bubble its own cycles plus one, and one cycle at the start
    ideal = start + ISSUE_AFTER_TRANSFER
    bubble_cycles = 0
    bubble_count = 0
    for b, c in reads:
        if b > 0 and bubbles[b]:
            bubble_cycles += bubbles[b]
            bubble_count += 1
        allowed = ideal + b + bubble_cycles + bubble_count + 1
        if c > allowed:
            failures.append(f"{label}: beat {b} read in cycle {c}, {c - ideal - b - bubble_cycles} cycles late "
                            f"after {bubble_count} bubble(s)")
            break
    return failures


def update_rows(slot):
    failures = []
    for b in range(BEATS):
        p, t = divmod(b, BEATS_PER_POLY)
        half = t % 2
        for i in range(4):
            macro, row = word_location(slot, p, 4 * t + i)
            if macro != 4 * half + i or row != 64 * slot + 32 * p + t // 2:
                failures.append(f"slot {slot} product beat {b}: word {4 * t + i} at macro {macro} row {row}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutate", nargs="?", const="nearest-free", choices=["nearest-free", "no-parity", "pending-parity"])
    parser.add_argument("--list", type=int, metavar="AMOUNT")
    parser.add_argument("--trials", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.list is not None:
        lines = []
        failures, worst = walk_amount(args.list, args.list % SLOTS, args.mutate, lines)
        print("\n".join(lines))
        print("\n".join(failures) if failures else f"amount {args.list}: no conflict, worst latency {worst}")
        return 1 if failures else 0

    passed = 0
    failed = 0
    shown = 0

    # Walk every amount
    print(f"walking {AMOUNTS} amounts, both polynomials, beats -1 to 63")
    worst = 0
    for a in range(AMOUNTS):
        failures, latency = walk_amount(a, a % SLOTS, args.mutate)
        worst = max(worst, latency)
        if failures:
            failed += 1
            if shown < 12:
                for line in failures[:3]:
                    print("FAIL " + line)
                shown += 1
        else:
            passed += 1
        if a % 256 == 255:
            print(f"  amounts 0 to {a}: {passed} passed, {failed} failed, worst latency {worst}")

    # Check update rows
    print("update rows of every slot")
    for slot in range(SLOTS):
        failures = update_rows(slot)
        if failures:
            failed += 1
            print("FAIL " + failures[0])
        else:
            passed += 1

    # Check update issue with bubbles
    rule = args.mutate if args.mutate in ("no-parity", "pending-parity") else "parity"
    print(f"update trains, rule {rule}, k = {WRITE_DISTANCE}")
    rng = random.Random(args.seed)
    directed = [
        ("train from an even cycle", 0, [0] * BEATS),
        ("train from an odd cycle", 1, [0] * BEATS),
        ("bubble after beat 0", 0, [0, 1] + [0] * (BEATS - 2)),
        ("bubble after beat 1", 1, [0, 0, 1] + [0] * (BEATS - 3)),
        ("bubble every fifth beat", 0, [1 if b % 5 == 4 else 0 for b in range(BEATS)]),
    ]
    trials = list(directed)
    for n in range(args.trials):
        start = rng.randrange(2)
        chance = rng.choice([0.02, 0.05, 0.15, 0.4])
        bubbles = [0] + [rng.choice([1, 1, 1, 2, 3]) if rng.random() < chance else 0 for _ in range(BEATS - 1)]
        trials.append((f"random train {n}", start, bubbles))
    update_failed = 0
    for label, start, bubbles in trials:
        failures = check_update(rule, start, bubbles, label)
        if failures:
            failed += 1
            update_failed += 1
            if update_failed <= 4:
                print("FAIL " + failures[0])
        else:
            passed += 1
    print(f"  {len(trials)} trains, {len(trials) - update_failed} passed")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
