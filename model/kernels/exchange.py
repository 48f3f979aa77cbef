"""Neighbor exchange across one link in one routing instruction each, then an ISA sweep.

Every tile first trades eight words with a neighbor through a single routing
instruction that both sends and receives over the same link: tiles 0 and 1
across their E and W edges, 4 and 5 likewise in row 1, and 2 with 6 and 3
with 7 across the S edges. From an empty network this completes only if each
route fires on its own. Then each tile runs its share of the ISA sweep, which
stores every result to its own bank. Tile 7 ends on an illegal instruction,
so the final status shows its fault bit.
"""

from ..encode import Program, RouteProgram
from ..image import Run, data_byte_address
from . import every_tile
from .common import f32

ROUNDS = 8
CORE_WORD = 128
ROUTER_WORD = 512
SWEEP_CODE_WORD = 576
RESULT_WORD = 100
LOAD_WORD = 64
STORE_WORD = 80
LOAD_WORDS = (0x8081F2F3, 0x7F0180FF, 0x00FF7F80, 0xFEDCBA98)
PARTNERS = {0: (1, "E"), 1: (0, "W"), 4: (5, "W"), 5: (4, "E"), 2: (6, "S"), 6: (2, "S"), 3: (7, "S"),
            7: (3, "S")}
BASE = 27
MASK = 0xFFFFFFFF


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


class Sweep:
    """Collects the sweep's cases; each emits instructions and names the registers it stores."""

    def __init__(self):
        self.cases = []

    def case(self, name, expected=None):
        def register(function):
            self.cases.append((name, function, expected))
            return function
        return register


sweep = Sweep()

# Upper immediates and jumps


@sweep.case("lui", [0xABCDE000])
def case_lui(program, tile):
    program.lui(5, 0xABCDE)
    return [5]


@sweep.case("auipc and jalr", [12, 0])
def case_auipc(program, tile):
    program.auipc(5, 0)
    program.li(7, 0)
    program.jalr(6, 16, 5)
    program.li(7, 99)
    program.sub(8, 6, 5)
    return [8, 7]


@sweep.case("jal", [8, 0])
def case_jal(program, tile):
    label = program.unique("after")
    program.li(6, 0)
    program.auipc(7, 0)
    program.jal(5, label)
    program.li(6, 99)
    program.label(label)
    program.sub(8, 5, 7)
    return [8, 6]


def branch_case(name, a, b, taken):
    @sweep.case(name + (" taken" if taken else " not taken"), [2 if taken else 3])
    def case_branch(program, tile):
        label = program.unique("target")
        program.li(6, a)
        program.li(7, b)
        program.li(5, 0)
        program.emit(name, 6, 7, label)
        program.addi(5, 5, 1)
        program.label(label)
        program.addi(5, 5, 2)
        return [5]


BRANCH_OPERANDS = {
    "beq": ((5, 5), (4, 5)), "bne": ((5, 6), (6, 6)), "blt": ((-3, 2), (2, -3)), "bge": ((2, -3), (-3, 2)),
    "bltu": ((2, -3), (-3, 2)), "bgeu": ((-3, 2), (2, -3)),
}
for mnemonic, (taken, not_taken) in BRANCH_OPERANDS.items():
    branch_case(mnemonic, *taken, True)
    branch_case(mnemonic, *not_taken, False)


# Loads and stores

def load_case(mnemonic, offset, expected):
    @sweep.case(f"{mnemonic} at byte {offset}", [expected])
    def case_load(program, tile):
        program.li(6, data_byte_address(tile, LOAD_WORD))
        program.emit(mnemonic, 5, offset, 6)
        return [5]


def byte(word, index):
    return (word >> (8 * index)) & 0xFF


for index, mnemonic in enumerate(("lb", "lbu")):
    for offset in range(4):
        value = byte(LOAD_WORDS[0], offset)
        load_case(mnemonic, offset, (value - 256 if mnemonic == "lb" and value > 127 else value) & MASK)
for mnemonic in ("lh", "lhu"):
    for offset in (0, 2, 6):
        word = LOAD_WORDS[offset // 4]
        value = (word >> (8 * (offset % 4))) & 0xFFFF
        load_case(mnemonic, offset, (value - 65536 if mnemonic == "lh" and value > 32767 else value) & MASK)
for offset in (0, 4, 8, 12):
    load_case("lw", offset, LOAD_WORDS[offset // 4])


@sweep.case("sb, sh, sw and a load after the tile's own store", [0xBEEFA544, 0xA500BEEF])
def case_stores(program, tile):
    program.li(6, data_byte_address(tile, STORE_WORD))
    program.li(5, 0x11223344)
    program.sw(5, 0, 6)
    program.sw(0, 4, 6)
    program.li(7, 0xA5)
    program.sb(7, 1, 6)
    program.sb(7, 7, 6)
    program.li(7, 0xBEEF)
    program.sh(7, 2, 6)
    program.sh(7, 4, 6)
    program.lw(8, 0, 6)
    program.lw(9, 4, 6)
    return [8, 9]


# Register-immediate and register-register ALU

A_VALUE, B_VALUE = 0x80F0000F, 0x00000013
IMMEDIATE_CASES = [
    ("addi", -5, (A_VALUE - 5) & MASK), ("slti", -1, 1), ("sltiu", -1, 1), ("xori", -0x700, A_VALUE ^ 0xFFFFF900),
    ("ori", 0x5A5, A_VALUE | 0x5A5), ("andi", -16, A_VALUE & 0xFFFFFFF0),
]
SHIFT_CASES = [
    ("slli", 4, (A_VALUE << 4) & MASK), ("srli", 4, A_VALUE >> 4), ("srai", 4, (signed(A_VALUE) >> 4) & MASK),
]
REGISTER_CASES = [
    ("add", (A_VALUE + B_VALUE) & MASK), ("sub", (A_VALUE - B_VALUE) & MASK), ("sll", (A_VALUE << 19) & MASK),
    ("slt", 1), ("sltu", 0), ("xor", A_VALUE ^ B_VALUE), ("srl", A_VALUE >> 19),
    ("sra", (signed(A_VALUE) >> 19) & MASK), ("or", A_VALUE | B_VALUE), ("and", A_VALUE & B_VALUE),
]


def alu_case(mnemonic, operand, expected):
    @sweep.case(mnemonic, [expected])
    def case_alu(program, tile):
        program.li(6, A_VALUE)
        if operand is None:
            program.li(7, B_VALUE)
            program.emit(mnemonic, 5, 6, 7)
        else:
            program.emit(mnemonic, 5, 6, operand)
        return [5]


for mnemonic, immediate, expected in IMMEDIATE_CASES + SHIFT_CASES:
    alu_case(mnemonic, immediate, expected)
for mnemonic, expected in REGISTER_CASES:
    alu_case(mnemonic, None, expected)


# CSRs

@sweep.case("csrrw, csrrs, csrrc and their immediate forms on frm, fflags and fcsr", [0, 3, 7, 0xBF, 0, 0xB5])
def case_csr(program, tile):
    program.csrrw(0, "fcsr", 0)
    program.csrrwi(5, "frm", 3)
    program.csrrsi(6, "frm", 4)
    program.csrrci(7, "frm", 2)
    program.li(9, 0x1F)
    program.csrrs(8, "fflags", 9)
    program.li(9, 0x0A)
    program.csrrc(10, "fcsr", 9)
    program.csrr(11, "fcsr")
    program.csrrw(0, "fcsr", 0)
    return [5, 6, 7, 10, 8, 11]


@sweep.case("cycle and cycleh", [1, 0])
def case_cycle(program, tile):
    program.rdcycle(5)
    program.nop()
    program.rdcycle(6)
    program.sltu(7, 5, 6)
    program.csrr(8, "cycleh")
    return [7, 8]


# Zfinx

def fp_case(name, emit, operands, expected=None):
    """Loads the operands into x6, x7, x8, runs one operation into x5, and reads and clears fflags."""
    @sweep.case(name, expected)
    def case_fp(program, tile):
        for register, value in zip((6, 7, 8), operands):
            program.li(register, value)
        emit(program)
        program.csrrw(9, "fflags", 0)
        return [5, 9]


ONE, TWO, THREE, TENTH = f32(1.0), f32(2.0), f32(3.0), 0x3DCCCCCD
NEGATIVE_ZERO, INFINITY, QUIET_NAN, SIGNALING_NAN = 0x80000000, 0x7F800000, 0x7FC00000, 0x7F800001
SMALLEST, LARGEST = 0x00000001, 0x7F7FFFFF

fp_case("fadd.s exact", lambda program: program.fadd_s(5, 6, 7, "rne"), (ONE, TWO), [THREE, 0])
fp_case("fsub.s to zero in RDN", lambda program: program.fsub_s(5, 6, 7, "rdn"), (ONE, ONE), [NEGATIVE_ZERO, 0])
fp_case("fmul.s overflow in RTZ", lambda program: program.fmul_s(5, 6, 7, "rtz"), (LARGEST, TWO), [LARGEST, 0x05])
fp_case("fmul.s underflow in RUP", lambda program: program.fmul_s(5, 6, 7, "rup"), (SMALLEST, TENTH), [SMALLEST, 0x03])
fp_case("fdiv.s by zero", lambda program: program.fdiv_s(5, 6, 7, "rne"), (ONE, 0), [INFINITY, 0x08])
fp_case("fdiv.s one third in RMM", lambda program: program.fdiv_s(5, 6, 7, "rmm"), (ONE, THREE), [0x3EAAAAAB, 0x01])
fp_case("fdiv.s one third in RDN", lambda program: program.fdiv_s(5, 6, 7, "rdn"), (ONE, THREE), [0x3EAAAAAA, 0x01])
fp_case("fsqrt.s of two", lambda program: program.fsqrt_s(5, 6, "rne"), (TWO,), [0x3FB504F3, 0x01])
fp_case("fsqrt.s of a negative", lambda program: program.fsqrt_s(5, 6, "rne"), (f32(-4.0),), [QUIET_NAN, 0x10])
fp_case("fmadd.s fused", lambda program: program.fmadd_s(5, 6, 7, 8, "rne"), (TENTH, f32(10.0), f32(-1.0)),
        [0x32800000, 0])
fp_case("fmsub.s", lambda program: program.fmsub_s(5, 6, 7, 8, "rtz"), (THREE, TENTH, ONE), None)
fp_case("fnmsub.s", lambda program: program.fnmsub_s(5, 6, 7, 8, "rup"), (THREE, TENTH, ONE), None)
fp_case("fnmadd.s", lambda program: program.fnmadd_s(5, 6, 7, 8, "rdn"), (THREE, TENTH, ONE), None)
fp_case("fmadd.s infinity times zero with a quiet NaN", lambda program: program.fmadd_s(5, 6, 7, 8, "rne"),
        (INFINITY, 0, QUIET_NAN), [QUIET_NAN, 0x10])
fp_case("fsgnj.s", lambda program: program.fsgnj_s(5, 6, 7), (THREE, f32(-1.0)), [f32(-3.0), 0])
fp_case("fsgnjn.s", lambda program: program.fsgnjn_s(5, 6, 7), (THREE, f32(-1.0)), [THREE, 0])
fp_case("fsgnjx.s", lambda program: program.fsgnjx_s(5, 6, 7), (f32(-3.0), f32(-1.0)), [THREE, 0])
fp_case("fmin.s of zeros", lambda program: program.fmin_s(5, 6, 7), (0, NEGATIVE_ZERO), [NEGATIVE_ZERO, 0])
fp_case("fmax.s with a signaling NaN", lambda program: program.fmax_s(5, 6, 7), (SIGNALING_NAN, ONE), [ONE, 0x10])
fp_case("fmax.s of two NaNs", lambda program: program.fmax_s(5, 6, 7), (QUIET_NAN, 0xFFC00001), [QUIET_NAN, 0])
fp_case("feq.s with a quiet NaN", lambda program: program.feq_s(5, 6, 7), (QUIET_NAN, ONE), [0, 0])
fp_case("flt.s with a quiet NaN", lambda program: program.flt_s(5, 6, 7), (QUIET_NAN, ONE), [0, 0x10])
fp_case("fle.s of zeros", lambda program: program.fle_s(5, 6, 7), (NEGATIVE_ZERO, 0), [1, 0])
fp_case("fclass.s of a subnormal", lambda program: program.fclass_s(5, 6), (0x80000010,), [1 << 2, 0])
fp_case("fclass.s of a signaling NaN", lambda program: program.fclass_s(5, 6), (SIGNALING_NAN,), [1 << 8, 0])
fp_case("fcvt.w.s in RMM", lambda program: program.fcvt_w_s(5, 6, "rmm"), (f32(-2.5),), [(-3) & MASK, 0x01])
fp_case("fcvt.w.s out of range", lambda program: program.fcvt_w_s(5, 6, "rtz"), (f32(3e9),), [0x7FFFFFFF, 0x10])
fp_case("fcvt.wu.s of a small negative", lambda program: program.fcvt_wu_s(5, 6, "rne"), (f32(-0.25),), [0, 0x01])
fp_case("fcvt.wu.s of a NaN", lambda program: program.fcvt_wu_s(5, 6, "rne"), (QUIET_NAN,), [MASK, 0x10])
fp_case("fcvt.s.w", lambda program: program.fcvt_s_w(5, 6, "rtz"), (0x80000001,), [0xCEFFFFFF, 0x01])
fp_case("fcvt.s.wu", lambda program: program.fcvt_s_wu(5, 6, "rup"), (0xFFFFFFFF,), [0x4F800000, 0x01])


@sweep.case("dynamic rounding from frm", [0x3EAAAAAB, 0x3EAAAAAA, 0x01])
def case_dynamic(program, tile):
    program.li(6, ONE)
    program.li(7, THREE)
    program.csrrwi(0, "frm", 3)
    program.fdiv_s(5, 6, 7, "dyn")
    program.csrrwi(0, "frm", 1)
    program.fdiv_s(8, 6, 7)
    program.csrrw(9, "fflags", 0)
    program.csrrwi(0, "frm", 0)
    return [5, 8, 9]


@sweep.case("fence, after four stores outstanding", [0x600D0003])
def case_fence(program, tile):
    program.li(6, data_byte_address((tile + 4) % 8, STORE_WORD + 8))
    for index in range(4):
        program.li(5, 0x600D0000 + index)
        program.sw(5, 4 * index, 6)
    program.fence()
    program.lw(5, 12, 6)
    return [5]


class SweepProgram(Program):
    """A core program with labels that stay unique across cases."""

    counter = 0

    def unique(self, stem):
        SweepProgram.counter += 1
        return f"{stem}_{SweepProgram.counter}"


def core_program(tile, cases):
    partner, edge = PARTNERS[tile]
    program = SweepProgram(CORE_WORD * (tile % 4))

    # exchange: send, receive, and sum what came back
    program.li(20, 0x1000 * (tile + 1))
    program.li(21, ROUNDS)
    program.li(22, 0)
    program.li(23, 0)
    program.label("exchange")
    program.add(28, 20, 21)
    program.add(22, 22, 28)
    program.xor(23, 23, 22)
    program.addi(21, 21, -1)
    program.bne(21, 0, "exchange")
    program.li(BASE, data_byte_address(tile, RESULT_WORD))
    program.sw(22, 0, BASE)
    program.sw(23, 4, BASE)

    # this tile's share of the sweep, each result to the next word
    offset = 8
    stored = []
    for name, function, expected in cases:
        registers = function(program, tile)
        for index, register in enumerate(registers):
            program.sw(register, offset, BASE)
            stored.append((offset // 4, None if expected is None else expected[index]))
            offset += 4
    program.fence()
    program.li(every_tile.TILE, tile)
    program.li(every_tile.BASE, data_byte_address(tile, every_tile.SWEEP_WORD))
    program.j(4 * SWEEP_CODE_WORD - program.here)
    return program, stored


def router_program(tile):
    partner, edge = PARTNERS[tile]
    program = RouteProgram(ROUTER_WORD + 16 * (tile % 4))
    for _ in range(ROUNDS):
        program.route(None, **{edge: "P0", "P0": edge})
    program.label("loopback")
    program.route("loopback", P0="P0", P1="P1")
    return program


def exchange_expected(tile):
    partner = PARTNERS[tile][0]
    total = 0
    mixed = 0
    for remaining in range(ROUNDS, 0, -1):
        total = (total + 0x1000 * (partner + 1) + remaining) & MASK
        mixed ^= total
    return total, mixed


def build():
    run = Run("exchange")
    run.description = "neighbor exchange across one link, and every instruction class"
    shares = [sweep.cases[t::8] for t in range(8)]
    for tile in range(8):
        program, stored = core_program(tile, shares[tile])
        if len(program.items) > CORE_WORD:
            raise ValueError(f"tile {tile}'s sweep share is {len(program.items)} words")
        run.place(tile // 4, program.words())
        run.place(tile // 4, router_program(tile).words())
        for index, value in enumerate(LOAD_WORDS):
            run.set_data(tile, LOAD_WORD + index, value)
        total, mixed = exchange_expected(tile)
        run.check_data(tile, RESULT_WORD, total)
        run.check_data(tile, RESULT_WORD + 1, mixed)
        for word, expected in stored:
            run.check_data(tile, RESULT_WORD + word, expected)
        names = [name for name, _, _ in shares[tile]]
        if any(name.startswith("fence") for name in names):
            for word in range(4):
                run.check_data((tile + 4) % 8, STORE_WORD + 8 + word, 0x600D0000 + word)
        if any(name.startswith("sb, sh") for name in names):
            run.check_data(tile, STORE_WORD, 0xBEEFA544)
            run.check_data(tile, STORE_WORD + 1, 0xA500BEEF)
    sweep_code = every_tile.sweep_program(SWEEP_CODE_WORD)
    if SWEEP_CODE_WORD + len(sweep_code.items) > 1024:
        raise ValueError(f"the shared sweep is {len(sweep_code.items)} words")
    run.place_both_rows(sweep_code.words())
    every_tile.place_tables(run)
    for tile in range(8):
        every_tile.check_tile(run, tile)
    for tile in range(8):
        run.start_router(tile, ROUTER_WORD + 16 * (tile % 4))
    for tile in range(8):
        run.start_core(tile, CORE_WORD * (tile % 4) * 4)
    return run
