"""Tile-level reference model of the sparse pooling and stride unit."""

import argparse
import random
from dataclasses import dataclass, field

CHANNELS = 64
TILE_CHILDREN = 256
SEQUENCE_MODULUS = 1 << 13

X_BITS = 11
Y_BITS = 11
Z_BITS = 10
Y_SHIFT = X_BITS
Z_SHIFT = X_BITS + Y_BITS


# COORDINATES

def pack_coord(x, y, z):
    if not (0 <= x < 1 << X_BITS and 0 <= y < 1 << Y_BITS and 0 <= z < 1 << Z_BITS):
        raise ValueError(f"coordinate out of range: {(x, y, z)}")
    return (z << Z_SHIFT) | (y << Y_SHIFT) | x


def unpack_coord(word):
    x = word & ((1 << X_BITS) - 1)
    y = (word >> Y_SHIFT) & ((1 << Y_BITS) - 1)
    z = (word >> Z_SHIFT) & ((1 << Z_BITS) - 1)
    return x, y, z


# FEATURES

def pack_features(values):
    if len(values) != CHANNELS:
        raise ValueError(f"expected {CHANNELS} channels, got {len(values)}")
    word = 0
    for channel, value in enumerate(values):
        if not -128 <= value <= 127:
            raise ValueError(f"channel {channel} out of INT8 range: {value}")
        word |= (value & 0xFF) << (8 * channel)
    return word


def unpack_features(word):
    values = []
    for channel in range(CHANNELS):
        byte = (word >> (8 * channel)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


# MAP RECORDS

@dataclass(frozen=True)
class MapFields:
    parent: int
    child: int
    offset: int
    sequence: int


def pack_map(parent, child, offset, sequence):
    if not (0 <= parent < 256 and 0 <= child < 256 and 0 <= offset < 8):
        raise ValueError("map field out of range")
    return ((sequence % SEQUENCE_MODULUS) << 19) | (offset << 16) | (child << 8) | parent


def unpack_map(word):
    return MapFields(
        parent=word & 0xFF,
        child=(word >> 8) & 0xFF,
        offset=(word >> 16) & 0x7,
        sequence=(word >> 19) & 0x1FFF,
    )


# STRIDES

def strides_from_register(value):
    return tuple(2 if (value >> axis) & 1 else 1 for axis in range(3))


def register_from_strides(strides):
    value = 0
    for axis, stride in enumerate(strides):
        if stride not in (1, 2):
            raise ValueError(f"stride must be 1 or 2: {strides}")
        if stride == 2:
            value |= 1 << axis
    return value


def parent_key(coord, strides):
    """Return (parent key, child offset) of a packed coordinate."""
    x, y, z = unpack_coord(coord)
    shift_x, shift_y, shift_z = (stride - 1 for stride in strides)
    key = pack_coord(x >> shift_x, y >> shift_y, z >> shift_z)
    offset = ((z & shift_z) << 2) | ((y & shift_y) << 1) | (x & shift_x)
    return key, offset


# TILE

@dataclass(frozen=True)
class Parent:
    coord: int
    mask: int
    features: tuple
    last: bool


@dataclass(frozen=True)
class MapRecord:
    data: int
    last: bool


def sort_order(children, strides):
    """Child indexes in the order they leave the merge tree."""
    keys = [parent_key(coord, strides) for coord, _ in children]
    return sorted(range(len(children)), key=lambda index: (keys[index][0], index))


def pool_tile(children, strides, sequence=0):
    """Return the parent records and the map records of one closed tile."""
    if not 1 <= len(children) <= TILE_CHILDREN:
        raise ValueError(f"a tile holds 1 to {TILE_CHILDREN} children, got {len(children)}")
    keys = [parent_key(coord, strides) for coord, _ in children]

    parents = []
    parent_of = [0] * len(children)
    current_key = None
    for index in sort_order(children, strides):
        key, offset = keys[index]
        features = children[index][1]
        if key != current_key:
            parents.append([key, 0, list(features)])
            current_key = key
        entry = parents[-1]
        entry[1] |= 1 << offset
        entry[2] = [max(old, new) for old, new in zip(entry[2], features)]
        parent_of[index] = len(parents) - 1

    parent_records = [
        Parent(coord=key, mask=mask, features=tuple(features), last=number == len(parents) - 1)
        for number, (key, mask, features) in enumerate(parents)
    ]
    map_records = [
        MapRecord(
            data=pack_map(parent_of[index], index, keys[index][1], sequence),
            last=index == len(children) - 1,
        )
        for index in range(len(children))
    ]
    return parent_records, map_records


# STREAM

@dataclass
class TileResult:
    sequence: int
    strides: tuple
    children: list
    overlong: bool
    parents: list
    map: list


@dataclass
class Stream:
    """Beat-by-beat model of the voxel stream, from a core reset on."""

    strides: tuple = (2, 2, 2)
    sequence: int = 0
    tiles: int = 0
    beats: int = 0
    parents: int = 0
    map_records: int = 0
    errors: int = 0
    pending: list = field(default_factory=list)
    pending_strides: tuple = None

    def push(self, coord, features, last=False):
        """Take one beat; return the TileResult of the tile it closes, or None."""
        if not self.pending:
            self.pending_strides = tuple(self.strides)
        self.pending.append((coord, tuple(features)))
        self.beats += 1

        overlong = len(self.pending) == TILE_CHILDREN and not last
        if not (last or overlong):
            return None

        parents, map_records = pool_tile(self.pending, self.pending_strides, self.sequence)
        result = TileResult(
            sequence=self.sequence,
            strides=self.pending_strides,
            children=self.pending,
            overlong=overlong,
            parents=parents,
            map=map_records,
        )
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        self.tiles += 1
        self.parents += len(parents)
        self.map_records += len(map_records)
        self.errors += overlong
        self.pending = []
        return result


def run_stream(beats, strides=(2, 2, 2), sequence=0):
    """Model a list of (coord, features, last) beats; return the closed tiles and the stream state."""
    stream = Stream(strides=tuple(strides), sequence=sequence)
    tiles = []
    for coord, features, last in beats:
        result = stream.push(coord, features, last)
        if result is not None:
            tiles.append(result)
    return tiles, stream


# INPUT STALLS
# Release 3.1 leaves the wait for strides after a core reset out of INPUT_STALLS, all but the cycle
# in which the core takes them. Earlier releases count the whole wait.

RELEASES = ("1.0", "1.1", "2.0", "2.1", "3.0", "3.1")


@dataclass(frozen=True)
class PortCycle:
    core_reset: bool     # the core's own reset, after its synchroniser
    vox_valid: bool
    vox_ready: bool
    strides_held: bool


def input_stalls(trace, release):
    """INPUT_STALLS at the end of a trace of core cycles, each a PortCycle or a tuple in its order."""
    if release not in RELEASES:
        raise ValueError(f"unknown release {release!r}, expected one of {', '.join(RELEASES)}")
    wait_counts = RELEASES.index(release) < RELEASES.index("3.1")

    count = 0
    previous = None
    for number, cycle in enumerate(trace):
        if not isinstance(cycle, PortCycle):
            cycle = PortCycle(*cycle)
        if previous is not None:
            check_port_cycle(number, previous, cycle)

        if cycle.core_reset:
            count = 0
        elif cycle.vox_valid and not cycle.vox_ready and (cycle.strides_held or wait_counts):
            count += 1
        previous = cycle
    return count


def check_port_cycle(number, previous, cycle):
    """Reject a cycle that can't follow the one before it in the RTL."""
    # The synchroniser's early output clears vox_ready a cycle ahead of the core reset, so vox_ready
    # is low in every reset cycle as well as in the cycle after one.
    if cycle.vox_ready and (cycle.core_reset or previous.core_reset or not previous.strides_held):
        raise ValueError(f"cycle {number}: vox_ready high without the strides held out of reset in the cycle before")
    if previous.strides_held and not cycle.strides_held and not previous.core_reset:
        raise ValueError(f"cycle {number}: the strides dropped outside a core reset")
    if cycle.strides_held and not previous.strides_held and previous.core_reset:
        raise ValueError(f"cycle {number}: the strides taken during a core reset")


# RANDOM TILES

def random_tile(rng, children, strides=(2, 2, 2), span=8, distinct_parents=False):
    """Random tile in hash order, aligned to the stride, with random features."""
    if not 1 <= span <= 64:
        raise ValueError("span is 1 to 64")
    room = span ** 3
    if distinct_parents:
        room = 1
        for stride in strides:
            room *= -(-span // stride)
    if children > room:
        raise ValueError(f"a cube of edge {span} holds at most {room} such children")
    base = [rng.randrange(0, limit - 64, 64) for limit in (1 << X_BITS, 1 << Y_BITS, 1 << Z_BITS)]
    coords = set()
    used_keys = set()
    while len(coords) < children:
        point = tuple(origin + rng.randrange(span) for origin in base)
        coord = pack_coord(*point)
        if distinct_parents:
            key, _ = parent_key(coord, strides)
            if key in used_keys:
                continue
            used_keys.add(key)
        coords.add(coord)
    order = list(coords)
    rng.shuffle(order)
    return [(coord, tuple(rng.randrange(-128, 128) for _ in range(CHANNELS))) for coord in order]


# COMMAND LINE

def parse_strides(text):
    strides = tuple(int(part) for part in text.split(","))
    if len(strides) != 3 or any(stride not in (1, 2) for stride in strides):
        raise argparse.ArgumentTypeError("strides are three values of 1 or 2, as x,y,z")
    return strides


def main():
    parser = argparse.ArgumentParser(description="Print the parent and map records of a random tile.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--children", type=int, default=24)
    parser.add_argument("--strides", type=parse_strides, default=(2, 2, 2), help="x,y,z, each 1 or 2")
    parser.add_argument("--span", type=int, default=4, help="edge of the random cube of coordinates")
    parser.add_argument("--sequence", type=int, default=0)
    parser.add_argument("--distinct", action="store_true", help="every child has its own parent")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    children = random_tile(rng, arguments.children, arguments.strides, arguments.span, arguments.distinct)
    parents, map_records = pool_tile(children, arguments.strides, arguments.sequence)

    print(f"seed {arguments.seed}  strides x,y,z {arguments.strides}  "
          f"children {len(children)}  parents {len(parents)}")
    print("children")
    for index, (coord, features) in enumerate(children):
        key, offset = parent_key(coord, arguments.strides)
        print(f"  {index:3d}  coord {coord:08x} {unpack_coord(coord)}  key {key:08x}  offset {offset}"
              f"  feat {pack_features(features):0128x}")
    print("parents")
    for number, parent in enumerate(parents):
        print(f"  {number:3d}  coord {parent.coord:08x} {unpack_coord(parent.coord)}  mask {parent.mask:08b}"
              f"  last {int(parent.last)}  feat {pack_features(parent.features):0128x}")
    print("map")
    for index, record in enumerate(map_records):
        fields = unpack_map(record.data)
        print(f"  {index:3d}  data {record.data:08x}  parent {fields.parent:3d}  offset {fields.offset}"
              f"  sequence {fields.sequence}  last {int(record.last)}")


if __name__ == "__main__":
    main()
