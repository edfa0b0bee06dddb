import unittest

from tcu_model import (
    INT32_MAX, INT32_MIN, Unit, WeightMemory, accumulate, add32, children, clip8, key_data_words,
    key_deal, key_fields, key_header, make_key, mac, offset_index, pack_out_data, pack_par_data,
    requantize, rne, tile_pairs, unpack_par_data, weight_data_words, weight_header, weight_unit,
)


class Rounding(unittest.TestCase):
    def test_ties_to_even(self):
        self.assertEqual(rne(5, 1), 2)      # 2.5
        self.assertEqual(rne(7, 1), 4)      # 3.5
        self.assertEqual(rne(-5, 1), -2)    # -2.5
        self.assertEqual(rne(-7, 1), -4)    # -3.5
        self.assertEqual(rne(1, 1), 0)      # 0.5
        self.assertEqual(rne(-1, 1), 0)     # -0.5
        self.assertEqual(rne(10, 2), 2)     # 2.5
        self.assertEqual(rne(-6, 2), -2)    # -1.5

    def test_not_a_tie(self):
        self.assertEqual(rne(5, 2), 1)      # 1.25
        self.assertEqual(rne(7, 2), 2)      # 1.75
        self.assertEqual(rne(-5, 2), -1)    # -1.25
        self.assertEqual(rne(-7, 2), -2)    # -1.75

    def test_shift_zero_is_exact(self):
        for v in (0, 1, -1, 12345, -(1 << 47)):
            self.assertEqual(rne(v, 0), v)

    def test_shift_63(self):
        self.assertEqual(rne(1 << 62, 63), 0)          # 0.5
        self.assertEqual(rne(3 << 62, 63), 2)          # 1.5
        self.assertEqual(rne(1 << 63, 63), 1)
        self.assertEqual(rne(-(1 << 62), 63), 0)       # -0.5
        self.assertEqual(rne(-1, 63), 0)
        self.assertEqual(rne(INT32_MIN * 0xFFFF, 63), 0)
        self.assertEqual(rne(INT32_MAX * 0xFFFF, 63), 0)

    def test_largest_product(self):
        self.assertEqual(rne(INT32_MAX * 0xFFFF, 47), 1)
        self.assertEqual(rne(INT32_MIN * 0xFFFF, 47), -1)


class Clipping(unittest.TestCase):
    def test_limits(self):
        self.assertEqual(clip8(127), (127, False))
        self.assertEqual(clip8(128), (127, True))
        self.assertEqual(clip8(-128), (-128, False))
        self.assertEqual(clip8(-129), (-128, True))

    def test_tie_rounded_past_the_limit(self):
        scale = [3] + [1] * 15
        shift = [1] + [0] * 15
        self.assertEqual(requantize([85] + [0] * 15, scale, shift), ([127] + [0] * 15, True))
        self.assertEqual(requantize([-85] + [0] * 15, scale, shift), ([-128] + [0] * 15, False))


class Saturation(unittest.TestCase):
    def test_limits(self):
        self.assertEqual(add32(INT32_MAX, 1), INT32_MAX)
        self.assertEqual(add32(INT32_MIN, -1), INT32_MIN)
        self.assertEqual(add32(INT32_MAX - 5, 5), INT32_MAX)
        self.assertEqual(add32(INT32_MAX, -5), INT32_MAX - 5)
        self.assertEqual(add32(INT32_MIN, 5), INT32_MIN + 5)

    def test_equal_pairs(self):
        # 8192 pairs of 16 x (-128) x (-128) reach 2^31, one past the limit
        row = 0
        for _ in range(8191):
            row = add32(row, 262144)
        self.assertEqual(row, (1 << 31) - 262144)
        row = add32(row, 262144)
        self.assertEqual(row, INT32_MAX)
        row = add32(row, -260096)
        self.assertEqual(row, INT32_MAX - 260096)


class Keys(unittest.TestCase):
    def test_fields(self):
        key = make_key(1023, 2047, 2047)
        self.assertEqual(key, 0xFFFFFFFF)
        self.assertEqual(key_fields(make_key(3, 5, 7)), (3, 5, 7))
        self.assertEqual(make_key(1, 0, 0), 1 << 22)
        self.assertEqual(make_key(0, 1, 0), 1 << 11)

    def test_children_at_x_zero(self):
        parent = make_key(5, 5, 0)
        found = children(parent, 1, 1)
        self.assertEqual([dx for dx, _ in found], [1, 2])
        self.assertEqual([key_fields(child) for _, child in found], [(10, 10, 0), (10, 10, 1)])

    def test_children_at_upper_borders(self):
        self.assertEqual(len(children(make_key(5, 5, 1023), 1, 1)), 3)
        found = children(make_key(5, 5, 1024), 1, 1)
        self.assertEqual([(dx, key_fields(child)) for dx, child in found], [(0, (10, 10, 2047))])
        self.assertEqual(children(make_key(5, 5, 2047), 1, 1), [])
        self.assertEqual(children(make_key(0, 5, 7), 0, 1), [])
        self.assertEqual(len(children(make_key(0, 5, 7), 1, 1)), 3)
        self.assertEqual(len(children(make_key(512, 5, 7), 0, 1)), 3)
        self.assertEqual(children(make_key(512, 5, 7), 1, 1), [])
        self.assertEqual(children(make_key(5, 1024, 7), 1, 1), [])
        self.assertEqual(children(make_key(5, 0, 7), 1, 0), [])

    def test_offsets(self):
        self.assertEqual(offset_index(0, 0, 0), 0)
        self.assertEqual(offset_index(1, 1, 1), 13)
        self.assertEqual(offset_index(2, 2, 2), 26)
        self.assertEqual(weight_unit(13, 5), 213)

    def test_deal(self):
        slices = [key_deal(k)[0] for k in range(26)]
        rows = [key_deal(k)[1] for k in range(26)]
        self.assertEqual(slices, [0, 1, 2, 3, 4, 5, 6, 7, 1, 2, 3, 4, 5, 6, 7, 0,
                                  3, 4, 5, 6, 7, 0, 1, 2, 4, 5])
        self.assertEqual(rows, [0] * 8 + [1] * 8 + [2] * 8 + [3, 3])
        self.assertEqual(key_deal(2047), (7, 255))


class Merge(unittest.TestCase):
    def test_repeated_parent_and_shared_children(self):
        # keys x = 9, 10, 11, 12, 13 of (z, y) = (2, 2), parents x = 5, 5, 6 in pass (1, 1)
        keys = [make_key(2, 2, x) for x in range(9, 14)]
        features = [1] * 16
        parents = [(make_key(1, 1, 5), features), (make_key(1, 1, 5), features),
                   (make_key(1, 1, 6), features)]
        passes = [[] for _ in range(9)]
        passes[4] = parents
        pairs = tile_pairs(keys, passes)
        self.assertEqual([(k, o) for k, o, _ in pairs],
                         [(0, 12), (1, 13), (2, 14), (0, 12), (1, 13), (2, 14),
                          (2, 12), (3, 13), (4, 14)])


class Arithmetic(unittest.TestCase):
    def test_mac(self):
        weights = WeightMemory()
        for co in range(16):
            weights.write_unit(weight_unit(4, co), bytes([co] * 8 + [0x80] * 8))
        features = [1] * 8 + [-1] * 8
        self.assertEqual(mac(weights, 4, features), [8 * co + 8 * 128 for co in range(16)])

    def test_pass_order(self):
        # saturation makes the order of additions into one row matter
        weights = WeightMemory()
        for o in (0, 24):
            for co in range(16):
                weights.write_unit(weight_unit(o, co), bytes([0x80] * 16))
        high = [-128] * 16
        low = [127] * 16
        pairs = [(0, 0, high)] * 8193 + [(0, 24, low)]
        self.assertEqual(accumulate(weights, 1, pairs)[0][0], INT32_MAX - 260096)
        pairs = [(0, 24, low)] + [(0, 0, high)] * 8193
        self.assertEqual(accumulate(weights, 1, pairs)[0][0], INT32_MAX)


class Words(unittest.TestCase):
    def test_out_data(self):
        word = pack_out_data([-1] + [0] * 14 + [1], 5, True, True, 11)
        self.assertEqual(f"{word:036x}", "7805" + "01" + "00" * 14 + "ff")

    def test_load_words(self):
        self.assertEqual(weight_header(3, 512), 0x0200_0030)
        self.assertEqual(key_header(2048), 0x800_0000_0001)
        self.assertEqual(weight_data_words(range(16)), [0x0706050403020100, 0x0F0E0D0C0B0A0908])
        self.assertEqual(key_data_words([1, 2, 3], 0xAB), [0x0000000200000001, 0x000000AB00000003])

    def test_par_data(self):
        features = list(range(-8, 8))
        word = pack_par_data(0x12345678, features)
        self.assertEqual(word & 0xFFFFFFFFFF, 0xF812345678)
        self.assertEqual(unpack_par_data(word), (0x12345678, features))


class Ports(unittest.TestCase):
    def test_tile(self):
        # one key, one parent twice in pass (1, 1), identity weights of offset 13
        unit = Unit()
        words = [weight_header(weight_unit(13, 0), 16)]
        for co in range(16):
            words += weight_data_words([1 if ci == co else 0 for ci in range(16)])
        words += [key_header(1)] + key_data_words([make_key(2, 2, 2)])
        features = [5, 7, -5, -7] + [0] * 12
        items = [("C", 0x10 + c, 0x41) for c in range(4)]
        for dz, dy in [(dz, dy) for dz in range(3) for dy in range(3)]:
            if (dz, dy) == (1, 1):
                items.append(("P", 0, pack_par_data(make_key(1, 1, 1), features)))
                items.append(("C", 0x10, 0))
                items.append(("P", 0, pack_par_data(make_key(1, 1, 1), features)))
            items.append(("P", 1, 0))
        results = unit.run(words, items)
        self.assertEqual(len(results), 1)
        self.assertEqual(results[0].pairs_per_slice, [2] + [0] * 7)
        self.assertEqual(results[0].pairs_per_pass[4], [2] + [0] * 7)
        self.assertEqual(sum(map(sum, results[0].pairs_per_pass)), 2)
        expected = pack_out_data([5, 7, -5, -7] + [0] * 12, 0, True, False, 0)
        self.assertEqual(results[0].out_data, [expected])
        self.assertEqual(unit.shift[0], 0)


if __name__ == "__main__":
    unittest.main()
