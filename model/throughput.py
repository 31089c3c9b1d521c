#!/usr/bin/env python3
# Scheduler throughput model

import argparse
import random
import sys
from collections import deque

from bru_model import BEATS, BEATS_PER_POLY, MACROS, POLYS, SLOTS, WORDS
from schedule import INPUT_ENTRIES, ISSUE_AFTER_TRANSFER, ISSUE_TO_PORT, WRITE_DISTANCE

GOAL = 1300
GOAL_LATENCY = 512
ROTATION_BEATS = POLYS * (BEATS_PER_POLY + 1)
IDLE, LOADING, READY, ROTATING, AWAITING, UPDATING, UNLOADING = range(7)


class Stream:
    # Two-entry input buffer with a registered ready
    def __init__(self):
        self.entries = deque()

    def ready(self):
        return len(self.entries) < INPUT_ENTRIES

    def push(self, item, cycle):
        self.entries.append((item, cycle + ISSUE_AFTER_TRANSFER))

    def head(self, cycle):
        if self.entries and self.entries[0][1] <= cycle:
            return self.entries[0][0]
        return None

    def pop(self):
        return self.entries.popleft()[0]


class Model:
    def __init__(self, latency, bubble_chance, steps, seed, rule="parity", first_bubble=False):
        self.rule = rule
        self.first_bubble = first_bubble
        self.latency = latency
        self.bubble_chance = bubble_chance
        self.rng = random.Random(seed)
        self.state = [IDLE] * SLOTS
        self.loaded = [0] * SLOTS
        self.completions = [[] for _ in range(SLOTS)]
        self.writes = {}
        self.errors = []

        self.load_words = deque((s, n) for s in range(SLOTS) for n in range(WORDS))
        self.rotation_words = deque((s, r == steps - 1) for r in range(steps) for s in range(SLOTS))
        self.load_in = Stream()
        self.rotation_in = Stream()
        self.product_in = Stream()

        self.rotation = None
        self.digits_due = deque()
        self.outstanding = deque()
        self.products = None
        self.finished_last = {}
        self.unload_queue = deque()
        self.unloaded = 0
        self.last_read = {}
        self.rotation_reads = {}

    def start_products(self, cycle):
        # Offer the oldest outstanding step's products L cycles after its last digit
        if self.products is None and self.outstanding:
            slot, last, sent = self.outstanding[0]
            self.products = {"slot": slot, "offered": 0, "from": max(sent + self.latency, cycle)}

    def issue(self, cycle):
        used = set()
        write_half = self.writes.pop(cycle, None)
        if write_half is not None:
            used.update(range(4 * write_half, 4 * write_half + 4))
        update_issued = False

        # Read a product beat of the oldest outstanding step on its parity
        beat = self.product_in.head(cycle)
        if self.rule == "parity":
            allowed = beat is not None and cycle % 2 == beat[1] % 2
        else:
            allowed = beat is not None and write_half != beat[1] % 2
        if allowed:
            slot, b = self.product_in.pop()
            half = b % 2
            macros = set(range(4 * half, 4 * half + 4))
            if macros & used:
                self.errors.append(f"cycle {cycle}: update read meets a write-back")
            if self.rotation_reads.get(slot, -1) >= cycle:
                self.errors.append(f"cycle {cycle}: slot {slot} update before its rotation reads")
            used |= macros
            self.writes[cycle + WRITE_DISTANCE] = half
            update_issued = True
            self.state[slot] = UPDATING
            if b == BEATS - 1:
                self.last_read[slot] = cycle

        # Issue a rotation beat into a cycle with every macro free
        if not update_issued and write_half is None and self.rotation is not None:
            rotation = self.rotation
            if rotation["start"] <= cycle:
                index = rotation["issued"]
                if index % (BEATS_PER_POLY + 1) != 0:
                    beat_number = index - 1 - index // (BEATS_PER_POLY + 1)
                    self.digits_due.append((cycle + ISSUE_TO_PORT, rotation["slot"], rotation["last"], beat_number))
                rotation["issued"] += 1
                used.update(range(MACROS))
                self.rotation_reads[rotation["slot"]] = cycle
                if rotation["issued"] == ROTATION_BEATS:
                    self.rotation = None
                return

        # Read an unload word into a free macro
        if write_half is None and self.unload_queue:
            slot = self.unload_queue[0]
            macro = self.unloaded % MACROS
            if macro not in used:
                used.add(macro)
                self.unloaded += 1
                if self.unloaded == WORDS:
                    self.unload_queue.popleft()
                    self.unloaded = 0
                    self.state[slot] = IDLE
                return

        # Write a load word into a free macro
        word = self.load_in.head(cycle)
        if write_half is None and word is not None:
            slot, n = word
            macro = n % MACROS
            if self.state[slot] in (IDLE, LOADING) and macro not in used:
                self.load_in.pop()
                self.state[slot] = LOADING
                self.loaded[slot] += 1
                if self.loaded[slot] == WORDS:
                    self.state[slot] = READY
                    self.loaded[slot] = 0

    def finish_updates(self, cycle):
        for slot, read in list(self.last_read.items()):
            if read + WRITE_DISTANCE < cycle:
                del self.last_read[slot]
                if self.finished_last.get(slot):
                    self.state[slot] = UNLOADING
                    self.unload_queue.append(slot)
                else:
                    self.state[slot] = READY

    def take_rotation(self, cycle):
        word = self.rotation_in.head(cycle)
        if self.rotation is None and word is not None and self.state[word[0]] == READY:
            slot, last = self.rotation_in.pop()
            self.state[slot] = ROTATING
            self.rotation = {"slot": slot, "last": last, "issued": 0, "start": cycle + 1}

    def transfer(self, cycle):
        # Send digit beats and record outstanding steps
        while self.digits_due and self.digits_due[0][0] == cycle:
            _, slot, last, beat = self.digits_due.popleft()
            if beat == BEATS - 1:
                self.state[slot] = AWAITING
                self.outstanding.append((slot, last, cycle))

        # Accept a product beat while a step is outstanding
        self.start_products(cycle)
        products = self.products
        if products is not None and cycle >= products["from"] and self.product_in.ready():
            b = products["offered"]
            self.product_in.push((products["slot"], b), cycle)
            products["offered"] += 1
            gap = 1 if self.rng.random() < self.bubble_chance or (self.first_bubble and b == 0) else 0
            products["from"] = cycle + 1 + gap
            if products["offered"] == BEATS:
                slot, last, _ = self.outstanding.popleft()
                self.completions[slot].append(cycle)
                self.finished_last[slot] = last
                self.products = None

        # Accept load words, then rotation words once every slot has its load
        if self.load_words and self.load_in.ready():
            self.load_in.push(self.load_words.popleft(), cycle)
        if self.rotation_words and self.rotation_in.ready() and not self.load_words:
            self.rotation_in.push(self.rotation_words.popleft(), cycle)

    def run(self, limit=200000):
        for cycle in range(limit):
            self.finish_updates(cycle)
            self.take_rotation(cycle)
            self.issue(cycle)
            self.transfer(cycle)
            busy = (self.rotation_words or self.rotation_in.entries or self.rotation or self.outstanding
                    or self.last_read or self.unload_queue)
            if not busy and cycle > WORDS * SLOTS:
                return cycle
        self.errors.append(f"not finished after {limit} cycles")
        return limit


def step_cycles(completions):
    intervals = []
    for times in completions:
        intervals.extend(b - a for a, b in zip(times, times[1:]))
    return max(intervals) if intervals else None


def measure(latency, bubble_chance, steps, seed, rule="parity", first_bubble=False):
    model = Model(latency, bubble_chance, steps, seed, rule, first_bubble)
    end = model.run()
    return step_cycles(model.completions), model, end


def largest_latency(bubble_chance, steps, seed, first_bubble):
    low, high = 0, 2000
    while low < high:
        middle = (low + high + 1) // 2
        figure, model, _ = measure(middle, bubble_chance, steps, seed, "parity", first_bubble)
        if figure is not None and figure <= GOAL and not model.errors:
            low = middle
        else:
            high = middle - 1
    return low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--latency", type=int, help="run one key-product latency and hold it to the goal")
    parser.add_argument("--bubbles", type=float, default=1 / 32, help="chance of a bubble before a product beat")
    parser.add_argument("--steps", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", nargs="?", const="no-parity", choices=["no-parity"],
                        help="place update reads by the reservation table alone")
    args = parser.parse_args()
    rule = args.mutate or "parity"

    passed = 0
    failed = 0

    def check(condition, text):
        nonlocal passed, failed
        if condition:
            passed += 1
            print(f"pass {text}")
        else:
            failed += 1
            print(f"FAIL {text}")

    cases = [
        ("no bubbles", 0.0, False),
        (f"bubble chance {args.bubbles:.3f}", args.bubbles, False),
        ("bubble after beat 0", 0.0, True),
    ]
    latency = GOAL_LATENCY if args.latency is None else args.latency
    for name, chance, first_bubble in cases:
        figure, model, end = measure(latency, chance, args.steps, args.seed, rule, first_bubble)
        label = f"L = {latency}, {name}, rule {rule}"
        print(f"{label}: {args.steps} steps a slot in {end} cycles, step_cycles {figure}")
        for slot, times in enumerate(model.completions):
            print(f"  slot {slot} intervals {[b - a for a, b in zip(times, times[1:])]}")
        for error in model.errors[:4]:
            print(f"  {error}")
        check(not model.errors, f"{label}: no conflict, no deadlock")
        check(all(len(t) == args.steps for t in model.completions), f"{label}: every step completed")
        check(figure is not None and figure <= GOAL, f"{label}: step_cycles {figure} <= {GOAL}")

    # Find the largest latency that meets the goal
    if args.latency is None and args.mutate is None:
        for name, chance, first_bubble in cases:
            largest = largest_latency(chance, args.steps, args.seed, first_bubble)
            print(f"largest L with step_cycles <= {GOAL}, {name}: {largest}")
            check(largest >= GOAL_LATENCY, f"largest L {largest} >= {GOAL_LATENCY}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
