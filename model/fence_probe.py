#!/usr/bin/env python3
"""Replay lookups with one bit of a child's fence byte forced, and count changed results.

The lane's mutation check leaves a mutant that clears bit 3 of the fence byte taken from
bytes 2 to 3 of a separator. A forced bit that no lookup can see gives no changed result here.
Usage: fence_probe.py [--bit N] [--set] [--positions 2,3] [--seed S] [--trials T]
"""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import idx_model  # noqa: E402
import test_idx_model  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--bit", type=int, default=3)
parser.add_argument("--set", action="store_true", help="force the bit to 1 instead of 0")
parser.add_argument("--positions", default="2,3")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--trials", type=int, default=300)
options = parser.parse_args()
positions = {int(p) for p in options.positions.split(",")}
mask = 1 << options.bit

original = idx_model.child_fence
active = 0


def forced(rebuilt, child, position, value, key_values):
    global active
    position, value = original(rebuilt, child, position, value, key_values)
    if child > 0 and position in positions:
        changed = value | mask if options.set else value & ~mask
        if changed != value:
            active += 1
            return position, changed
    return position, value


def outcome(result):
    return [(v.node, v.lo, v.hi, v.child) for v in result.visits], len(result.fetches), result.data()


def compare(engine, key, tag=0):
    plain = outcome(engine.lookup(key, tag))
    idx_model.child_fence = forced
    try:
        changed = outcome(engine.lookup(key, tag))
    finally:
        idx_model.child_fence = original
    return plain != changed


# every case folder, replayed as the model test does
seen = []
lookup = idx_model.Engine.lookup


def recording(self, key, tag=0):
    seen.append((self, key, tag))
    return lookup(self, key, tag)


idx_model.Engine.lookup = recording
test_idx_model.test_case_files_replay_from_hex_alone()
idx_model.Engine.lookup = lookup
differ = sum(compare(engine, key, tag) for engine, key, tag in seen)
print(f"case files: {len(seen)} lookups, fence forced {active} times, {differ} results changed")
case_active, case_differ = active, differ


class LazyLines(dict):
    def __init__(self, make):
        super().__init__()
        self.make = make

    def get(self, index, default=None):
        if index not in self:
            self[index] = self.make()
        return self[index]


# random node lines, partial keys near bytes 2 and 3, keys from a small alphabet
rng = random.Random(options.seed)
alphabet = [0x00, 0x07, 0x08, 0x0F, 0x10, 0x18, 0x1F, 0x77, 0x78, 0x80, 0x88, 0xFF]


def random_line():
    count = rng.randint(1, idx_model.SEPARATORS)
    partials = [idx_model.PartialKey(rng.choice([0, 1, 2, 2, 3, 3, 4, 5]),
                                     tuple(rng.choice(alphabet) for _ in range(3))) for _ in range(count)]
    return idx_model.NodeLine(count, rng.randint(0, 255), 0, partials).encode()


active = 0
differ = 0
total = 0
for trial in range(options.trials):
    records = [{0: [int.from_bytes(bytes(rng.choice(alphabet) for _ in range(16)), "big")
                    for _ in range(idx_model.SEPARATORS)]} for _ in range(idx_model.LANES)]
    engine = idx_model.Engine([dict() for _ in range(idx_model.LANES)], records,
                              [idx_model.LaneRegisters() for _ in range(idx_model.LANES)])
    engine.lines = [LazyLines(random_line) for _ in range(idx_model.LANES)]
    for _ in range(20):
        key = int.from_bytes(bytes(rng.choice(alphabet) for _ in range(16)), "big")
        differ += compare(engine, key)
        total += 1
print(f"random lines: {total} lookups, fence forced {active} times, {differ} results changed")

# A probe whose forced bit never took effect shows nothing.
if case_active + active == 0:
    print("fence probe: FAIL (the forced bit never took effect)")
    sys.exit(1)
if case_differ + differ:
    print("fence probe: CHANGED (the forced bit changes results)")
    sys.exit(1)
print("fence probe: NO CHANGE")
