import sys

# KEY FORMAT
X_BITS = 11
Y_BITS = 11
Z_BITS = 10
X_MAX = (1 << X_BITS) - 1
Y_MAX = (1 << Y_BITS) - 1
Z_MAX = (1 << Z_BITS) - 1

# SIZES
SLICES = 8
ROWS = 256
KEYS_MAX = SLICES * ROWS
CHANNELS = 16
OFFSETS = 27
WEIGHT_UNITS = 512
UNIT_BYTES = 16
PASSES = [(dz, dy) for dz in range(3) for dy in range(3)]

# ARITHMETIC LIMITS
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
INT8_MIN = -128
INT8_MAX = 127

# LOAD TARGETS
TARGET_WEIGHTS = 0
TARGET_KEYS = 1

# RING REGISTERS
SCALE_ADDRESS = 0x00
SHIFT_ADDRESS = 0x10
SCALE_RESET = 1
SHIFT_RESET = 0


# KEYS AND CHILDREN

def make_key(z, y, x):
    if not (0 <= z <= Z_MAX and 0 <= y <= Y_MAX and 0 <= x <= X_MAX):
        raise ValueError(f"coordinate out of range: z={z} y={y} x={x}")
    return (z << (X_BITS + Y_BITS)) | (y << X_BITS) | x


def key_fields(key):
    x = key & X_MAX
    y = (key >> X_BITS) & Y_MAX
    z = (key >> (X_BITS + Y_BITS)) & Z_MAX
    return z, y, x


def offset_index(dz, dy, dx):
    return 9 * dz + 3 * dy + dx


def child_coordinate(parent_coordinate, delta):
    return 2 * parent_coordinate + delta - 1


def children(parent, dz, dy):
    """Existing children of a parent in pass (dz, dy), as (dx, child key)."""
    pz, py, px = key_fields(parent)
    cz = child_coordinate(pz, dz)
    cy = child_coordinate(py, dy)
    if not (0 <= cz <= Z_MAX and 0 <= cy <= Y_MAX):
        return []
    result = []
    for dx in range(3):
        cx = child_coordinate(px, dx)
        if 0 <= cx <= X_MAX:
            result.append((dx, make_key(cz, cy, cx)))
    return result


def key_deal(k):
    """Slice and row of key k of the list."""
    row = k // 8
    parity = bin(k // 16).count("1") % 2
    return (k + row + parity) % SLICES, row


# WEIGHTS

def weight_unit(o, co):
    """128-bit unit that holds W[o][co][0..15], byte ci = input channel ci."""
    return 16 * o + co


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def unsigned8(value):
    if not INT8_MIN <= value <= INT8_MAX:
        raise ValueError(f"not an INT8 value: {value}")
    return value & 0xFF


class WeightMemory:
    """Weight SRAM contents as 512 units; None where nothing was written."""

    def __init__(self):
        self.units = [None] * WEIGHT_UNITS

    def write_unit(self, unit, data):
        self.units[unit % WEIGHT_UNITS] = bytes(data)

    def row(self, o, co):
        data = self.units[weight_unit(o, co)]
        if data is None:
            raise ValueError(f"weights of offset {o}, output channel {co} were never loaded")
        return [signed8(byte) for byte in data]


# MAC AND ROW ARITHMETIC

def mac(weights, o, features):
    """The sixteen exact sums s[co] of one pair."""
    return [sum(w * f for w, f in zip(weights.row(o, co), features))
            for co in range(CHANNELS)]


def saturate32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def add32(acc, s):
    return saturate32(acc + s)


# REQUANTIZATION

def rne(v, shift):
    """v / 2^shift rounded to the nearest integer, ties to even."""
    if shift == 0:
        return v
    q = v >> shift
    r = v - (q << shift)
    half = 1 << (shift - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def clip8(value):
    """Value limited to INT8 and whether it had to be limited."""
    if value > INT8_MAX:
        return INT8_MAX, True
    if value < INT8_MIN:
        return INT8_MIN, True
    return value, False


def requantize(acc_row, scale, shift):
    channels = []
    clipped = False
    for c in range(CHANNELS):
        value, channel_clipped = clip8(rne(acc_row[c] * scale[c], shift[c]))
        channels.append(value)
        clipped = clipped or channel_clipped
    return channels, clipped


# TILE

def tile_pairs(keys, passes):
    """Pairs of a tile as (k, o, features), in pass order, then parent order."""
    for previous, key in zip(keys, keys[1:]):
        if key <= previous:
            raise ValueError("keys are not strictly increasing")
    index = {key: k for k, key in enumerate(keys)}
    pairs = []
    for (dz, dy), parents in zip(PASSES, passes):
        previous = 0
        for parent, features in parents:
            if parent < previous:
                raise ValueError("parent keys fall within a pass")
            previous = parent
            for dx, child in children(parent, dz, dy):
                k = index.get(child)
                if k is not None:
                    pairs.append((k, offset_index(dz, dy, dx), features))
    return pairs


def accumulate(weights, n, pairs, add=add32):
    """INT32 rows of a tile, each pair added in list order."""
    acc = [[0] * CHANNELS for _ in range(n)]
    sums = {}
    for k, o, features in pairs:
        # equal pairs are common, so their sums are kept
        cached = (o, tuple(features))
        if cached not in sums:
            sums[cached] = mac(weights, o, features)
        row = acc[k]
        for co, s in enumerate(sums[cached]):
            row[co] = add(row[co], s)
    return acc


# PORT WORDS

def pack_out_data(channels, k, last, clipped, tile_count):
    word = 0
    for c, value in enumerate(channels):
        word |= unsigned8(value) << (8 * c)
    word |= k << 128
    word |= int(last) << 139
    word |= int(clipped) << 140
    word |= (tile_count % 8) << 141
    return word


def unpack_out_data(word):
    channels = [signed8((word >> (8 * c)) & 0xFF) for c in range(CHANNELS)]
    k = (word >> 128) & 0x7FF
    last = (word >> 139) & 1
    clipped = (word >> 140) & 1
    tile_count = (word >> 141) & 7
    return channels, k, last, clipped, tile_count


def pack_par_data(key, features):
    word = key
    for c, value in enumerate(features):
        word |= unsigned8(value) << (32 + 8 * c)
    return word


def unpack_par_data(word):
    key = word & 0xFFFFFFFF
    features = [signed8((word >> (32 + 8 * c)) & 0xFF) for c in range(CHANNELS)]
    return key, features


WORD_MASK = (1 << 64) - 1
WEIGHT_HEADER_FIELDS = 0x3 | (0x1FF << 4) | (0x3FF << 16)
KEY_HEADER_FIELDS = 0x3 | (0xFFF << 32)


def weight_header(first_unit, count, ignored=0):
    if not (0 <= first_unit < WEIGHT_UNITS and 0 <= count <= WEIGHT_UNITS):
        raise ValueError("weight header out of range")
    if ignored & WEIGHT_HEADER_FIELDS:
        raise ValueError("ignored bits overlap the weight fields")
    return ignored | TARGET_WEIGHTS | (first_unit << 4) | (count << 16)


def key_header(n, ignored=0):
    if not 0 <= n <= KEYS_MAX:
        raise ValueError("key count out of range")
    if ignored & KEY_HEADER_FIELDS:
        raise ValueError("ignored bits overlap the key fields")
    return ignored | TARGET_KEYS | (n << 32)


def reserved_header(target, ignored=0):
    if target not in (2, 3) or ignored & 0x3:
        raise ValueError("not a reserved header")
    return ignored | target


def weight_data_words(data):
    """Two load data words of one unit, low half first."""
    value = int.from_bytes(bytes(data), "little")
    return [value & WORD_MASK, value >> 64]


def key_data_words(keys, odd_filler=0):
    words = []
    for i in range(0, len(keys), 2):
        upper = keys[i + 1] if i + 1 < len(keys) else odd_filler
        words.append(keys[i] | (upper << 32))
    return words


# UNIT

class TileResult:
    def __init__(self, out_data, pairs_per_pass, parents_per_pass, n):
        self.out_data = out_data
        self.pairs_per_pass = pairs_per_pass      # [pass][slice]
        self.pairs_per_slice = [sum(counts[s] for counts in pairs_per_pass) for s in range(SLICES)]
        self.parents_per_pass = parents_per_pass
        self.n = n


class Unit:
    """State that lasts from tile to tile after a core reset."""

    def __init__(self):
        self.weights = WeightMemory()
        self.scale = [SCALE_RESET] * CHANNELS
        self.shift = [SHIFT_RESET] * CHANNELS
        self.tile_count = 0

    def ring_write(self, address, data):
        if SCALE_ADDRESS <= address < SCALE_ADDRESS + CHANNELS:
            self.scale[address - SCALE_ADDRESS] = data & 0xFFFF
        elif SHIFT_ADDRESS <= address < SHIFT_ADDRESS + CHANNELS:
            self.shift[address - SHIFT_ADDRESS] = data & 0x3F

    def load_phase(self, words, position):
        """Take load transfers up to and including a key list."""
        while position < len(words):
            header = words[position]
            position += 1
            target = header & 0x3
            if target == TARGET_WEIGHTS:
                first_unit = (header >> 4) & 0x1FF
                count = (header >> 16) & 0x3FF
                if count > WEIGHT_UNITS:
                    raise ValueError(f"weight load of {count} units")
                data = words[position:position + 2 * count]
                if len(data) != 2 * count:
                    raise ValueError("weight load cut short")
                position += 2 * count
                for i in range(count):
                    value = data[2 * i] | (data[2 * i + 1] << 64)
                    self.weights.write_unit(first_unit + i, value.to_bytes(UNIT_BYTES, "little"))
            elif target == TARGET_KEYS:
                n = (header >> 32) & 0xFFF
                if n > KEYS_MAX:
                    raise ValueError(f"key list of {n} keys")
                count = (n + 1) // 2
                data = words[position:position + count]
                if len(data) != count:
                    raise ValueError("key list cut short")
                position += count
                keys = []
                for word in data:
                    keys.append(word & 0xFFFFFFFF)
                    keys.append(word >> 32)
                return keys[:n], position
        return None, position

    def run_tile(self, keys, passes, scale, shift):
        pairs = tile_pairs(keys, passes)
        acc = accumulate(self.weights, len(keys), pairs)
        pairs_per_pass = [[0] * SLICES for _ in PASSES]
        for k, o, _ in pairs:
            pairs_per_pass[o // 3][key_deal(k)[0]] += 1

        # output rows in key order
        out_data = []
        for k, row in enumerate(acc):
            channels, clipped = requantize(row, scale, shift)
            last = k == len(keys) - 1
            out_data.append(pack_out_data(channels, k, last, clipped, self.tile_count))
        self.tile_count += 1
        return TileResult(out_data, pairs_per_pass, [len(p) for p in passes], len(keys))

    def run(self, load_words, parent_items):
        """Run complete tiles from the two input streams.

        parent_items holds ("C", address, data) ring writes and
        ("P", last, par_data) beats in the order the user offers them.
        """
        results = []
        load_position = 0
        item_position = 0
        while True:
            keys, load_position = self.load_phase(load_words, load_position)

            # ring writes ahead of the tile's first beat
            while item_position < len(parent_items) and parent_items[item_position][0] == "C":
                _, address, data = parent_items[item_position]
                self.ring_write(address, data)
                item_position += 1
            if keys is None:
                if item_position < len(parent_items):
                    raise ValueError("parent beats without a key list")
                return results

            # configuration taken at the first beat
            scale = list(self.scale)
            shift = list(self.shift)
            passes = []
            parents = []
            while len(passes) < len(PASSES):
                if item_position >= len(parent_items):
                    raise ValueError("tile has fewer than nine passes")
                item = parent_items[item_position]
                item_position += 1
                if item[0] == "C":
                    self.ring_write(item[1], item[2])
                elif item[1]:
                    passes.append(parents)
                    parents = []
                else:
                    parents.append(unpack_par_data(item[2]))
            results.append(self.run_tile(keys, passes, scale, shift))


# CASE FILES

def read_case(path):
    load_words = []
    parent_items = []
    out_data = []
    pair_lines = []
    pass_lines = []
    tile = -1
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            kind = fields[0]
            if kind == "T":
                tile += 1
            elif kind == "W":
                load_words.append(int(fields[1], 16))
            elif kind == "C":
                parent_items.append(("C", int(fields[1], 16), int(fields[2], 16)))
            elif kind == "P":
                parent_items.append(("P", int(fields[1]), int(fields[2], 16)))
            elif kind == "O":
                out_data.append(int(fields[1], 16))
            elif kind == "S":
                pair_lines.append((int(fields[1]), int(fields[2])))
            elif kind == "R":
                pass_lines.append((tile, int(fields[1]), int(fields[2]), int(fields[3])))
            else:
                raise ValueError(f"{path}:{number}: unknown line kind {kind}")
    return load_words, parent_items, out_data, pair_lines, pass_lines


def replay(path):
    """Differences between a case file's expected lines and the model."""
    load_words, parent_items, out_data, pair_lines, pass_lines = read_case(path)
    results = Unit().run(load_words, parent_items)
    model_out = [word for result in results for word in result.out_data]
    model_pairs = [(s, result.pairs_per_slice[s]) for result in results for s in range(SLICES)]
    errors = []
    if len(model_out) != len(out_data):
        errors.append(f"{len(out_data)} O lines, model gives {len(model_out)} rows")
    for i, (expected, model) in enumerate(zip(out_data, model_out)):
        if expected != model:
            errors.append(f"row {i}: file {expected:036x}, model {model:036x}")
            for name, word in (("file", expected), ("model", model)):
                channels, k, last, clipped, tile_count = unpack_out_data(word)
                errors.append(f"  {name}: k {k} last {last} clip {clipped} tile {tile_count} "
                              f"channels {channels}")
            break
    if model_pairs != pair_lines:
        errors.append("S lines differ from the model's pair counts")
    for tile, number, s, pairs in pass_lines:
        if not (0 <= tile < len(results) and 0 <= number < len(PASSES) and 0 <= s < SLICES):
            errors.append(f"R line {number} {s} {pairs} outside the case's tiles, passes or slices")
        elif results[tile].pairs_per_pass[number][s] != pairs:
            errors.append(f"R line of tile {tile}, pass {number}, slice {s}: file {pairs}, "
                          f"model {results[tile].pairs_per_pass[number][s]}")
    if len(set(line[:3] for line in pass_lines)) != len(pass_lines):
        errors.append("R lines repeat a pass and slice of a tile")
    return errors


def main(paths):
    if not paths:
        print("usage: tcu_model.py CASE.txt ...", file=sys.stderr)
        return 2
    failed = False
    for path in paths:
        errors = replay(path)
        for error in errors:
            print(f"{path}: {error}")
        failed = failed or bool(errors)
        if not errors:
            print(f"{path}: ok")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
