"""Self-test of the reference model against brute force and hand-worked nodes."""

import random
import sys
from bisect import bisect_right
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from idx_model import (  # noqa: E402
    ABOVE, BELOW, EMPTY_COUNT, KEY_BYTES, LANES, LEAF_MASK, SEPARATORS, STATUS_EMPTY, STATUS_FOUND,
    UNDECIDED, Engine, LaneRegisters, Node, NodeLine, PartialKey, Tree, build_tree, decode_line,
    encode_partials, key_bytes, key_from_bytes, lane_of, plain_search, rebuild_separators,
    split_sizes,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def counter(start=1):
    state = {"next": start}

    def allocate():
        state["next"] += 1
        return state["next"]
    return allocate


def key(*values):
    return key_from_bytes(list(values) + [0] * (KEY_BYTES - len(values)))


def random_tree(rng, lane, keys, leaf_start=0x100):
    boundaries = sorted(keys)
    fanout = SEPARATORS + 1
    leaves = len(boundaries) + 1
    fewest = -(-leaves // fanout)
    third = rng.randint(fewest, max(fewest, min(leaves, fanout * fanout)))
    groups3 = split_sizes(leaves, 1, fanout, rng, parts=third)
    second = rng.randint(-(-third // fanout), min(third, fanout))
    groups2 = split_sizes(third, 1, fanout, rng, parts=second)
    return build_tree(lane, boundaries, leaf_start, counter(lane << 12), groups3, groups2)


def single_lane_engine(tree, registers=None):
    trees = [tree] * LANES
    return Engine.from_trees(trees, [registers or LaneRegisters()] * LANES)


def brute_force(boundaries, leaf_start, probe):
    return (leaf_start + bisect_right(sorted(boundaries), probe)) & LEAF_MASK


def probes_near(boundaries, rng, count):
    probes = [0, (1 << 128) - 1]
    for boundary in rng.sample(boundaries, min(count, len(boundaries))):
        values = key_bytes(boundary)
        position = rng.randrange(KEY_BYTES)
        values[position] = (values[position] + rng.choice((-1, 1))) & 0xFF
        probes += [boundary, boundary - 1, boundary + 1, key_from_bytes(values)]
    return [probe & ((1 << 128) - 1) for probe in probes]


# hash

def test_lane_is_xor_of_two_bit_groups():
    rng = random.Random(1)
    for _ in range(2000):
        value = rng.getrandbits(128)
        groups = 0
        for shift in range(0, 128, 2):
            groups ^= (value >> shift) & 3
        assert lane_of(value) == groups
    assert lane_of(0) == 0 and lane_of(1) == 1 and lane_of(2) == 2 and lane_of(3 << 126) == 3


# node line

def test_line_fields_round_trip():
    rng = random.Random(2)
    for _ in range(300):
        partials = [PartialKey(rng.randrange(16), tuple(rng.randrange(256) for _ in range(3)))
                    for _ in range(SEPARATORS)]
        line = NodeLine(rng.randrange(16), rng.getrandbits(20), rng.getrandbits(24), partials)
        encoded = line.encode()
        assert encoded < 1 << 384
        decoded = decode_line(encoded)
        assert (decoded.count, decoded.child_base, decoded.full_key_address) == \
            (line.count, line.child_base, line.full_key_address)
        assert decoded.partials == partials


def test_line_layout_matches_the_field_table():
    separator = key(0x12, 0x34, 0x56, 0x78)
    partials = encode_partials([separator], key(0x12, 0x30))
    assert partials == [PartialKey(1, (0x34, 0x56, 0x78))]
    line = NodeLine(1, 0xABCDE, 0x123456, partials).encode()
    assert line & 0xF == 1
    assert (line >> 4) & 0xFFFFF == 0xABCDE
    assert (line >> 24) & 0xFFFFFF == 0x123456
    field = (line >> 48) & 0xFFFFFFF
    assert field & 0xF == 1 and field >> 20 == 0x34 and (field >> 12) & 0xFF == 0x56
    assert (field >> 4) & 0xFF == 0x78
    assert line >> 76 == 0


def test_rebuild_with_full_fence_gives_true_separators():
    """With the fence known in every byte, each separator's known bytes are its true bytes."""
    rng = random.Random(3)
    for _ in range(200):
        fence = rng.getrandbits(128) >> rng.randrange(0, 64)
        prefix_length = rng.randrange(0, 15)
        separators = sorted({(fence >> (8 * (16 - prefix_length)) << (8 * (16 - prefix_length)))
                             | rng.getrandbits(8 * (16 - prefix_length)) for _ in range(SEPARATORS)})
        separators = [s for s in separators if s > fence][:SEPARATORS]
        if not separators:
            continue
        partials = encode_partials(separators, fence)
        fence_bytes = key_bytes(fence)
        rebuilt = rebuild_separators(partials, KEY_BYTES - 1, fence_bytes[-1], fence_bytes)
        for (value, known), separator in zip(rebuilt, separators):
            true = key_bytes(separator)
            assert known[0]
            assert all(value[b] == true[b] for b in range(KEY_BYTES) if known[b])
            first_unknown = known.index(False) if False in known else KEY_BYTES
            assert all(not known[b] for b in range(first_unknown, KEY_BYTES))


# lookups against brute force

def test_lookups_match_brute_force_on_random_keys():
    rng = random.Random(4)
    for trial in range(6):
        lane = trial % LANES
        keys = {rng.getrandbits(128) for _ in range(rng.randrange(20, 900))}
        tree = random_tree(rng, lane, keys, rng.getrandbits(20))
        engine = single_lane_engine(tree, LaneRegisters(rng.getrandbits(44), rng.randrange(32),
                                                        rng.getrandbits(44) & ~0xFF))
        for probe in probes_near(sorted(keys), rng, 150) + [rng.getrandbits(128) for _ in range(300)]:
            result = engine.lookup(probe, 0x1234)
            assert result.status == STATUS_FOUND
            assert result.leaf == brute_force(keys, tree.leaf_start, probe)
            assert len(result.visits) == 3


def test_lookups_match_brute_force_on_shared_prefixes():
    """Keys in groups that share long prefixes, where many visits need a full key."""
    rng = random.Random(5)
    fetched = 0
    for trial in range(6):
        keys = set()
        for _ in range(rng.randrange(3, 30)):
            prefix_bytes = rng.randrange(4, 15)
            prefix = rng.getrandbits(8 * prefix_bytes) << (8 * (16 - prefix_bytes))
            for _ in range(rng.randrange(5, 60)):
                keys.add(prefix | rng.getrandbits(8 * (16 - prefix_bytes)) >> rng.randrange(0, 24))
        keys.discard(0)
        tree = random_tree(rng, 0, keys)
        engine = single_lane_engine(tree)
        for probe in probes_near(sorted(keys), rng, 400):
            result = engine.lookup(probe)
            assert result.leaf == brute_force(keys, tree.leaf_start, probe)
            assert result.leaf == plain_search(tree, probe)
            fetched += len(result.fetches)
            for fetch in result.fetches:
                assert fetch.length < SEPARATORS and fetch.first + fetch.length < SEPARATORS
    assert fetched > 100


def test_fence_knowledge_is_true_at_every_visit():
    rng = random.Random(6)
    keys = set()
    for _ in range(40):
        prefix = rng.getrandbits(80) << 48
        keys.update(prefix | rng.getrandbits(48) >> rng.randrange(0, 40) for _ in range(20))
    tree = random_tree(rng, 0, keys)
    engine = single_lane_engine(tree)
    for probe in probes_near(sorted(keys), rng, 500):
        result = engine.lookup(probe)
        probe_bytes = key_bytes(probe)
        for visit in result.visits:
            fence = key_bytes(tree.nodes[visit.node].fence)
            j = visit.fence_position
            assert fence[:j] == probe_bytes[:j] and fence[j] == visit.fence_value


# hand-worked nodes

def two_level_stub(third):
    """A tree whose root and second level have count 0, so every key reaches one node."""
    allocate = counter()
    tree = Tree(0, leaf_start=third.child_base)
    tree.nodes[0] = Node(1, [], 0, 1, allocate())
    tree.nodes[1] = Node(2, [], 0, 2, allocate())
    tree.nodes[2] = third
    return tree


def test_two_adjacent_undecided_separators_take_one_fetch():
    late = [0x55] * 9
    separators = [key(0x20), key(0x24), key(0x28), key(0x30, *late, 0x10), key(0x30, *late, 0x20),
                  key(0x30, 0x70), key(0x31)]
    tree = two_level_stub(Node(3, separators, 0, 0x500, 0x77))
    engine = single_lane_engine(tree, LaneRegisters(0, 0, 0x1000))
    result = engine.lookup(key(0x30, *late, 0x30))
    visit = result.visits[2]
    assert visit.marks == [BELOW, BELOW, BELOW, UNDECIDED, UNDECIDED, ABOVE, ABOVE]
    assert (visit.lo, visit.hi, visit.child) == (3, 5, 5)
    assert len(result.fetches) == 1
    assert result.fetches[0].address == 0x1000 + 256 * 0x77 + 16 * 3 and result.fetches[0].length == 1
    assert result.leaf == 0x505
    assert engine.lookup(key(0x30, *late, 0x18)).leaf == 0x504


def test_later_separator_decides_earlier_undecided_ones():
    separators = [key(0x60, 0x20), key(0x64), key(0x70, 0x10, 0x20, 0x30, 0x40, 0x50),
                  key(0x70, 0x10, 0x20, 0x30, 0x40, 0x50, 0, 0, 0, 0x90), key(0x70, 0x10, 0x20, 0x31),
                  key(0x90)]
    tree = two_level_stub(Node(3, separators, key(0x60, 0x10), 0x10, 0x78))
    engine = single_lane_engine(tree)
    result = engine.lookup(key(0x70, 0x10, 0x20, 0x32, 0x77))
    visit = result.visits[2]
    assert visit.marks[2:5] == [UNDECIDED, UNDECIDED, BELOW]
    assert (visit.lo, visit.hi) == (5, 5) and not result.fetches and result.leaf == 0x15


def test_separator_equal_to_key_is_below():
    """Separators known in all bytes: one equal to the key is below, with no fetch."""
    separators = [0x10 << 16, 0x20 << 16, 0x30 << 16]
    tree = two_level_stub(Node(3, separators, 0, 0x40, 0x79))
    engine = single_lane_engine(tree)
    result = engine.lookup(0x20 << 16)
    assert result.visits[0].fence_position == 13
    assert result.visits[2].marks == [BELOW, BELOW, ABOVE]
    assert result.visits[2].child == 2 and result.leaf == 0x42 and not result.fetches
    result = engine.lookup(key(0x20))
    assert result.visits[2].marks == [BELOW, BELOW, BELOW] and result.leaf == 0x43


def test_fence_position_after_a_fetch_of_an_equal_separator():
    allocate = counter()
    low = key(0x40, 0x01, 0x02, 0x03, 0x04, 0x05)
    high = key(0x40, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06)
    tree = Tree(0, leaf_start=0)
    tree.nodes[0] = Node(1, [key(0x30), low, high], 0, 1, allocate())
    for index in range(1, 5):
        tree.nodes[index] = Node(2, [], 0, 4 + index, allocate())
    tree.nodes[3].fence = low
    for index in range(5, 9):
        tree.nodes[index] = Node(3, [], 0, index, allocate())
    tree.nodes[7].fence = low
    engine = single_lane_engine(tree)
    result = engine.lookup(low)
    assert len(result.fetches) == 1 and result.visits[0].child == 2
    assert result.visits[1].fence_position == KEY_BYTES - 1
    assert result.leaf == plain_search(tree, low) == 7


def test_zero_key_starts_with_fence_position_fifteen():
    tree = two_level_stub(Node(3, [key(0x01)], 0, 0x20, 0x7A))
    result = single_lane_engine(tree).lookup(0)
    assert result.visits[0].fence_position == KEY_BYTES - 1 and result.leaf == 0x20


def test_counts_empty_zero_and_above_separators():
    tree = two_level_stub(Node(3, [key(0x10 + i) for i in range(SEPARATORS)], 0, 0x30, 0x7B))
    engine = single_lane_engine(tree)
    assert engine.lookup(key(0xFF)).leaf == 0x30 + SEPARATORS

    line = tree.nodes[2].line()
    for count in range(SEPARATORS + 1, EMPTY_COUNT):
        engine.commit(0, 2, (line & ~0xF) | count)
        assert engine.lookup(key(0xFF)).leaf == 0x30 + SEPARATORS
    engine.commit(0, 2, (line & ~0xF) | 0)
    assert engine.lookup(key(0xFF)).leaf == 0x30
    engine.commit(0, 1, (engine.lines[0][1] & ~0xF) | EMPTY_COUNT)
    result = engine.lookup(key(0xFF), 0xBEEF)
    assert result.status == STATUS_EMPTY and result.leaf_address == 0
    assert result.data() == (1 << 62) | (0xBEEF << 44)


def test_leaf_number_and_address_wrap():
    tree = two_level_stub(Node(3, [key(0x10)], 0, LEAF_MASK, 0x7C))
    registers = LaneRegisters((1 << 44) - 0x1000, 31, 0)
    engine = Engine.from_trees([tree] * LANES, [registers] * LANES)
    result = engine.lookup(key(0x20) | 1)
    assert result.leaf == 0
    result = engine.lookup(key(0x08) | 1)
    assert result.leaf == LEAF_MASK
    assert result.leaf_address == ((1 << 44) - 0x1000 + (LEAF_MASK << 31)) % (1 << 44)


def test_result_data_fields():
    tree = two_level_stub(Node(3, [key(0x10)], 0, 0x123, 0x7D))
    engine = Engine.from_trees([tree] * LANES, [LaneRegisters(0x456, 4, 0)] * LANES)
    probe = key(0x20) | 3
    result = engine.lookup(probe, 0xA5A5)
    assert result.data() == (lane_of(probe) << 60) | (0xA5A5 << 44) | (0x456 + (0x124 << 4))


def test_fetch_error_ends_the_query():
    late = [0x55] * 9
    separators = [key(0x20), key(0x30, *late, 0x10), key(0x30, *late, 0x20), key(0x40)]
    tree = two_level_stub(Node(3, separators, 0, 0x500, 0x77))
    engine = single_lane_engine(tree, LaneRegisters(0x1000, 0, 0))
    probe = key(0x30, *late, 0x30)
    assert engine.lookup(probe).status == STATUS_FOUND
    engine.error_beats = {(lane_of(probe), 0x77, 2)}
    result = engine.lookup(probe, 0x77)
    assert result.status == 2 and result.leaf_address == 0 and len(result.fetches) == 1
    assert result.data() == (2 << 62) | (lane_of(probe) << 60) | (0x77 << 44)
    engine.error_beats = {(lane_of(probe), 0x77, 3)}
    assert engine.lookup(probe).status == STATUS_FOUND


# generated cases

def read_hex(path):
    lines = [line.strip() for line in path.read_text().splitlines()]
    assert lines[0] == "// generated by python3 model/gen_cases.py; do not edit"
    return [line for line in lines[1:] if line and not line.startswith("//")]


def test_case_files_replay_from_hex_alone():
    """Rebuild each run's engine from its hex files and replay every query."""
    runs = sorted(path for path in CASES.iterdir() if path.is_dir())
    assert len(runs) >= 10
    for run in runs:
        lines = [dict() for _ in range(LANES)]
        records = [dict() for _ in range(LANES)]
        registers = [LaneRegisters() for _ in range(LANES)]
        for entry in read_hex(run / "regs.hex"):
            address, value = int(entry[:4], 16), int(entry[4:], 16)
            if address == 0xFFFF:
                break
            lane, offset = (address - 0x100) // 0x20, (address - 0x100) % 0x20
            reg = registers[lane]
            if offset == 0x00:
                reg.leaf_base = (reg.leaf_base & ~0xFFFFFFFF) | value
            elif offset == 0x04:
                reg.leaf_base = (reg.leaf_base & 0xFFFFFFFF) | (value & 0xFFF) << 32
            elif offset == 0x08:
                reg.leaf_shift = value & 0x1F
            elif offset == 0x0C:
                reg.full_key_base = (reg.full_key_base & ~0xFFFFFFFF) | value
            elif offset == 0x10:
                reg.full_key_base = (reg.full_key_base & 0xFFFFFFFF) | (value & 0xFFF) << 32
        for entry in read_hex(run / "nodes.hex"):
            assert len(entry) == 100
            if entry[:2] == "ff":
                break
            lines[int(entry[:2], 16)][int(entry[2:4], 16)] = int(entry[4:], 16)
        for entry in read_hex(run / "fullkeys.hex"):
            assert len(entry) == 42
            if entry[:2] == "ff":
                break
            lane, fka, index = int(entry[:2], 16), int(entry[2:8], 16), int(entry[8:10], 16)
            record = records[lane].setdefault(fka, [])
            assert index == len(record)
            record.append(int(entry[10:], 16))
        engine = Engine(lines, records, registers)
        updated = engine.copy()
        update_path = run / "update_nodes.hex"
        if update_path.exists():
            for entry in read_hex(update_path):
                if entry[:2] == "ff":
                    break
                updated.commit(int(entry[:2], 16), int(entry[2:4], 16), int(entry[4:], 16))
        count = 0
        for entry in read_hex(run / "queries.hex"):
            assert len(entry) == 72
            if entry[:2] == "00":
                break
            nfetch, probe, tag = int(entry[2:4], 16), int(entry[4:36], 16), int(entry[36:40], 16)
            expect, alternative = int(entry[40:56], 16), int(entry[56:72], 16)
            result = engine.lookup(probe, tag)
            assert result.data() == expect, (run.name, count)
            assert len(result.fetches) == nfetch
            assert updated.lookup(probe, tag).data() == alternative, (run.name, count)
            count += 1
        assert count > 0


def test_workload_share_in_range():
    info = (CASES / "workload" / "info.txt").read_text()
    line = next(text for text in info.splitlines() if "full-key visits" in text and "share" in text)
    share = float(line.split("share")[1].strip().rstrip("%"))
    assert 1.5 <= share <= 2.0


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("passed", name)
