"""FPU model against hand-computed results and, for RNE, against the host's binary64."""

import random
import struct
import unittest

from model import fpu
from model.fpu import NV, DZ, OF, UF, NX, RNE, RTZ, RDN, RUP, RMM

ONE, TWO, THREE = 0x3F800000, 0x40000000, 0x40400000
MINUS_ONE = 0xBF800000
TENTH = 0x3DCCCCCD
INFINITY, MINUS_INFINITY = 0x7F800000, 0xFF800000
QUIET, SIGNALING = 0x7FC00000, 0x7F800001
NEGATIVE_ZERO = 0x80000000
SMALLEST, MIN_NORMAL, LARGEST = 0x00000001, 0x00800000, 0x7F7FFFFF

# (operation, a, b, c, mode, result, flags), each worked out by hand
CASES = [
    # exact sums and the sign of zero
    ("fadd", ONE, TWO, 0, RNE, THREE, 0),
    ("fsub", ONE, ONE, 0, RNE, 0, 0),
    ("fsub", ONE, ONE, 0, RDN, NEGATIVE_ZERO, 0),
    ("fadd", NEGATIVE_ZERO, NEGATIVE_ZERO, 0, RNE, NEGATIVE_ZERO, 0),
    ("fadd", 0, NEGATIVE_ZERO, 0, RUP, 0, 0),
    # 1 + 2^-24 is a tie between 1 and 1 + 2^-23
    ("fadd", ONE, 0x33800000, 0, RNE, ONE, NX),
    ("fadd", ONE, 0x33800000, 0, RMM, 0x3F800001, NX),
    ("fadd", ONE, 0x33800000, 0, RUP, 0x3F800001, NX),
    ("fadd", ONE, 0x33800000, 0, RTZ, ONE, NX),
    # 1 - 2^-24 is exact, 1 - 2^-25 a tie between it and 1
    ("fsub", ONE, 0x33800000, 0, RDN, 0x3F7FFFFF, 0),
    ("fsub", ONE, 0x33000000, 0, RDN, 0x3F7FFFFF, NX),
    ("fsub", ONE, 0x33000000, 0, RNE, ONE, NX),
    # 1/3 = 0x3EAAAAAA plus two thirds of an ulp
    ("fdiv", ONE, THREE, 0, RNE, 0x3EAAAAAB, NX),
    ("fdiv", ONE, THREE, 0, RTZ, 0x3EAAAAAA, NX),
    ("fdiv", ONE, THREE, 0, RDN, 0x3EAAAAAA, NX),
    ("fdiv", ONE, THREE, 0, RUP, 0x3EAAAAAB, NX),
    ("fdiv", 0xBF800000, THREE, 0, RDN, 0xBEAAAAAB, NX),
    ("fdiv", 0xBF800000, THREE, 0, RUP, 0xBEAAAAAA, NX),
    ("fdiv", ONE, 0, 0, RNE, INFINITY, DZ),
    ("fdiv", 0, 0, 0, RNE, QUIET, NV),
    ("fdiv", INFINITY, INFINITY, 0, RNE, QUIET, NV),
    # overflow by mode and sign
    ("fmul", LARGEST, TWO, 0, RNE, INFINITY, OF | NX),
    ("fmul", LARGEST, TWO, 0, RTZ, LARGEST, OF | NX),
    ("fmul", LARGEST, TWO, 0, RDN, LARGEST, OF | NX),
    ("fmul", LARGEST, 0xC0000000, 0, RDN, MINUS_INFINITY, OF | NX),
    ("fmul", LARGEST, 0xC0000000, 0, RUP, 0xFF7FFFFF, OF | NX),
    # underflow, tininess after rounding
    ("fmul", SMALLEST, TENTH, 0, RNE, 0, UF | NX),
    ("fmul", SMALLEST, TENTH, 0, RUP, SMALLEST, UF | NX),
    ("fmul", MIN_NORMAL, 0x3F000000, 0, RNE, 0x00400000, 0),
    # 0x007FFFFF * (1 + 2^-23) = 2^-126 - 2^-172: tiny after rounding in RTZ, not in RUP
    ("fmul", 0x007FFFFF, 0x3F800001, 0, RUP, MIN_NORMAL, NX),
    ("fmul", 0x007FFFFF, 0x3F800001, 0, RTZ, 0x007FFFFF, UF | NX),
    ("fmul", 0x00FFFFFF, 0x3F000000, 0, RNE, MIN_NORMAL, UF | NX),
    # fused: 0.1f * 10 - 1 is exactly 2^-26, while separate roundings give 0
    ("fmadd", TENTH, 0x41200000, MINUS_ONE, RNE, 0x32800000, 0),
    ("fmsub", TENTH, 0x41200000, ONE, RNE, 0x32800000, 0),
    ("fnmsub", TENTH, 0x41200000, ONE, RNE, 0xB2800000, 0),
    ("fnmadd", TENTH, 0x41200000, MINUS_ONE, RNE, 0xB2800000, 0),
    ("fmadd", INFINITY, 0, QUIET, RNE, QUIET, NV),
    ("fmadd", INFINITY, ONE, MINUS_INFINITY, RNE, QUIET, NV),
    ("fmadd", ONE, ONE, SIGNALING, RNE, QUIET, NV),
    ("fmadd", 0, MINUS_ONE, 0, RNE, 0, 0),
    ("fmadd", 0, MINUS_ONE, NEGATIVE_ZERO, RNE, NEGATIVE_ZERO, 0),
    ("fmadd", ONE, ONE, MINUS_ONE, RDN, NEGATIVE_ZERO, 0),
    # square roots
    ("fsqrt", 0x40800000, 0, 0, RNE, TWO, 0),
    ("fsqrt", TWO, 0, 0, RNE, 0x3FB504F3, NX),
    ("fsqrt", TWO, 0, 0, RUP, 0x3FB504F4, NX),
    ("fsqrt", NEGATIVE_ZERO, 0, 0, RNE, NEGATIVE_ZERO, 0),
    ("fsqrt", MINUS_ONE, 0, 0, RNE, QUIET, NV),
    ("fsqrt", SMALLEST, 0, 0, RNE, 0x1A3504F3, NX),
    # sign injection keeps NaN payloads
    ("fsgnj", THREE, MINUS_ONE, 0, RNE, 0xC0400000, 0),
    ("fsgnjn", 0xFFC12345, MINUS_ONE, 0, RNE, 0x7FC12345, 0),
    ("fsgnjx", 0xC0400000, MINUS_ONE, 0, RNE, THREE, 0),
    # min, max and comparisons
    ("fmin", 0, NEGATIVE_ZERO, 0, RNE, NEGATIVE_ZERO, 0),
    ("fmax", NEGATIVE_ZERO, 0, 0, RNE, 0, 0),
    ("fmin", QUIET, TWO, 0, RNE, TWO, 0),
    ("fmax", SIGNALING, TWO, 0, RNE, TWO, NV),
    ("fmin", QUIET, 0xFFC00001, 0, RNE, QUIET, 0),
    ("feq", QUIET, ONE, 0, RNE, 0, 0),
    ("feq", SIGNALING, ONE, 0, RNE, 0, NV),
    ("flt", QUIET, ONE, 0, RNE, 0, NV),
    ("fle", NEGATIVE_ZERO, 0, 0, RNE, 1, 0),
    ("flt", NEGATIVE_ZERO, 0, 0, RNE, 0, 0),
    ("flt", MINUS_INFINITY, LARGEST, 0, RNE, 1, 0),
    # classes
    ("fclass", MINUS_INFINITY, 0, 0, RNE, 1 << 0, 0),
    ("fclass", MINUS_ONE, 0, 0, RNE, 1 << 1, 0),
    ("fclass", 0x80000001, 0, 0, RNE, 1 << 2, 0),
    ("fclass", NEGATIVE_ZERO, 0, 0, RNE, 1 << 3, 0),
    ("fclass", 0, 0, 0, RNE, 1 << 4, 0),
    ("fclass", SMALLEST, 0, 0, RNE, 1 << 5, 0),
    ("fclass", ONE, 0, 0, RNE, 1 << 6, 0),
    ("fclass", INFINITY, 0, 0, RNE, 1 << 7, 0),
    ("fclass", SIGNALING, 0, 0, RNE, 1 << 8, 0),
    ("fclass", QUIET, 0, 0, RNE, 1 << 9, 0),
    # conversions to integers: 2.5 and -2.5 in every mode
    ("fcvt.w.s", 0x40200000, 0, 0, RNE, 2, NX),
    ("fcvt.w.s", 0x40200000, 0, 0, RMM, 3, NX),
    ("fcvt.w.s", 0xC0200000, 0, 0, RNE, 0xFFFFFFFE, NX),
    ("fcvt.w.s", 0xC0200000, 0, 0, RTZ, 0xFFFFFFFE, NX),
    ("fcvt.w.s", 0xC0200000, 0, 0, RDN, 0xFFFFFFFD, NX),
    ("fcvt.w.s", 0xC0200000, 0, 0, RUP, 0xFFFFFFFE, NX),
    ("fcvt.w.s", 0xC0200000, 0, 0, RMM, 0xFFFFFFFD, NX),
    ("fcvt.w.s", 0x4F000000, 0, 0, RNE, 0x7FFFFFFF, NV),
    ("fcvt.w.s", 0xCF000000, 0, 0, RNE, 0x80000000, 0),
    ("fcvt.w.s", QUIET, 0, 0, RNE, 0x7FFFFFFF, NV),
    ("fcvt.w.s", MINUS_INFINITY, 0, 0, RNE, 0x80000000, NV),
    ("fcvt.wu.s", 0xBE800000, 0, 0, RNE, 0, NX),
    ("fcvt.wu.s", 0xBE800000, 0, 0, RDN, 0, NV),
    ("fcvt.wu.s", 0x4F800000, 0, 0, RNE, 0xFFFFFFFF, NV),
    ("fcvt.wu.s", 0x4F7FFFFF, 0, 0, RNE, 0xFFFFFF00, 0),
    ("fcvt.wu.s", QUIET, 0, 0, RNE, 0xFFFFFFFF, NV),
    # conversions from integers
    ("fcvt.s.w", 0xFFFFFFFF, 0, 0, RNE, MINUS_ONE, 0),
    ("fcvt.s.w", 0x80000001, 0, 0, RTZ, 0xCEFFFFFF, NX),
    ("fcvt.s.w", 0x80000001, 0, 0, RDN, 0xCF000000, NX),
    ("fcvt.s.w", 0x01000001, 0, 0, RNE, 0x4B800000, NX),
    ("fcvt.s.w", 0x01000003, 0, 0, RNE, 0x4B800002, NX),
    ("fcvt.s.wu", 0xFFFFFFFF, 0, 0, RUP, 0x4F800000, NX),
    ("fcvt.s.wu", 0xFFFFFFFF, 0, 0, RTZ, 0x4F7FFFFF, NX),
    ("fcvt.s.wu", 0, 0, 0, RDN, 0, 0),
]


def check_case(operation, a, b, c, mode, result, flags):
    got = fpu.execute(operation, a, b, c, mode)
    if got != (result, flags):
        raise AssertionError(f"{operation}({a:08x}, {b:08x}, {c:08x}) mode {mode}: "
                             f"{got[0]:08x} flags {got[1]:02x}, expected {result:08x} flags {flags:02x}")


def host_rounded(value):
    """binary64 result rounded to binary32 by the host; exact for +, -, *, / and sqrt."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def host_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


class HandComputed(unittest.TestCase):

    def test_cases(self):
        for case in CASES:
            with self.subTest(case=case):
                check_case(*case)

    def test_wrong_value_fails(self):
        # the check must fail when given the double-rounded answer of the fused case
        with self.assertRaises(AssertionError):
            check_case("fmadd", TENTH, 0x41200000, MINUS_ONE, RNE, 0, NX)

    def test_every_operation_covered(self):
        operations = {case[0] for case in CASES}
        for name in ("fadd", "fsub", "fmul", "fmadd", "fmsub", "fnmsub", "fnmadd", "fdiv", "fsqrt",
                     "fsgnj", "fsgnjn", "fsgnjx", "fmin", "fmax", "feq", "flt", "fle", "fclass",
                     "fcvt.w.s", "fcvt.wu.s", "fcvt.s.w", "fcvt.s.wu"):
            self.assertIn(name, operations)


class AgainstHost(unittest.TestCase):
    """RNE results of the basic operations equal the host's for random finite operands."""

    def operand(self, generator):
        exponent = generator.choice([generator.randrange(0, 255), generator.randrange(100, 155), 0])
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)

    def test_random(self):
        generator = random.Random(7)
        for _ in range(4000):
            a = self.operand(generator)
            b = self.operand(generator)
            x, y = host_value(a), host_value(b)
            expected = {"fadd": x + y, "fsub": x - y, "fmul": x * y}
            if y != 0:
                expected["fdiv"] = x / y
            if x >= 0:
                expected["fsqrt"] = x ** 0.5
            for operation, value in expected.items():
                if abs(value) > 3.4028235677973366e38:
                    continue
                got, _ = fpu.execute(operation, a, b, 0, RNE)
                want = host_rounded(value)
                if value == 0 and got & 0x7FFFFFFF == 0:
                    continue
                self.assertEqual(got, want, f"{operation}({a:08x}, {b:08x})")


if __name__ == "__main__":
    unittest.main()
