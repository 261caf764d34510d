#!/usr/bin/env python3
"""Sustained-rate model of the sequence window, the fetch IDs and the reorder buffer.

Written for the run record top-rate-window, to bound the sustained rate of candidate changes
before any RTL is written. It looks up every query of a case in the reference model to find the
levels that fetch and their burst lengths, then replays the queries at one a cycle, cycle by
cycle, and prints the rate as the testbench counts it (results between the 10% and the 90%
result, per 1,000 cycles) with the closed west-port cycles by cause.

    python3 model/window_model.py                      # the candidate table
    python3 model/window_model.py --case slow_fetch    # the same at a 150-cycle round trip
    python3 model/window_model.py --window 384 --reorder packed --order age
    python3 model/window_model.py --queries 4000 --expect 911.4   # exit 1 unless within --tolerance %
    python3 model/window_model.py --streams 1,101,201,301,401   # grant orders, 40,000 queries each
    python3 model/window_model.py --case slow_fetch --grants

The times below were measured on the RTL at commit 036ea8d with a probe in a copy of the
testbench. They are inputs of the model, not results of it.
"""

import argparse
import sys
from collections import deque
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from idx_model import Engine, LaneRegisters, decode_line, lane_of  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# Times measured on the RTL, in cycles
ENTRY = 3              # west handshake to the lane's first SRAM address
PARKED = 9             # SRAM address of the pass to the last park beat in the top
PASS = 6               # one pass of the loop
TO_QUEUE = 18          # first SRAM address to the reorder queue, no fetch
HOLD_OVER = 4          # ID held beyond the round trip, besides one cycle a further beat
GRANT_AFTER_FREE = 2   # an ID freed to its next load, with a fetch waiting
GRANT_AFTER_PARK = 1   # the last park beat to the load, with an ID free
REINJECTION = 3        # re-injection beats on the shared bus
REENTRY = 3            # ID release to the lane's SRAM address, re-injection beats included
FINAL = 1              # ID release to the final queue, after a third level
QUEUE_TO_EAST = 3      # reorder queue to the east handshake

LANE_QUEUE = 4         # result queue entries per lane
FINAL_QUEUE = 2        # result queue entries for resolved third passes
REPEATED_PASS = 6      # a lane without a result credit repeats its pass


def case_rows(case, name):
    path = ROOT / "tests" / "cases" / case / name
    return [line for line in path.read_text().splitlines() if line and not line.startswith("//")]


def case_engine(case):
    lines = [{} for _ in range(4)]
    for row in case_rows(case, "nodes.hex"):
        if row.startswith("ff"):
            break
        lines[int(row[0:2], 16)][int(row[2:4], 16)] = int(row[4:], 16)

    separators = [{} for _ in range(4)]
    for row in case_rows(case, "fullkeys.hex"):
        if row.startswith("ff"):
            break
        lane, record, index = int(row[0:2], 16), int(row[2:8], 16), int(row[8:10], 16)
        separators[lane].setdefault(record, {})[index] = int(row[10:], 16)
    records = [{r: [s[i] for i in sorted(s)] for r, s in lane.items()} for lane in separators]

    registers = [LaneRegisters() for _ in range(4)]
    fields = {gen_cases.LEAF_BASE_LO: ("leaf_base", 0), gen_cases.LEAF_BASE_HI: ("leaf_base", 32),
              gen_cases.LEAF_SHIFT: ("leaf_shift", 0), gen_cases.FULLKEY_BASE_LO: ("full_key_base", 0),
              gen_cases.FULLKEY_BASE_HI: ("full_key_base", 32)}
    for row in case_rows(case, "regs.hex"):
        if row.startswith("ffff"):
            break
        address, value = int(row[0:4], 16), int(row[4:], 16)
        lane, offset = divmod(address - gen_cases.LEAF_BASE_LO, gen_cases.LANE_STRIDE)
        name, shift = fields[gen_cases.LEAF_BASE_LO + offset]
        setattr(registers[lane], name, getattr(registers[lane], name) | (value << shift))
    return Engine(lines, records, registers)


def query_plan(engine, key):
    """A query as (lane, [(level, burst beats, candidate children's beats)])."""
    result = engine.lookup(key)
    lane = lane_of(key)
    fetches = []
    for level, visit in enumerate(result.visits, 1):
        if visit.lo == visit.hi:
            continue
        children = []
        if level < 3:
            base = decode_line(engine.lines[lane][visit.node]).child_base
            for child in range(visit.lo, visit.hi + 1):
                line = decode_line(engine.lines[lane].get((base + child) & 0xFF, 0))
                children.append(max(1, min(line.count, 12)))
        fetches.append((level, visit.hi - visit.lo, children))
    return lane, fetches


def read_queries(case):
    engine = case_engine(case)
    queries = []
    for row in case_rows(case, "queries.hex"):
        if not row.startswith("01"):
            continue
        nfetch, key = int(row[2:4], 16), int(row[4:36], 16)
        queries.append(query_plan(engine, key))
        if len(queries[-1][1]) != nfetch:
            raise SystemExit(f"query {len(queries) - 1}: {len(queries[-1][1])} fetches, the case says {nfetch}")
    return queries


def stream_keys(offset, count):
    """Workload keys drawn at a seed offset, with the workload case's block-read share.

    Offset 1 is the workload's own seed, so its first 4,000 keys are the workload case.
    """
    work = gen_cases.workload_set(gen_cases.WORKLOAD_SEED)
    engine = Engine.from_trees(work.trees, gen_cases.workload_registers())
    _, _, share = gen_cases.tuned_workload_keys(gen_cases.WORKLOAD_SEED + 1, work, engine, 4000)
    return engine, gen_cases.workload_keys(gen_cases.WORKLOAD_SEED + offset, work, count, share)


def stream_queries(offset, count):
    engine, keys = stream_keys(offset, count)
    return [query_plan(engine, key) for key in keys]


def rounds_of(fetches, speculative):
    """Fetch rounds as (level parked at, level resolved through, burst lengths)."""
    rounds = []
    resolved = 0
    for level, beats, children in fetches:
        if level <= resolved:
            continue
        if speculative and children:
            rounds.append((level, level + 1, [beats] + children))
            resolved = level + 1
        else:
            rounds.append((level, level, [beats]))
            resolved = level
    return rounds


GRANT_ORDERS = {
    "arrival": lambda plans, rounds: lambda f: (f[0], f[1]),
    "age": lambda plans, rounds: lambda f: (f[1], f[0]),
    "refetch": lambda plans, rounds: lambda f: (rounds[f[1]] == 0, f[0], f[1]),
    "pass": lambda plans, rounds: lambda f: (-plans[f[1]][0][0], f[0], f[1]),
}


class Lane:
    """Pass loop of six stages: a query enters when its P0 slot is free for all its passes."""

    def __init__(self):
        self.taken = set()

    def enter(self, cycle, passes):
        while any(cycle + PASS * p in self.taken for p in range(passes)):
            cycle += 1
        self.taken.update(cycle + PASS * p for p in range(passes))
        return cycle


def simulate(queries, window=256, ids=8, round_trip=100, reservations=64, order="arrival",
             speculative=False, reorder="parity", early_release=0, reserve=False):
    n = len(queries)
    lanes = [Lane() for _ in range(4)]
    plans = [deque(rounds_of(fetches, speculative)) for _, fetches in queries]
    admitted = [None] * n
    lane_entry = [None] * n
    at_queue = [None] * n
    source = [None] * n
    written = [None] * n
    east = [None] * n
    bursts_left = [0] * n
    last_release = [0] * n
    rounds_done = [0] * n
    fetch_queue = []               # (ready, query, beats)
    id_free = [0] * ids
    bus_free = 0
    closed = {"window": 0, "reservations": 0, "entry credit": 0}
    result_queues = {s: deque() for s in range(5)}
    arriving = {}
    stalls = 0
    bursts = 0
    busy_sum = 0
    next_in = 0
    next_out = 0
    cycle = 0

    def to_queue(q, when, queue):
        at_queue[q] = when
        source[q] = queue
        arriving.setdefault(when, []).append(q)

    def park(q, when, beats):
        nonlocal bursts
        bursts_left[q] = len(beats)
        bursts += len(beats)
        for length in beats:
            fetch_queue.append((when, q, length))

    while next_out < n:
        # admission against the window, the park reservations and the entry credits
        if next_in < n:
            q = next_in
            lane = queries[q][0]
            waiting = sum(1 for k in range(max(0, q - 64), q)
                          if queries[k][0] == lane and lane_entry[k] > cycle)
            held = sum(1 for k in range(max(0, q - 1024), q) if at_queue[k] is None or at_queue[k] > cycle)
            if q >= window and (east[q - window] is None or east[q - window] > cycle - 1):
                closed["window"] += 1
            elif held >= reservations:
                closed["reservations"] += 1
            elif waiting >= 8:
                closed["entry credit"] += 1
            else:
                admitted[q] = cycle
                passes = plans[q][0][0] if plans[q] else 3
                lane_entry[q] = lanes[lane].enter(cycle + ENTRY, passes)
                if plans[q]:
                    level, _, beats = plans[q][0]
                    park(q, lane_entry[q] + PARKED + PASS * (level - 1), beats)
                else:
                    to_queue(q, lane_entry[q] + TO_QUEUE, lane)
                next_in += 1

        # one fetch a cycle takes a free ID in the order chosen
        ready = [f for f in fetch_queue if f[0] + GRANT_AFTER_PARK <= cycle]
        free = [i for i in range(ids) if id_free[i] <= cycle]
        f = None
        if reserve:
            # the last ID only serves the query at the head of the reorder order
            head = [f for f in ready if f[1] == next_out]
            if ids - 1 in free and head:
                f = min(head)
                free = [ids - 1]
            else:
                free = [i for i in free if i != ids - 1]
        if f is None and ready and free:
            f = min(ready, key=GRANT_ORDERS[order](plans, rounds_done))
        if f is not None:
            fetch_queue.remove(f)
            _, q, beats = f
            release = cycle + round_trip + HOLD_OVER + beats - 1
            bursts_left[q] -= 1
            if bursts_left[q] == 0 and plans[q][0][1] < 3:
                # the re-injection bus takes one query at a time, three beats each
                release = max(release, bus_free + REINJECTION)
                bus_free = release
            # an ID freed at the last beat leaves the re-injection's timing as it is
            id_free[free[0]] = release - early_release + GRANT_AFTER_FREE
            last_release[q] = max(last_release[q], release)
            if bursts_left[q] == 0:
                rounds_done[q] += 1
                _, resolved, _ = plans[q].popleft()
                done = last_release[q]
                if resolved == 3:
                    to_queue(q, done + FINAL, 4)
                else:
                    level = plans[q][0][0] if plans[q] else 4
                    passes = min(level, 3) - resolved
                    again = lanes[queries[q][0]].enter(done + REENTRY, passes)
                    if plans[q]:
                        park(q, again + PARKED + PASS * (passes - 1), plans[q][0][2])
                    else:
                        to_queue(q, again + PASS * passes, queries[q][0])
        busy_sum += sum(1 for i in range(ids) if id_free[i] > cycle + GRANT_AFTER_FREE)

        # results into the reorder queues; a full queue sends the result round its loop again
        for q in arriving.pop(cycle, []):
            depth = FINAL_QUEUE if source[q] == 4 else LANE_QUEUE
            if len(result_queues[source[q]]) >= depth:
                stalls += 1
                to_queue(q, cycle + REPEATED_PASS, source[q])
                continue
            result_queues[source[q]].append(q)

        # bank writes, oldest queue head first; the head of the order waits for the bypass
        banks = set()
        for s in sorted(range(5), key=lambda s: result_queues[s][0] if result_queues[s] else n):
            if not result_queues[s] or result_queues[s][0] == next_out:
                continue
            q = result_queues[s][0]
            if reorder == "packed":
                need = ({0}, {0, 1}, {1})[(q % window) % 3]
            else:
                need = {q % 2}
            if need & banks:
                continue
            banks |= need
            written[q] = cycle
            result_queues[s].popleft()

        # east port, in order, from the buffer or by the head bypass
        q = next_out
        if at_queue[q] is not None and at_queue[q] + QUEUE_TO_EAST <= cycle:
            if written[q] is not None and written[q] + 2 <= cycle:
                east[q] = cycle
            elif result_queues[source[q]] and result_queues[source[q]][0] == q:
                result_queues[source[q]].popleft()
                east[q] = cycle
            if east[q] is not None:
                next_out += 1
        cycle += 1

    done = sorted(east)
    a, b = n // 10, n - n // 10 - 1
    return dict(rate=1000.0 * (b - a) / (done[b] - done[a]),
                admitted=1000.0 * (b - a) / (admitted[b] - admitted[a]),
                worst=max(east[q] - admitted[q] for q in range(n)),
                closed=closed, stalls=stalls, bursts=bursts, ids_busy=busy_sum / cycle)


CANDIDATES = [
    ("today, window 256", dict()),
    ("a. packed reorder, window 384", dict(window=384, reorder="packed")),
    ("a. packed reorder, window 320", dict(window=320, reorder="packed")),
    ("b. park overflow 16: window 320, 48 reservations", dict(window=320, reservations=48)),
    ("b. park overflow 32: window 384, 32 reservations", dict(window=384, reservations=32)),
    ("c. speculative descent, window 256", dict(speculative=True)),
    ("c. speculative descent, window 384 packed", dict(speculative=True, window=384, reorder="packed")),
    ("d. IDs to the oldest query, window 256", dict(order="age")),
    ("d. ID freed at the last beat, window 256", dict(early_release=3)),
    ("a + d, window 384, ID freed at the last beat", dict(window=384, reorder="packed", early_release=3)),
    ("a + d, window 384, IDs to the oldest query", dict(window=384, reorder="packed", order="age")),
]

BUILT = dict(window=384, reorder="packed")

GRANTS = [
    ("arrival order (built)", dict()),
    ("oldest query first", dict(order="age")),
    ("refetch class first, arrival in class", dict(order="refetch")),
    ("pass 2 and 3 first, arrival in class", dict(order="pass")),
    ("one ID kept for the head query", dict(reserve=True)),
    ("refetch class first, one ID for the head", dict(order="refetch", reserve=True)),
    ("oldest first, one ID for the head", dict(order="age", reserve=True)),
    ("arrival order, ID freed at the last beat", dict(early_release=3)),
    ("oldest first, ID freed at the last beat", dict(order="age", early_release=3)),
    ("refetch class first, ID freed at the last beat", dict(order="refetch", early_release=3)),
]


def grant_table(streams, round_trip):
    """Rate of each grant rule on each stream, and its worst stream."""
    print(f"{'grant':48s} " + " ".join(f"{name:>7s}" for name, _ in streams) + f" {'worst':>7s} {'latency':>7s}")
    for name, options in GRANTS:
        results = [simulate(queries, round_trip=round_trip, **BUILT, **options) for _, queries in streams]
        rates = [r["rate"] for r in results]
        print(f"{name:48s} " + " ".join(f"{rate:7.1f}" for rate in rates)
              + f" {min(rates):7.1f} {max(r['worst'] for r in results):7d}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", default="workload")
    parser.add_argument("--round-trip", type=int, help="cycles, 100 (150 for slow_fetch) if not given")
    parser.add_argument("--window", type=int)
    parser.add_argument("--reservations", type=int)
    parser.add_argument("--order", choices=sorted(GRANT_ORDERS))
    parser.add_argument("--reorder", choices=["parity", "packed"])
    parser.add_argument("--speculative", action="store_true")
    parser.add_argument("--expect", type=float, help="measured rate that today's design must reproduce")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent, for --expect")
    parser.add_argument("--grants", action="store_true", help="the grant-order table at window 384")
    parser.add_argument("--streams", help="workload seed offsets, for example 1,101,201,301,401")
    parser.add_argument("--queries", type=int, help="queries in each stream (40,000 if not given), "
                        "or the first so many of the case")
    args = parser.parse_args()

    if args.streams:
        count = args.queries or 40000
        streams = [(f"+{offset}", stream_queries(int(offset), count)) for offset in args.streams.split(",")]
        print(f"workload streams at seed offsets {args.streams}, {count} queries each, "
              f"round trip {args.round_trip or 100}")
        grant_table(streams, args.round_trip or 100)
        return 0

    queries = read_queries(args.case)[:args.queries]
    round_trip = args.round_trip or (150 if args.case == "slow_fetch" else 100)
    counts = [sum(1 for q in queries if len(q[1]) == k) for k in range(4)]
    print(f"case {args.case}: {len(queries)} queries, {'/'.join(map(str, counts))} with 0/1/2/3 "
          f"fetches, round trip {round_trip}")

    given = {k: v for k, v in vars(args).items()
             if k in ("window", "reservations", "order", "reorder") and v is not None}
    if args.speculative:
        given["speculative"] = True
    if args.grants:
        grant_table([(args.case, queries)], round_trip)
        return 0
    if args.expect is not None:
        rows = [("today, window 256", {})]
    else:
        rows = [("given", given)] if given else CANDIDATES

    print(f"{'candidate':50s} {'rate':>6s} {'admit':>6s} {'worst':>6s} {'bursts':>6s} {'IDs':>5s} "
          f"{'window':>6s} {'resv':>5s} {'credit':>6s} {'stalls':>6s}")
    for name, options in rows:
        r = simulate(queries, round_trip=round_trip, **options)
        c = r["closed"]
        print(f"{name:50s} {r['rate']:6.1f} {r['admitted']:6.1f} {r['worst']:6d} {r['bursts']:6d} "
              f"{r['ids_busy']:5.2f} {c['window']:6d} {c['reservations']:5d} {c['entry credit']:6d} "
              f"{r['stalls']:6d}")
        if args.expect is not None:
            error = 100.0 * (r["rate"] - args.expect) / args.expect
            print(f"calibration: model {r['rate']:.1f} against measured {args.expect:.1f}, "
                  f"{error:+.2f}% (tolerance {args.tolerance}%)")
            if abs(error) > args.tolerance:
                print("calibration FAILED")
                return 1
            print("calibration ok")
    return 0


if __name__ == "__main__":
    sys.exit(main())
