"""Exact binary32 arithmetic for the Zfinx operations, with RISC-V's NaN and flag rules.

Every result is the exact value rounded once, so the fused operations need no
wider format. Tininess is detected after rounding, as RISC-V specifies.
"""

from fractions import Fraction
from math import copysign, isqrt

# Rounding modes, as the rm field and the frm CSR
RNE, RTZ, RDN, RUP, RMM = range(5)
ROUNDING_NAMES = {"rne": RNE, "rtz": RTZ, "rdn": RDN, "rup": RUP, "rmm": RMM}

# fflags bits
NV, DZ, OF, UF, NX = 0x10, 0x08, 0x04, 0x02, 0x01

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = Fraction(1, 2 ** 126)
SIGN_BIT = 0x80000000


# Fields and classes

def sign_of(bits):
    return bits >> 31


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def fraction_of(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) != 0


def is_signaling(bits):
    return is_nan(bits) and not (bits >> 22) & 1


def is_infinite(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) == 0


def is_zero(bits):
    return bits & 0x7FFFFFFF == 0


def value_of(bits):
    """Exact value of a finite encoding, sign included."""
    exponent = exponent_of(bits)
    if exponent == 0:
        magnitude = Fraction(fraction_of(bits), 2 ** 149)
    else:
        magnitude = Fraction(fraction_of(bits) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign_of(bits) else magnitude


def from_float(number):
    """Encoding of a Python float, which must be exact in binary32."""
    if number != number:
        return CANONICAL_NAN
    if number in (float("inf"), float("-inf")):
        return POSITIVE_INFINITY | (SIGN_BIT if number < 0 else 0)
    negative = 1 if copysign(1.0, number) < 0 else 0
    if number == 0:
        return negative << 31
    bits, flags = round_magnitude(negative, abs(Fraction(number)), RNE)
    if flags:
        raise ValueError(f"{number!r} is not exact in binary32")
    return bits


# Rounding

def round_to_integer(magnitude, mode, negative):
    """Rounds a non-negative exact value to an integer, away from it or not per mode."""
    whole = magnitude.numerator // magnitude.denominator
    rest = magnitude - whole
    if rest == 0:
        return whole
    half = Fraction(1, 2)
    if mode == RNE:
        up = rest > half or (rest == half and whole & 1)
    elif mode == RTZ:
        up = False
    elif mode == RDN:
        up = negative
    elif mode == RUP:
        up = not negative
    else:
        up = rest >= half
    return whole + 1 if up else whole


def floor_log2(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    return exponent


def overflow(negative, mode):
    to_infinity = mode in (RNE, RMM) or (mode == RUP and not negative) or (mode == RDN and negative)
    bits = POSITIVE_INFINITY if to_infinity else MAX_FINITE
    return bits | (negative << 31), OF | NX


def round_magnitude(negative, magnitude, mode):
    """Rounds an exact non-zero magnitude to binary32 and returns (bits, flags)."""
    exponent = floor_log2(magnitude)

    # tininess after rounding, as if the exponent range were unbounded
    unbounded = round_to_integer(magnitude / Fraction(2) ** (exponent - 23), mode, negative)
    tiny = unbounded * Fraction(2) ** (exponent - 23) < MIN_NORMAL

    # the delivered result, subnormal where the exponent is below the normal range
    scale = max(exponent, -126) - 23
    digits = round_to_integer(magnitude / Fraction(2) ** scale, mode, negative)
    exact = digits * Fraction(2) ** scale == magnitude
    if digits == 1 << 24:
        digits >>= 1
        scale += 1
    if scale + 23 > 127:
        return overflow(negative, mode)

    flags = 0
    if not exact:
        flags = NX | (UF if tiny else 0)
    if digits < 1 << 23:
        bits = digits
    else:
        bits = ((scale + 150) << 23) | (digits - (1 << 23))
    return bits | (negative << 31), flags


def round_value(value, mode, zero_negative):
    """Rounds an exact value; an exact zero takes the sign given."""
    if value == 0:
        return (SIGN_BIT if zero_negative else 0), 0
    return round_magnitude(1 if value < 0 else 0, abs(value), mode)


def invalid_nan(*operands):
    """Canonical NaN, with NV when any operand is signaling."""
    flags = NV if any(is_signaling(x) for x in operands) else 0
    return CANONICAL_NAN, flags


# Arithmetic

def fused(a, b, c, mode, negate_product=False, negate_addend=False):
    """(+/-)(a * b) (+/-) c with one rounding."""
    product_negative = sign_of(a) ^ sign_of(b) ^ int(negate_product)
    addend_negative = sign_of(c) ^ int(negate_addend)
    infinity_times_zero = (is_infinite(a) and is_zero(b)) or (is_zero(a) and is_infinite(b))

    # NaN operands; infinity times zero is invalid even with a quiet NaN addend
    if is_nan(a) or is_nan(b) or is_nan(c):
        bits, flags = invalid_nan(a, b, c)
        if infinity_times_zero:
            flags |= NV
        return bits, flags
    if infinity_times_zero:
        return CANONICAL_NAN, NV

    # infinities
    if is_infinite(a) or is_infinite(b):
        if is_infinite(c) and addend_negative != product_negative:
            return CANONICAL_NAN, NV
        return POSITIVE_INFINITY | (product_negative << 31), 0
    if is_infinite(c):
        return POSITIVE_INFINITY | (addend_negative << 31), 0

    # finite: exact sum, and the sign of an exact zero
    product = abs(value_of(a) * value_of(b))
    addend = abs(value_of(c))
    total = (-product if product_negative else product) + (-addend if addend_negative else addend)
    if total == 0:
        if product == 0 and addend == 0 and product_negative == addend_negative:
            zero_negative = product_negative
        else:
            zero_negative = mode == RDN
        return round_value(0, mode, zero_negative)
    return round_value(total, mode, False)


def add(a, b, mode):
    return fused(a, 0x3F800000, b, mode)


def subtract(a, b, mode):
    return fused(a, 0x3F800000, b, mode, negate_addend=True)


def multiply(a, b, mode):
    negative = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return invalid_nan(a, b)
    if (is_infinite(a) and is_zero(b)) or (is_zero(a) and is_infinite(b)):
        return CANONICAL_NAN, NV
    if is_infinite(a) or is_infinite(b):
        return POSITIVE_INFINITY | (negative << 31), 0
    if is_zero(a) or is_zero(b):
        return negative << 31, 0
    return round_magnitude(negative, abs(value_of(a) * value_of(b)), mode)


def divide(a, b, mode):
    negative = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return invalid_nan(a, b)
    if (is_infinite(a) and is_infinite(b)) or (is_zero(a) and is_zero(b)):
        return CANONICAL_NAN, NV
    if is_infinite(a):
        return POSITIVE_INFINITY | (negative << 31), 0
    if is_infinite(b) or is_zero(a):
        return negative << 31, 0
    if is_zero(b):
        return POSITIVE_INFINITY | (negative << 31), DZ
    return round_magnitude(negative, abs(value_of(a) / value_of(b)), mode)


def square_root(a, mode):
    if is_nan(a):
        return invalid_nan(a)
    if is_zero(a):
        return a, 0
    if sign_of(a):
        return CANONICAL_NAN, NV
    if is_infinite(a):
        return a, 0

    # a = digits * 2^exponent with an even exponent, so the root scales exactly
    exponent = max(exponent_of(a), 1) - 150
    digits = fraction_of(a) | (0x800000 if exponent_of(a) else 0)
    if exponent & 1:
        digits <<= 1
        exponent -= 1

    # root in units of 2^(exponent/2 - extra), fine enough that no rounding boundary falls inside one unit
    extra = exponent // 2 + 200
    scaled = digits << (2 * extra)
    root = isqrt(scaled)
    unit = Fraction(2) ** (exponent // 2 - extra)
    if root * root == scaled:
        return round_magnitude(0, root * unit, mode)
    return round_magnitude(0, (root + Fraction(1, 2)) * unit, mode)


# Sign injection, comparison and classification

def sign_inject(a, b, kind):
    if kind == "fsgnj":
        sign = b & SIGN_BIT
    elif kind == "fsgnjn":
        sign = ~b & SIGN_BIT
    else:
        sign = (a ^ b) & SIGN_BIT
    return (a & 0x7FFFFFFF) | sign, 0


def ordered_less(a, b):
    """a < b for non-NaN encodings, with -0 below +0."""
    value_a = value_of(a) if not is_infinite(a) else (-1 if sign_of(a) else 1) * Fraction(2) ** 200
    value_b = value_of(b) if not is_infinite(b) else (-1 if sign_of(b) else 1) * Fraction(2) ** 200
    if value_a != value_b:
        return value_a < value_b
    return sign_of(a) > sign_of(b)


def minimum_maximum(a, b, maximum):
    flags = NV if is_signaling(a) or is_signaling(b) else 0
    if is_nan(a) and is_nan(b):
        return CANONICAL_NAN, flags
    if is_nan(a):
        return b, flags
    if is_nan(b):
        return a, flags
    a_first = ordered_less(b, a) if maximum else ordered_less(a, b)
    return (a if a_first or a == b else b), flags


def compare(a, b, kind):
    if is_nan(a) or is_nan(b):
        if kind == "feq":
            return 0, NV if is_signaling(a) or is_signaling(b) else 0
        return 0, NV
    equal = value_of(a) == value_of(b) if not (is_infinite(a) or is_infinite(b)) else a == b
    if is_zero(a) and is_zero(b):
        equal = True
    if kind == "feq":
        return int(equal), 0
    less = ordered_less(a, b) and not equal
    if kind == "flt":
        return int(less), 0
    return int(less or equal), 0


def classify(a):
    negative = sign_of(a)
    if is_infinite(a):
        bit = 0 if negative else 7
    elif is_nan(a):
        bit = 9 if (a >> 22) & 1 else 8
    elif is_zero(a):
        bit = 3 if negative else 4
    elif exponent_of(a) == 0:
        bit = 2 if negative else 5
    else:
        bit = 1 if negative else 6
    return 1 << bit, 0


# Conversions

def to_integer(a, mode, unsigned):
    low, high = (0, 2 ** 32 - 1) if unsigned else (-2 ** 31, 2 ** 31 - 1)
    if is_nan(a):
        return high & 0xFFFFFFFF, NV
    if is_infinite(a):
        return (low if sign_of(a) else high) & 0xFFFFFFFF, NV
    exact = value_of(a)
    negative = exact < 0
    rounded = round_to_integer(abs(exact), mode, negative)
    if negative:
        rounded = -rounded
    if rounded > high:
        return high & 0xFFFFFFFF, NV
    if rounded < low:
        return low & 0xFFFFFFFF, NV
    return rounded & 0xFFFFFFFF, (NX if rounded != exact else 0)


def from_integer(x, mode, unsigned):
    number = x if unsigned else (x - (1 << 32) if x & SIGN_BIT else x)
    return round_value(Fraction(number), mode, False)


# Dispatch by fpu_op_e name

def execute(operation, a, b, c, mode):
    """Result and flags of one operation; a, b, c are rs1, rs2, rs3."""
    if operation == "fadd":
        return add(a, b, mode)
    if operation == "fsub":
        return subtract(a, b, mode)
    if operation == "fmul":
        return multiply(a, b, mode)
    if operation == "fmadd":
        return fused(a, b, c, mode)
    if operation == "fmsub":
        return fused(a, b, c, mode, negate_addend=True)
    if operation == "fnmsub":
        return fused(a, b, c, mode, negate_product=True)
    if operation == "fnmadd":
        return fused(a, b, c, mode, negate_product=True, negate_addend=True)
    if operation == "fdiv":
        return divide(a, b, mode)
    if operation == "fsqrt":
        return square_root(a, mode)
    if operation in ("fsgnj", "fsgnjn", "fsgnjx"):
        return sign_inject(a, b, operation)
    if operation == "fmin":
        return minimum_maximum(a, b, False)
    if operation == "fmax":
        return minimum_maximum(a, b, True)
    if operation in ("feq", "flt", "fle"):
        return compare(a, b, operation)
    if operation == "fclass":
        return classify(a)
    if operation == "fcvt.w.s":
        return to_integer(a, mode, False)
    if operation == "fcvt.wu.s":
        return to_integer(a, mode, True)
    if operation == "fcvt.s.w":
        return from_integer(a, mode, False)
    if operation == "fcvt.s.wu":
        return from_integer(a, mode, True)
    raise ValueError(f"unknown FPU operation {operation}")
