import os
import random
import shutil
import struct
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ndp_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def float_add(bf16, fp32):
    # Host floats: the double sum rounded to single is correctly rounded
    # because 53 >= 2 * 24 + 2, which holds wherever no flush rule applies.
    return float_bits(bits_float(bf16 << 16) + bits_float(fp32))


class SecdedTest(unittest.TestCase):
    def test_positions(self):
        self.assertEqual(len(m.DATA_POSITIONS), 32)
        self.assertEqual(m.DATA_POSITIONS[:4], (3, 5, 6, 7))
        self.assertEqual(m.DATA_POSITIONS[-6:], (33, 34, 35, 36, 37, 38))

    def test_hand_codeword(self):
        # data bit 0 sits at position 3, so check bits 1 and 2 and the
        # overall parity bit are set
        self.assertEqual(m.secded_encode(1), 0xF)
        self.assertEqual(m.secded_encode(0), 0)

    def test_clean_words(self):
        rng = random.Random(5)
        for _ in range(500):
            data = rng.getrandbits(32)
            code = m.secded_encode(data)
            self.assertEqual(bin(code).count("1") % 2, 0)
            self.assertEqual(m.secded_decode(code), (data, m.CLEAN))

    def test_single_errors(self):
        rng = random.Random(6)
        for _ in range(50):
            data = rng.getrandbits(32)
            code = m.secded_encode(data)
            for position in range(39):
                self.assertEqual(m.secded_decode(code ^ 1 << position),
                                 (data, m.CORRECTED))

    def test_double_errors(self):
        rng = random.Random(7)
        for _ in range(2000):
            data = rng.getrandbits(32)
            first, second = rng.sample(range(39), 2)
            code = m.secded_encode(data) ^ 1 << first ^ 1 << second
            self.assertEqual(m.secded_decode(code)[1], m.UNCORRECTABLE)

    def test_large_syndrome(self):
        # bits at positions 1, 2 and 36 give syndrome 39 with odd parity
        code = m.secded_encode(0) ^ 1 << 1 ^ 1 << 2 ^ 1 << 36
        self.assertEqual(m.secded_decode(code)[1], m.UNCORRECTABLE)

    def test_spare_bit_ignored(self):
        code = m.secded_encode(0x12345678) | 1 << 39
        self.assertEqual(m.secded_decode(code), (0x12345678, m.CLEAN))


class AddTest(unittest.TestCase):
    def test_hand_values(self):
        cases = [
            (0x3F80, 0x3F800000, 0x40000000),    # 1 + 1
            (0x3380, 0x3F800000, 0x3F800000),    # 1 + 2**-24, tie to even down
            (0x3380, 0x3F800001, 0x3F800002),    # tie to even up
            (0x3400, 0x3F7FFFFF, 0x3F800000),    # carry into the exponent
            (0xBF80, 0x3F800000, 0x00000000),    # cancellation gives +0
            (0x3F80, 0xBF800000, 0x00000000),
            (0x8000, 0x80000000, 0x80000000),    # -0 + -0
            (0x0000, 0x80000000, 0x00000000),
            (0x8001, 0x80000000, 0x80000000),    # subnormal read as -0
            (0x8001, 0x00000000, 0x00000000),
            (0x0001, 0x3F800000, 0x3F800000),
            (0x3F80, 0x00400000, 0x3F800000),    # subnormal sum operand
            (0x8080, 0x00800001, 0x00000000),    # result 2**-149 flushed
            (0x0080, 0x80800001, 0x80000000),    # and its negative
            (0x7F7F, 0x7F7FFFFF, 0x7F800000),    # overflow
            (0xFF7F, 0xFF7FFFFF, 0xFF800000),
            (0x7380, 0x7F7FFFFF, 0x7F800000),    # one ulp above the largest
            (0x7300, 0x7F7FFFFF, 0x7F800000),    # tie at the top rounds up
            (0x7280, 0x7F7FFFFF, 0x7F7FFFFF),    # below the tie
            (0x7F80, 0xFF800000, 0x7FC00000),    # +inf + -inf
            (0x7F80, 0x7F800000, 0x7F800000),
            (0xFF80, 0x3F800000, 0xFF800000),
            (0x3F80, 0xFF800000, 0xFF800000),
            (0x7FC1, 0x3F800000, 0x7FC00000),    # NaN in
            (0x3F80, 0xFFFFFFFF, 0x7FC00000),
            (0xFF81, 0x7F800000, 0x7FC00000),
        ]
        for bf16, fp32, expected in cases:
            with self.subTest(bf16=hex(bf16), fp32=hex(fp32)):
                self.assertEqual(m.fadd(bf16, fp32), expected)

    def test_against_host_floats(self):
        rng = random.Random(8)
        checked = 0
        for _ in range(40000):
            bf16 = rng.getrandbits(16)
            exponent = (bf16 >> 7) & 0xFF
            fp32 = rng.getrandbits(32)
            fp32 = (fp32 & 0x807FFFFF) | (max(1, min(254, exponent +
                                                     rng.randint(-30, 30))) << 23)
            if exponent in (0, 0xFF):
                continue
            total = bits_float(bf16 << 16) + bits_float(fp32)
            if total != 0 and abs(total) < 2.0 ** -126:
                continue
            try:
                expected = float_bits(total)
            except OverflowError:
                expected = 0x7F800000 | (0x80000000 if total < 0 else 0)
            self.assertEqual(m.fadd(bf16, fp32), expected,
                             "%04x + %08x" % (bf16, fp32))
            checked += 1
        self.assertGreater(checked, 30000)

    def test_vector_corner_classes(self):
        results = [m.fadd(b, a) for b, a in m.fadd_operands()]
        self.assertGreater(len(results), 2000)
        self.assertIn(0x80000000, results)
        self.assertIn(0x7FC00000, results)
        self.assertIn(0x7F800000, results)
        self.assertIn(0xFF800000, results)
        ties = 0
        for b, a in m.fadd_operands():
            exponent_a = (a >> 23) & 0xFF
            exponent_b = (b >> 7) & 0xFF
            if 1 <= exponent_a < 255 and exponent_b == exponent_a - 17 and b & 1:
                ties += 1
        self.assertGreater(ties, 100)


class DataTest(unittest.TestCase):
    def test_hash_origin(self):
        self.assertEqual(m.dram_element(0, 0, 0, 0), 0x3C00)

    def test_hash_range(self):
        for e in range(32):
            value = m.dram_element(45, 0x123, 17, e)
            exponent = (value >> 7) & 0xFF
            self.assertTrue(120 <= exponent <= 135)

    def test_lane_words(self):
        rng = random.Random(9)
        elements = m.dram_elements(33, 0x100, 5)
        data = m.elements_to_bytes(elements)
        lanes = m.burst_lane_words(data, rng)
        self.assertEqual(len(lanes), 2)
        beat = lanes[0][0] & ((1 << 39) - 1)
        self.assertEqual(m.secded_decode(beat)[0], int.from_bytes(data[0:4], "little"))
        beat = (lanes[1][1] >> 120) & ((1 << 39) - 1)
        self.assertEqual(m.secded_decode(beat)[0], int.from_bytes(data[60:64], "little"))
        decoded, corrected, uncorrectable = m.decode_lane_words(lanes)
        self.assertEqual((decoded, corrected, uncorrectable), (data, 0, 0))
        self.assertEqual(m.bytes_to_elements(decoded), elements)

        lanes[1][0] ^= 1 << (40 * 2 + 17)
        decoded, corrected, uncorrectable = m.decode_lane_words(lanes)
        self.assertEqual((decoded, corrected, uncorrectable), (data, 1, 0))
        lanes[1][0] ^= 1 << (40 * 2 + 18)
        self.assertEqual(m.decode_lane_words(lanes)[2], 1)

    def test_descriptor_fields(self):
        descriptor = m.Descriptor(rank=1, bank_group=5, bank=2, row=0x2ABCD,
                                  first_column=0x55, bursts=16)
        word = descriptor.encode()
        self.assertEqual(word, 0x2ABCD | 5 << 18 | 2 << 21 | 1 << 23
                         | 0x55 << 24 | 15 << 31)
        again = m.Descriptor.decode(word)
        self.assertEqual(again.bank_index, 32 + 5 * 4 + 2)
        self.assertEqual((again.row, again.first_column, again.bursts),
                         (0x2ABCD, 0x55, 16))
        self.assertEqual(again.column(0x7F - 0x55 + 1), 0)


class OperationTest(unittest.TestCase):
    def table(self, bursts):
        table = [m.Descriptor(0, 0, 0, 0, 0, 1) for _ in range(256)]
        table[255] = m.Descriptor(0, 1, 2, 7, 126, bursts)
        table[0] = m.Descriptor(1, 3, 0, 9, 3, bursts)
        return table

    def test_rows_and_wrap(self):
        psum = m.Psum()
        psum.rows[5][0] = 0x3F800000
        table = self.table(2)
        result = m.run_operation(psum, table, 255, 2, 126, 0)
        self.assertFalse(result.aborted)
        self.assertEqual(result.bursts_added, 4)

        # burst 1 of each descriptor wraps to rows 0 and 1
        expected = [[0] * 16 for _ in range(128)]
        for descriptor in (table[255], table[0]):
            for burst in range(2):
                elements = m.dram_elements(descriptor.bank_index, descriptor.row,
                                           descriptor.column(burst))
                for e in range(32):
                    row = (126 + 2 * burst + e // 16) % 128
                    expected[row][e % 16] = m.fadd(elements[e], expected[row][e % 16])
        for row in (126, 127, 0, 1):
            self.assertEqual(psum.rows[row], expected[row])
        self.assertEqual(psum.rows[5][0], 0x3F800000)

    def test_accumulate(self):
        psum = m.Psum()
        psum.rows[10] = [0x3F800000] * 16
        psum.rows[11] = [0x3F800000] * 16
        table = self.table(1)
        m.run_operation(psum, table, 0, 1, 10, 1)
        elements = m.dram_elements(table[0].bank_index, table[0].row, table[0].column(0))
        self.assertEqual(psum.rows[10][3], m.fadd(elements[3], 0x3F800000))
        self.assertEqual(psum.rows[11][3], m.fadd(elements[19], 0x3F800000))

        m.run_operation(psum, table, 0, 1, 10, 0)
        self.assertEqual(psum.rows[10][3], m.fadd(elements[3], 0))

    def test_abort_keeps_partial_rows(self):
        psum = m.Psum()
        psum.rows[4] = [0x40000000] * 16
        psum.rows[6] = [0x40000000] * 16
        table = self.table(3)
        result = m.run_operation(psum, table, 0, 1, 2, 0, bad_bursts=[(0, 1)])
        self.assertTrue(result.aborted)
        self.assertEqual(result.bursts_added, 1)
        self.assertNotEqual(psum.rows[2], [0] * 16)
        self.assertEqual(psum.rows[4], [0x40000000] * 16)
        self.assertEqual(psum.rows[6], [0x40000000] * 16)

    def test_words_path_matches(self):
        rng = random.Random(10)
        table = self.table(3)

        def words(descriptor, burst):
            data = m.elements_to_bytes(m.default_burst_source(descriptor, burst))
            lanes = m.burst_lane_words(data, rng)
            lanes[rng.randrange(2)][rng.randrange(2)] ^= 1 << rng.randrange(160)
            return lanes

        direct = m.Psum()
        m.run_operation(direct, table, 255, 2, 40, 0)
        decoded = m.Psum()
        result = m.run_operation_on_words(decoded, table, 255, 2, 40, 0, words)
        self.assertFalse(result.aborted)
        self.assertEqual(direct.rows, decoded.rows)

    def test_result_beats(self):
        psum = m.Psum()
        psum.rows[7] = list(range(0x100, 0x110))
        beat0, beat1 = psum.result_read(7)
        self.assertEqual(beat0 & MASK32, 0x100)
        self.assertEqual((beat0 >> 224) & MASK32, 0x107)
        self.assertEqual(beat1 & MASK32, 0x108)
        self.assertEqual((beat1 >> 224) & MASK32, 0x10F)


MASK32 = 0xFFFFFFFF


class WorkloadTest(unittest.TestCase):
    def test_against_host_floats(self):
        # The workload's elements are normal, so host floats give the same sums
        rows = [[0.0] * 16 for _ in range(16)]
        for i in range(32):
            descriptor = m.workload_descriptor(i)
            bank = 32 + (i % 8) * 4 + (i // 8) % 4
            self.assertEqual(descriptor.bank_index, bank)
            for burst in range(8):
                column = (5 * i + burst) % 128
                for e in range(32):
                    value = bits_float(m.dram_element(bank, 0x100 + 3 * i, column, e) << 16)
                    row = 2 * burst + e // 16
                    total = rows[row][e % 16] + value
                    rows[row][e % 16] = bits_float(float_bits(total))
        expected = [float_bits(value) for row in rows for value in row]
        self.assertEqual(m.workload_words(), expected)

    def test_case_files_current(self):
        self.assertEqual(m.hex_mismatches(os.path.join(CASES, "workload_expected.hex"),
                                          m.workload_words()), [])
        fadd = [b << 64 | a << 32 | m.fadd(b, a) for b, a in m.fadd_operands()]
        self.assertEqual(m.hex_mismatches(os.path.join(CASES, "fadd_vectors.hex"),
                                          fadd), [])
        secded = [m.secded_record(*case) for case in m.secded_cases()]
        self.assertEqual(m.hex_mismatches(os.path.join(CASES, "secded_vectors.hex"),
                                          secded), [])

    def test_corrupted_file_fails(self):
        directory = tempfile.mkdtemp()
        try:
            m.write_cases(directory)
            path = os.path.join(directory, "workload_expected.hex")
            with open(path) as source:
                lines = source.readlines()
            word = int(lines[1 + 37], 16) ^ 1
            lines[1 + 37] = "%08x\n" % word
            with open(path, "w") as out:
                out.writelines(lines)
            self.assertEqual(m.hex_mismatches(path, m.workload_words()), [37])
        finally:
            shutil.rmtree(directory)


if __name__ == "__main__":
    unittest.main()
