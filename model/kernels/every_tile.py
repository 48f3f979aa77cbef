"""The part of the exchange run that every tile repeats, from one copy per row.

A fault can sit in any one tile, so these checks run in all eight. Each
section folds its results into a signature, which the tile stores to its own
bank, so eight tiles cost a few checked words each:

* the FMA datapath cases of fma_operands, with operands from one bank,
* fdiv and fsqrt of subnormal operands at every normalizing shift, and
  quotients across the exponent range, with operands from another bank,
* every compare against a value that differs in one bit,
* reads of frm, fflags and fcsr after writes,
* ten FPU results on each of x28 and x29 before the first is read, which fills
  the output FIFO, the input FIFO through the router's loopback and the
  core's result queue, then FPU results followed by an ALU push,
* an FPU result into every register followed at once by its use,
* seven issue slots behind a store in flight, and a loop closed by a folded
  jal, both timed.
"""

from .. import fpu
from ..encode import Program
from ..image import STORE_DEPTH, data_byte_address
from .fma_operands import ONE, normalization_triples, operand_words, product_pairs

FMA_BANK = 1
DIVIDE_BANK = 6
TABLE_WORD = 192
FMA_PAIRS = 16
SWEEP_WORD = 140
SIGNATURE = 26
SCRATCH = 25
BASE = 24
TILE = 9
PORT_RESULTS = 10
LOOP_PASSES = 40
LOOP_BODY = 3
MASK = 0xFFFFFFFF

# Result words from SWEEP_WORD on
WORD_FMA, WORD_FMA_FLAGS, WORD_DIVIDE, WORD_COMPARE, WORD_CSR, WORD_PORTS = range(6)
WORD_REGISTERS, WORD_ISSUE, WORD_LOOP = range(6, 9)
SWEEP_WORDS = 9


def divide_pairs():
    """(a, b) for fdiv a / b, and fsqrt of a's magnitude."""
    pairs = []
    for zeros in range(23):
        subnormal = (1 << (22 - zeros)) | (0x2A5A5A >> zeros)
        pairs.append((subnormal, 0x3FC00001))
        pairs.append((0x3FD55555, subnormal | 0x80000000))
    for exponent_a, exponent_b in ((1, 254), (254, 1), (100, 200), (200, 100), (127, 127), (60, 187), (187, 60),
                                   (2, 130), (150, 24), (254, 126)):
        pairs.append(((exponent_a << 23) | 0x1234AB, (exponent_b << 23) | 0x6789CD))
    return pairs


def fma_cases():
    return product_pairs(FMA_PAIRS), normalization_triples()


def fold(program, register):
    """signature = signature * 33 ^ register"""
    program.slli(SCRATCH, SIGNATURE, 5)
    program.add(SIGNATURE, SIGNATURE, SCRATCH)
    program.xor(SIGNATURE, SIGNATURE, register)


def folded(signature, value):
    return ((signature * 33) & MASK) ^ (value & MASK)


def store_signature(program, word):
    program.sw(SIGNATURE, 4 * word, BASE)
    program.li(SIGNATURE, 0)


def sweep_program(base_word):
    """Entered with the tile's number in x9 and its result address in x24."""
    program = Program(base_word)
    pairs, triples = fma_cases()
    divides = divide_pairs()
    program.li(SIGNATURE, 0)
    program.csrrwi(0, "fcsr", 0)

    # FMA datapath
    program.li(11, data_byte_address(FMA_BANK, TABLE_WORD))
    program.li(13, len(pairs))
    program.align(STORE_DEPTH)
    program.label("pairs")
    program.lw(1, 0, 11)
    program.lw(2, 4, 11)
    program.fmul_s(3, 1, 2, "rne")
    program.fmsub_s(4, 1, 2, 3, "rne")
    fold(program, 3)
    fold(program, 4)
    program.addi(11, 11, 8)
    program.addi(13, 13, -1)
    program.bne(13, 0, "pairs")
    program.li(13, len(triples))
    program.align(STORE_DEPTH)
    program.label("triples")
    program.lw(1, 0, 11)
    program.lw(2, 4, 11)
    program.lw(3, 8, 11)
    program.fmadd_s(4, 1, 2, 3, "rne")
    fold(program, 4)
    program.addi(11, 11, 12)
    program.addi(13, 13, -1)
    program.bne(13, 0, "triples")
    store_signature(program, WORD_FMA)
    program.csrrw(5, "fflags", 0)
    program.sw(5, 4 * WORD_FMA_FLAGS, BASE)

    # divide and square root
    program.li(11, data_byte_address(DIVIDE_BANK, TABLE_WORD))
    program.li(13, len(divides))
    program.align(STORE_DEPTH)
    program.label("divides")
    program.lw(1, 0, 11)
    program.lw(2, 4, 11)
    program.fdiv_s(3, 1, 2, "rne")
    program.fsgnjx_s(4, 1, 1)
    program.fsqrt_s(4, 4, "rup")
    fold(program, 3)
    fold(program, 4)
    program.addi(11, 11, 8)
    program.addi(13, 13, -1)
    program.bne(13, 0, "divides")
    program.csrrw(5, "fflags", 0)
    fold(program, 5)
    store_signature(program, WORD_DIVIDE)

    # compares against every one-bit difference, for a positive and a negative
    # value, in two loops that each fit a store block
    for value in (0x3F8A5A5A, 0xC0A5A5A5):
        for kind in ("order", "select"):
            label = f"{kind}_{value:08x}"
            program.li(1, value)
            program.li(5, 1)
            program.align(STORE_DEPTH)
            program.label(label)
            program.xor(2, 1, 5)
            if kind == "order":
                program.flt_s(3, 1, 2)
                program.fle_s(4, 2, 1)
                program.feq_s(6, 1, 2)
                program.slli(3, 3, 2)
                program.slli(4, 4, 1)
                program.add(3, 3, 4)
                program.add(3, 3, 6)
                fold(program, 3)
            else:
                program.fmin_s(7, 1, 2)
                program.fmax_s(8, 2, 1)
                fold(program, 7)
                fold(program, 8)
            program.slli(5, 5, 1)
            program.bne(5, 0, label)
    program.csrrw(5, "fflags", 0)
    fold(program, 5)
    store_signature(program, WORD_COMPARE)

    # CSRs
    program.csrrwi(0, "frm", 3)
    program.csrrsi(0, "fflags", 0x15)
    program.csrr(5, "frm")
    fold(program, 5)
    program.csrr(5, "fflags")
    fold(program, 5)
    program.csrr(5, "fcsr")
    fold(program, 5)
    program.csrrci(5, "fcsr", 0x11)
    fold(program, 5)
    program.csrrwi(5, "frm", 0)
    fold(program, 5)
    program.csrrw(5, "fcsr", 0)
    fold(program, 5)
    store_signature(program, WORD_CSR)

    # ports, looped back by the router: every buffer on the way fills before the first read
    program.li(13, 0)
    program.li(14, 1000)
    for _ in range(PORT_RESULTS):
        program.addi(13, 13, 1)
        program.fcvt_s_w(28, 13, "rne")
        program.addi(14, 14, -3)
        program.fcvt_s_w(29, 14, "rne")
    for _ in range(PORT_RESULTS):
        program.add(5, 28, 29)
        fold(program, 5)
    for _ in range(3):
        program.addi(13, 13, 1)
        program.fcvt_s_wu(28, 13, "rtz")
        program.fcvt_s_wu(29, 13, "rup")
    program.addi(28, 13, 7)
    program.addi(29, 13, 9)
    for _ in range(4):
        program.xor(5, 28, 29)
        fold(program, 5)
    store_signature(program, WORD_PORTS)

    # an FPU result into every register, used at once; the tile's number and
    # address move out of the way of each half
    program.mv(20, TILE)
    program.mv(21, BASE)
    program.li(1, ONE)
    program.li(2, 0)
    for register in range(1, 20):
        emit_register_use(program, register)
    program.mv(3, 20)
    program.mv(4, 21)
    for register in range(20, 28):
        emit_register_use(program, register)
    program.sw(2, 4 * WORD_REGISTERS, 4)
    program.mv(TILE, 3)
    program.mv(BASE, 4)
    program.li(SIGNATURE, 0)

    # seven issue slots between two cycle reads, a store in flight
    program.fence()
    program.align(STORE_DEPTH)
    program.sw(0, 4 * WORD_LOOP, BASE)
    program.rdcycle(20)
    for register in range(14, 20):
        program.addi(register, 0, register)
    program.rdcycle(21)
    program.sub(21, 21, 20)
    program.sw(21, 4 * WORD_ISSUE, BASE)

    # a loop closed by a folded jal, three instructions a pass: 1 when it takes no more
    program.li(12, LOOP_PASSES)
    program.li(14, 0)
    program.align(STORE_DEPTH)
    program.rdcycle(20)
    program.label("folded")
    program.addi(12, 12, -1)
    program.beq(12, 0, "folded_end")
    program.addi(14, 14, 3)
    program.j("folded")
    program.label("folded_end")
    program.rdcycle(21)
    program.sub(21, 21, 20)
    program.sltiu(21, 21, LOOP_BODY * LOOP_PASSES + 8)
    program.sw(21, 4 * WORD_LOOP, BASE)

    # the run's last tile ends on an illegal instruction
    program.fence()
    program.li(5, 7)
    program.beq(TILE, 5, "illegal")
    program.ecall()
    program.label("illegal")
    program.word(0)
    return program


def emit_register_use(program, register):
    """x1 holds one and x2 the sum; each keeps its role when it is the register."""
    if register in (1, 2):
        program.fsgnj_s(register, register, register)
    else:
        program.fsgnj_s(register, 1, 1)
    program.add(2, 2, register)


def place_tables(run):
    pairs, triples = fma_cases()
    for index, word in enumerate(operand_words(pairs, triples)):
        run.set_data(FMA_BANK, TABLE_WORD + index, word)
    for index, word in enumerate(word for pair in divide_pairs() for word in pair):
        run.set_data(DIVIDE_BANK, TABLE_WORD + index, word)


def expected_fma():
    """Signature and flags of the FMA section, from the reference arithmetic."""
    pairs, triples = fma_cases()
    signature = 0
    flags = 0
    for a, b in pairs:
        product, raised = fpu.execute("fmul", a, b, 0, fpu.RNE)
        error, more = fpu.execute("fmsub", a, b, product, fpu.RNE)
        signature = folded(folded(signature, product), error)
        flags |= raised | more
    for a, b, c in triples:
        result, raised = fpu.execute("fmadd", a, b, c, fpu.RNE)
        signature = folded(signature, result)
        flags |= raised
    return signature, flags


def check_tile(run, tile):
    """Checks of one tile's words; the model gives the signatures that have no stated value."""
    signature, flags = expected_fma()
    run.check_data(tile, SWEEP_WORD + WORD_FMA, signature)
    run.check_data(tile, SWEEP_WORD + WORD_FMA_FLAGS, flags)
    for word in (WORD_DIVIDE, WORD_COMPARE, WORD_CSR, WORD_PORTS, WORD_REGISTERS):
        run.check_data(tile, SWEEP_WORD + word)
    run.check_data(tile, SWEEP_WORD + WORD_ISSUE, 7)
    run.check_data(tile, SWEEP_WORD + WORD_LOOP, 1)
