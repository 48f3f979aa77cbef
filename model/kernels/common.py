"""Values shared by the kernels."""

from fractions import Fraction

from .. import fpu


def pattern(seed, count):
    """xorshift32 words, so data toggles like real traffic."""
    state = (seed * 0x9E3779B9 + 0x7F4A7C15) & 0xFFFFFFFF or 1
    words = []
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        words.append(state)
    return words


def small_floats(seed, count, limit=Fraction(9, 10)):
    """binary32 values of magnitude below limit, with full mantissas."""
    floats = []
    for word in pattern(seed, count):
        mantissa = (word & 0x7FFFFF) | 0x800000
        exponent = -(1 + (word >> 23) % 4)
        value = Fraction(mantissa, 1 << 23) * Fraction(2) ** exponent
        if value >= limit:
            value /= 2
        bits, _ = fpu.round_value(value, fpu.RNE, False)
        floats.append(bits | ((word >> 31) << 31))
    return floats


def f32(number):
    return fpu.from_float(number)
