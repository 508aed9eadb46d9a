#!/usr/bin/env python3

import os
import random
import sys

# SEC-DED (39,32)

CHECK_POSITIONS = (1, 2, 4, 8, 16, 32)
DATA_POSITIONS = tuple(p for p in range(3, 39) if p & (p - 1))

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def secded_encode(data):
    code = 0
    for i, position in enumerate(DATA_POSITIONS):
        if (data >> i) & 1:
            code |= 1 << position

    syndrome = 0
    for position in DATA_POSITIONS:
        if (code >> position) & 1:
            syndrome ^= position
    for position in CHECK_POSITIONS:
        if syndrome & position:
            code |= 1 << position

    if bin(code).count("1") & 1:
        code |= 1
    return code


def secded_extract(code):
    data = 0
    for i, position in enumerate(DATA_POSITIONS):
        if (code >> position) & 1:
            data |= 1 << i
    return data


def secded_decode(code):
    """Return (data, outcome) for a 39-bit codeword.

    The data of an uncorrectable word is the uncorrected data field."""
    code &= (1 << 39) - 1
    syndrome = 0
    for position in range(1, 39):
        if (code >> position) & 1:
            syndrome ^= position
    parity = bin(code).count("1") & 1

    if syndrome == 0 and parity == 0:
        return secded_extract(code), CLEAN
    if syndrome == 0:
        return secded_extract(code), CORRECTED
    if parity == 1 and syndrome <= 38:
        return secded_extract(code ^ (1 << syndrome)), CORRECTED
    return secded_extract(code), UNCORRECTABLE


# BF16 + FP32 ADDITION

FP32_QNAN = 0x7FC00000
FP32_POS_INF = 0x7F800000


def bf16_to_fp32(value):
    return (value & 0xFFFF) << 16


def _fields(word):
    return (word >> 31) & 1, (word >> 23) & 0xFF, word & 0x7FFFFF


def _scaled(word):
    # Signed value in units of 2**-149, subnormals read as zero
    sign, exponent, mantissa = _fields(word)
    if exponent == 0:
        return 0
    magnitude = ((1 << 23) | mantissa) << (exponent - 1)
    return -magnitude if sign else magnitude


def fp32_add(a, b):
    """FP32 + FP32 with the block's rules; both operands are FP32 words."""
    sign_a, exponent_a, mantissa_a = _fields(a)
    sign_b, exponent_b, mantissa_b = _fields(b)

    # NaN and infinity
    nan_a = exponent_a == 0xFF and mantissa_a != 0
    nan_b = exponent_b == 0xFF and mantissa_b != 0
    if nan_a or nan_b:
        return FP32_QNAN
    inf_a = exponent_a == 0xFF
    inf_b = exponent_b == 0xFF
    if inf_a and inf_b:
        return FP32_QNAN if sign_a != sign_b else a & 0xFF800000
    if inf_a:
        return a & 0xFF800000
    if inf_b:
        return b & 0xFF800000

    # Exact sum
    total = _scaled(a) + _scaled(b)
    if total == 0:
        zero_a = exponent_a == 0
        zero_b = exponent_b == 0
        if zero_a and zero_b and sign_a and sign_b:
            return 0x80000000
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # Subnormal result: the exact sum is a multiple of 2**-149, so it never
    # needs rounding below 2**-126 and is flushed as it stands.
    if magnitude < (1 << 23):
        return sign << 31

    # One rounding to nearest even
    length = magnitude.bit_length()
    shift = length - 24
    exponent = length - 23
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            exponent += 1
    else:
        kept = magnitude

    if exponent >= 0xFF:
        return (sign << 31) | FP32_POS_INF
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def fadd(bf16, fp32):
    """The block's addition: BF16 element plus FP32 partial sum."""
    return fp32_add(bf16_to_fp32(bf16), fp32)


# DRAM CONTENT

MASK32 = 0xFFFFFFFF


def dram_element(bank, row, column, element):
    h = (bank * 2654435761 + row * 40503 + column * 97 + element * 7) & MASK32
    h ^= h >> 13
    h = (h * 1274126177) & MASK32
    h ^= h >> 16
    return ((h >> 31) & 1) << 15 | (120 + ((h >> 7) & 15)) << 7 | (h & 127)


def dram_elements(bank, row, column):
    return [dram_element(bank, row, column, e) for e in range(32)]


def elements_to_bytes(elements):
    data = bytearray()
    for value in elements:
        data.append(value & 0xFF)
        data.append((value >> 8) & 0xFF)
    return bytes(data)


def bytes_to_elements(data):
    return [data[2 * e] | data[2 * e + 1] << 8 for e in range(len(data) // 2)]


def burst_lane_words(data, rng=None):
    """Split a 64-byte burst into [[lane 0 word 0, word 1], [lane 1 ...]].

    Each word is 160 bits of four beats, beat k in bits 40k+39:40k, with a
    random spare bit 39 when rng is given."""
    lanes = []
    for lane in range(2):
        words = []
        for index in range(2):
            offset = 32 * lane + 16 * index
            word = 0
            for beat in range(4):
                chunk = data[offset + 4 * beat:offset + 4 * beat + 4]
                value = int.from_bytes(chunk, "little")
                code = secded_encode(value)
                if rng is not None and rng.getrandbits(1):
                    code |= 1 << 39
                word |= code << (40 * beat)
            words.append(word)
        lanes.append(words)
    return lanes


def decode_lane_words(lanes):
    """Inverse of burst_lane_words: (64 bytes, corrected beats, uncorrectable beats)."""
    data = bytearray()
    corrected = 0
    uncorrectable = 0
    for lane in range(2):
        for word in lanes[lane]:
            for beat in range(4):
                code = (word >> (40 * beat)) & ((1 << 39) - 1)
                value, outcome = secded_decode(code)
                corrected += outcome == CORRECTED
                uncorrectable += outcome == UNCORRECTABLE
                data += value.to_bytes(4, "little")
    return bytes(data), corrected, uncorrectable


# DESCRIPTORS

class Descriptor:
    def __init__(self, rank, bank_group, bank, row, first_column, bursts):
        self.rank = rank
        self.bank_group = bank_group
        self.bank = bank
        self.row = row
        self.first_column = first_column
        self.bursts = bursts

    @property
    def bank_index(self):
        return self.rank << 5 | self.bank_group << 2 | self.bank

    def column(self, burst):
        return (self.first_column + burst) % 128

    def encode(self):
        return (self.row & 0x3FFFF
                | (self.bank_group & 7) << 18
                | (self.bank & 3) << 21
                | (self.rank & 1) << 23
                | (self.first_column & 0x7F) << 24
                | ((self.bursts - 1) & 0xF) << 31)

    @classmethod
    def decode(cls, word):
        return cls(rank=(word >> 23) & 1,
                   bank_group=(word >> 18) & 7,
                   bank=(word >> 21) & 3,
                   row=word & 0x3FFFF,
                   first_column=(word >> 24) & 0x7F,
                   bursts=((word >> 31) & 0xF) + 1)


# PARTIAL SUMS AND OPERATIONS

PSUM_ROWS = 128
ROW_ELEMENTS = 16


class Psum:
    def __init__(self):
        self.rows = [[0] * ROW_ELEMENTS for _ in range(PSUM_ROWS)]

    def result_read(self, row):
        """The two 256-bit result beats of a psum row."""
        values = self.rows[row % PSUM_ROWS]
        beats = []
        for beat in range(2):
            word = 0
            for i in range(8):
                word |= values[8 * beat + i] << (32 * i)
            beats.append(word)
        return beats


class OperationResult:
    def __init__(self):
        self.aborted = False
        self.bursts_added = 0
        self.corrected = 0
        self.uncorrectable = 0


def add_burst(psum, touched, base, burst, accumulate, elements):
    # A row starts from +0 at the operation's first burst that adds into it
    for half in range(2):
        row = (base + 2 * burst + half) % PSUM_ROWS
        if not accumulate and row not in touched:
            psum.rows[row] = [0] * ROW_ELEMENTS
        touched.add(row)
        for m in range(ROW_ELEMENTS):
            psum.rows[row][m] = fadd(elements[16 * half + m], psum.rows[row][m])


def default_burst_source(descriptor, burst):
    return dram_elements(descriptor.bank_index, descriptor.row,
                         descriptor.column(burst))


def run_operation(psum, table, first, count, base, accumulate,
                  burst_source=default_burst_source, bad_bursts=()):
    """Run one operation on psum.

    table holds 256 descriptors. bad_bursts lists (descriptor offset, burst)
    pairs that carry an uncorrectable beat: such a burst adds nothing and ends
    the operation by abort."""
    result = OperationResult()
    touched = set()
    bad = set(bad_bursts)
    for offset in range(count):
        descriptor = table[(first + offset) % 256]
        for burst in range(descriptor.bursts):
            if (offset, burst) in bad:
                result.aborted = True
                result.uncorrectable += 1
                return result
            add_burst(psum, touched, base, burst, accumulate,
                      burst_source(descriptor, burst))
            result.bursts_added += 1
    return result


def run_operation_on_words(psum, table, first, count, base, accumulate,
                           word_source):
    """As run_operation, but from lane words through the decoders.

    word_source(descriptor, burst) gives the lane words of a burst."""
    result = OperationResult()
    touched = set()
    for offset in range(count):
        descriptor = table[(first + offset) % 256]
        for burst in range(descriptor.bursts):
            data, corrected, uncorrectable = decode_lane_words(
                word_source(descriptor, burst))
            result.corrected += corrected
            result.uncorrectable += uncorrectable
            if uncorrectable:
                result.aborted = True
                return result
            add_burst(psum, touched, base, burst, accumulate,
                      bytes_to_elements(data))
            result.bursts_added += 1
    return result


# WORKLOAD

WORKLOAD_BANK_MASK_LO = 0x00000000
WORKLOAD_BANK_MASK_HI = 0xFFFFFFFF
WORKLOAD_RESULT_BANK = 0
WORKLOAD_RESULT_ROW = 0x00AA
WORKLOAD_ROWS = 16
WORKLOAD_OPERATIONS = (
    # first, count, base, accumulate
    (0, 16, 0, 0),
    (16, 16, 0, 1),
)


def workload_descriptor(i):
    return Descriptor(rank=1, bank_group=i % 8, bank=(i // 8) % 4,
                      row=0x100 + 3 * i, first_column=(5 * i) % 128,
                      bursts=8)


def workload_table():
    table = [Descriptor(0, 0, 0, 0, 0, 1) for _ in range(256)]
    for i in range(32):
        table[i] = workload_descriptor(i)
    return table


def run_workload():
    psum = Psum()
    table = workload_table()
    for first, count, base, accumulate in WORKLOAD_OPERATIONS:
        result = run_operation(psum, table, first, count, base, accumulate)
        assert not result.aborted
    return psum


def workload_expected():
    psum = run_workload()
    return [list(psum.rows[r]) for r in range(WORKLOAD_ROWS)]


# VECTOR SETS

def _bf16(sign, exponent, mantissa):
    return (sign & 1) << 15 | (exponent & 0xFF) << 7 | (mantissa & 0x7F)


def _fp32(sign, exponent, mantissa):
    return (sign & 1) << 31 | (exponent & 0xFF) << 23 | (mantissa & 0x7FFFFF)


def fadd_operands(seed=1):
    rng = random.Random(seed)
    pairs = []

    def normal_bf16():
        return _bf16(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(7))

    def normal_fp32():
        return _fp32(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))

    # zeros, infinities and NaN against each other
    bf16_specials = [0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81,
                     0x0001, 0x807F, 0x3F80, 0xBF80, 0x7F7F, 0xFF7F, 0x0080,
                     0x8080]
    fp32_specials = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000,
                     0x7FC00000, 0xFFFFFFFF, 0x7F800001, 0x00000001,
                     0x807FFFFF, 0x3F800000, 0xBF800000, 0x7F7FFFFF,
                     0xFF7FFFFF, 0x00800000, 0x80800000, 0x00800001]
    for b in bf16_specials:
        for a in fp32_specials:
            pairs.append((b, a))

    # subnormal inputs read as signed zero
    for _ in range(150):
        b = _bf16(rng.getrandbits(1), 0, rng.randint(1, 127))
        a = rng.choice([_fp32(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF)),
                        _fp32(rng.getrandbits(1), 0, 0), normal_fp32()])
        pairs.append((b, a))
        a = _fp32(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF))
        pairs.append((rng.choice([normal_bf16(), 0x0000, 0x8000]), a))

    # ties to even and near-ties: the element's last bit at half an ulp
    for _ in range(400):
        exponent = rng.randint(20, 250)
        a = _fp32(rng.getrandbits(1), exponent, rng.getrandbits(23))
        b_exponent = exponent - 17 + rng.choice([0, 0, 0, -1, 1, -2, 2])
        b = _bf16(rng.getrandbits(1), b_exponent, rng.getrandbits(7) | 1)
        pairs.append((b, a))

    # exponent carry from rounding
    for _ in range(200):
        exponent = rng.randint(20, 253)
        a = _fp32(0, exponent, 0x7FFFFF - rng.randint(0, 3))
        b = _bf16(0, exponent - rng.randint(16, 24), rng.getrandbits(7))
        sign = rng.getrandbits(1)
        pairs.append((b ^ (sign << 15), a ^ (sign << 31)))

    # cancellation to zero and near it
    for _ in range(200):
        b = normal_bf16()
        a = bf16_to_fp32(b) ^ 0x80000000
        pairs.append((b, a))
        pairs.append((b, a ^ rng.randint(1, 0xFFFF)))

    # results in the subnormal range, flushed
    for _ in range(150):
        sign = rng.getrandbits(1)
        b = _bf16(sign, 1, rng.getrandbits(7))
        a = _fp32(sign ^ 1, 1, ((b & 0x7F) << 16) + rng.randint(-0xFFFF, 0xFFFF))
        pairs.append((b, a & MASK32))
        pairs.append((_bf16(sign, 1, 0), _fp32(sign ^ 1, rng.randint(1, 2),
                                              rng.getrandbits(23))))

    # overflow
    for _ in range(150):
        sign = rng.getrandbits(1)
        b = _bf16(sign, rng.randint(250, 254), rng.getrandbits(7))
        a = _fp32(sign, rng.randint(250, 254), rng.getrandbits(23))
        pairs.append((b, a))
        pairs.append((_bf16(sign, 231, rng.getrandbits(7)),
                       _fp32(sign, 254, 0x7FFFFF)))

    # every exponent difference
    for _ in range(1500):
        a = normal_fp32()
        b_exponent = ((a >> 23) & 0xFF) + rng.randint(-30, 30)
        if 1 <= b_exponent <= 254:
            pairs.append((_bf16(rng.getrandbits(1), b_exponent,
                                rng.getrandbits(7)), a))

    # anything
    for _ in range(600):
        pairs.append((rng.getrandbits(16), rng.getrandbits(32)))
    return pairs


def secded_cases(seed=2):
    """(data, codeword with spare bit, error pattern) triples."""
    rng = random.Random(seed)
    cases = []
    values = [0x00000000, 0xFFFFFFFF, 0xAAAAAAAA, 0x55555555, 0x00000001,
              0x80000000]
    values += [rng.getrandbits(32) for _ in range(10)]

    for data in values:
        code = secded_encode(data) | rng.getrandbits(1) << 39
        cases.append((data, code, 0))
        cases.append((data, code, 1 << 39))
        for position in range(39):
            cases.append((data, code, 1 << position | rng.getrandbits(1) << 39))

    for _ in range(200):
        data = rng.getrandbits(32)
        code = secded_encode(data) | rng.getrandbits(1) << 39
        first, second = rng.sample(range(39), 2)
        cases.append((data, code, 1 << first | 1 << second))

    # three flipped bits, several of which land on syndromes 39 to 63
    for _ in range(200):
        data = rng.getrandbits(32)
        code = secded_encode(data) | rng.getrandbits(1) << 39
        pattern = 0
        for position in rng.sample(range(39), 3):
            pattern |= 1 << position
        cases.append((data, code, pattern))
    return cases


def secded_record(data, code, pattern):
    received = (code ^ pattern) & ((1 << 39) - 1)
    value, outcome = secded_decode(received)
    flags = (outcome == CORRECTED) | (outcome == UNCORRECTABLE) << 1
    return (data << 116 | code << 76 | pattern << 36 | value << 4 | flags)


# CASE FILES

def read_hex_file(path):
    values = []
    with open(path) as source:
        for line in source:
            text = line.split("//", 1)[0].strip()
            if text:
                values.extend(int(word, 16) for word in text.split())
    return values


def hex_mismatches(path, expected):
    """Indices at which a hex file differs from the expected words."""
    found = read_hex_file(path)
    mismatches = [i for i, (a, b) in enumerate(zip(found, expected)) if a != b]
    if len(found) != len(expected):
        mismatches.append(min(len(found), len(expected)))
    return mismatches


def workload_words():
    return [value for row in workload_expected() for value in row]


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    tool = "model/ndp_model.py cases"

    path = os.path.join(directory, "workload_expected.hex")
    with open(path, "w") as out:
        out.write("// %s: workload psum rows 0 to 15, FP32, row-major\n" % tool)
        for value in workload_words():
            out.write("%08x\n" % value)

    path = os.path.join(directory, "fadd_vectors.hex")
    with open(path, "w") as out:
        out.write("// %s: {bf16[15:0], fp32[31:0], sum[31:0]}\n" % tool)
        for b, a in fadd_operands():
            out.write("%04x%08x%08x\n" % (b, a, fadd(b, a)))

    path = os.path.join(directory, "secded_vectors.hex")
    with open(path, "w") as out:
        out.write("// %s: {data[31:0], beat[39:0], error[39:0], "
                  "decoded[31:0], flags[3:0]}\n" % tool)
        for data, code, pattern in secded_cases():
            out.write("%037x\n" % secded_record(data, code, pattern))


def main(argv):
    if len(argv) >= 2 and argv[1] == "cases":
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        directory = argv[2] if len(argv) > 2 else os.path.join(root, "tests", "cases")
        write_cases(directory)
        return 0
    sys.stderr.write("usage: ndp_model.py cases [DIRECTORY]\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
