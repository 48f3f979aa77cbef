"""ISA model of the tile's processor: RV32I, Zicsr and Zfinx, with x28 to x31 as network ports.

The core executes at most one instruction per cycle and stalls where the
hardware does (an empty or full port, a load, a fence, a refill). Its timing
is close to the five-stage pipeline but is not cycle accurate; architectural
results never depend on it.
"""

from . import fpu
from .encode import BRANCHES, CSRS, LOADS, STORES

FPU_LATENCY = 4
DIVIDE_CYCLES = 12
BRANCH_PENALTY = 2
PORTS = (28, 29, 30, 31)

# Extra results the core can hold for a port beyond its FIFO's free entries
RESULT_SLOTS = FPU_LATENCY

FP_BINARY = {0x00: "fadd", 0x04: "fsub", 0x08: "fmul", 0x0C: "fdiv"}
FP_FIXED = {
    (0x10, 0): "fsgnj", (0x10, 1): "fsgnjn", (0x10, 2): "fsgnjx",
    (0x14, 0): "fmin", (0x14, 1): "fmax",
    (0x50, 2): "feq", (0x50, 1): "flt", (0x50, 0): "fle",
}
FP_UNARY = {
    (0x2C, 0): "fsqrt", (0x60, 0): "fcvt.w.s", (0x60, 1): "fcvt.wu.s",
    (0x68, 0): "fcvt.s.w", (0x68, 1): "fcvt.s.wu",
}
FP_FUSED = {0x43: "fmadd", 0x47: "fmsub", 0x4B: "fnmsub", 0x4F: "fnmadd"}
INTEGER_RESULT = {"feq", "flt", "fle", "fclass", "fcvt.w.s", "fcvt.wu.s"}
READ_ONLY_CSRS = {CSRS["cycle"], CSRS["cycleh"]}
LOAD_NAMES = {value: name for name, value in LOADS.items()}
STORE_NAMES = {value: name for name, value in STORES.items()}
BRANCH_NAMES = {value: name for name, value in BRANCHES.items()}


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Illegal(Exception):
    pass


def decode(word):
    """Fields of one instruction as a tuple (kind, name, rd, rs1, rs2, rs3, immediate, extra)."""
    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25
    immediate_i = sign_extend(word >> 20, 12)

    if opcode == 0x37:
        return ("lui", "lui", rd, 0, 0, 0, word & 0xFFFFF000, None)
    if opcode == 0x17:
        return ("auipc", "auipc", rd, 0, 0, 0, word & 0xFFFFF000, None)
    if opcode == 0x6F:
        offset = (((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) | (((word >> 20) & 1) << 11) \
            | (((word >> 21) & 0x3FF) << 1)
        return ("jal", "jal", rd, 0, 0, 0, sign_extend(offset, 21), None)
    if opcode == 0x67 and funct3 == 0:
        return ("jalr", "jalr", rd, rs1, 0, 0, immediate_i, None)
    if opcode == 0x63 and funct3 in BRANCH_NAMES:
        offset = (((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) | (((word >> 25) & 0x3F) << 5) \
            | (((word >> 8) & 0xF) << 1)
        return ("branch", BRANCH_NAMES[funct3], 0, rs1, rs2, 0, sign_extend(offset, 13), None)
    if opcode == 0x03 and funct3 in LOAD_NAMES:
        return ("load", LOAD_NAMES[funct3], rd, rs1, 0, 0, immediate_i, None)
    if opcode == 0x23 and funct3 in STORE_NAMES:
        offset = sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
        return ("store", STORE_NAMES[funct3], 0, rs1, rs2, 0, offset, None)
    if opcode == 0x13:
        if funct3 == 1 and funct7 == 0:
            return ("alu_immediate", "sll", rd, rs1, 0, 0, rs2, None)
        if funct3 == 5 and funct7 in (0, 0x20):
            return ("alu_immediate", "sra" if funct7 else "srl", rd, rs1, 0, 0, rs2, None)
        names = {0: "add", 2: "slt", 3: "sltu", 4: "xor", 6: "or", 7: "and"}
        if funct3 in names:
            return ("alu_immediate", names[funct3], rd, rs1, 0, 0, immediate_i, None)
    if opcode == 0x33:
        names = {(0, 0): "add", (0, 0x20): "sub", (1, 0): "sll", (2, 0): "slt", (3, 0): "sltu",
                 (4, 0): "xor", (5, 0): "srl", (5, 0x20): "sra", (6, 0): "or", (7, 0): "and"}
        if (funct3, funct7) in names:
            return ("alu", names[(funct3, funct7)], rd, rs1, rs2, 0, 0, None)
    if opcode == 0x0F and funct3 == 0:
        return ("fence", "fence", 0, 0, 0, 0, 0, None)
    if opcode == 0x73:
        if word == 0x00000073:
            return ("stop", "ecall", 0, 0, 0, 0, 0, None)
        if word == 0x00100073:
            return ("stop", "ebreak", 0, 0, 0, 0, 0, None)
        if funct3 in (1, 2, 3, 5, 6, 7):
            csr = word >> 20
            if csr not in CSRS.values():
                raise Illegal()
            writes = funct3 in (1, 5) or rs1 != 0
            if writes and csr in READ_ONLY_CSRS:
                raise Illegal()
            return ("csr", funct3, rd, rs1, 0, 0, csr, None)
    if opcode == 0x53:
        if funct7 in FP_BINARY:
            return ("fpu", FP_BINARY[funct7], rd, rs1, rs2, 0, 0, funct3)
        if (funct7, funct3) in FP_FIXED:
            return ("fpu", FP_FIXED[(funct7, funct3)], rd, rs1, rs2, 0, 0, None)
        if (funct7, rs2) in FP_UNARY:
            return ("fpu", FP_UNARY[(funct7, rs2)], rd, rs1, 0, 0, 0, funct3)
        if funct7 == 0x70 and funct3 == 1 and rs2 == 0:
            return ("fpu", "fclass", rd, rs1, 0, 0, 0, None)
    if opcode in FP_FUSED and (word >> 25) & 3 == 0:
        return ("fpu", FP_FUSED[opcode], rd, rs1, rs2, word >> 27, 0, funct3)
    raise Illegal()


def alu(name, a, b):
    if name == "add":
        return (a + b) & 0xFFFFFFFF
    if name == "sub":
        return (a - b) & 0xFFFFFFFF
    if name == "sll":
        return (a << (b & 31)) & 0xFFFFFFFF
    if name == "slt":
        return int(signed(a) < signed(b))
    if name == "sltu":
        return int(a < b)
    if name == "xor":
        return a ^ b
    if name == "srl":
        return a >> (b & 31)
    if name == "sra":
        return (signed(a) >> (b & 31)) & 0xFFFFFFFF
    if name == "or":
        return a | b
    return a & b


def branch_taken(name, a, b):
    if name == "beq":
        return a == b
    if name == "bne":
        return a != b
    if name == "blt":
        return signed(a) < signed(b)
    if name == "bge":
        return signed(a) >= signed(b)
    if name == "bltu":
        return a < b
    return a >= b


class Core:
    """One tile's processor. The tile gives it its ports and its network interface."""

    def __init__(self, tile, result_slots=RESULT_SLOTS):
        self.tile = tile
        self.result_slots = result_slots
        self.registers = [0] * 32
        self.ready = [0] * 32
        self.pc = 0
        self.fflags = 0
        self.frm = 0
        self.running = False
        self.fault = False
        self.busy_until = 0
        self.fpu_free = 0
        self.waiting_load = None
        self.pending = {port: [] for port in PORTS}
        self.decoded = {}
        self.refills = 0
        self.instructions = 0
        self.fpu_operations = 0

    # Control
    def start(self, pc, now):
        self.pc = pc & 0xFFC
        self.running = True
        self.fault = False
        self.busy_until = now
        self.waiting_load = None

    def stop(self, fault=False):
        self.running = False
        self.fault = fault

    # Ports
    def port_in(self, number):
        tile = self.tile
        if number == 28:
            return tile.processor_in[0]
        if number == 29:
            return tile.processor_in[1]
        if number == 30:
            return tile.net_if.block_data
        return tile.net_if.completions

    def port_out(self, number):
        tile = self.tile
        if number == 28:
            return tile.processor_out[0]
        if number == 29:
            return tile.processor_out[1]
        if number == 30:
            return tile.net_if.block_buffer
        return tile.net_if.commands

    def sources_ready(self, sources, now):
        for number in sources:
            if number in PORTS:
                if not self.port_in(number).ready(now):
                    return False
            elif self.ready[number] > now:
                return False
        return True

    def read_sources(self, sources, now):
        """Values of the source registers; each port named is popped once."""
        popped = {}
        values = []
        for number in sources:
            if number in PORTS:
                if number not in popped:
                    popped[number] = self.port_in(number).pop(now)
                values.append(popped[number])
            else:
                values.append(self.registers[number])
        return values

    def can_write_now(self, rd, now):
        """An ALU result goes to a port in this cycle, after earlier FPU results for it."""
        if rd not in PORTS:
            return True
        return not self.pending[rd] and self.port_out(rd).can_push(now)

    def write(self, rd, value, now, ready_at=None):
        if rd == 0:
            return
        if rd in PORTS:
            self.port_out(rd).push(value & 0xFFFFFFFF, now)
            return
        self.registers[rd] = value & 0xFFFFFFFF
        self.ready[rd] = now + 1 if ready_at is None else ready_at

    def drain_results(self, now):
        for port, results in self.pending.items():
            channel = self.port_out(port)
            while results and results[0][0] <= now and channel.can_push(now):
                channel.push(results.pop(0)[1], now)

    # Fetch
    def fetch(self, now):
        """Instruction word at pc, or None after starting a refill."""
        store = self.tile.instruction_store
        word_address = (self.pc >> 2) & 0x3FF
        if not store.hit(word_address):
            store.fill(word_address)
            self.refills += 1
            self.busy_until = now + store.refill_cycles
            return None
        return store.read(word_address)

    def decode_word(self, word):
        if word not in self.decoded:
            try:
                self.decoded[word] = decode(word)
            except Illegal:
                self.decoded[word] = None
        return self.decoded[word]

    # One cycle
    def step(self, now):
        if self.pending[28] or self.pending[29] or self.pending[30] or self.pending[31]:
            self.drain_results(now)
        if not self.running or now < self.busy_until or self.waiting_load is not None:
            return False
        for _ in range(4):
            result = self.execute(now)
            if result != "folded":
                return result
        return True

    def execute(self, now):
        word = self.fetch(now)
        if word is None:
            return True
        instruction = self.decode_word(word)
        if instruction is None:
            self.stop(fault=True)
            return True
        kind, name, rd, rs1, rs2, rs3, immediate, extra = instruction
        handler = getattr(self, "do_" + kind)
        return handler(now, name, rd, rs1, rs2, rs3, immediate, extra)

    def advance(self, now, cycles=1):
        self.pc = (self.pc + 4) & 0xFFF
        self.instructions += 1
        return True

    def jump(self, now, target, penalty):
        if target & 3:
            self.stop(fault=True)
            return True
        self.pc = target & 0xFFF
        self.instructions += 1
        self.busy_until = now + 1 + penalty
        return True

    # Instruction classes
    def do_lui(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        if not self.can_write_now(rd, now):
            return False
        self.write(rd, immediate, now)
        return self.advance(now)

    def do_auipc(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        if not self.can_write_now(rd, now):
            return False
        self.write(rd, self.pc + immediate, now)
        return self.advance(now)

    def do_jal(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        if not self.can_write_now(rd, now):
            return False
        self.write(rd, self.pc + 4, now)
        target = (self.pc + immediate) & 0xFFF
        store = self.tile.instruction_store
        if store.hit(target >> 2) and rd == 0:
            self.pc = target
            return "folded"
        return self.jump(now, target, BRANCH_PENALTY)

    def do_jalr(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        if not self.sources_ready((rs1,), now) or not self.can_write_now(rd, now):
            return False
        base, = self.read_sources((rs1,), now)
        self.write(rd, self.pc + 4, now)
        return self.jump(now, (base + immediate) & 0xFFFFFFFE, BRANCH_PENALTY)

    def do_branch(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        if not self.sources_ready((rs1, rs2), now):
            return False
        a, b = self.read_sources((rs1, rs2), now)
        taken = branch_taken(name, a, b)
        backward = immediate < 0
        penalty = 0 if taken == backward else BRANCH_PENALTY
        if taken:
            return self.jump(now, (self.pc + immediate) & 0xFFF, penalty)
        self.busy_until = now + 1 + penalty
        return self.advance(now)

    def do_alu_immediate(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        if not self.sources_ready((rs1,), now) or not self.can_write_now(rd, now):
            return False
        a, = self.read_sources((rs1,), now)
        self.write(rd, alu(name, a, immediate & 0xFFFFFFFF), now)
        return self.advance(now)

    def do_alu(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        if not self.sources_ready((rs1, rs2), now) or not self.can_write_now(rd, now):
            return False
        a, b = self.read_sources((rs1, rs2), now)
        self.write(rd, alu(name, a, b), now)
        return self.advance(now)

    def data_address(self, base, offset, size):
        """Checked byte address of a load or store, or None for a fault."""
        address = (base + offset) & 0xFFFFFFFF
        if address & (size - 1) or address >> 14:
            return None
        return address

    def do_load(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        net_if = self.tile.net_if
        if not self.sources_ready((rs1,), now) or not net_if.can_load():
            return False
        if rd in PORTS and (self.pending[rd] or not self.port_out(rd).can_push(now)):
            return False
        size = {"lb": 1, "lbu": 1, "lh": 2, "lhu": 2, "lw": 4}[name]
        base, = self.read_sources((rs1,), now)
        address = self.data_address(base, immediate, size)
        if address is None:
            self.stop(fault=True)
            return True
        self.waiting_load = (name, rd, address)
        net_if.load(address, now)
        return self.advance(now)

    def load_reply(self, word, now):
        name, rd, address = self.waiting_load
        shift = (address & 3) * 8
        if name == "lw":
            value = word
        elif name in ("lh", "lhu"):
            value = (word >> shift) & 0xFFFF
            if name == "lh":
                value = sign_extend(value, 16) & 0xFFFFFFFF
        else:
            value = (word >> shift) & 0xFF
            if name == "lb":
                value = sign_extend(value, 8) & 0xFFFFFFFF
        self.waiting_load = None
        self.write(rd, value, now)
        self.busy_until = max(self.busy_until, now + 1)

    def do_store(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        net_if = self.tile.net_if
        if not self.sources_ready((rs1, rs2), now) or not net_if.can_store():
            return False
        size = {"sb": 1, "sh": 2, "sw": 4}[name]
        base, data = self.read_sources((rs1, rs2), now)
        address = self.data_address(base, immediate, size)
        if address is None:
            self.stop(fault=True)
            return True
        shift = (address & 3) * 8
        mask = ((1 << size) - 1) << (address & 3)
        net_if.store(address & ~3, (data << shift) & 0xFFFFFFFF, mask, now)
        return self.advance(now)

    def do_fence(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        if self.tile.net_if.stores_outstanding:
            return False
        return self.advance(now)

    def do_stop(self, now, name, rd, rs1, rs2, rs3, immediate, extra):
        self.instructions += 1
        self.stop()
        return True

    def csr_read(self, csr, now):
        if csr == CSRS["fflags"]:
            return self.fflags
        if csr == CSRS["frm"]:
            return self.frm
        if csr == CSRS["fcsr"]:
            return (self.frm << 5) | self.fflags
        if csr == CSRS["cycle"]:
            return now & 0xFFFFFFFF
        return (now >> 32) & 0xFFFFFFFF

    def csr_write(self, csr, value):
        if csr == CSRS["fflags"]:
            self.fflags = value & 0x1F
        elif csr == CSRS["frm"]:
            self.frm = value & 7
        elif csr == CSRS["fcsr"]:
            self.fflags = value & 0x1F
            self.frm = (value >> 5) & 7

    def do_csr(self, now, funct3, rd, rs1, rs2, rs3, csr, extra):
        immediate_form = funct3 >= 5
        sources = () if immediate_form else (rs1,)
        if not self.sources_ready(sources, now) or not self.can_write_now(rd, now):
            return False
        operand = rs1 if immediate_form else self.read_sources(sources, now)[0]
        old = self.csr_read(csr, now)
        operation = funct3 & 3
        if operation == 1:
            self.csr_write(csr, operand)
        elif rs1 != 0:
            self.csr_write(csr, old | operand if operation == 2 else old & ~operand)
        self.write(rd, old, now)
        return self.advance(now)

    def do_fpu(self, now, name, rd, rs1, rs2, rs3, immediate, rounding_field):
        # rounding mode: static, or frm; reserved values are illegal
        mode = 0
        if rounding_field is not None:
            mode = self.frm if rounding_field == 7 else rounding_field
            if mode > 4:
                self.stop(fault=True)
                return True
        if name in ("fsqrt", "fclass", "fcvt.w.s", "fcvt.wu.s", "fcvt.s.w", "fcvt.s.wu"):
            sources = (rs1,)
        elif name in FP_FUSED.values():
            sources = (rs1, rs2, rs3)
        else:
            sources = (rs1, rs2)
        if now < self.fpu_free or not self.sources_ready(sources, now):
            return False

        # a port result waits in order behind earlier ones, within what the core can hold
        if rd in PORTS:
            channel = self.port_out(rd)
            if len(self.pending[rd]) + 1 > channel.space(now) + self.result_slots:
                return False
        values = self.read_sources(sources, now) + [0, 0]
        result, flags = fpu.execute(name, values[0], values[1], values[2], mode)
        self.fflags |= flags
        self.fpu_operations += 1
        latency = FPU_LATENCY
        if name in ("fdiv", "fsqrt"):
            latency = DIVIDE_CYCLES
            self.fpu_free = now + DIVIDE_CYCLES
        if rd in PORTS:
            self.pending[rd].append((now + latency, result))
        elif rd:
            self.registers[rd] = result
            self.ready[rd] = now + latency
        return self.advance(now)
