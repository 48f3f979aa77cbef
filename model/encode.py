"""Instruction encoder for the tile: RV32I, Zicsr, Zfinx and routing instructions.

Operands follow assembly order. Memory operands are (register, offset, base),
so ``lw x5, 8(x10)`` is ``encode("lw", 5, 8, 10)``. Registers are numbers or
names (x0 to x31, the ABI names, and p0/p1/bw/cmd for the network ports).
"""

from . import fpu

# Register names
REGISTERS = {f"x{n}": n for n in range(32)}
ABI_NAMES = [
    "zero", "ra", "sp", "gp", "tp", "t0", "t1", "t2", "s0", "s1", "a0", "a1", "a2", "a3", "a4", "a5",
    "a6", "a7", "s2", "s3", "s4", "s5", "s6", "s7", "s8", "s9", "s10", "s11", "t3", "t4", "t5", "t6",
]
REGISTERS.update({name: n for n, name in enumerate(ABI_NAMES)})
REGISTERS.update({"fp": 8, "p0": 28, "p1": 29, "bw": 30, "cmd": 31})

# CSR numbers
CSRS = {"fflags": 0x001, "frm": 0x002, "fcsr": 0x003, "cycle": 0xC00, "cycleh": 0xC80}

# Base opcodes
LOAD, MISC_MEM, OP_IMM, AUIPC, STORE, OP, LUI = 0x03, 0x0F, 0x13, 0x17, 0x23, 0x33, 0x37
BRANCH, JALR, JAL, SYSTEM = 0x63, 0x67, 0x6F, 0x73
MADD, MSUB, NMSUB, NMADD, OP_FP = 0x43, 0x47, 0x4B, 0x4F, 0x53

BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
IMMEDIATES = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFTS = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
REGISTER_OPS = {
    "add": (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt": (2, 0x00), "sltu": (3, 0x00),
    "xor": (4, 0x00), "srl": (5, 0x00), "sra": (5, 0x20), "or": (6, 0x00), "and": (7, 0x00),
}
CSR_OPS = {"csrrw": 1, "csrrs": 2, "csrrc": 3, "csrrwi": 5, "csrrsi": 6, "csrrci": 7}

# Zfinx: (funct7, funct3 or None for rm, fixed rs2 or None)
FP_BINARY = {"fadd.s": 0x00, "fsub.s": 0x04, "fmul.s": 0x08, "fdiv.s": 0x0C}
FP_FIXED = {
    "fsgnj.s": (0x10, 0), "fsgnjn.s": (0x10, 1), "fsgnjx.s": (0x10, 2),
    "fmin.s": (0x14, 0), "fmax.s": (0x14, 1),
    "feq.s": (0x50, 2), "flt.s": (0x50, 1), "fle.s": (0x50, 0),
}
FP_UNARY = {
    "fsqrt.s": (0x2C, 0), "fcvt.w.s": (0x60, 0), "fcvt.wu.s": (0x60, 1),
    "fcvt.s.w": (0x68, 0), "fcvt.s.wu": (0x68, 1),
}
FP_FUSED = {"fmadd.s": MADD, "fmsub.s": MSUB, "fnmsub.s": NMSUB, "fnmadd.s": NMADD}
DYNAMIC_ROUNDING = 7


def register(name):
    if isinstance(name, int):
        if not 0 <= name < 32:
            raise ValueError(f"no register x{name}")
        return name
    return REGISTERS[name]


def csr_number(name):
    return CSRS[name] if isinstance(name, str) else name


def rounding(mode):
    if mode is None:
        return DYNAMIC_ROUNDING
    if isinstance(mode, str):
        return DYNAMIC_ROUNDING if mode == "dyn" else fpu.ROUNDING_NAMES[mode]
    return mode


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Formats

def r_type(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def i_type(immediate, rs1, funct3, rd, opcode):
    if not signed_fits(immediate, 12):
        raise ValueError(f"immediate {immediate} out of range")
    return ((immediate & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def s_type(immediate, rs2, rs1, funct3):
    if not signed_fits(immediate, 12):
        raise ValueError(f"offset {immediate} out of range")
    immediate &= 0xFFF
    return ((immediate >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((immediate & 0x1F) << 7) | STORE


def b_type(offset, rs2, rs1, funct3):
    if offset & 1 or not signed_fits(offset, 13):
        raise ValueError(f"branch offset {offset} out of range")
    offset &= 0x1FFF
    return (((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((offset >> 1) & 0xF) << 8) | (((offset >> 11) & 1) << 7) | BRANCH


def j_type(offset, rd):
    if offset & 1 or not signed_fits(offset, 21):
        raise ValueError(f"jump offset {offset} out of range")
    offset &= 0x1FFFFF
    return (((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21) | (((offset >> 11) & 1) << 20) \
        | (((offset >> 12) & 0xFF) << 12) | (rd << 7) | JAL


def encode(mnemonic, *operands):
    """One 32-bit instruction word. Branch and jump offsets are in bytes."""
    if mnemonic == "lui" or mnemonic == "auipc":
        return ((operands[1] & 0xFFFFF) << 12) | (register(operands[0]) << 7) | (LUI if mnemonic == "lui" else AUIPC)
    if mnemonic == "jal":
        return j_type(operands[1], register(operands[0]))
    if mnemonic == "jalr":
        return i_type(operands[1], register(operands[2]), 0, register(operands[0]), JALR)
    if mnemonic in BRANCHES:
        return b_type(operands[2], register(operands[1]), register(operands[0]), BRANCHES[mnemonic])
    if mnemonic in LOADS:
        return i_type(operands[1], register(operands[2]), LOADS[mnemonic], register(operands[0]), LOAD)
    if mnemonic in STORES:
        return s_type(operands[1], register(operands[0]), register(operands[2]), STORES[mnemonic])
    if mnemonic in IMMEDIATES:
        return i_type(operands[2], register(operands[1]), IMMEDIATES[mnemonic], register(operands[0]), OP_IMM)
    if mnemonic in SHIFTS:
        funct3, funct7 = SHIFTS[mnemonic]
        if not 0 <= operands[2] < 32:
            raise ValueError(f"shift amount {operands[2]} out of range")
        return r_type(funct7, operands[2], register(operands[1]), funct3, register(operands[0]), OP_IMM)
    if mnemonic in REGISTER_OPS:
        funct3, funct7 = REGISTER_OPS[mnemonic]
        return r_type(funct7, register(operands[2]), register(operands[1]), funct3, register(operands[0]), OP)
    if mnemonic == "fence":
        return 0x0FF0000F
    if mnemonic == "ecall":
        return 0x00000073
    if mnemonic == "ebreak":
        return 0x00100073
    if mnemonic in CSR_OPS:
        source = operands[2] if mnemonic.endswith("i") else register(operands[2])
        if mnemonic.endswith("i") and not 0 <= source < 32:
            raise ValueError(f"CSR immediate {source} out of range")
        return ((csr_number(operands[1]) & 0xFFF) << 20) | (source << 15) | (CSR_OPS[mnemonic] << 12) \
            | (register(operands[0]) << 7) | SYSTEM
    if mnemonic in FP_BINARY:
        mode = rounding(operands[3] if len(operands) > 3 else None)
        return r_type(FP_BINARY[mnemonic], register(operands[2]), register(operands[1]), mode,
                      register(operands[0]), OP_FP)
    if mnemonic in FP_FIXED:
        funct7, funct3 = FP_FIXED[mnemonic]
        return r_type(funct7, register(operands[2]), register(operands[1]), funct3, register(operands[0]), OP_FP)
    if mnemonic in FP_UNARY:
        funct7, rs2 = FP_UNARY[mnemonic]
        mode = rounding(operands[2] if len(operands) > 2 else None)
        return r_type(funct7, rs2, register(operands[1]), mode, register(operands[0]), OP_FP)
    if mnemonic == "fclass.s":
        return r_type(0x70, 0, register(operands[1]), 1, register(operands[0]), OP_FP)
    if mnemonic in FP_FUSED:
        mode = rounding(operands[4] if len(operands) > 4 else None)
        fields = r_type(0, register(operands[2]), register(operands[1]), mode, register(operands[0]),
                        FP_FUSED[mnemonic])
        return (register(operands[3]) << 27) | fields
    raise ValueError(f"unknown mnemonic {mnemonic}")


# Routing instructions

ROUTE_PORTS = {"N": 1, "E": 2, "S": 3, "W": 4, "P0": 5, "P1": 6}
ROUTE_DESTINATIONS = ["N", "E", "S", "W", "P0", "P1"]


def route_word(routes, next_address, stop=False):
    """routes maps a destination (N, E, S, W, P0, P1) to its source."""
    word = 0
    for index, destination in enumerate(ROUTE_DESTINATIONS):
        source = routes.get(destination)
        if source is not None:
            word |= ROUTE_PORTS[source] << (3 * index)
    if not 0 <= next_address < 1024:
        raise ValueError(f"next address {next_address} out of range")
    return word | (next_address << 18) | (int(stop) << 28)


# Assemblers

class Program:
    """Core program at a word address of one row's code bank, with labels."""

    def __init__(self, base_word):
        self.base_word = base_word
        self.items = []
        self.labels = {}

    @property
    def here(self):
        """Byte address in the code space of the next instruction."""
        return (self.base_word + len(self.items)) * 4

    def label(self, name):
        if name in self.labels:
            raise ValueError(f"label {name} defined twice")
        self.labels[name] = self.here

    def emit(self, mnemonic, *operands):
        self.items.append((mnemonic, operands))

    def word(self, value):
        self.items.append((".word", (value,)))

    def align(self, words):
        """Pads with nops to the next multiple of words (a local-store block)."""
        while (self.base_word + len(self.items)) % words:
            self.emit("addi", 0, 0, 0)

    def __getattr__(self, name):
        if name.startswith("_"):
            raise AttributeError(name)
        mnemonic = name.replace("_", ".")
        return lambda *operands: self.emit(mnemonic, *operands)

    # Pseudo-instructions
    def li(self, rd, value):
        value &= 0xFFFFFFFF
        signed = value - (1 << 32) if value & 0x80000000 else value
        if signed_fits(signed, 12):
            self.emit("addi", rd, 0, signed)
            return
        if register(rd) >= 28:
            raise ValueError(f"li of {value:#x} into port x{register(rd)} takes two instructions")
        upper = ((value + 0x800) >> 12) & 0xFFFFF
        lower = value - (upper << 12)
        lower = ((lower + 0x800) & 0xFFF) - 0x800
        self.emit("lui", rd, upper)
        if lower:
            self.emit("addi", rd, rd, lower)

    def mv(self, rd, rs):
        self.emit("addi", rd, rs, 0)

    def nop(self):
        self.emit("addi", 0, 0, 0)

    def j(self, target):
        self.emit("jal", 0, target)

    def rdcycle(self, rd):
        self.emit("csrrs", rd, "cycle", 0)

    def csrr(self, rd, csr):
        self.emit("csrrs", rd, csr, 0)

    def csrw(self, csr, rs):
        self.emit("csrrw", 0, csr, rs)

    def resolve(self, operand, address):
        if isinstance(operand, str) and operand in self.labels:
            return self.labels[operand] - address
        return operand

    def words(self):
        """{word address in the code bank: instruction word}"""
        image = {}
        for index, (mnemonic, operands) in enumerate(self.items):
            address = (self.base_word + index) * 4
            if mnemonic == ".word":
                value = operands[0]
            else:
                if mnemonic == "jal" or mnemonic in BRANCHES:
                    operands = operands[:-1] + (self.resolve(operands[-1], address),)
                value = encode(mnemonic, *operands)
            image[self.base_word + index] = value
        return image

    def address(self, name):
        return self.labels[name]


class RouteProgram:
    """Routing program: each instruction names its own next instruction."""

    def __init__(self, base_word):
        self.base_word = base_word
        self.items = []
        self.labels = {}

    @property
    def here(self):
        return self.base_word + len(self.items)

    def label(self, name):
        self.labels[name] = self.here

    def route(self, next_label=None, stop=False, **routes):
        """Appends one instruction; next_label None means the following word."""
        self.items.append((routes, next_label, stop))

    def words(self):
        image = {}
        for index, (routes, next_label, stop) in enumerate(self.items):
            address = self.base_word + index
            if next_label is None:
                target = address + 1
            elif isinstance(next_label, int):
                target = next_label
            else:
                target = self.labels[next_label]
            image[address] = route_word(routes, target % 1024, stop)
        return image
