import json
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import spu_cycle_model as cycle_model
import spu_model as model

CASES = json.loads((Path(__file__).parent / "cases" / "model_tiles.json").read_text())


def features(entry):
    values = [entry.get("fill", 0)] * model.CHANNELS
    for channel, value in entry.get("channels", {}).items():
        values[int(channel)] = value
    return values


def children_of(case):
    return [(model.pack_coord(*child["coord"]), features(child)) for child in case["children"]]


# PACKING

@pytest.mark.parametrize("entry", CASES["coords"], ids=lambda entry: str(entry["xyz"]))
def test_coord_packing(entry):
    word = int(entry["word"], 16)
    assert model.pack_coord(*entry["xyz"]) == word
    assert model.unpack_coord(word) == tuple(entry["xyz"])


@pytest.mark.parametrize("entry", CASES["features"], ids=lambda entry: entry["word"][-8:])
def test_feature_packing(entry):
    word = int(entry["word"], 16)
    assert model.pack_features(features(entry)) == word
    assert model.unpack_features(word) == features(entry)


@pytest.mark.parametrize("entry", CASES["map_words"], ids=lambda entry: entry["word"])
def test_map_record_bits(entry):
    word = int(entry["word"], 16)
    assert model.pack_map(entry["parent"], entry["child"], entry["offset"], entry["sequence"]) == word
    fields = model.unpack_map(word)
    assert (fields.parent, fields.child, fields.offset) == (entry["parent"], entry["child"], entry["offset"])
    assert fields.sequence == entry["sequence"] % model.SEQUENCE_MODULUS


@pytest.mark.parametrize("entry", CASES["stride_registers"], ids=lambda entry: str(entry["value"]))
def test_stride_register(entry):
    assert model.strides_from_register(entry["value"]) == tuple(entry["strides"])
    assert model.register_from_strides(entry["strides"]) == entry["value"]


def test_packing_rejects_out_of_range():
    with pytest.raises(ValueError):
        model.pack_coord(2048, 0, 0)
    with pytest.raises(ValueError):
        model.pack_features([128] + [0] * 63)
    with pytest.raises(ValueError):
        model.pack_map(256, 0, 0, 0)


# HAND-WORKED TILES

@pytest.mark.parametrize("case", CASES["tiles"], ids=lambda case: case["name"])
def test_hand_worked_tile(case):
    parents, map_records = model.pool_tile(children_of(case), tuple(case["strides"]), case["sequence"])

    assert len(parents) == len(case["parents"])
    for number, (parent, expected) in enumerate(zip(parents, case["parents"])):
        assert model.unpack_coord(parent.coord) == tuple(expected["coord"]), f"parent {number}"
        assert parent.mask == int(expected["mask"], 2), f"parent {number}"
        assert list(parent.features) == features(expected), f"parent {number}"
        assert parent.last == (number == len(parents) - 1)

    assert [record.data for record in map_records] == [int(word, 16) for word in case["map"]]
    assert [record.last for record in map_records] == [index == len(map_records) - 1
                                                       for index in range(len(map_records))]


# STREAM

def beats_of(count, last_at, seed=5):
    rng = random.Random(seed)
    beats = []
    for index in range(count):
        coord = model.pack_coord(rng.randrange(64), rng.randrange(64), rng.randrange(64))
        beats.append((coord, [rng.randrange(-128, 128) for _ in range(model.CHANNELS)], index in last_at))
    return beats


def test_overlong_stream_splits_at_256():
    beats = beats_of(300, {299})
    tiles, stream = model.run_stream(beats)

    assert [len(tile.children) for tile in tiles] == [256, 44]
    assert [tile.overlong for tile in tiles] == [True, False]
    assert stream.errors == 1
    assert stream.tiles == 2
    assert stream.beats == 300
    assert stream.map_records == 300
    assert not stream.pending

    second = [model.unpack_map(record.data) for record in tiles[1].map]
    assert [fields.child for fields in second] == list(range(44))
    assert {fields.sequence for fields in second} == {1}
    assert tiles[0].map[-1].last and tiles[0].parents[-1].last


def test_full_tile_with_last_is_not_an_error():
    tiles, stream = model.run_stream(beats_of(256, {255}))
    assert len(tiles) == 1 and not tiles[0].overlong
    assert stream.errors == 0


def test_unterminated_tile_stays_pending():
    tiles, stream = model.run_stream(beats_of(10, set()))
    assert tiles == []
    assert len(stream.pending) == 10


def test_sequence_wraps():
    stream = model.Stream(sequence=model.SEQUENCE_MODULUS - 1)
    coord = model.pack_coord(1, 1, 1)
    first = stream.push(coord, [0] * 64, last=True)
    second = stream.push(coord, [0] * 64, last=True)
    assert model.unpack_map(first.map[0].data).sequence == 8191
    assert model.unpack_map(second.map[0].data).sequence == 0


def test_strides_held_for_the_whole_tile():
    stream = model.Stream(strides=(2, 2, 2))
    stream.push(model.pack_coord(2, 2, 2), [0] * 64)
    stream.strides = (1, 1, 1)
    tile = stream.push(model.pack_coord(3, 3, 3), [0] * 64, last=True)
    assert tile.strides == (2, 2, 2)
    assert len(tile.parents) == 1 and tile.parents[0].mask == 0x81

    following = stream.push(model.pack_coord(3, 3, 3), [0] * 64, last=True)
    assert following.strides == (1, 1, 1)
    assert model.unpack_coord(following.parents[0].coord) == (3, 3, 3)


def test_random_tile_against_brute_force():
    rng = random.Random(11)
    for strides in ((2, 2, 2), (1, 2, 1), (1, 1, 1)):
        children = model.random_tile(rng, 200, strides, span=8)
        parents, map_records = model.pool_tile(children, strides)
        groups = {}
        for index, (coord, values) in enumerate(children):
            key, offset = model.parent_key(coord, strides)
            groups.setdefault(key, []).append((index, offset, values))
        assert [parent.coord for parent in parents] == sorted(groups)
        for number, parent in enumerate(parents):
            members = groups[parent.coord]
            assert parent.mask == sum({1 << offset for _, offset, _ in members})
            assert list(parent.features) == [max(values[c] for _, _, values in members) for c in range(64)]
            for index, offset, _ in members:
                fields = model.unpack_map(map_records[index].data)
                assert (fields.parent, fields.child, fields.offset) == (number, index, offset)


# INPUT STALLS

def cycles(count, core_reset=False, vox_valid=False, vox_ready=False, strides_held=False):
    return [model.PortCycle(core_reset, vox_valid, vox_ready, strides_held)] * count


def core_reset_and_wait(offered, wait=20):
    """Traffic, a core reset, the wait for strides, the cycle that takes them and one transfer."""
    return (cycles(3, vox_valid=True, vox_ready=True, strides_held=True)
            + cycles(1, core_reset=True, vox_valid=offered, strides_held=True)
            + cycles(4, core_reset=True, vox_valid=offered)
            + cycles(wait, vox_valid=offered)
            + cycles(1, vox_valid=offered, strides_held=True)
            + cycles(1, vox_valid=offered, vox_ready=True, strides_held=True))


def test_wait_after_core_reset():
    trace = core_reset_and_wait(offered=True)
    for release in model.RELEASES[:-1]:
        assert model.input_stalls(trace, release) == 21, release
    assert model.input_stalls(trace, "3.1") == 1


def test_wait_without_a_beat_on_offer():
    trace = core_reset_and_wait(offered=False)
    assert model.input_stalls(trace, "3.0") == 0
    assert model.input_stalls(trace, "3.1") == 0


def test_back_pressure_after_the_strides():
    pressure = (cycles(30, vox_valid=True, strides_held=True)
                + cycles(5, vox_valid=True, vox_ready=True, strides_held=True))
    assert model.input_stalls(core_reset_and_wait(offered=False) + pressure, "3.0") == 30
    assert model.input_stalls(core_reset_and_wait(offered=False) + pressure, "3.1") == 30
    assert model.input_stalls(core_reset_and_wait(offered=True) + pressure, "3.0") == 51
    assert model.input_stalls(core_reset_and_wait(offered=True) + pressure, "3.1") == 31


def test_core_reset_clears_the_count():
    trace = (core_reset_and_wait(offered=False)
             + cycles(12, vox_valid=True, strides_held=True)
             + core_reset_and_wait(offered=False, wait=8))
    for release in model.RELEASES:
        assert model.input_stalls(trace, release) == 0, release


# The core keeps its strides through a ring reset, so stalls count on as in 3.0. A core reset
# within the ring reset waits for the ring, however long, and only the arrival cycle counts.
def test_ring_reset_in_traffic():
    traffic = (cycles(6, vox_valid=True, vox_ready=True, strides_held=True)
               + cycles(9, vox_valid=True, strides_held=True)
               + cycles(40, strides_held=True)
               + cycles(4, vox_valid=True, strides_held=True)
               + cycles(1, vox_valid=True, vox_ready=True, strides_held=True))
    trace = core_reset_and_wait(offered=False) + traffic
    assert model.input_stalls(trace, "3.0") == 13
    assert model.input_stalls(trace, "3.1") == 13

    within = core_reset_and_wait(offered=True, wait=200)
    assert model.input_stalls(within, "3.0") == 201
    assert model.input_stalls(within, "3.1") == 1


def test_stride_write_in_mid_traffic():
    trace = (core_reset_and_wait(offered=False)
             + cycles(5, vox_valid=True, vox_ready=True, strides_held=True)
             + cycles(60, vox_ready=True, strides_held=True)
             + cycles(7, vox_valid=True, strides_held=True)
             + cycles(3, vox_valid=True, vox_ready=True, strides_held=True))
    assert model.input_stalls(trace, "3.0") == 7
    assert model.input_stalls(trace, "3.1") == 7


def test_traces_the_rtl_cannot_give():
    wait = core_reset_and_wait(offered=True)
    ready_early = wait[:-2] + cycles(1, vox_valid=True, vox_ready=True, strides_held=True)
    with pytest.raises(ValueError, match="vox_ready"):
        model.input_stalls(ready_early, "3.1")
    with pytest.raises(ValueError, match="outside a core reset"):
        model.input_stalls(wait + cycles(2, vox_valid=True), "3.1")
    with pytest.raises(ValueError, match="during a core reset"):
        model.input_stalls(cycles(3, core_reset=True) + cycles(1, strides_held=True), "3.1")
    with pytest.raises(ValueError, match="unknown release"):
        model.input_stalls(wait, "3.2")


# CYCLE MODEL

def test_full_tile_period_meets_target():
    tiles = cycle_model.workload("random", 300, seed=1)
    result = cycle_model.simulate(tiles, cycle_model.RECOMMENDED)
    assert result.period() <= cycle_model.TARGET


def test_sorted_full_tiles_meet_target():
    tiles = cycle_model.workload("sorted", 40, seed=1)
    result = cycle_model.simulate(tiles, cycle_model.RECOMMENDED)
    assert result.period() <= cycle_model.TARGET


def test_lone_tile_timing():
    full = cycle_model.simulate([list(range(256))], cycle_model.RECOMMENDED).tiles[0]
    assert (full.start, full.close, full.first_pop, full.first_read) == (0, 255, 262, 264)

    single = cycle_model.simulate([[7]], cycle_model.RECOMMENDED).tiles[0]
    assert (single.close, single.first_read, single.last_read, single.slot_hold) == (0, 9, 9, 10)
    assert single.map_first == 10 and single.map_last == 10


# Leaves that start a tile with two staged records miss the target on blocky key orders, and the
# same tiles meet it with three.
def test_blocky_tiles_need_three_staged_records():
    tiles = cycle_model.workload("blocks8_shuffled", 40, seed=1)
    frozen = cycle_model.simulate(tiles, cycle_model.Config(staged=2))
    fixed = cycle_model.simulate(tiles, cycle_model.RECOMMENDED)
    assert frozen.period() > cycle_model.TARGET
    assert fixed.period() <= cycle_model.TARGET - 4


@pytest.mark.parametrize("pattern", sorted(cycle_model.BLOCKY))
def test_blocky_tiles_meet_target(pattern):
    tiles = cycle_model.workload(pattern, 20, seed=2)
    assert cycle_model.simulate(tiles, cycle_model.RECOMMENDED).period() <= cycle_model.TARGET


@pytest.mark.parametrize("config", [
    cycle_model.RECOMMENDED,
    cycle_model.Config(staged=2, arbitration="path"),
    cycle_model.Config(reduce_lanes=32),
], ids=lambda config: f"{config.arbitration}-{config.staged}-{config.reduce_lanes}")
def test_mixed_tile_sizes_keep_order(config):
    sizes = [1, 15, 16, 17, 255, 256, 1, 1, 256, 33, 2, 256]
    tiles = cycle_model.workload("random", len(sizes), seed=3, children=sizes)
    result = cycle_model.simulate(tiles, config)
    for size, tile in zip(sizes, result.tiles):
        assert tile.size == size
        assert tile.last_read is not None and tile.map_last is not None
    assert result.bank_stalls == 0


def test_merge_order_matches_tile_model():
    rng = random.Random(4)
    children = model.random_tile(rng, 256, (2, 2, 2), span=8)
    keys = [model.parent_key(coord, (2, 2, 2))[0] for coord, _ in children]
    trace = []
    cycle_model.simulate([keys], cycle_model.RECOMMENDED, trace=trace)
    order = [item & 0xFF for _, item, *_ in trace if item is not None and not item & cycle_model.MARK]
    assert order == model.sort_order(children, (2, 2, 2))


def test_map_back_pressure_stalls_without_loss():
    tiles = cycle_model.workload("random", 12, seed=2)
    free = cycle_model.simulate(tiles, cycle_model.RECOMMENDED)
    held = cycle_model.simulate(tiles, cycle_model.Config(map_holdoff=30))
    assert all(tile.map_last is not None for tile in held.tiles)
    assert held.period() > free.period()
    assert held.period() > 256 + 20
