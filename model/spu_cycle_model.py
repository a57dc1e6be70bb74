"""Cycle model of the run sorter, merge tree, leaf refill and slot schedule."""

import argparse
import os
import random
import statistics
import sys
from collections import deque
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field

from spu_model import pack_coord, parent_key

RUN = 16
LEAVES = 16
BANKS = 3

# A record is the integer {tile, key, child index}. The end-of-run mark of a tile sets bit 40, so it
# compares above every record of its own tile and below every record of the next.
TILE_SHIFT = 41
MARK = 1 << 40
POLICIES = ("round_robin", "empty_first", "smallest_key", "oldest")


@dataclass(frozen=True)
class Config:
    leaf_depth: int = 2
    refill_latency: int = 2  # cycles from a leaf pop to its refilled record being poppable
    arbitration: str = "empty_first"
    reduce_lanes: int = 64
    map_holdoff: int = 0  # map_ready low for this many cycles when a tile's map reaches the port
    map_holdoff_every: int = 1  # on every tile, or on every second, third and so on
    map_entries: int = 3  # output stage entries plus map reads in flight


@dataclass
class TileTimes:
    size: int
    start: int = None  # first record into the sorter
    close: int = None  # last record into the sorter
    first_pop: int = None  # first record taken from the root
    first_read: int = None  # first feature read, first map write
    last_read: int = None  # last feature read; the slot is free from the next cycle
    map_first: int = None
    map_last: int = None  # last map read; the map store is free from the next cycle

    @property
    def slot_hold(self):
        return self.last_read - self.start + 1

    @property
    def map_hold(self):
        return self.map_last - self.first_read + 1

    @property
    def gather_loss(self):
        return self.last_read - self.first_read + 1 - self.size


@dataclass
class Result:
    config: Config
    tiles: list
    cycles: int
    input_stalls: int
    bank_stalls: int
    stall_before: list = field(default_factory=list)  # stall cycles before each tile's first beat

    def intervals(self, first=2):
        starts = [tile.start for tile in self.tiles]
        return [later - earlier for earlier, later in zip(starts[first:], starts[first + 1:])]

    def period(self, first=2):
        starts = [tile.start for tile in self.tiles]
        return (starts[-1] - starts[first]) / (len(starts) - 1 - first)


class OrderError(AssertionError):
    pass


def simulate(tiles, config=Config(), cycle_limit=None, trace=None):
    """Run a list of tiles (each a list of 32-bit parent keys in child order) back to back."""
    depth = config.leaf_depth
    latency = config.refill_latency
    policy = config.arbitration
    if depth < 2 or latency < 2 or policy not in POLICIES:
        raise ValueError(f"unsupported configuration {config}")
    if config.reduce_lanes not in (32, 64):
        raise ValueError("reduce lanes are 32 or 64")
    issue_gap = 64 // config.reduce_lanes
    count = len(tiles)
    for keys in tiles:
        if not 1 <= len(keys) <= 256:
            raise ValueError("a tile holds 1 to 256 children")
    if cycle_limit is None:
        cycle_limit = (1200 + config.map_holdoff) * count + 2000

    times = [TileTimes(size=len(keys)) for keys in tiles]
    full_runs = [0] * count  # runs written to the key store so far
    closed = [False] * count
    close_cycle = [None] * count
    runs = [[None] * LEAVES for _ in range(count)]
    run_written = [[None] * LEAVES for _ in range(count)]  # first cycle of the run's write-out
    expected = [None] * count
    reads = [0] * count

    # INGEST AND SORTER STATE
    ingest_tile = 0
    ingest_child = 0
    collect = []
    banks_free = BANKS
    bank_returns = []
    write_from = [-1, -1]
    write_until = [-2, -2]
    input_stalls = 0
    bank_stalls = 0
    stall_before = [0] * count

    # LEAF STATE
    fifo = [deque() for _ in range(LEAVES - 1)]  # (ready cycle, item), reads in flight included
    head_tile = [0] * (LEAVES - 1)
    popped = [0] * (LEAVES - 1)
    fetch_tile = [0] * (LEAVES - 1)
    fetch_position = [0] * (LEAVES - 1)
    staging_tile = [None] * (LEAVES - 1)
    staging_ready = [0] * (LEAVES - 1)
    staging_taken = [2] * (LEAVES - 1)
    freed = [deque() for _ in range(LEAVES - 1)]
    pointer = [0, 0]
    last_popped = [0] * (LEAVES - 1)
    last_head_tile = 0
    last_pointer = 0

    # TREE, GATHER AND MAP STATE
    nodes = [deque() for _ in range(LEAVES)]  # node k has inputs 2k and 2k+1; 16.. are leaves
    heads = [None] * (2 * LEAVES)
    gather = []
    next_issue = 0
    map_tile = 0
    map_position = 0
    map_stage = deque()  # (ready cycle, tile, position)
    holdoff_until = 0
    held = [False] * count
    map_done = 0

    def run_length(tile, leaf):
        if tile >= count:
            return None
        if leaf < full_runs[tile]:
            return RUN
        return 0 if closed[tile] else None

    cycle = 0
    while map_done < count:
        if cycle > cycle_limit:
            raise RuntimeError(f"no progress by cycle {cycle}: map of tile {map_tile} of {count}")

        if bank_returns:
            returned = [when for when in bank_returns if when <= cycle]
            if returned:
                banks_free += len(returned)
                bank_returns = [when for when in bank_returns if when > cycle]

        # LEAF HEADS
        for leaf in range(LEAVES - 1):
            queue = fifo[leaf]
            tile = head_tile[leaf]
            if queue and queue[0][1] >> TILE_SHIFT == tile:
                heads[LEAVES + leaf] = queue[0][1] if queue[0][0] <= cycle else None
            else:
                length = run_length(tile, leaf)
                finished = length is not None and popped[leaf] == length
                heads[LEAVES + leaf] = (tile << TILE_SHIFT) | MARK if finished else None
        tile = last_head_tile
        if tile < count and closed[tile] and close_cycle[tile] < cycle:
            last_run = runs[tile][LEAVES - 1]
            finished = last_pointer == len(last_run)
            heads[2 * LEAVES - 1] = (tile << TILE_SHIFT) | MARK if finished else last_run[last_pointer]
        else:
            heads[2 * LEAVES - 1] = None
        for node in range(1, LEAVES):
            heads[node] = nodes[node][0] if nodes[node] else None

        # MERGE NODES
        # Bottom-up, so that every node sees its own start-of-cycle occupancy.
        leaf_pops = []
        for node in range(LEAVES - 1, 0, -1):
            output = nodes[node]
            if len(output) >= 2:
                continue
            left = heads[2 * node]
            right = heads[2 * node + 1]
            if left is None or right is None:
                continue
            if (left ^ right) >> TILE_SHIFT:
                raise OrderError(f"node {node} holds two tiles at cycle {cycle}")
            if left & right & MARK:
                output.append(left)
                taken = (2 * node, 2 * node + 1)
            elif left < right:
                output.append(left)
                taken = (2 * node,)
            else:
                output.append(right)
                taken = (2 * node + 1,)
            for source in taken:
                if source >= LEAVES:
                    leaf_pops.append(source - LEAVES)
                else:
                    nodes[source].popleft()

        # LEAF FETCH AND REFILL REQUESTS
        requests = ([], [])
        for leaf in range(LEAVES - 1):
            queue = fifo[leaf]
            space = depth - len(queue)
            if space <= 0:
                continue
            while True:
                tile = fetch_tile[leaf]
                length = run_length(tile, leaf)
                if length is None or fetch_position[leaf] < length or tile > head_tile[leaf]:
                    break
                fetch_tile[leaf] = tile + 1
                fetch_position[leaf] = 0
            if length is None or fetch_position[leaf] >= length:
                continue
            position = fetch_position[leaf]
            if position < 2:
                if staging_tile[leaf] != tile:
                    continue
                while position < 2 and space > 0 and staging_ready[leaf] + position <= cycle:
                    queue.append((cycle + 1, runs[tile][leaf][position]))
                    staging_taken[leaf] = position + 1
                    if freed[leaf]:
                        freed[leaf].popleft()
                    position += 1
                    space -= 1
                fetch_position[leaf] = position
            else:
                store = tile & 1
                if not write_from[store] <= cycle <= write_until[store]:
                    requests[store].append(leaf)

        grants = []
        for store in (0, 1):
            candidates = requests[store]
            if not candidates:
                continue
            if len(candidates) == 1:
                chosen = candidates[0]
            elif policy == "round_robin":
                chosen = min(candidates, key=lambda leaf: (leaf - pointer[store]) % (LEAVES - 1))
            elif policy == "empty_first":
                chosen = min(candidates,
                             key=lambda leaf: (len(fifo[leaf]), (leaf - pointer[store]) % (LEAVES - 1)))
            elif policy == "smallest_key":
                chosen = min(candidates, key=lambda leaf: (len(fifo[leaf]), last_popped[leaf], leaf))
            else:
                chosen = min(candidates, key=lambda leaf: (freed[leaf][0] if freed[leaf] else cycle, leaf))
            pointer[store] = (chosen + 1) % (LEAVES - 1)
            tile = fetch_tile[chosen]
            position = fetch_position[chosen]
            if run_written[tile][chosen] + position >= cycle:
                raise OrderError(f"leaf {chosen} reads tile {tile} position {position} before it is written")
            fifo[chosen].append((cycle + latency - 1, runs[tile][chosen][position]))
            fetch_position[chosen] = position + 1
            grants.append(chosen)
            if freed[chosen]:
                freed[chosen].popleft()

        # LEAF POPS
        for leaf in leaf_pops:
            if leaf == LEAVES - 1:
                tile = last_head_tile
                if last_pointer < len(runs[tile][LEAVES - 1]):
                    last_pointer += 1
                else:
                    last_head_tile = tile + 1
                    last_pointer = 0
                    bank_returns.append(cycle + 1)
                continue
            queue = fifo[leaf]
            if queue and queue[0][1] >> TILE_SHIFT == head_tile[leaf]:
                last_popped[leaf] = queue.popleft()[1]
                popped[leaf] += 1
                freed[leaf].append(cycle)
            else:
                head_tile[leaf] += 1
                popped[leaf] = 0

        # GATHER
        consumed = 0
        if gather:
            first = gather[0]
            if first & MARK:
                consumed = 1
            elif len(gather) == 2 and cycle >= next_issue:
                tile = first >> TILE_SHIFT
                record = times[tile]
                if record.first_read is not None or tile < 2 or (
                        times[tile - 2].map_last is not None and times[tile - 2].map_last < cycle):
                    if first != expected[tile][reads[tile]]:
                        raise OrderError(f"tile {tile} read {reads[tile]} out of order")
                    reads[tile] += 1
                    if record.first_read is None:
                        record.first_read = cycle
                    if gather[1] & MARK:
                        record.last_read = cycle
                    consumed = 1
                    next_issue = cycle + issue_gap
        root = heads[1]
        root_popped = root is not None and len(gather) - consumed < 2
        if root_popped:
            nodes[1].popleft()
            if not root & MARK:
                record = times[root >> TILE_SHIFT]
                if record.first_pop is None:
                    record.first_pop = cycle
        del gather[:consumed]
        if root_popped:
            gather.append(root)

        if trace is not None:
            occupancy = [len(queue) for queue in fifo]
            trace.append((cycle, root if root_popped else None, sorted(leaf_pops), grants, occupancy))

        # MAP READ-OUT
        stage_count = len(map_stage)
        if map_stage and map_stage[0][0] <= cycle:
            _, tile, position = map_stage[0]
            if position == 0 and not held[tile]:
                held[tile] = True
                if tile % config.map_holdoff_every == 0:
                    holdoff_until = cycle + config.map_holdoff
            if cycle >= holdoff_until:
                map_stage.popleft()
                if position == times[tile].size - 1:
                    map_done += 1
        if map_tile < count and stage_count < config.map_entries:
            record = times[map_tile]
            if record.last_read is not None and record.last_read < cycle:
                map_stage.append((cycle + 2, map_tile, map_position))
                if map_position == 0:
                    record.map_first = cycle
                map_position += 1
                if map_position == record.size:
                    record.map_last = cycle
                    map_tile += 1
                    map_position = 0

        # INGEST AND RUN SORTER
        if ingest_tile < count:
            tile = ingest_tile
            child = ingest_child
            ready = True
            if child == 0 and tile >= 2:
                previous = times[tile - 2].last_read
                ready = previous is not None and previous < cycle
            if ready and child % RUN == 0 and banks_free == 0:
                ready = False
                bank_stalls += 1
            if ready:
                record = times[tile]
                if child == 0:
                    record.start = cycle
                if child % RUN == 0:
                    banks_free -= 1
                    collect = []
                collect.append((tile << TILE_SHIFT) | (tiles[tile][child] << 8) | child)
                last = child == record.size - 1
                if child % RUN == RUN - 1 or last:
                    run = child // RUN
                    ordered = sorted(collect)
                    if last:
                        runs[tile][LEAVES - 1] = ordered
                        closed[tile] = True
                        close_cycle[tile] = cycle
                        record.close = cycle
                        expected[tile] = sorted(
                            (tile << TILE_SHIFT) | (key << 8) | index for index, key in enumerate(tiles[tile]))
                    else:
                        store = tile & 1
                        if write_until[store] >= cycle + 1:
                            raise OrderError(f"key store {store} written by two runs at cycle {cycle}")
                        write_from[store] = cycle + 1
                        write_until[store] = cycle + RUN
                        bank_returns.append(cycle + RUN + 1)
                        runs[tile][run] = ordered
                        run_written[tile][run] = cycle + 1
                        full_runs[tile] = run + 1
                        if staging_tile[run] is not None and staging_taken[run] < 2:
                            raise OrderError(f"leaf {run} next-tile registers overwritten at cycle {cycle}")
                        staging_tile[run] = tile
                        staging_ready[run] = cycle + 2
                        staging_taken[run] = 0
                if last:
                    ingest_tile += 1
                    ingest_child = 0
                else:
                    ingest_child += 1
            else:
                input_stalls += 1
                if child == 0:
                    stall_before[tile] += 1

        cycle += 1

    return Result(config=config, tiles=times, cycles=cycle, input_stalls=input_stalls, bank_stalls=bank_stalls,
                  stall_before=stall_before)


# WORKLOADS

PATTERNS = ("random", "siblings", "sorted", "reverse")
RECOMMENDED = Config()
TARGET = 272


def tile_keys(rng, pattern, children=256):
    """Parent keys of one tile in child order, at stride 2 on every axis."""
    if pattern == "siblings":
        parents = -(-children // 8)
        chosen = rng.sample(range(4 * 4 * 4), parents) if parents <= 64 else rng.sample(range(512), parents)
        edge = 4 if parents <= 64 else 8
        coords = []
        for number in chosen:
            x, y, z = number % edge, number // edge % edge, number // (edge * edge)
            coords += [pack_coord(2 * x + (offset & 1), 2 * y + (offset >> 1 & 1), 2 * z + (offset >> 2))
                       for offset in range(8)]
        coords = rng.sample(coords, children)
    else:
        chosen = rng.sample(range(8 * 8 * 8), children)
        coords = [pack_coord(2 * (number % 8) + rng.randrange(2), 2 * (number // 8 % 8) + rng.randrange(2),
                             2 * (number // 64) + rng.randrange(2)) for number in chosen]
    keys = [parent_key(coord, (2, 2, 2))[0] for coord in coords]
    if pattern == "sorted":
        keys.sort()
    elif pattern == "reverse":
        keys.sort(reverse=True)
    return keys


def workload(pattern, count, seed, children=256):
    if pattern not in PATTERNS:
        raise ValueError(f"pattern is one of {PATTERNS}")
    rng = random.Random(f"{pattern}-{seed}-{children}")
    if not isinstance(children, (list, tuple)):
        children = [children] * count
    return [tile_keys(rng, pattern, size) for size in children]


def summary(result, first=2):
    tiles = result.tiles[first:]
    return {
        "period": result.period(first),
        "worst": max(result.intervals(first)),
        "hold": statistics.mean(tile.slot_hold for tile in tiles),
        "hold_max": max(tile.slot_hold for tile in tiles),
        "loss": statistics.mean(tile.gather_loss for tile in tiles),
        "loss_max": max(tile.gather_loss for tile in tiles),
        "map_hold": statistics.mean(tile.map_hold for tile in tiles),
        "map_hold_max": max(tile.map_hold for tile in tiles),
        "bank_stalls": result.bank_stalls,
    }


def run_case(case):
    pattern, count, seed, config, children = case
    return summary(simulate(workload(pattern, count, seed, children), config))


def run_cases(cases, jobs):
    if jobs <= 1:
        return [run_case(case) for case in cases]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(run_case, cases))


# REPORTS

def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def report_period(arguments):
    policies = POLICIES if arguments.policy == "all" else (arguments.policy,)
    configs = [Config(leaf_depth=depth, refill_latency=latency, arbitration=policy)
               for policy in policies for depth in (2, 3, 4) for latency in (2, 3)]
    cases = []
    for config in configs:
        cases.append(("random", arguments.tiles, arguments.seed, config, 256))
        for pattern in ("siblings", "sorted", "reverse"):
            cases.append((pattern, arguments.short_tiles, arguments.seed, config, 256))
    results = run_cases(cases, arguments.jobs)

    rows = []
    for index, config in enumerate(configs):
        random_case, siblings, ordered, reverse = results[4 * index:4 * index + 4]
        rows.append([config.arbitration, config.leaf_depth, config.refill_latency,
                     f"{random_case['period']:.1f}", random_case["worst"],
                     f"{random_case['loss']:.1f}", random_case["loss_max"], f"{random_case['hold']:.1f}",
                     random_case["hold_max"],
                     f"{siblings['period']:.1f}", f"{ordered['period']:.1f}", f"{reverse['period']:.1f}"])
    print(f"Full tiles back to back, both outputs ready; random: {arguments.tiles} tiles, "
          f"others: {arguments.short_tiles} tiles; period counted from tile 2.")
    print_table(["arbitration", "depth", "latency", "mean", "worst", "loss", "loss max", "slot", "slot max",
                 "siblings", "sorted", "reverse"], rows)

    lanes = run_case(("random", arguments.short_tiles, arguments.seed,
                      Config(RECOMMENDED.leaf_depth, RECOMMENDED.refill_latency, RECOMMENDED.arbitration,
                             reduce_lanes=32), 256))
    print(f"32 reduce lanes, recommended leaves: mean {lanes['period']:.1f} cycles, "
          f"{lanes['period'] * 32 / 64:.1f} at full width")

    recommended = results[4 * configs.index(RECOMMENDED)] if RECOMMENDED in configs else run_case(
        ("random", arguments.tiles, arguments.seed, RECOMMENDED, 256))
    verdict = "met" if recommended["period"] <= TARGET else "missed"
    print(f"Recommended {RECOMMENDED.arbitration}, depth {RECOMMENDED.leaf_depth}, latency "
          f"{RECOMMENDED.refill_latency}: mean {recommended['period']:.1f} cycles, target {TARGET} {verdict}")
    return recommended["period"] <= TARGET


def report_partial(arguments):
    sizes = list(range(1, 257)) if arguments.all else [1, 2, 4, 8, 16, 17, 20, 24, 32, 33, 48, 49, 64, 65,
                                                         96, 128, 129, 192, 240, 241, 248, 255, 256]
    cases = [("random", arguments.short_tiles, arguments.seed, RECOMMENDED, size) for size in sizes]
    results = run_cases(cases, arguments.jobs)
    rows = [[size, f"{result['period']:.1f}", f"{size / result['period']:.3f}", result["hold_max"]]
            for size, result in zip(sizes, results)]
    print(f"Tiles of one size back to back ({arguments.short_tiles} tiles, random keys), recommended leaves.")
    print_table(["children", "cycles per tile", "children per cycle", "slot max"], rows)


def report_stall(arguments):
    sizes = [1, 4, 8, 16, 20, 32, 64, 128, 192, 240]
    rows = []
    for size in sizes:
        children = ([256] * 3 + [size]) * 6 + [256] * 3
        result = simulate(workload("random", len(children), arguments.seed, children), RECOMMENDED)
        small = [index for index, value in enumerate(children) if value == size and index >= 4]
        before = statistics.mean(result.stall_before[index] for index in small)
        after = statistics.mean(result.stall_before[index + 1] for index in small)
        added = statistics.mean(result.tiles[index + 1].start - result.tiles[index - 1].start for index in small)
        full = statistics.mean(result.tiles[index - 1].start - result.tiles[index - 2].start for index in small)
        rows.append([size, f"{before:.1f}", f"{after:.1f}", f"{added - full:.1f}"])
    print("One small tile after every three full tiles, random keys, recommended leaves.")
    print_table(["children", "stall before it", "stall before next full", "cycles it adds"], rows)


def report_map(arguments):
    tiles = workload("random", arguments.tiles, arguments.seed)
    base = simulate(tiles, RECOMMENDED)
    figures = summary(base)
    period = figures["period"]
    print(f"Full random tiles ({arguments.tiles}), recommended leaves: period {period:.1f}, "
          f"map store hold mean {figures['map_hold']:.1f} max {figures['map_hold_max']}, "
          f"2P - hold: mean {2 * period - figures['map_hold']:.1f}, least {2 * period - figures['map_hold_max']:.1f}")

    holdoffs = [0, 4, 8, 16, 32]
    spacings = [1, 2, 4, 8]
    cases = [(holdoff, every) for every in spacings for holdoff in holdoffs[1:]]
    short = tiles[:arguments.short_tiles * 2]
    reference = simulate(short, RECOMMENDED)
    results = run_cases_configs(short, [Config(RECOMMENDED.leaf_depth, RECOMMENDED.refill_latency,
                                               RECOMMENDED.arbitration, map_holdoff=holdoff,
                                               map_holdoff_every=every) for holdoff, every in cases],
                                arguments.jobs)
    rows = []
    for every in spacings:
        row = [every]
        for holdoff in holdoffs[1:]:
            result = results[cases.index((holdoff, every))]
            row.append(f"{result.period():.1f} / {result.cycles - reference.cycles}")
        rows.append(row)
    print(f"map_ready low for N cycles when the map of every k-th tile reaches the port "
          f"({len(short)} tiles); period, and cycles added to the whole run (reference {reference.period():.1f}).")
    print_table(["k"] + [f"N = {holdoff}" for holdoff in holdoffs[1:]], rows)


def simulate_config(case):
    tiles, config = case
    return simulate(tiles, config)


def run_cases_configs(tiles, configs, jobs):
    if jobs <= 1:
        return [simulate(tiles, config) for config in configs]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(simulate_config, [(tiles, config) for config in configs]))


def main():
    parser = argparse.ArgumentParser(description="Cycle model reports.")
    parser.add_argument("report", choices=("period", "partial", "stall", "map", "all"))
    parser.add_argument("--tiles", type=int, default=300, help="tiles in the random full-tile runs")
    parser.add_argument("--short-tiles", type=int, default=40, help="tiles in the other runs")
    parser.add_argument("--policy", default=RECOMMENDED.arbitration, choices=POLICIES + ("all",))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=min(2, os.cpu_count() or 1))
    parser.add_argument("--all", action="store_true", help="every tile size from 1 to 256")
    arguments = parser.parse_args()

    status = 0
    if arguments.report in ("period", "all"):
        status |= not report_period(arguments)
    if arguments.report in ("partial", "all"):
        report_partial(arguments)
    if arguments.report in ("stall", "all"):
        report_stall(arguments)
    if arguments.report in ("map", "all"):
        report_map(arguments)
    return status


if __name__ == "__main__":
    sys.exit(main())
