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
POLICIES = ("tiers", "path")


@dataclass(frozen=True)
class Config:
    leaf_depth: int = 3
    staged: int = 3  # records a leaf holds in its next-tile registers
    arbitration: str = "tiers"
    store_reads: int = 1  # key store reads a cycle
    node_entries: int = 2  # output queue of a merge node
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


def on_path(took_left, head):
    """True when every node above a tree head took its last record from the head's side."""
    while head > 1:
        node = head // 2
        if took_left[node] != (head == 2 * node):
            return False
        head = node
    return True


def simulate(tiles, config=Config(), cycle_limit=None, trace=None):
    """Run a list of tiles (each a list of 32-bit parent keys in child order) back to back."""
    depth = config.leaf_depth
    policy = config.arbitration
    if depth < 3 or depth < config.staged or policy not in POLICIES:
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
    closed_at = [None] * count  # cycle in which the leaves may take the tile
    runs = [[[] for _ in range(LEAVES)] for _ in range(count)]
    run_written = [[None] * LEAVES for _ in range(count)]  # first cycle of the run's write-out
    expected = [None] * count
    reads = [0] * count

    # INGEST AND SORTER STATE
    ingest_tile = 0
    ingest_child = 0
    collect = []
    banks_free = BANKS
    bank_returns = []
    write_until = [-2, -2]
    input_stalls = 0
    bank_stalls = 0
    stall_before = [0] * count

    # LEAF STATE
    # Leaves 0 to 14 read the key store of their tile, leaf 15 the sorter bank, which grants every read.
    # A read granted in cycle c is in the queue at the end of c + 1, so it can be popped in c + 2.
    active = [False] * LEAVES
    leaf_tile = [-1] * LEAVES
    queue = [deque() for _ in range(LEAVES)]
    arriving = [None] * LEAVES
    remaining = [0] * LEAVES
    popped = [False] * LEAVES
    owed = [0] * LEAVES
    pointer = [0, 0]

    # TREE, GATHER AND MAP STATE
    nodes = [deque() for _ in range(LEAVES)]  # node k has inputs 2k and 2k+1; 16.. are leaves
    took_left = [False] * LEAVES
    heads = [None] * (2 * LEAVES)
    gather = []
    next_issue = 0
    map_tile = 0
    map_position = 0
    map_stage = deque()  # (ready cycle, tile, position)
    holdoff_until = 0
    held = [False] * count
    map_done = 0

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
        for leaf in range(LEAVES):
            head = None
            if active[leaf]:
                if queue[leaf]:
                    head = queue[leaf][0]
                elif remaining[leaf] == 0 and arriving[leaf] is None:
                    head = (leaf_tile[leaf] << TILE_SHIFT) | MARK
            heads[LEAVES + leaf] = head
        for node in range(1, LEAVES):
            heads[node] = nodes[node][0] if nodes[node] else None
        full = [len(nodes[node]) >= config.node_entries for node in range(LEAVES)]
        path = [on_path(took_left, LEAVES + leaf) for leaf in range(LEAVES)]

        # MERGE NODES
        # Bottom-up, so that every node sees its own start-of-cycle occupancy.
        leaf_pops = []
        for node in range(LEAVES - 1, 0, -1):
            output = nodes[node]
            if len(output) >= config.node_entries:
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
            took_left[node] = taken[0] == 2 * node
            for source in taken:
                if source >= LEAVES:
                    leaf_pops.append(source - LEAVES)
                else:
                    nodes[source].popleft()

        # REFILL REQUESTS AND GRANTS
        requests = ([], [])
        for leaf in range(LEAVES - 1):
            fill = len(queue[leaf]) + (arriving[leaf] is not None)
            tile = leaf_tile[leaf]
            if remaining[leaf] and fill < depth:
                requests[tile & 1].append(leaf)
        grants = []
        for store in (0, 1) * config.store_reads:
            candidates = [leaf for leaf in requests[store] if leaf not in grants]
            if not candidates:
                continue
            tiers = []
            if policy == "path":
                tiers.append([leaf for leaf in candidates if path[leaf]])
            flowing = [leaf for leaf in candidates if not full[LEAVES // 2 + leaf // 2]]
            tiers.append([leaf for leaf in flowing
                          if popped[leaf] or not queue[leaf] and arriving[leaf] is None])
            tiers.append([leaf for leaf in flowing if owed[leaf]])
            tiers.append(candidates)
            chosen_tier = next(tier for tier in tiers if tier)
            chosen = min(chosen_tier, key=lambda leaf: (leaf - pointer[store]) % (LEAVES - 1))
            pointer[store] = chosen + 1
            grants.append(chosen)

        # LEAF UPDATE
        bank_leaf = LEAVES - 1
        reading = list(grants)
        if remaining[bank_leaf] and len(queue[bank_leaf]) + (arriving[bank_leaf] is not None) < depth:
            reading.append(bank_leaf)
        for leaf in range(LEAVES):
            pop = leaf in leaf_pops
            pop_mark = pop and not queue[leaf]
            pop_record = pop and not pop_mark
            granted = leaf in reading
            if granted and leaf < bank_leaf and owed[leaf]:
                owed[leaf] -= 1
            if pop_record:
                queue[leaf].popleft()
                owed[leaf] += 1
            if arriving[leaf] is not None:
                queue[leaf].append(arriving[leaf])
                arriving[leaf] = None
            if granted:
                tile = leaf_tile[leaf]
                run = runs[tile][leaf]
                position = len(run) - remaining[leaf]
                if leaf < bank_leaf and run_written[tile][leaf] + position >= cycle:
                    raise OrderError(f"leaf {leaf} reads tile {tile} position {position} before it is written")
                arriving[leaf] = run[position]
                remaining[leaf] -= 1
                if leaf == bank_leaf and remaining[leaf] == 0:
                    bank_returns.append(cycle + 1)
            popped[leaf] = pop_record

            # A leaf takes the next tile when its mark leaves and that tile has closed.
            upcoming = leaf_tile[leaf] + 1
            ready = upcoming < count and closed_at[upcoming] is not None and closed_at[upcoming] <= cycle
            if (pop_mark or not active[leaf]) and ready:
                run = runs[upcoming][leaf]
                staged = 2 if leaf == bank_leaf else config.staged
                leaf_tile[leaf] = upcoming
                active[leaf] = True
                queue[leaf] = deque(run[:staged])
                remaining[leaf] = max(len(run) - staged, 0)
                owed[leaf] = 0
            elif pop_mark:
                active[leaf] = False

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
            occupancy = [len(entries) + (arrival is not None) for entries, arrival in zip(queue, arriving)]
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
                # The slot is released one cycle after the last read is issued, and the first beat
                # reaches the sorter one cycle later.
                previous = times[tile - 2].last_read
                ready = previous is not None and previous + 3 <= cycle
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
                    store = tile & 1
                    if last:
                        runs[tile][LEAVES - 1] = ordered
                        record.close = cycle
                        # The tile closes two cycles after its last record, once its last run has
                        # moved, and never while a run of it is still on its way to the key store.
                        closed_at[tile] = max(cycle + 2, write_until[store] - 1)
                        if len(ordered) <= 2:
                            bank_returns.append(cycle + 1)
                        expected[tile] = sorted(
                            (tile << TILE_SHIFT) | (key << 8) | index for index, key in enumerate(tiles[tile]))
                    else:
                        if write_until[store] >= cycle + 1:
                            raise OrderError(f"key store {store} written by two runs at cycle {cycle}")
                        if leaf_tile[run] < tile - 1:
                            raise OrderError(f"leaf {run} next-tile registers overwritten at cycle {cycle}")
                        write_until[store] = cycle + RUN
                        bank_returns.append(cycle + RUN + 1)
                        runs[tile][run] = ordered
                        run_written[tile][run] = cycle + 1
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
# Full tiles in which the merge takes one leaf's records in blocks, as in the bench's workload run:
# (block length, leaf order of the blocks, children a parent)
BLOCKY = {
    "blocks16_rising": (16, "rising", 1),
    "blocks16_falling": (16, "falling", 1),
    "blocks16_shuffled": (16, "shuffled", 1),
    "blocks8_shuffled": (8, "shuffled", 1),
    "blocks4_shuffled": (4, "shuffled", 1),
    "blocks16_rising_pairs": (16, "rising", 2),
}
RECOMMENDED = Config()
TARGET = 272


def tile_keys(rng, pattern, children=256):
    """Parent keys of one tile in child order, at stride 2 on every axis."""
    if pattern in BLOCKY:
        return blocky_keys(rng, *BLOCKY[pattern])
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


def blocky_keys(rng, block, order, siblings):
    """Ranks in merge order dealt to the runs in blocks of one leaf, in hash order inside each run."""
    blocks = [leaf for leaf in range(LEAVES) for _ in range(RUN // block)]
    if order == "falling":
        blocks.reverse()
    elif order == "shuffled":
        rng.shuffle(blocks)
    positions = [rng.sample(range(RUN * leaf, RUN * leaf + RUN), RUN) for leaf in range(LEAVES)]
    rank = [0] * (RUN * LEAVES)
    for number, leaf in enumerate(blocks):
        for step in range(block):
            rank[positions[leaf].pop()] = number * block + step
    return [parent_key(pack_coord(2 * (value // siblings % 8), 2 * (value // siblings // 8 % 8),
                                  2 * (value // siblings // 64)), (2, 2, 2))[0] for value in rank]


def workload(pattern, count, seed, children=256):
    if pattern not in PATTERNS and pattern not in BLOCKY:
        raise ValueError(f"pattern is one of {PATTERNS + tuple(BLOCKY)}")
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
    patterns = ["random", "siblings"] + list(BLOCKY)
    configs = [
        ("frozen RTL, two staged records", Config(staged=2)),
        ("four-entry leaves", Config(staged=2, leaf_depth=4)),
        ("three-entry node queues", Config(staged=2, node_entries=3)),
        ("two key store reads a cycle", Config(staged=2, store_reads=2)),
        ("drained path read first", Config(staged=2, arbitration="path")),
        ("three staged records", RECOMMENDED),
    ]
    cases = [(pattern, arguments.short_tiles, arguments.seed, config, 256)
             for _, config in configs for pattern in patterns]
    results = run_cases(cases, arguments.jobs)

    rows = []
    for index, (name, _) in enumerate(configs):
        figures = results[len(patterns) * index:len(patterns) * (index + 1)]
        rows.append([name] + [f"{figure['period']:.1f}" for figure in figures])
    print(f"Full tiles back to back ({arguments.short_tiles} of each pattern), both outputs ready; "
          f"mean period counted from tile 2.")
    print_table(["leaves"] + patterns, rows)

    recommended = run_case(("random", arguments.tiles, arguments.seed, RECOMMENDED, 256))
    print(f"{arguments.tiles} random tiles: mean {recommended['period']:.1f}, longest interval "
          f"{recommended['worst']}, reads lost {recommended['loss']:.1f} mean and {recommended['loss_max']} worst, "
          f"slot held {recommended['hold']:.1f} mean and {recommended['hold_max']} worst")
    lanes = run_case(("random", arguments.short_tiles, arguments.seed, Config(reduce_lanes=32), 256))
    print(f"32 reduce lanes: mean {lanes['period']:.1f} cycles, {lanes['period'] * 32 / 64:.1f} at full width")

    worst = max(recommended["period"], *(results[len(patterns) * (len(configs) - 1) + index]["period"]
                                         for index in range(len(patterns))))
    verdict = "met" if worst <= TARGET else "missed"
    print(f"Slowest pattern with three staged records: {worst:.1f} cycles, target {TARGET} {verdict}")
    return worst <= TARGET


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
    results = run_cases_configs(short, [Config(map_holdoff=holdoff, map_holdoff_every=every)
                                        for holdoff, every in cases], arguments.jobs)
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
