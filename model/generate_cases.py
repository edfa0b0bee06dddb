import argparse
import math
import os
import random
import sys

from tcu_model import (
    CHANNELS, KEYS_MAX, OFFSETS, PASSES, SHIFT_ADDRESS, SCALE_ADDRESS, SLICES, WEIGHT_UNITS,
    WEIGHT_HEADER_FIELDS, KEY_HEADER_FIELDS, WORD_MASK, X_MAX, Y_MAX, Z_MAX,
    INT32_MAX, INT32_MIN, Unit, accumulate, children, key_data_words, key_deal, key_fields,
    key_header, mac, make_key, offset_index, pack_par_data, requantize, reserved_header, saturate32,
    tile_pairs, unsigned8, weight_data_words, weight_header, weight_unit,
)

GENERATOR = "model/generate_cases.py"
USED_UNITS = 16 * OFFSETS


# TILE DESCRIPTION

class Tile:
    def __init__(self, keys, passes, note):
        self.keys = keys
        self.passes = passes              # nine lists of (parent key, features)
        self.note = note
        self.loads = []                   # load words ahead of the key list
        self.ring_writes = []             # (address, data) ahead of the first beat
        self.end_data = [0] * len(PASSES)
        self.pass_writes = {}             # pass number: ring writes ahead of its first beat
        self.key_header_ignored = 0
        self.odd_filler = 0
        self.pass_pairs = False           # R lines for the pass-phase figure


def empty_passes():
    return [[] for _ in PASSES]


def pass_number(dz, dy):
    return PASSES.index((dz, dy))


def sorted_pass(parents):
    return sorted(parents, key=lambda parent: parent[0])


# WEIGHTS

def weight_image(weights):
    """Unit contents from W[o][co][ci]."""
    image = [None] * WEIGHT_UNITS
    for o, matrix in weights.items():
        for co in range(CHANNELS):
            image[weight_unit(o, co)] = bytes(unsigned8(w) for w in matrix[co])
    return image


def weight_load(image, first_unit, count, ignored=0):
    words = [weight_header(first_unit, count, ignored)]
    for i in range(count):
        data = image[(first_unit + i) % WEIGHT_UNITS]
        if data is None:
            data = bytes(16)
        words += weight_data_words(data)
    return words


def random_weights(rng, low=-128, high=127, offsets=range(OFFSETS)):
    return {o: [[rng.randint(low, high) for _ in range(CHANNELS)] for _ in range(CHANNELS)]
            for o in offsets}


def one_hot_weights(offsets, value=1):
    return {o: [[value if ci == co else 0 for ci in range(CHANNELS)] for co in range(CHANNELS)]
            for o in offsets}


def uniform_weights(per_channel):
    """Every input channel of output channel co has weight per_channel[co]."""
    return [[per_channel[co]] * CHANNELS for co in range(CHANNELS)]


def random_features(rng, low=-128, high=127):
    return [rng.randint(low, high) for _ in range(CHANNELS)]


def random_ignored(rng, fields):
    return rng.getrandbits(64) & WORD_MASK & ~fields


# CONFIGURATION

def config_writes(scale, shift):
    writes = [(SCALE_ADDRESS + c, scale[c]) for c in range(CHANNELS)]
    writes += [(SHIFT_ADDRESS + c, shift[c]) for c in range(CHANNELS)]
    return writes


def random_config(rng, typical_acc):
    """Scales and shifts that bring a typical row near the INT8 range."""
    scale = []
    shift = []
    for _ in range(CHANNELS):
        value = int(2 ** rng.uniform(0, 16))
        value = max(1, min(0xFFFF, value))
        target = math.log2(value * typical_acc / 64)
        scale.append(value)
        shift.append(max(0, min(63, round(target) + rng.randint(-1, 1))))
    return scale, shift


# KEYS

def block_keys(z0, y0, x0, depth, height, width):
    return [make_key(z, y, x)
            for z in range(z0, z0 + depth)
            for y in range(y0, y0 + height)
            for x in range(x0, x0 + width)]


def parents_of(key, dz, dy):
    """Parents whose child in pass (dz, dy) is this key."""
    z, y, x = key_fields(key)
    if (z + 1 - dz) % 2 or (y + 1 - dy) % 2:
        return []
    result = []
    for dx in range(3):
        if (x + 1 - dx) % 2 == 0:
            pz, py, px = (z + 1 - dz) // 2, (y + 1 - dy) // 2, (x + 1 - dx) // 2
            if 0 <= pz and 0 <= py and 0 <= px:
                result.append(make_key(pz, py, px))
    return result


def all_parents(keys, dz, dy):
    found = set()
    for key in keys:
        found.update(parents_of(key, dz, dy))
    return sorted(found)


# CASE FILE
# One item a line, fields split by one space, hex without 0x:
#   # text                 comment
#   T tile                 start of a tile (decimal)
#   C aa dddd              ring write of register aa, before the next P line
#   W word                 load word (16 hex digits), in port order
#   P last data            parent or end beat (40 hex digits)
#   O data                 expected output row (36 hex digits), in output order
#   S slice pairs          pairs of each slice in the tile just ended
#   R pass slice pairs     pairs of each slice in each pass of that tile, where asked
# Load words and parent beats are two independent streams.

class Case:
    def __init__(self, name, title):
        self.name = name
        self.lines = [f"# generated by {GENERATOR}, do not edit", f"# {title}"]
        self.unit = Unit()
        self.summary = []

    def changed_writes(self, scale, shift):
        """Ring writes of the registers that differ from the values now held."""
        return [(address, data) for address, data in config_writes(scale, shift)
                if data != self.held_value(address)]

    def held_value(self, address):
        if address >= SHIFT_ADDRESS:
            return self.unit.shift[address - SHIFT_ADDRESS]
        return self.unit.scale[address - SCALE_ADDRESS]

    def comment(self, text):
        self.lines.append(f"# {text}")

    def add(self, tile):
        number = len(self.summary)
        self.lines.append(f"T {number}")
        self.lines.append(f"# {tile.note}")

        load_words = list(tile.loads)
        load_words.append(key_header(len(tile.keys), tile.key_header_ignored))
        load_words += key_data_words(tile.keys, tile.odd_filler)
        parent_items = [("C", address, data) for address, data in tile.ring_writes]
        for p, (parents, end_data) in enumerate(zip(tile.passes, tile.end_data)):
            parent_items += [("C", address, data) for address, data in tile.pass_writes.get(p, [])]
            for parent, features in parents:
                parent_items.append(("P", 0, pack_par_data(parent, features)))
            parent_items.append(("P", 1, end_data))

        for _, address, data in parent_items[:len(tile.ring_writes)]:
            self.lines.append(f"C {address:02x} {data:04x}")
        for word in load_words:
            self.lines.append(f"W {word:016x}")
        for kind, first, data in parent_items[len(tile.ring_writes):]:
            if kind == "C":
                self.lines.append(f"C {first:02x} {data:04x}")
            else:
                self.lines.append(f"P {first} {data:040x}")

        results = self.unit.run(load_words, parent_items)
        if len(results) != 1:
            raise RuntimeError("a tile description must give exactly one tile")
        result = results[0]
        for word in result.out_data:
            self.lines.append(f"O {word:036x}")
        for s in range(SLICES):
            self.lines.append(f"S {s} {result.pairs_per_slice[s]}")
        if tile.pass_pairs:
            for p in range(len(PASSES)):
                for s in range(SLICES):
                    self.lines.append(f"R {p} {s} {result.pairs_per_pass[p][s]}")

        # rough cycle count: loads, merge or MAC, readout
        beats = sum(len(p) + 1 for p in tile.passes)
        keys_per_slice = [0] * SLICES
        for k in range(len(tile.keys)):
            keys_per_slice[key_deal(k)[0]] += 1
        merge = max(sum(len(p) for p in tile.passes) + 9 * keys_per_slice[s] for s in range(SLICES))
        # slices run apart by about one parent queue, so the busiest slice of
        # each group of eight beats sets the pace
        index = {key: k for k, key in enumerate(tile.keys)}
        hits = []
        for (dz, dy), parents in zip(PASSES, tile.passes):
            for parent, _ in parents:
                hits.append([key_deal(index[child])[0] for _, child in children(parent, dz, dy) if child in index])
        mac = 0
        for start in range(0, len(hits), 8):
            group = [s for beat in hits[start:start + 8] for s in beat]
            mac += 8 * max((group.count(s) for s in set(group)), default=0)
        cycles = len(load_words) + max(merge, mac, beats) + 4 * len(tile.keys) + 60
        self.summary.append({
            "tile": number,
            "note": tile.note,
            "keys": len(tile.keys),
            "parents": result.parents_per_pass,
            "pairs": result.pairs_per_slice,
            "rows": len(result.out_data),
            "writes": len(tile.ring_writes),
            "cycles": cycles,
        })
        return result

    def write(self, directory):
        path = os.path.join(directory, f"{self.name}.txt")
        with open(path, "w") as stream:
            stream.write("\n".join(self.lines) + "\n")
        return path


# DIRECTED

def directed():
    rng = random.Random(101)
    case = Case("directed", "directed tiles, back to back")

    # basic tile, reset configuration
    base = random_weights(rng, -3, 3)
    image = weight_image(base)
    keys = block_keys(3, 5, 7, 3, 3, 3) + [make_key(6, 0, 0), make_key(6, 9, 9)]
    center = make_key(2, 3, 4)
    passes = empty_passes()
    for p, (dz, dy) in enumerate(PASSES):
        passes[p].append((center, random_features(rng, -6, 6)))
        if p % 3 == 0:
            passes[p].append((make_key(2, 3, 5), random_features(rng, -6, 6)))
    tile = Tile(keys, passes, "basic tile with the reset configuration")
    tile.loads = weight_load(image, 0, USED_UNITS)
    case.add(tile)

    # repeated parent alone
    row = [make_key(2, 2, x) for x in range(8, 13)] + [make_key(2, 2, 20)]
    parent = make_key(1, 1, 5)
    passes = empty_passes()
    passes[pass_number(1, 1)] = [(parent, random_features(rng, -6, 6)) for _ in range(2)]
    tile = Tile(row, passes, "repeated parent alone, eight empty passes, end beats carry data")
    tile.ring_writes = case.changed_writes([1] * CHANNELS, [2] * CHANNELS)
    tile.end_data = [pack_par_data(parent, random_features(rng, -6, 6)) for _ in PASSES]
    case.add(tile)

    # shared children alone
    row = [make_key(2, 2, x) for x in range(8, 17)]
    passes = empty_passes()
    passes[pass_number(1, 1)] = [(make_key(1, 1, x), random_features(rng, -6, 6)) for x in (5, 6, 7)]
    case.add(Tile(row, passes, "shared children alone"))

    # both in one pass, with gaps in the windows
    keys = [make_key(2, 1, 9), make_key(2, 1, 11)]
    keys += [make_key(2, 2, x) for x in range(8, 17)] + [make_key(2, 2, 18)]
    passes = empty_passes()
    passes[pass_number(0, 0)] = [(make_key(1, 1, 5), random_features(rng, -6, 6)) for _ in range(2)]
    passes[pass_number(1, 0)] = sorted_pass(
        [(make_key(1, 1, 5), random_features(rng, -6, 6)) for _ in range(3)]
        + [(make_key(1, 1, 6), random_features(rng, -6, 6))])
    passes[pass_number(1, 1)] = [(make_key(1, 1, x), random_features(rng, -6, 6))
                                 for x in (5, 5, 6, 6, 6, 7, 9, 9)]
    case.add(Tile(keys, passes, "repeated parents and shared children in one pass"))

    # last parent of pass (2,2) hits key 0, then a tile at once
    late_keys = [make_key(3, 3, 4), make_key(3, 3, 5)] + [make_key(3, 3, x) for x in range(8, 13)]
    late_keys += [make_key(3, 5, x) for x in range(2, 12)] + [make_key(4, 4, x) for x in range(4, 8)]
    late_parent = make_key(1, 1, 2)
    passes = empty_passes()
    passes[pass_number(1, 1)] = [(make_key(2, 2, x), random_features(rng, -6, 6)) for x in (2, 3, 3)]
    passes[pass_number(2, 1)] = [(make_key(1, 2, x), random_features(rng, -6, 6)) for x in (1, 3, 5)]
    passes[pass_number(2, 2)] = sorted_pass(
        [(make_key(1, 1, x), random_features(rng, -6, 6)) for x in (1, 1)]
        + [(late_parent, random_features(rng, -6, 6)) for _ in range(8)])
    case.add(Tile(late_keys, passes, "last parent of pass (2,2) hits key 0 in slice 0, row 0"))

    passes = empty_passes()
    passes[pass_number(2, 2)] = [(make_key(1, 1, 5), random_features(rng, -6, 6))]
    passes[pass_number(2, 1)] = [(make_key(1, 2, 3), random_features(rng, -6, 6))]
    case.add(Tile(late_keys, passes, "next tile at once: keys 0 and 1 have no pair"))

    # borders of the key fields
    border_parents = [
        make_key(5, 5, 0), make_key(5, 5, 1023), make_key(5, 6, 1024), make_key(5, 5, 2047),
        make_key(5, 0, 7), make_key(5, 1023, 7), make_key(5, 1024, 7),
        make_key(0, 5, 7), make_key(511, 5, 7), make_key(512, 5, 7),
        make_key(1023, 2047, 2047),
    ]
    keys = set()
    for parent in border_parents:
        for dz, dy in PASSES:
            for _, child in children(parent, dz, dy):
                keys.add(child)
    # keys where a child with a field out of range would land after a carry or wrap
    aliases = [(9, 9, 2047), (9, 8, 2047), (9, 11, 0), (9, 11, 1), (9, 12, 0), (9, 12, 1),
               (10, 2047, 13), (9, 2047, 13), (11, 0, 13), (10, 0, 13), (12, 0, 13),
               (1023, 9, 13), (1023, 10, 13), (0, 9, 13), (1, 9, 13), (0, 10, 13)]
    keys.update(make_key(*fields) for fields in aliases)
    keys = sorted(keys)
    passes = empty_passes()
    for p in range(len(PASSES)):
        passes[p] = [(parent, random_features(rng, -6, 6)) for parent in sorted(border_parents)]
    case.add(Tile(keys, passes, "parents at x, y and z borders, alias keys present"))

    # key lists of 1, 7, 8 and 9
    tile = Tile([make_key(10, 10, 10)], empty_passes(), "one key")
    tile.passes[pass_number(1, 1)] = [(make_key(5, 5, 5), random_features(rng, -6, 6)) for _ in range(3)]
    tile.passes[pass_number(0, 0)] = [(make_key(5, 5, 5), random_features(rng, -6, 6))]
    case.add(tile)
    for n in (7, 8, 9):
        region = block_keys(6, 6, 6, 2, 2, 4)
        keys = sorted(rng.sample(region, n))
        passes = empty_passes()
        for p, (dz, dy) in enumerate(PASSES):
            candidates = all_parents(keys, dz, dy)
            passes[p] = sorted_pass([(rng.choice(candidates), random_features(rng, -6, 6))
                                     for _ in range(rng.randint(0, 4))])
        tile = Tile(keys, passes, f"{n} keys")
        if n % 2:
            tile.odd_filler = keys[0]
        case.add(tile)

    # empty key list
    passes = empty_passes()
    passes[pass_number(1, 1)] = [(make_key(5, 5, 5), random_features(rng, -6, 6))]
    tile = Tile([], passes, "empty key list")
    tile.end_data = [pack_par_data(make_key(5, 5, 5), random_features(rng)) for _ in PASSES]
    case.add(tile)

    # split and wrapped weight loads, reserved and empty headers
    changed = random_weights(rng, -3, 3, range(0, 13))
    for o, matrix in changed.items():
        base[o] = matrix
    image = weight_image(base)
    tile_loads = [reserved_header(2, random_ignored(rng, 0x3)), reserved_header(3)]
    tile_loads += weight_load(image, 37, 0, random_ignored(rng, WEIGHT_HEADER_FIELDS))
    tile_loads += weight_load(image, 64, 80, random_ignored(rng, WEIGHT_HEADER_FIELDS))
    tile_loads += weight_load(image, 144, 64, random_ignored(rng, WEIGHT_HEADER_FIELDS))
    tile_loads += weight_load(image, 504, 16 + 64)
    keys = block_keys(8, 8, 8, 3, 3, 6)
    passes = empty_passes()
    for p, (dz, dy) in enumerate(PASSES[:5]):
        candidates = all_parents(keys, dz, dy)
        passes[p] = [(parent, random_features(rng, -6, 6)) for parent in candidates]
    tile = Tile(keys, passes, "weights split over two headers and wrapped past unit 511")
    tile.loads = tile_loads
    tile.key_header_ignored = random_ignored(rng, KEY_HEADER_FIELDS)
    case.add(tile)

    # rounding ties and clipping with one-hot weights
    scale = [1, 1, 1, 3, 1, 65535, 5, 0, 2, 1, 255, 65535, 1, 7, 1, 1]
    shift = [1, 1, 2, 1, 0, 63, 3, 0, 2, 4, 8, 16, 0x41, 0, 0, 0]
    acc_lists = [
        [5, 7, -5, -7, 1, -1, 3, -3],
        [9, 11, -9, -11, 0, 2, -2, 4],
        [2, 6, 10, -2, -6, -10, 5, 7],
        [85, -85, -86, 86, 1, -1, 43, 42],
        [127, 128, -128, -129, 200, -200, 0, 1],
        [-5, 5, -1, 127, -128, 1, 0, -100],
        [4, 12, 20, -4, -12, -20, 28, -28],
        [100, -100, 127, -128, 5, 0, 1, -1],
        [1, 3, -1, -3, 5, -5, 256, -256],
        [8, 24, 40, -8, -24, -40, 2040, -2056],
        [129, 128, 127, -129, -128, 1, 3, 2],
        [1, 2, 3, -1, -2, 130, -130, 0],
        [5, 7, -5, -7, 255, -257, 0, 1],
        [18, 19, -18, -19, 20, -20, 0, 17],
        [300, -300, 127, -128, 0, 0, 0, 0],
        [1000, -1000, 64, -64, 0, 0, 0, 0],
    ]
    rows = len(acc_lists[0])
    keys = [make_key(10, 10, 4 * (r + 1)) for r in range(rows)]
    passes = empty_passes()
    middle = pass_number(1, 1)
    for r in range(rows):
        parent = make_key(5, 5, 2 * (r + 1))
        targets = [acc_lists[c][r] for c in range(CHANNELS)]
        copies = max(1, max(math.ceil(abs(t) / 120) for t in targets))
        for i in range(copies):
            features = []
            for t in targets:
                part = t // copies + (1 if i < t % copies else 0)
                features.append(part)
            passes[middle].append((parent, features))
    image = weight_image(one_hot_weights([offset_index(1, 1, 1)]))
    tile = Tile(keys, passes, "rounding ties and clipping, one-hot weights of offset 13")
    tile.loads = weight_load(image, weight_unit(offset_index(1, 1, 1), 0), CHANNELS)
    tile.ring_writes = case.changed_writes(scale, shift)
    case.add(tile)

    # full key list, few parents
    keys = sorted(rng.sample(block_keys(20, 0, 0, 4, 32, 32), KEYS_MAX))
    passes = empty_passes()
    for p, (dz, dy) in enumerate(PASSES):
        chosen = [keys[0], keys[-1]] + rng.sample(keys, 12)
        parents = []
        for key in chosen:
            parents += parents_of(key, dz, dy)[:1]
        passes[p] = sorted_pass([(parent, random_features(rng, -6, 6)) for parent in parents])
    base = random_weights(rng, -3, 3, range(13, OFFSETS))
    image = weight_image(base)
    tile = Tile(keys, passes, "2048 keys, few parents")
    tile.loads = weight_load(image, weight_unit(13, 0), USED_UNITS - weight_unit(13, 0))
    tile.ring_writes = case.changed_writes([1] * CHANNELS, [2] * CHANNELS)
    case.add(tile)

    # keys on the two highest y lines, so that the low y bound of every
    # slice's key box stays next to its clear value; decoy parents hit the lines below
    keys = sorted(make_key(z, y, x) for z in (7, 8) for y in (Y_MAX - 1, Y_MAX)
                  for x in (0, 1, 2, 5, 6, 9, 12, 13, 2045, 2046))
    passes = empty_passes()
    for p, (dz, dy) in enumerate(PASSES):
        parents = all_parents(keys, dz, dy)
        decoy_lines = (Y_MAX // 2 - 1, Y_MAX // 2) if dy == 0 else (Y_MAX // 2 - 1,)
        decoys = [make_key(pz, py, px) for pz in (3, 4) for py in decoy_lines for px in (0, 3, 1023)]
        passes[p] = sorted_pass([(parent, random_features(rng, -6, 6)) for parent in parents + decoys])
    case.add(Tile(keys, passes, "keys at y 2046 and 2047, decoy parents on the lines below"))

    # key list right after one weight unit, the tightest case for the load credits
    base[13][0] = [rng.randint(-3, 3) for _ in range(CHANNELS)]
    image = weight_image(base)
    keys = block_keys(9, 4, 4, 2, 2, 8)
    passes = empty_passes()
    for p, (dz, dy) in enumerate(PASSES):
        passes[p] = [(parent, random_features(rng, -6, 6)) for parent in all_parents(keys, dz, dy)]
    tile = Tile(keys, passes, "one weight unit, then the key list at once")
    tile.loads = weight_load(image, weight_unit(13, 0), 1)
    case.add(tile)
    return case


# SATURATION

# Keys (3, 3, 2px-1) to (3, 3, 2px+1) are the children of one parent in each of
# the passes (0,0), (0,2), (2,0) and (2,2), and fall in three slices. Parents
# must not fall within a pass, so a run of equal parents keeps only those three
# slices busy, and the six runs follow one another. The signs of the offsets
# give every slice two rows that move the opposite way in each channel, and
# each run is followed by a short run in a later pass that pulls its rows back
# from the limits.
SATURATE_TRIPLES = [1, 3, 5, 7, 9, 11]
SATURATE_PASSES = [(0, 0), (0, 2), (2, 0), (2, 2)]
SATURATE_PASS_SIGN = [1, -1, 1, -1]
SATURATE_DX_SIGN = [1, -1, 1]
SATURATE_MAIN = [0, 1, 2, 1, 0, 1]       # long pass of each triple's main run
SATURATE_MAIN_COPIES = 8280
SATURATE_RETURN_COPIES = 100


def saturate_direction(step, dx, co):
    """+1 where offset (step, dx) drives output channel co up, else -1."""
    pattern = 1 if bin(co).count("1") % 2 == 0 else -1
    return SATURATE_PASS_SIGN[step] * SATURATE_DX_SIGN[dx] * pattern


def saturate():
    rng = random.Random(202)
    case = Case("saturate", "INT32 saturation of rows both ways in every slice and channel")

    # A pair of all -128 features gives +262144 per channel with weights of -128
    # and -260096 with weights of 127, so 8192 and 8257 pairs reach the limits.
    feature = [-128] * CHANNELS
    weights = random_weights(rng, -128, 127)
    for step, (dz, dy) in enumerate(SATURATE_PASSES):
        for dx in range(3):
            per_channel = [-128 if saturate_direction(step, dx, co) > 0 else 127 for co in range(CHANNELS)]
            weights[offset_index(dz, dy, dx)] = uniform_weights(per_channel)

    main_keys = [make_key(3, 3, 2 * px - 1 + dx) for px in SATURATE_TRIPLES for dx in range(3)]
    passes = empty_passes()
    for triple, px in enumerate(SATURATE_TRIPLES):
        main = SATURATE_MAIN[triple]
        for step, copies in ((main, SATURATE_MAIN_COPIES), (main + 1, SATURATE_RETURN_COPIES)):
            dz, dy = SATURATE_PASSES[step]
            parent = make_key((3 + 1 - dz) // 2, (3 + 1 - dy) // 2, px)
            passes[pass_number(dz, dy)] += [(parent, feature) for _ in range(copies)]

    # a small block with random features in every pass, none into the long rows
    extra_keys = block_keys(4, 4, 2, 2, 2, 5)
    for p, (dz, dy) in enumerate(PASSES):
        extra = []
        for parent in all_parents(extra_keys, dz, dy):
            if not any(child in main_keys for _, child in children(parent, dz, dy)):
                extra.append((parent, random_features(rng)))
        passes[p] = sorted_pass(passes[p] + rng.sample(extra, min(4, len(extra))))

    scale = [1] * CHANNELS
    shift = [24] * CHANNELS
    scale[5], shift[5] = 4, 26
    scale[9], shift[9] = 2, 25
    scale[12], shift[12] = 0xFFFF, 40
    tile = Tile(main_keys + extra_keys, passes, "rows driven past both INT32 limits and back")
    tile.loads = weight_load(weight_image(weights), 0, USED_UNITS)
    tile.ring_writes = case.changed_writes(scale, shift)
    check_saturation_visible(tile, weights, scale, shift)
    case.add(tile)
    return case


def check_saturation_visible(tile, weights, scale, shift):
    """Every slice and channel must show both limits against wrapping, late or sticky saturation.

    A row counts for a limit when an addition into it was clipped there, it ends
    inside the range, and its channel's output differs from that of each other
    arithmetic.
    """
    unit = Unit()
    for o, matrix in weights.items():
        for co in range(CHANNELS):
            unit.weights.write_unit(weight_unit(o, co), bytes(unsigned8(w) for w in matrix[co]))
    pairs = tile_pairs(tile.keys, tile.passes)
    n = len(tile.keys)

    def wrap(acc, s):
        return (acc + s + 2 ** 31) % 2 ** 32 - 2 ** 31

    def unlimited(acc, s):
        return acc + s

    def sticky(acc, s):
        if acc in (INT32_MAX, INT32_MIN):
            return acc
        return max(INT32_MIN, min(INT32_MAX, acc + s))

    def rows(acc):
        return [requantize([max(INT32_MIN, min(INT32_MAX, a)) for a in row], scale, shift)[0]
                for row in acc]

    # limits reached by each row and channel
    reached = [[set() for _ in range(CHANNELS)] for _ in range(n)]
    sums = {}
    acc = [[0] * CHANNELS for _ in range(n)]
    for k, o, features in pairs:
        cached = (o, tuple(features))
        if cached not in sums:
            sums[cached] = mac(unit.weights, o, features)
        for co, s in enumerate(sums[cached]):
            total = acc[k][co] + s
            if total > INT32_MAX:
                reached[k][co].add("positive")
            elif total < INT32_MIN:
                reached[k][co].add("negative")
            acc[k][co] = saturate32(total)
    if acc != accumulate(unit.weights, n, pairs):
        raise RuntimeError("saturation trace differs from the model")

    exact = rows(acc)
    others = [rows(accumulate(unit.weights, n, pairs, add)) for add in (wrap, unlimited, sticky)]
    missing = []
    for s in range(SLICES):
        for co in range(CHANNELS):
            for limit in ("positive", "negative"):
                if not any(key_deal(k)[0] == s and limit in reached[k][co]
                           and INT32_MIN < acc[k][co] < INT32_MAX
                           and all(other[k][co] != exact[k][co] for other in others)
                           for k in range(n)):
                    missing.append(f"slice {s} channel {co} {limit}")
    if missing:
        raise RuntimeError("saturation case does not show " + ", ".join(missing))


# RANDOM

def random_keys(rng, n):
    z0 = rng.randint(0, Z_MAX - 64)
    y0 = rng.randint(0, Y_MAX - 256)
    x0 = rng.randint(0, X_MAX - 256)
    keys = set()
    while len(keys) < n:
        if rng.random() < 0.5:
            depth, height, width = rng.randint(1, 4), rng.randint(1, 6), rng.randint(2, 16)
            z, y, x = z0 + rng.randint(0, 40), y0 + rng.randint(0, 200), x0 + rng.randint(0, 200)
            for key in block_keys(z, y, x, depth, height, width):
                if len(keys) < n:
                    keys.add(key)
        else:
            keys.add(make_key(z0 + rng.randint(0, 60), y0 + rng.randint(0, 250),
                              x0 + rng.randint(0, 250)))
    return sorted(keys)


def random_passes(rng, keys, size):
    passes = empty_passes()
    for p, (dz, dy) in enumerate(PASSES):
        if rng.random() < 0.1:
            continue
        parents = []
        for _ in range(rng.randint(size // 2, size)):
            key = rng.choice(keys)
            candidates = parents_of(key, dz, dy)
            if candidates and rng.random() < 0.8:
                parent = rng.choice(candidates)
            else:
                z, y, x = key_fields(key)
                parent = make_key(z // 2, y // 2, min(X_MAX, x // 2 + rng.randint(-1, 1) + 1))
            repeats = 1 + (rng.random() < 0.15) * rng.randint(1, 3)
            parents += [(parent, random_features(rng)) for _ in range(repeats)]
        passes[p] = sorted_pass(parents)
    return passes


def random_case(name, seed, sizes):
    rng = random.Random(seed)
    case = Case(name, "random tiles")
    weights = random_weights(rng)
    image = weight_image(weights)
    for number, (n, size) in enumerate(sizes):
        keys = random_keys(rng, n)
        passes = random_passes(rng, keys, size)
        tile = Tile(keys, passes, f"random tile of {n} keys")
        if number == 0:
            tile.loads = weight_load(image, 0, USED_UNITS, random_ignored(rng, WEIGHT_HEADER_FIELDS))
        else:
            for _ in range(rng.randint(1, 3)):
                first = rng.randrange(WEIGHT_UNITS)
                count = rng.randint(1, 96)
                for i in range(count):
                    unit = (first + i) % WEIGHT_UNITS
                    if unit < USED_UNITS:
                        image[unit] = bytes(rng.getrandbits(8) for _ in range(16))
                tile.loads += weight_load(image, first, count, random_ignored(rng, WEIGHT_HEADER_FIELDS))
        tile.key_header_ignored = random_ignored(rng, KEY_HEADER_FIELDS)
        tile.odd_filler = rng.getrandbits(32)
        tile.end_data = [rng.getrandbits(160) for _ in PASSES]
        pairs = tile_pairs(keys, passes)
        rows_hit = len({k for k, _, _ in pairs}) or 1
        scale, shift = random_config(rng, 22000 * math.sqrt(len(pairs) / rows_hit))
        writes = config_writes(scale, shift)
        if number == 0:
            tile.ring_writes = writes
        else:
            tile.ring_writes = rng.sample(writes, rng.randint(4, len(writes)))
        case.add(tile)
    return case


# CONFIGURATION

def config():
    rng = random.Random(404)
    case = Case("config", "ring writes between tiles, applied from the next tile")
    weights = random_weights(rng, -16, 16)
    keys = block_keys(4, 4, 4, 8, 8, 8)

    def tile_passes():
        passes = empty_passes()
        for p, (dz, dy) in enumerate(PASSES):
            passes[p] = [(parent, random_features(rng, -32, 32)) for parent in all_parents(keys, dz, dy)]
        return passes

    settings = []
    for _ in range(3):
        settings.append(random_config(rng, 3000))

    def add(tile):
        old_scale = list(case.unit.scale)
        old_shift = list(case.unit.shift)
        result = case.add(tile)
        if tile.ring_writes and case.summary[-1]["tile"] > 0:
            acc = accumulate(case.unit.weights, len(keys), tile_pairs(keys, tile.passes))
            same = sum(requantize(row, old_scale, old_shift)[0] == requantize(row, case.unit.scale, case.unit.shift)[0]
                       for row in acc)
            if same > len(keys) // 4:
                raise RuntimeError(f"config tile {case.summary[-1]['tile']}: {same} rows do not show the writes")
        return result

    tile = Tile(keys, tile_passes(), "first values")
    tile.loads = weight_load(weight_image(weights), 0, USED_UNITS)
    tile.ring_writes = config_writes(*settings[0])
    add(tile)

    tile = Tile(keys, tile_passes(), "every register written during the previous readout")
    tile.ring_writes = config_writes(*settings[1])
    add(tile)

    add(Tile(keys, tile_passes(), "no writes, values kept"))

    scale, shift = settings[2]
    writes = [(SCALE_ADDRESS + 3, 0x1234), (SCALE_ADDRESS + 3, scale[3]), (SHIFT_ADDRESS + 3, shift[3]),
              (SHIFT_ADDRESS + 9, 0xFFC0 | shift[9]), (SCALE_ADDRESS + 15, scale[15]),
              (0x20, 0xFFFF), (0x21, 0x0000), (0x30, 0x0005), (0x90, 0x0007), (0xF3, 0x0009)]
    tile = Tile(keys, tile_passes(), "some registers, one twice, upper shift bits, unmapped addresses")
    tile.ring_writes = writes
    add(tile)

    tile = Tile(keys, tile_passes(), "reset values written back")
    tile.ring_writes = config_writes([1] * CHANNELS, [0] * CHANNELS)
    add(tile)

    tile = Tile(keys, tile_passes(), "third values")
    tile.ring_writes = config_writes(*settings[2])
    add(tile)
    return case


# WORKLOAD

def pairs_per_slice(keys, passes, deal):
    counts = [0] * SLICES
    for k, _, _ in tile_pairs(keys, passes):
        counts[deal(k)] += 1
    return counts


def workload():
    rng = random.Random(505)
    case = Case("workload", "sustained dense block, then a sparse tile")
    weights = random_weights(rng)

    keys = block_keys(4, 16, 32, 8, 16, 16)
    parents = sorted(set().union(*(all_parents(keys, dz, dy) for dz, dy in PASSES)))
    passes = [[(parent, random_features(rng)) for parent in parents] for _ in PASSES]
    rotated = pairs_per_slice(keys, passes, lambda k: key_deal(k)[0])
    modulo = pairs_per_slice(keys, passes, lambda k: k % SLICES)
    case.comment("dense block of 16 x 16 x 8 keys with all its parents in every pass")
    case.comment("pairs per slice with a k mod 8 deal would be " + " ".join(str(c) for c in modulo))
    tile = Tile(keys, passes, "dense block")
    tile.pass_pairs = True
    tile.loads = weight_load(weight_image(weights), 0, USED_UNITS)
    tile.ring_writes = case.changed_writes([1] * CHANNELS, [10] * CHANNELS)
    result = case.add(tile)
    if result.pairs_per_slice != rotated:
        raise RuntimeError("pair count mismatch")

    # sparse keys, about one pair for every eight keys
    keys = set()
    while len(keys) < KEYS_MAX:
        keys.add(make_key(rng.randint(0, 31), rng.randint(0, 255), rng.randint(0, 511)))
    keys = sorted(keys)
    passes = empty_passes()
    for p, (dz, dy) in enumerate(PASSES):
        parents = [make_key(rng.randint(0, 15), rng.randint(0, 127), rng.randint(0, 255))
                   for _ in range(32)]
        while len(parents) < 256:
            candidates = parents_of(rng.choice(keys), dz, dy)
            if candidates:
                parents.append(rng.choice(candidates))
        passes[p] = sorted_pass([(parent, random_features(rng)) for parent in parents])
    tile = Tile(keys, passes, "sparse keys for the merge rate")
    tile.ring_writes = case.changed_writes([1] * CHANNELS, [9] * CHANNELS)
    case.add(tile)
    return case, rotated, modulo


# RESET

def reset_tile(rng, with_config):
    used_passes = ((0, 0), (1, 1), (2, 2))
    offsets = [offset_index(dz, dy, dx) for dz, dy in used_passes for dx in range(3)]
    weights = {o: [[rng.randint(-2, 2) if ci == co or ci == (co + 5) % CHANNELS else 0
                    for ci in range(CHANNELS)] for co in range(CHANNELS)]
               for o in offsets}
    keys = block_keys(6, 6, 6, 3, 2, 3)
    passes = empty_passes()
    for dz, dy in used_passes:
        parents = all_parents(keys, dz, dy)
        passes[pass_number(dz, dy)] = sorted_pass(
            [(parent, random_features(rng, -9, 9)) for parent in parents for _ in range(2)])
    tile = Tile(keys, passes, "short tile after a reset")
    for o in sorted(weights):
        tile.loads += weight_load(weight_image({o: weights[o]}), weight_unit(o, 0), CHANNELS)
    if with_config:
        scale = [3 + c for c in range(CHANNELS)]
        shift = [1 + c % 4 for c in range(CHANNELS)]
        tile.ring_writes = config_writes(scale, shift)
    return tile


def reset_cases():
    programmed = Case("reset", "tile after a reset, every SCALE and SHIFT written first")
    programmed.add(reset_tile(random.Random(606), True))
    default = Case("reset_default", "the same tile with the reset values of SCALE and SHIFT")
    default.add(reset_tile(random.Random(606), False))
    return [programmed, default]


# REVIEW OF THE SLICE THROUGHPUT CHANGE
# Tiles of the findings U1 to U6, each written from the specification's rules.
# Every case loads its own weights and leaves SCALE and SHIFT for the bench to
# restore, because the bench runs them one after another behind core resets.

def line_keys(z, y, xs):
    return [make_key(z, y, x) for x in xs]


def review_marker():
    rng = random.Random(701)
    case = Case("review_marker", "end markers on queued pairs and early pass ends")
    weights = random_weights(rng, -3, 3)
    image = weight_image(weights)

    # U1: pass (0,0) is MAC-bound, every later pass ends at its first parent
    keys = line_keys(1, 1, range(KEYS_MAX))
    parents = [make_key(1, 1, px) for px in range(1024)]
    passes = [[(parent, random_features(rng, -6, 6)) for parent in parents] for _ in PASSES]
    tile = Tile(keys, passes, "dense line of 2048 keys, passes 1 to 8 end at their first parent")
    tile.loads = weight_load(image, 0, USED_UNITS)
    tile.ring_writes = case.changed_writes([1] * CHANNELS, [4] * CHANNELS)
    tile.pass_pairs = True
    case.add(tile)

    # a marker on a queued pair, then another marker while that pair still waits
    keys = line_keys(1, 1, range(8))
    parent = make_key(1, 1, 0)
    for copies, second, note in ((2, "empty", "two queued pairs, then an empty pass"),
                                 (3, "empty", "three queued pairs, then an empty pass"),
                                 (4, "closing", "four queued pairs, then a pass closed by its first parent"),
                                 (14, "closing", "a full pair queue, then a pass closed by its first parent"),
                                 (14, "both", "a full pair queue, then an empty pass and a closed pass")):
        passes = empty_passes()
        passes[0] = [(parent, random_features(rng, -6, 6)) for _ in range(copies)]
        if second in ("closing", "both"):
            passes[2 if second == "both" else 1] = [(parent, random_features(rng, -6, 6))]
        tile = Tile(keys, passes, note)
        tile.pass_pairs = True
        case.add(tile)
    return case


def review_early():
    rng = random.Random(702)
    case = Case("review_early", "early end of the last pass, the next tile at once, an empty key list")
    weights = random_weights(rng, -3, 3)
    keys = line_keys(1, 1, range(8))

    # U2: every slice ends pass (2,2) at (1,1,0), 1,999 beats before its end beat
    passes = empty_passes()
    passes[pass_number(2, 2)] = [(make_key(0, 0, 0), random_features(rng, -6, 6))]
    passes[pass_number(2, 2)] += [(make_key(1, 1, x), random_features(rng, -6, 6)) for x in range(2000)]
    tile = Tile(keys, passes, "pass (2,2) ends early in every slice, 1999 beats behind its first parent")
    tile.loads = weight_load(weight_image(weights), 0, USED_UNITS)
    tile.pass_pairs = True
    case.add(tile)

    # the next tile's pairs would move to other offsets if its passes were counted from the old end beat
    passes = empty_passes()
    passes[pass_number(0, 0)] = [(make_key(1, 1, px), random_features(rng, -6, 6)) for px in range(4)]
    passes[pass_number(0, 2)] = [(make_key(1, 0, px), random_features(rng, -6, 6)) for px in range(4)]
    passes[pass_number(2, 0)] = [(make_key(0, 1, px), random_features(rng, -6, 6)) for px in range(4)]
    passes[pass_number(2, 2)] = [(make_key(0, 0, px), random_features(rng, -6, 6)) for px in range(4)]
    tile = Tile(keys, passes, "next tile at once, pairs in passes (0,0), (0,2), (2,0) and (2,2)")
    tile.pass_pairs = True
    case.add(tile)

    # an empty key list with parents in every pass, then a tile with pairs
    passes = [[(make_key(1, 1, px), random_features(rng, -6, 6)) for px in range(6)] for _ in PASSES]
    tile = Tile([], passes, "empty key list, parents in every pass")
    tile.end_data = [pack_par_data(make_key(1, 1, 1), random_features(rng)) for _ in PASSES]
    case.add(tile)
    passes = empty_passes()
    passes[pass_number(0, 0)] = [(make_key(1, 1, px), random_features(rng, -6, 6)) for px in range(5)]
    tile = Tile(keys + line_keys(1, 1, range(8, 12)), passes, "tile after the empty key list")
    case.add(tile)
    return case


def review_deal():
    rng = random.Random(703)
    case = Case("review_deal", "pair balance of the rotated deal and MAC idle at pass boundaries")
    weights = random_weights(rng, -3, 3)

    # U3: lines of 8 keys, so odd x falls in even slices on odd lines
    keys = [make_key(1, y, x) for y in range(256) for x in range(8)]
    parents = [make_key(1, py, px) for py in range(129) for px in range(5)]
    passes = [[(parent, random_features(rng, -6, 6)) for parent in parents] for _ in PASSES]
    tile = Tile(keys, passes, "256 lines of 8 keys with all their parents in every pass")
    tile.loads = weight_load(weight_image(weights), 0, USED_UNITS)
    tile.ring_writes = case.changed_writes([1] * CHANNELS, [4] * CHANNELS)
    tile.pass_pairs = True
    case.add(tile)

    # U6: a block of two planes, so each pass opens or closes on a plane of dropped parents
    keys = block_keys(4, 16, 32, 2, 32, 32)
    parents = sorted(set().union(*(all_parents(keys, dz, dy) for dz, dy in PASSES)))
    passes = [[(parent, random_features(rng, -6, 6)) for parent in parents] for _ in PASSES]
    tile = Tile(keys, passes, "block of 2 x 32 x 32 keys with all its parents in every pass")
    tile.pass_pairs = True
    case.add(tile)
    return case


def review_config():
    rng = random.Random(704)
    case = Case("review_config", "SHIFT written during a tile's passes, the next tile offered at once")
    image = weight_image(one_hot_weights([offset_index(1, 1, 1)]))
    keys = [make_key(10, 10, 4 * (r + 1)) for r in range(3)]

    # U4: channel 0 of key 2 sums to 64, so SHIFT[0] = 3 would give 8
    def tile_passes():
        passes = empty_passes()
        features = [[rng.randint(-6, 6) for _ in range(CHANNELS)] for _ in range(3)]
        features[2][0] = 64
        passes[pass_number(1, 1)] = [(make_key(5, 5, 2 * (r + 1)), features[r]) for r in range(3)]
        return passes

    tile = Tile(keys, tile_passes(), "SCALE 1 and SHIFT 0, SHIFT[0] written to 3 before pass (0,2)")
    tile.loads = weight_load(image, weight_unit(offset_index(1, 1, 1), 0), CHANNELS)
    tile.pass_writes = {pass_number(0, 2): [(SHIFT_ADDRESS, 3)]}
    case.add(tile)
    case.add(Tile(keys, tile_passes(), "next tile, SHIFT[0] of 3"))
    return case


def review_bounds():
    rng = random.Random(705)
    case = Case("review_bounds", "merge and MAC bounds of a pass")
    weights = random_weights(rng, -3, 3)
    keys = line_keys(3, 3, range(KEYS_MAX))

    # nine empty passes give the latency from the first beat to the first row
    tile = Tile(keys, empty_passes(), "2048 keys on a line, nine empty passes")
    tile.loads = weight_load(weight_image(weights), 0, USED_UNITS)
    tile.ring_writes = case.changed_writes([1] * CHANNELS, [3] * CHANNELS)
    tile.pass_pairs = True
    case.add(tile)

    # Windows of 32 parents lie about 64 x apart, so the merge makes no return,
    # and a slice gets at most 12 pairs in a pass of 289 merge steps, so the
    # queue never stalls it. The last window reaches x = 2047, so each pass
    # walks every key.
    columns = [32 * i + 16 + i % 8 for i in range(31)] + [1023]
    passes = empty_passes()
    for dz, dy in ((0, 0), (0, 2), (2, 0), (2, 2)):
        pz, py = (3 + 1 - dz) // 2, (3 + 1 - dy) // 2
        passes[pass_number(dz, dy)] = [(make_key(pz, py, px), random_features(rng, -6, 6)) for px in columns]
    tile = Tile(keys, passes, "merge-bound: 32 parents without overlap in four passes")
    tile.pass_pairs = True
    case.add(tile)

    # every parent of the line in pass (0,0): the MAC sets the rate
    passes = empty_passes()
    passes[pass_number(0, 0)] = [(make_key(2, 2, px), random_features(rng, -6, 6)) for px in range(1024)]
    tile = Tile(keys, passes, "MAC-bound: 1024 parents of the line in pass (0,0)")
    tile.pass_pairs = True
    case.add(tile)
    return case


def review_walk():
    rng = random.Random(706)
    case = Case("review_walk", "look-ahead walk behind a pass whose first parent has no y child in the next")
    weights = random_weights(rng, -3, 3)
    keys = line_keys(0, 0, range(1024)) + line_keys(1, 2, range(512)) + line_keys(1, 4, range(512))

    # The first parent of pass (1,2) has y child -1 in pass (2,0), which reaches
    # only odd planes, so the merge walks plane 0 while the bench holds
    # par_valid low for 400 cycles ahead of pass (2,0). The 200 parents of that
    # pass fall on line (1,1), inside every slice's key box and below every key
    # of plane 1, and must then be taken one a cycle.
    passes = empty_passes()
    passes[pass_number(1, 2)] = [(make_key(0, 0, 8), random_features(rng, -6, 6))]
    passes[pass_number(2, 0)] = [(make_key(0, 1, px), random_features(rng, -6, 6)) for px in range(9, 209)]
    tile = Tile(keys, passes, "one parent in pass (1,2), 200 parents without pairs in pass (2,0)")
    tile.loads = weight_load(weight_image(weights), 0, USED_UNITS)
    tile.ring_writes = case.changed_writes([1] * CHANNELS, [4] * CHANNELS)
    tile.pass_pairs = True
    case.add(tile)
    return case


# REPORT

def print_summary(cases):
    for case in cases:
        print(f"{case.name}.txt")
        total = 0
        for entry in case.summary:
            parents = ",".join(str(p) for p in entry["parents"])
            pairs = ",".join(str(p) for p in entry["pairs"])
            print(f"  T{entry['tile']:<2} keys {entry['keys']:4}  rows {entry['rows']:4}  "
                  f"parents {parents}  pairs/slice {pairs}  writes {entry['writes']}  "
                  f"~{entry['cycles']} cycles  ({entry['note']})")
            total += entry["cycles"]
        print(f"  about {total} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="tests/cases")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    workload_case, rotated, modulo = workload()
    cases = [
        directed(),
        saturate(),
        random_case("random_1", 301, [(180, 40), (700, 120), (37, 12), (1500, 200)]),
        random_case("random_2", 302, [(400, 160), (2048, 90), (64, 60), (900, 300), (250, 80)]),
        config(),
        workload_case,
    ] + reset_cases() + [review_marker(), review_early(), review_deal(), review_config(), review_bounds(),
                         review_walk()]
    for case in cases:
        case.write(arguments.output)
    if not arguments.quiet:
        print_summary(cases)
        print("workload dense block, pairs per slice: rotated deal", rotated, "k mod 8 deal", modulo)
    return 0


if __name__ == "__main__":
    sys.exit(main())
