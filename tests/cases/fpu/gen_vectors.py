#!/usr/bin/env python3
"""Writes fpu_vectors.hex for the FPU unit testbench from an exact reference.

Every result is computed with Python's fractions, so rounding, flags and
tininess follow RISC-V's F extension without relying on the host's
floating point. Run from any folder; the output lands beside this script.
"""

import math
import os
import random
import sys
from fractions import Fraction

# Operation codes, as fpu_op_e in trumpeter_pkg
FADD, FSUB, FMUL, FMADD, FMSUB, FNMSUB, FNMADD = range(7)
FDIV, FSQRT = 7, 8
FSGNJ, FSGNJN, FSGNJX, FMIN, FMAX = 9, 10, 11, 12, 13
FEQ, FLT, FLE, FCLASS = 14, 15, 16, 17
FCVT_W_S, FCVT_WU_S, FCVT_S_W, FCVT_S_WU = 18, 19, 20, 21

OP_NAMES = [
    "fadd", "fsub", "fmul", "fmadd", "fmsub", "fnmsub", "fnmadd", "fdiv",
    "fsqrt", "fsgnj", "fsgnjn", "fsgnjx", "fmin", "fmax", "feq", "flt", "fle",
    "fclass", "fcvt.w.s", "fcvt.wu.s", "fcvt.s.w", "fcvt.s.wu",
]

RNE, RTZ, RDN, RUP, RMM = range(5)

# fflags bits
NV, DZ, OF, UF, NX = 16, 8, 4, 2, 1

QNAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF
INF = 0x7F800000
MIN_NORMAL = Fraction(1, 2 ** 126)


# Decoding

def sign_of(x):
    return x >> 31


def exp_of(x):
    return (x >> 23) & 0xFF


def frac_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exp_of(x) == 0xFF and frac_of(x) != 0


def is_snan(x):
    return is_nan(x) and not (x >> 22) & 1


def is_inf(x):
    return exp_of(x) == 0xFF and frac_of(x) == 0


def is_zero(x):
    return x & 0x7FFFFFFF == 0


def value(x):
    """Exact value of a finite encoding."""
    e = exp_of(x)
    m = frac_of(x)
    if e == 0:
        v = Fraction(m, 2 ** 149)
    else:
        v = Fraction(m + 2 ** 23) * Fraction(2) ** (e - 150)
    return -v if sign_of(x) else v


# Rounding

def round_int(q, rm, negative):
    """Rounds a non-negative fraction to an integer magnitude."""
    whole = q.numerator // q.denominator
    rest = q - whole
    if rest == 0:
        return whole
    if rm == RNE:
        if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
            return whole + 1
        return whole
    if rm == RTZ:
        return whole
    if rm == RDN:
        return whole + 1 if negative else whole
    if rm == RUP:
        return whole if negative else whole + 1
    return whole + 1 if rest >= Fraction(1, 2) else whole


def floor_log2(v):
    e = v.numerator.bit_length() - v.denominator.bit_length()
    if Fraction(2) ** e > v:
        e -= 1
    return e


def overflow_result(negative, rm):
    to_inf = rm in (RNE, RMM) or (rm == RUP and not negative) or (rm == RDN and negative)
    bits = INF if to_inf else MAX_FINITE
    return (bits | (negative << 31)), OF | NX


def round_float(negative, magnitude, rm):
    """Rounds an exact non-zero magnitude to binary32, with flags."""
    e = floor_log2(magnitude)

    # Tininess after rounding, with the exponent range unbounded
    unbounded = round_int(magnitude / Fraction(2) ** (e - 23), rm, negative)
    tiny = unbounded * Fraction(2) ** (e - 23) < MIN_NORMAL

    scale = max(e, -126) - 23
    digits = round_int(magnitude / Fraction(2) ** scale, rm, negative)
    exact = digits * Fraction(2) ** scale == magnitude
    if digits == 2 ** 24:
        digits //= 2
        scale += 1
    flags = 0
    if not exact:
        flags |= NX
        if tiny:
            flags |= UF
    if scale + 23 > 127:
        return overflow_result(negative, rm)
    if digits < 2 ** 23:
        bits = digits
    else:
        bits = ((scale + 23 + 127) << 23) | (digits - 2 ** 23)
    return bits | (negative << 31), flags


def round_signed(v, rm, zero_sign):
    if v == 0:
        return zero_sign << 31, 0
    return round_float(1 if v < 0 else 0, abs(v), rm)


# Arithmetic

def fused(a, b, c, rm, negate_product, negate_addend):
    if is_nan(a) or is_nan(b) or is_nan(c):
        invalid = is_snan(a) or is_snan(b) or is_snan(c)
        invalid = invalid or (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b))
        return QNAN, NV if invalid else 0
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return QNAN, NV
    product_sign = sign_of(a) ^ sign_of(b) ^ negate_product
    addend_sign = sign_of(c) ^ negate_addend
    if is_inf(a) or is_inf(b):
        if is_inf(c) and addend_sign != product_sign:
            return QNAN, NV
        return INF | (product_sign << 31), 0
    if is_inf(c):
        return INF | (addend_sign << 31), 0
    if (is_zero(a) or is_zero(b)) and is_zero(c):
        if product_sign == addend_sign:
            return product_sign << 31, 0
        return (rm == RDN) << 31, 0
    product = abs(value(a) * value(b))
    addend = abs(value(c))
    total = (-product if product_sign else product) + (-addend if addend_sign else addend)
    return round_signed(total, rm, rm == RDN)


def multiply(a, b, rm):
    if is_nan(a) or is_nan(b):
        invalid = is_snan(a) or is_snan(b)
        invalid = invalid or (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b))
        return QNAN, NV if invalid else 0
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return QNAN, NV
    sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        return INF | (sign << 31), 0
    if is_zero(a) or is_zero(b):
        return sign << 31, 0
    return round_float(sign, abs(value(a) * value(b)), rm)


def divide(a, b, rm):
    if is_nan(a) or is_nan(b):
        return QNAN, NV if (is_snan(a) or is_snan(b)) else 0
    sign = sign_of(a) ^ sign_of(b)
    if (is_inf(a) and is_inf(b)) or (is_zero(a) and is_zero(b)):
        return QNAN, NV
    if is_inf(a):
        return INF | (sign << 31), 0
    if is_inf(b):
        return sign << 31, 0
    if is_zero(b):
        return INF | (sign << 31), DZ
    if is_zero(a):
        return sign << 31, 0
    return round_float(sign, abs(value(a) / value(b)), rm)


def square_root(a, rm):
    if is_nan(a):
        return QNAN, NV if is_snan(a) else 0
    if is_zero(a):
        return a, 0
    if sign_of(a):
        return QNAN, NV
    if is_inf(a):
        return a, 0
    v = value(a)
    e = floor_log2(v) // 2
    guard = 4
    scaled = v / Fraction(4) ** (e - 23 - guard)
    root = math.isqrt(scaled.numerator // scaled.denominator)
    # An inexact root becomes floor plus a half below the guard bits, which
    # rounds the same way in every mode
    if root * root == scaled:
        approx = Fraction(root)
    else:
        approx = Fraction(2 * root + 1, 2)
    return round_float(0, approx * Fraction(2) ** (e - 23 - guard), rm)


def min_max(a, b, want_max):
    flags = NV if (is_snan(a) or is_snan(b)) else 0
    if is_nan(a) and is_nan(b):
        return QNAN, flags
    if is_nan(a):
        return b, flags
    if is_nan(b):
        return a, flags
    va, vb = value(a), value(b)
    if va == vb:
        # -0 orders below +0
        pick_a = (sign_of(a) == 0) if want_max else (sign_of(a) == 1)
    else:
        pick_a = (va > vb) if want_max else (va < vb)
    return (a if pick_a else b), flags


def compare(a, b, op):
    if is_nan(a) or is_nan(b):
        if op == FEQ:
            return 0, NV if (is_snan(a) or is_snan(b)) else 0
        return 0, NV
    va, vb = value(a), value(b)
    if op == FEQ:
        return int(va == vb), 0
    if op == FLT:
        return int(va < vb), 0
    return int(va <= vb), 0


def classify(a):
    s = sign_of(a)
    if is_nan(a):
        return (1 << 8) if is_snan(a) else (1 << 9), 0
    if is_inf(a):
        return (1 << 0) if s else (1 << 7), 0
    if is_zero(a):
        return (1 << 3) if s else (1 << 4), 0
    if exp_of(a) == 0:
        return (1 << 2) if s else (1 << 5), 0
    return (1 << 1) if s else (1 << 6), 0


def to_int(a, rm, unsigned):
    low, high = (0, 2 ** 32 - 1) if unsigned else (-(2 ** 31), 2 ** 31 - 1)
    if is_nan(a):
        return high & 0xFFFFFFFF, NV
    if is_inf(a):
        return (low if sign_of(a) else high) & 0xFFFFFFFF, NV
    v = value(a)
    negative = v < 0
    r = round_int(abs(v), rm, negative)
    r = -r if negative else r
    if r < low:
        return low & 0xFFFFFFFF, NV
    if r > high:
        return high & 0xFFFFFFFF, NV
    return r & 0xFFFFFFFF, 0 if r == v else NX


def from_int(x, rm, unsigned):
    v = x if unsigned or x < 2 ** 31 else x - 2 ** 32
    return round_signed(Fraction(v), rm, 0)


def reference(op, rm, a, b, c):
    if op == FADD:
        return fused(a, 0x3F800000, b, rm, 0, 0)
    if op == FSUB:
        return fused(a, 0x3F800000, b, rm, 0, 1)
    if op == FMUL:
        return multiply(a, b, rm)
    if op == FMADD:
        return fused(a, b, c, rm, 0, 0)
    if op == FMSUB:
        return fused(a, b, c, rm, 0, 1)
    if op == FNMSUB:
        return fused(a, b, c, rm, 1, 0)
    if op == FNMADD:
        return fused(a, b, c, rm, 1, 1)
    if op == FDIV:
        return divide(a, b, rm)
    if op == FSQRT:
        return square_root(a, rm)
    if op == FSGNJ:
        return (a & 0x7FFFFFFF) | (b & 0x80000000), 0
    if op == FSGNJN:
        return (a & 0x7FFFFFFF) | (~b & 0x80000000), 0
    if op == FSGNJX:
        return a ^ (b & 0x80000000), 0
    if op in (FMIN, FMAX):
        return min_max(a, b, op == FMAX)
    if op in (FEQ, FLT, FLE):
        return compare(a, b, op)
    if op == FCLASS:
        return classify(a)
    if op in (FCVT_W_S, FCVT_WU_S):
        return to_int(a, rm, op == FCVT_WU_S)
    return from_int(a, rm, op == FCVT_S_WU)


# Operand choice

SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000,   # zeros, infinities
    0x7FC00000, 0xFFC00001, 0x7F800001, 0xFFBFFFFF,   # quiet and signaling NaNs
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,   # smallest and largest subnormals
    0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,   # smallest and largest normals
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3FFFFFFF,   # around one
    0x00400000, 0x00000003, 0x4B000000, 0x4F000000,   # 2^-127, 3 ulp, 2^23, 2^31
]

INT_EDGES = [
    0, 1, 2, 3, 0x7FFFFFFF, 0x80000000, 0x80000001, 0xFFFFFFFF, 0xFFFFFFFE,
    0x00FFFFFF, 0x01000000, 0x01000001, 0x01000003, 0x7FFFFFC0, 0x7FFFFF80,
    0xFF000001, 0x00FFFFFF, 0x10000081, 0x800000C0,
]


def random_float(rng):
    kind = rng.random()
    if kind < 0.08:
        return rng.choice(SPECIALS)
    sign = rng.getrandbits(1) << 31
    if kind < 0.22:
        exponent = 0
    elif kind < 0.30:
        exponent = rng.choice([1, 2, 3, 250, 251, 252, 253, 254])
    elif kind < 0.70:
        exponent = rng.randint(100, 154)
    else:
        exponent = rng.randint(1, 254)
    style = rng.random()
    if style < 0.6:
        fraction = rng.getrandbits(23)
    elif style < 0.8:
        # Runs of ones and zeros, to reach long carries and exact halves
        lo = rng.randint(0, 22)
        hi = rng.randint(lo, 23)
        fraction = ((1 << hi) - (1 << lo)) ^ (rng.getrandbits(23) if rng.random() < 0.2 else 0)
        fraction &= 0x7FFFFF
    else:
        fraction = rng.getrandbits(rng.randint(0, 23))
    return sign | (exponent << 23) | fraction


def from_value(v, rm=RNE):
    if v == 0:
        return 0
    bits, _ = round_float(1 if v < 0 else 0, abs(v), rm)
    return bits


def nudge(x, rng):
    """Moves a finite encoding by a few units in the last place."""
    step = rng.randint(-3, 3)
    y = (x & 0x7FFFFFFF) + step
    if y < 0 or y >= INF:
        return x
    return (x & 0x80000000) | y


def operands(op, rng):
    a = random_float(rng)
    b = random_float(rng)
    c = random_float(rng)
    r = rng.random()
    if op in (FADD, FSUB) and r < 0.3 and not is_nan(a) and not is_inf(a):
        # Near cancellation
        b = nudge(a ^ (0 if op == FSUB else 0x80000000), rng)
    elif op in (FMADD, FMSUB, FNMSUB, FNMADD) and r < 0.3:
        if not (is_nan(a) or is_inf(a) or is_nan(b) or is_inf(b)):
            p = value(a) * value(b)
            negate = op in (FMADD, FNMSUB)
            if op in (FNMSUB, FNMADD):
                p = -p
            target = -p if negate else p
            c = nudge(from_value(target, rng.randint(0, 4)), rng)
    elif op in (FMADD, FMSUB, FNMSUB, FNMADD) and r < 0.45:
        # Addend a few to a few dozen binades off the product
        if not (is_nan(a) or is_inf(a) or is_nan(b) or is_inf(b) or is_zero(a) or is_zero(b)):
            p = abs(value(a) * value(b))
            shift = rng.randint(-60, 60)
            target = p * Fraction(2) ** shift * Fraction(rng.randint(1 << 23, (1 << 24) - 1), 1 << 23)
            if target < Fraction(2) ** 128:
                c = from_value(target) | (rng.getrandbits(1) << 31)
    elif op in (FMUL, FDIV) and r < 0.3:
        # Results near the overflow and underflow thresholds
        ea = rng.choice([rng.randint(1, 40), rng.randint(215, 254), 0])
        a = (a & 0x807FFFFF) | (ea << 23)
        eb = rng.randint(100, 154)
        b = (b & 0x807FFFFF) | (eb << 23)
        if rng.random() < 0.5:
            a, b = b, a
    elif op in (FCVT_W_S, FCVT_WU_S) and r < 0.6:
        # Around the integer range and around halves
        e = rng.randint(125, 160)
        a = (rng.getrandbits(1) << 31) | (e << 23) | rng.getrandbits(23)
        if rng.random() < 0.3:
            a &= ~0x3F
    if op in (FCVT_S_W, FCVT_S_WU):
        if r < 0.2:
            a = rng.choice(INT_EDGES)
        elif r < 0.6:
            a = rng.getrandbits(rng.randint(1, 32))
            if rng.random() < 0.5:
                a = (-a) & 0xFFFFFFFF
        else:
            a = rng.getrandbits(32)
    return a, b, c


def directed():
    cases = []
    two_operand = [FADD, FSUB, FMUL, FDIV, FMIN, FMAX, FEQ, FLT, FLE, FSGNJ, FSGNJN, FSGNJX]
    for op in two_operand:
        for a in SPECIALS:
            for b in SPECIALS:
                for rm in range(5) if op in (FADD, FSUB, FMUL, FDIV) else [RNE]:
                    cases.append((op, rm, a, b, 0))
    for op in (FMADD, FMSUB, FNMSUB, FNMADD):
        rng = random.Random(op)
        for a in SPECIALS:
            for b in SPECIALS:
                c = rng.choice(SPECIALS)
                cases.append((op, rng.randint(0, 4), a, b, c))
        for a in SPECIALS[:8]:
            for c in SPECIALS:
                for rm in range(5):
                    cases.append((op, rm, a, 0x3F800000, c))
    for a in SPECIALS:
        for rm in range(5):
            for op in (FSQRT, FCLASS, FCVT_W_S, FCVT_WU_S):
                cases.append((op, rm, a, 0, 0))
    for x in INT_EDGES:
        for rm in range(5):
            cases.append((FCVT_S_W, rm, x, 0, 0))
            cases.append((FCVT_S_WU, rm, x, 0, 0))
    # Conversion edges: halves, the range limits and just beyond them
    edges = [
        0x4F000000, 0xCF000000, 0x4EFFFFFF, 0xCEFFFFFF, 0x4F800000, 0x4F7FFFFF,
        0xCF000001, 0x3F000000, 0xBF000000, 0x3FC00000, 0xBFC00000, 0x40200000,
        0xC0200000, 0xBF7FFFFF, 0xBE800000, 0x3EFFFFFF, 0x00000001, 0x80000001,
    ]
    for a in edges:
        for rm in range(5):
            cases.append((FCVT_W_S, rm, a, 0, 0))
            cases.append((FCVT_WU_S, rm, a, 0, 0))
    # Results just below the smallest normal, where tininess after rounding matters
    for rm in range(5):
        for frac in (0x7FFFFF, 0x7FFFFE, 0x7FFFFC, 0x400000):
            cases.append((FMUL, rm, 0x3F000000 | 0, (1 << 23) | frac, 0))
            cases.append((FMUL, rm, 0x3F7FFFFF, 0x00800000 | frac, 0))
            cases.append((FMUL, rm, 0x3F7FFFFF, 0x00800000, 0))
            cases.append((FMUL, rm, 0x3F7FFFFE, 0x00800001, 0))
            cases.append((FADD, rm, 0x00800000, 0x80000001, 0))
            cases.append((FDIV, rm, 0x00FFFFFF, 0x40000000 | frac, 0))
    # A subnormal times a large number with an addend far below the window:
    # the round bit sits at the window's lowest bit
    for op in (FMADD, FMSUB):
        for a in (0x00000001, 0x00000003, 0x80000001, 0x00000005):
            for b in (0x7F000000, 0x7F7FFFFF, 0x7E800001):
                for c in (0x1F400000, 0x9F7FFFFF, 0x00000001, 0x2A7FFFFF):
                    for rm in range(5):
                        cases.append((op, rm, a, b, c))
    return cases


COUNTS = {
    FADD: 3000, FSUB: 3000, FMUL: 3000, FMADD: 4000, FMSUB: 3000, FNMSUB: 3000,
    FNMADD: 3000, FDIV: 3000, FSQRT: 3000, FSGNJ: 2000, FSGNJN: 2000, FSGNJX: 2000,
    FMIN: 2000, FMAX: 2000, FEQ: 2000, FLT: 2000, FLE: 2000, FCLASS: 2000,
    FCVT_W_S: 3000, FCVT_WU_S: 3000, FCVT_S_W: 3000, FCVT_S_WU: 3000,
}


def main():
    rng = random.Random(20260)
    cases = directed()
    for op, count in COUNTS.items():
        for _ in range(count):
            a, b, c = operands(op, rng)
            if op in (FMIN, FMAX, FEQ, FLT, FLE) and rng.random() < 0.3:
                b = nudge(a, rng) if not is_nan(a) else b
            cases.append((op, rng.randint(0, 4), a, b, c))
    rng.shuffle(cases)

    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fpu_vectors.hex")
    with open(path, "w") as out:
        out.write("// Generated by gen_vectors.py from an exact reference; do not edit\n")
        out.write("// op_rm_flags_00_a_b_c_result\n")
        for op, rm, a, b, c in cases:
            result, flags = reference(op, rm, a, b, c)
            out.write(f"{op:02x}_{rm:02x}_{flags:02x}_00_{a:08x}_{b:08x}_{c:08x}_{result:08x}\n")
    print(f"{len(cases)} vectors in {path}", file=sys.stderr)


if __name__ == "__main__":
    main()
