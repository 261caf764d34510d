"""Reference model of the Bikaner-IDX lookup: node format, decision rule, fetch and result."""

from bisect import bisect_right
from dataclasses import dataclass, field

SEPARATORS = 12
LANES = 4
KEY_BYTES = 16
EMPTY_COUNT = 15
NODES_PER_LANE = 256
LINE_BITS = 384
RECORD_BYTES = 256
BEAT_BYTES = 16
LEAF_MASK = (1 << 20) - 1
ADDRESS_MASK = (1 << 44) - 1
KEY_MASK = (1 << 128) - 1

STATUS_FOUND = 0
STATUS_EMPTY = 1
STATUS_FETCH_ERROR = 2

BELOW = "below"
ABOVE = "above"
UNDECIDED = "undecided"

EVEN_BITS = int("55" * KEY_BYTES, 16)
ODD_BITS = int("aa" * KEY_BYTES, 16)


# key helpers

def key_bytes(key):
    return list(key.to_bytes(KEY_BYTES, "big"))


def key_from_bytes(values):
    return int.from_bytes(bytes(values), "big")


def parity(value):
    return bin(value).count("1") & 1


def lane_of(key):
    return parity(key & EVEN_BITS) | (parity(key & ODD_BITS) << 1)


def first_difference(a, b):
    """First byte in which two keys differ, or None when they are equal."""
    a_bytes = key_bytes(a)
    b_bytes = key_bytes(b)
    for position in range(KEY_BYTES):
        if a_bytes[position] != b_bytes[position]:
            return position
    return None


# node line

@dataclass
class PartialKey:
    position: int
    stored: tuple

    def field(self):
        return ((self.stored[0] << 20) | (self.stored[1] << 12) | (self.stored[2] << 4)
                | (self.position & 0xF))


@dataclass
class NodeLine:
    count: int
    child_base: int
    full_key_address: int
    partials: list

    def encode(self):
        line = self.count & 0xF
        line |= (self.child_base & LEAF_MASK) << 4
        line |= (self.full_key_address & 0xFFFFFF) << 24
        for index, partial in enumerate(self.partials[:SEPARATORS]):
            line |= partial.field() << (48 + 28 * index)
        return line


def decode_line(line):
    partials = []
    for index in range(SEPARATORS):
        raw = (line >> (48 + 28 * index)) & 0xFFFFFFF
        stored = ((raw >> 20) & 0xFF, (raw >> 12) & 0xFF, (raw >> 4) & 0xFF)
        partials.append(PartialKey(raw & 0xF, stored))
    return NodeLine(line & 0xF, (line >> 4) & LEAF_MASK, (line >> 24) & 0xFFFFFF, partials)


def encode_partials(separators, fence):
    """Partial keys of sorted, distinct separators; separator 0 against the lower fence."""
    partials = []
    previous = fence
    for separator in separators:
        position = first_difference(separator, previous)
        if position is None or separator <= previous:
            raise ValueError("separators must be sorted, distinct and above the fence")
        values = key_bytes(separator) + [0, 0]
        partials.append(PartialKey(position, tuple(values[position:position + 3])))
        previous = separator
    return partials


# logical tree

@dataclass
class Node:
    level: int
    separators: list
    fence: int
    child_base: int
    full_key_address: int
    count_field: int = None
    child_base_high: int = 0

    def count(self):
        return len(self.separators) if self.count_field is None else self.count_field

    def line(self):
        partials = encode_partials(self.separators, self.fence) if self.count() != EMPTY_COUNT else []
        base = (self.child_base & 0xFF) | (self.child_base_high << 8) if self.level < 3 else self.child_base
        return NodeLine(self.count(), base, self.full_key_address, partials).encode()


@dataclass
class Tree:
    lane: int
    nodes: dict = field(default_factory=dict)
    boundaries: list = field(default_factory=list)
    leaf_start: int = 0

    def lines(self):
        return {index: node.line() for index, node in self.nodes.items()}

    def records(self):
        return {node.full_key_address: list(node.separators)
                for node in self.nodes.values() if node.separators}

    def load_order(self):
        """Children before parents, as the host's update order asks."""
        return sorted(self.nodes, key=lambda index: (-self.nodes[index].level, index))


def split_sizes(total, low, high, rng, parts=None):
    """Random group sizes in [low, high] adding up to total, in a given or random number of groups."""
    fewest = max(1, -(-total // high))
    most = max(fewest, total // max(low, 1))
    count = parts if parts is not None else rng.randint(fewest, most)
    sizes = [total // count + (1 if i < total % count else 0) for i in range(count)]
    for _ in range(4 * count):
        give, take = rng.randrange(count), rng.randrange(count)
        if sizes[give] > low and sizes[take] < high:
            sizes[give] -= 1
            sizes[take] += 1
    return sizes


def build_tree(lane, boundaries, leaf_start, next_fka, groups3, groups2):
    """Three-level B+tree over sorted leaf boundaries.

    Leaf k covers keys from boundary k (the zero key for k = 0) up to boundary k+1.
    groups3 gives the leaves under each third-level node, groups2 the third-level nodes under
    each second-level node. Node 0 is the root, then the second level, then the third.
    """
    fences = [0] + list(boundaries)
    if sorted(set(boundaries)) != list(boundaries) or (boundaries and boundaries[0] == 0):
        raise ValueError("boundaries must be sorted, distinct and non-zero")
    if sum(groups3) != len(fences) or sum(groups2) != len(groups3):
        raise ValueError("group sizes do not cover the tree")
    if max(groups3) > SEPARATORS + 1 or max(groups2) > SEPARATORS + 1 or len(groups2) > SEPARATORS + 1:
        raise ValueError("fanout above SEPARATORS + 1")
    second_count = len(groups2)
    third_count = len(groups3)
    if 1 + second_count + third_count > NODES_PER_LANE:
        raise ValueError("tree does not fit in a lane")

    tree = Tree(lane, boundaries=list(boundaries), leaf_start=leaf_start)
    first_leaf = []
    leaf = 0
    for size in groups3:
        first_leaf.append(leaf)
        leaf += size
    first_third = []
    third = 0
    for size in groups2:
        first_third.append(third)
        third += size

    tree.nodes[0] = Node(1, [fences[first_leaf[first_third[k]]] for k in range(1, second_count)],
                         0, 1, next_fka())
    for k in range(second_count):
        members = range(first_third[k], first_third[k] + groups2[k])
        tree.nodes[1 + k] = Node(2, [fences[first_leaf[x]] for x in list(members)[1:]],
                                 fences[first_leaf[first_third[k]]],
                                 1 + second_count + first_third[k], next_fka())
    for x in range(third_count):
        start = first_leaf[x]
        tree.nodes[1 + second_count + x] = Node(3, fences[start + 1:start + groups3[x]], fences[start],
                                                (leaf_start + start) & LEAF_MASK, next_fka())
    return tree


def plain_search(tree, key):
    """Leaf number by counting separators at most the key at each level, or None if empty."""
    node = tree.nodes[0]
    for level in (1, 2, 3):
        if node.count() == EMPTY_COUNT:
            return None
        child = bisect_right(node.separators, key)
        if level < 3:
            node = tree.nodes[(node.child_base + child) & 0xFF]
        else:
            return (node.child_base + child) & LEAF_MASK
    return None


def brute_force_leaf(tree, key):
    return (tree.leaf_start + bisect_right(tree.boundaries, key)) & LEAF_MASK


# lane view and lookup

@dataclass
class LaneRegisters:
    leaf_base: int = 0
    leaf_shift: int = 0
    full_key_base: int = 0


@dataclass
class Visit:
    node: int
    lo: int
    hi: int
    child: int
    fence_position: int
    fence_value: int
    marks: list


@dataclass
class Fetch:
    node: int
    address: int
    length: int
    first: int


@dataclass
class Result:
    status: int
    lane: int
    tag: int
    leaf: int
    leaf_address: int
    visits: list
    fetches: list

    def data(self):
        return ((self.status & 3) << 62) | ((self.lane & 3) << 60) | ((self.tag & 0xFFFF) << 44) \
            | (self.leaf_address & ADDRESS_MASK)


class Engine:
    """What the lanes see: node lines per lane and the full-key records in DRAM.

    error_beats holds (lane, full-key address, index) of separators whose beat the memory
    answers with an error response.
    """

    def __init__(self, lines, records, registers, error_beats=()):
        self.lines = [dict(lines[lane]) for lane in range(LANES)]
        self.records = [dict(records[lane]) for lane in range(LANES)]
        self.registers = list(registers)
        self.error_beats = set(error_beats)

    @classmethod
    def from_trees(cls, trees, registers):
        return cls([tree.lines() for tree in trees], [tree.records() for tree in trees], registers)

    def copy(self):
        return Engine(self.lines, self.records, self.registers, self.error_beats)

    def commit(self, lane, index, line):
        self.lines[lane][index] = line

    def lookup(self, key, tag=0):
        lane = lane_of(key)
        registers = self.registers[lane]
        key_values = key_bytes(key)
        nonzero = [b for b in range(KEY_BYTES) if key_values[b]]
        fence_position = nonzero[0] if nonzero else KEY_BYTES - 1
        fence_value = 0
        index = 0
        visits = []
        fetches = []
        for level in (1, 2, 3):
            line = decode_line(self.lines[lane].get(index, 0))
            if line.count == EMPTY_COUNT:
                visits.append(Visit(index, 0, 0, 0, fence_position, fence_value, []))
                return Result(STATUS_EMPTY, lane, tag, 0, 0, visits, fetches)
            count = min(line.count, SEPARATORS)
            rebuilt = rebuild_separators(line.partials[:count], fence_position, fence_value, key_values)
            marks = [mark(value, known, key_values) for value, known in rebuilt]
            below = [i for i in range(count) if marks[i] == BELOW]
            lo = below[-1] + 1 if below else 0
            hi = next((i for i in range(lo, count) if marks[i] == ABOVE), count)
            lo_position, lo_value = child_fence(rebuilt, lo, fence_position, fence_value, key_values)
            if lo == hi:
                child = lo
                next_position, next_value = lo_position, lo_value
            else:
                address = (registers.full_key_base + RECORD_BYTES * line.full_key_address
                           + BEAT_BYTES * lo) & ADDRESS_MASK
                fetches.append(Fetch(index, address, hi - lo - 1, lo))
                if any((lane, line.full_key_address, i) in self.error_beats for i in range(lo, hi)):
                    visits.append(Visit(index, lo, hi, lo, fence_position, fence_value, marks))
                    return Result(STATUS_FETCH_ERROR, lane, tag, 0, 0, visits, fetches)
                record = self.records[lane][line.full_key_address]
                fetched = [record[i] for i in range(lo, hi)]
                at_most = [separator for separator in fetched if separator <= key]
                child = lo + len(at_most)
                if at_most:
                    next_position, next_value = full_fence(at_most[-1], key_values)
                else:
                    next_position, next_value = lo_position, lo_value
            visits.append(Visit(index, lo, hi, child, fence_position, fence_value, marks))
            fence_position, fence_value = next_position, next_value
            if level < 3:
                index = (line.child_base + child) & 0xFF
            else:
                leaf = (line.child_base + child) & LEAF_MASK
        address = (registers.leaf_base + (leaf << registers.leaf_shift)) & ADDRESS_MASK
        return Result(STATUS_FOUND, lane, tag, leaf, address, visits, fetches)


def rebuild_separators(partials, fence_position, fence_value, key_values):
    """Value and known-byte mask of each separator from the fence knowledge and partial keys."""
    previous_value = key_values[:fence_position] + [fence_value] + [0] * (KEY_BYTES - 1 - fence_position)
    previous_known = [b <= fence_position for b in range(KEY_BYTES)]
    rebuilt = []
    for partial in partials:
        value = [0] * KEY_BYTES
        known = [False] * KEY_BYTES
        for b in range(KEY_BYTES):
            if b < partial.position:
                value[b] = previous_value[b]
                known[b] = previous_known[b]
            elif b <= partial.position + 2:
                value[b] = partial.stored[b - partial.position]
                known[b] = True
        rebuilt.append((value, known))
        previous_value, previous_known = value, known
    return rebuilt


def mark(value, known, key_values):
    for b in range(KEY_BYTES):
        if not known[b]:
            return UNDECIDED
        if value[b] != key_values[b]:
            return BELOW if value[b] < key_values[b] else ABOVE
    return BELOW


def child_fence(rebuilt, child, fence_position, fence_value, key_values):
    """Fence knowledge for child c without a fetch: the node's own for c = 0, else separator c-1."""
    if child == 0:
        return fence_position, fence_value
    value, known = rebuilt[child - 1]
    for b in range(KEY_BYTES):
        if not known[b]:
            raise AssertionError("fence separator is not decided")
        if value[b] != key_values[b]:
            return b, value[b]
    return KEY_BYTES - 1, key_values[KEY_BYTES - 1]


def full_fence(separator, key_values):
    position = first_difference(separator, key_from_bytes(key_values))
    if position is None:
        return KEY_BYTES - 1, key_values[KEY_BYTES - 1]
    return position, key_bytes(separator)[position]
