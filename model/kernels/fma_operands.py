"""Operands that exercise the FMA datapath, for the exchange run and the tile bench.

The pairs fill the multiplier's partial-product columns with dense
significands, and a fused multiply-subtract of each pair's rounded product
gives the product's exact error, so every column reaches a result. The
triples put the leading one of the sum at every reachable position of the
77-bit window, so every normalization shift is taken.
"""

import random

from .. import fpu

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
ZERO = 0x00000000


def binary32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def unpack(bits):
    """(e', significand, sign) as the FMA window takes them, e' = max(e, 1)."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    significand = fraction | (1 << 23) if exponent else fraction
    return max(exponent, 1), significand, bits >> 31


def window_position(a, b, c):
    """Leading one of a * b + c in the FMA window, (position, sign), or None.

    The product sits at window bits 49:2 and the addend starts at bits 75:52,
    shifted right by ea' + eb' - ec' - 100. Only cases that keep every addend
    bit inside the window, and whose leading-zero count is exact and not held
    back by the exponent limit, are returned: an effective subtraction whose
    positive difference is a power of two gives a count one too large.
    """
    exp_a, sig_a, sign_a = unpack(a)
    exp_b, sig_b, sign_b = unpack(b)
    exp_c, sig_c, sign_c = unpack(c)
    shift = exp_a + exp_b - exp_c - 100
    if not 0 <= shift <= 52:
        return None
    product = 4 * sig_a * sig_b
    addend = sig_c << (52 - shift)
    total = (-product if sign_a ^ sign_b else product) + (-addend if sign_c else addend)
    if total == 0:
        return None
    magnitude = abs(total)
    position = magnitude.bit_length() - 1
    subtract = (sign_a ^ sign_b) != sign_c
    if subtract and total > 0 and magnitude == 1 << position:
        return None
    if 76 - position > max(exp_a + exp_b - 100, exp_c):
        return None
    return position, int(total < 0)


def normalization_triples():
    """One fmadd for each reachable leading-one position, alternating the result's sign."""
    candidates = []

    # differences in the product's low columns: (1 + 2^-23)(1 + q 2^-23) less a nearby addend
    for t in range(23):
        for q in (3 << t, (1 << t) | 1, 5 << t):
            if q >= 1 << 23:
                continue
            upper = ((1 << 46) + ((q + 1) << 23) + q) >> 23
            for step in (-1, 0, 1):
                fraction = upper + step - (1 << 23)
                if 0 <= fraction < 1 << 23:
                    candidates.append((ONE | 1, ONE | q, binary32(1, 127, fraction)))
                    candidates.append((ONE | 1 | 1 << 31, ONE | q, binary32(0, 127, fraction)))

    # a fraction left over after one is taken away
    for k in range(23):
        for u in (3 << k, (1 << k) | 1, 5 << k):
            if u < 1 << 23:
                candidates.append((ONE | u, ONE, MINUS_ONE))
                candidates.append((ONE | u, MINUS_ONE, ONE))

    # addends above the product, in every binade of the window
    for j in range(30):
        for significand in (3 << 22, 5 << 21, (1 << 23) | 1):
            addend = binary32(0, 127 + j, significand - (1 << 23))
            candidates.append((ONE, ONE, addend))
            candidates.append((ONE | 0x1234, 0x3FC00000, addend | 1 << 31))

    # plain products
    for a in (ONE, 0x3FC00000, 0x3FFFFFFF, 0x3F7FFFFF):
        for b in (ONE, 0x3FC00000, 0x3FFFFFFF):
            candidates.append((a, b, ZERO))

    found = {}
    for a, b, c in candidates:
        place = window_position(a, b, c)
        if place is not None:
            found.setdefault(place, (a, b, c))
    triples = []
    for position in range(77):
        choice = found.get((position, position % 2)) or found.get((position, 1 - position % 2))
        if choice:
            triples.append(choice)
    # bits 1 and 0 lie below the product, and bit 76 above every sum
    positions = {window_position(*triple)[0] for triple in triples}
    if positions != set(range(2, 76)):
        raise AssertionError(f"normalization positions missing: {sorted(set(range(2, 76)) - positions)}")
    return triples


def product_pairs(count=40):
    """Operand pairs whose significands fill the multiplier's partial-product columns."""
    generator = random.Random(20261220)
    pairs = [
        (0x3FFFFFFF, 0x3FFFFFFF), (0x3FAAAAAA, 0x3FD55555), (0x3FD55555, 0x3FAAAAAA),
        (0x3FCCCCCC, 0x3FB33333), (0x3F8F0F0F, 0x3FF0F0F0), (0x3FFF00FF, 0x3F80FF01),
        (0x007FFFFF, 0x4B7FFFFF), (0x00555555, 0x4B2AAAAB), (0x3F800001, 0x3FFFFFFF),
    ]
    while len(pairs) < count:
        a = binary32(generator.getrandbits(1), generator.randrange(110, 145), generator.getrandbits(23))
        b = binary32(generator.getrandbits(1), generator.randrange(110, 145), generator.getrandbits(23))
        pairs.append((a, b))
    return pairs


def emit_loops(program, pairs, triples, block_words):
    """Two loops over the operands from the byte address in x11, each result
    written over its case's first operand. Each loop starts a store block, so
    that it runs without refills. fflags then holds every flag raised."""
    program.li(13, len(pairs))
    program.align(block_words)
    program.label("pairs")
    program.lw(1, 0, 11)
    program.lw(2, 4, 11)
    program.fmul_s(3, 1, 2, "rne")
    program.fmsub_s(4, 1, 2, 3, "rne")
    program.sw(3, 0, 11)
    program.sw(4, 4, 11)
    program.addi(11, 11, 8)
    program.addi(13, 13, -1)
    program.bne(13, 0, "pairs")
    program.li(13, len(triples))
    program.align(block_words)
    program.label("triples")
    program.lw(1, 0, 11)
    program.lw(2, 4, 11)
    program.lw(3, 8, 11)
    program.fmadd_s(4, 1, 2, 3, "rne")
    program.sw(4, 0, 11)
    program.addi(11, 11, 12)
    program.addi(13, 13, -1)
    program.bne(13, 0, "triples")


def operand_words(pairs, triples):
    return [word for pair in pairs for word in pair] + [word for triple in triples for word in triple]


def results(pairs, triples):
    """({word offset from the first operand: result}, flags) of emit_loops."""
    values = {}
    flags = 0
    for index, (a, b) in enumerate(pairs):
        product, raised = fpu.execute("fmul", a, b, 0, fpu.RNE)
        error, more = fpu.execute("fmsub", a, b, product, fpu.RNE)
        values[2 * index] = product
        values[2 * index + 1] = error
        flags |= raised | more
    for index, (a, b, c) in enumerate(triples):
        result, raised = fpu.execute("fmadd", a, b, c, fpu.RNE)
        values[2 * len(pairs) + 3 * index] = result
        flags |= raised
    return values, flags
