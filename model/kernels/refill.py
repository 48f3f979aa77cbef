"""Refill: loops that fit run without refill, a measured whole-store refill, and the hop latency.

Tile 2 runs a 15-instruction loop 1,000 times whose closing branch is the
last entry of its block, then times a jalr to a resident target and a jalr
into a block not in the store. Tile 3 passes 16,000 words around a ring
through its static router (P1 from P0), whose 16 routing instructions fill
one block and loop on themselves. Tiles 0, 1, 5 and 4 pass a word around a
ring of four hops, once from the ALU and once from the FPU through each of
x28 and x29, and tile 0 times each lap. Every figure and flag is computed by
the program and stored.
"""

from ..core import FPU_LATENCY
from ..encode import Program, RouteProgram
from ..image import Run, STORE_DEPTH, data_byte_address
from .common import f32

# Tile 2: fitting loop and refill measurement
LOOP_COUNT = 1000
LOOP_BODY = STORE_DEPTH - 1
REFILL_SLACK = 8
TILE2_WORD = 256

# Tile 3: router ring
RING_PRIMED = 4
RING_PASSES = 12
RING_COUNT = 1333
RING_SLACK = STORE_DEPTH
TILE3_WORD = 384
TILE3_ROUTER_WORD = 480

# Hop ring: (0,0) E-> (1,0) S-> (1,1) E-> (0,1) S-> (0,0)
RING_TILES = (0, 1, 5, 4)
HOP_WORD = 544
HOP_ROUTER_WORD = 640
HOPS = 4
P0_LAPS = 3

RESULT_WORD = 400


def store_words(program, bank, registers):
    """sw of each register to consecutive words of a bank, from RESULT_WORD on."""
    program.li(31 - 4, data_byte_address(bank, RESULT_WORD))
    for index, register in enumerate(registers):
        program.sw(register, 4 * index, 27)
    program.fence()


# Fitting loop body, kept in Python as well to state the expected values
WORK_REGISTERS = (6, 7, 8, 9, 16, 17, 18, 19, 22, 23, 24, 25)
WORK_START = {6: 0x13579BDF, 7: 0x2468ACE0, 19: 0, 23: 0}


def work_step(registers):
    mask = 0xFFFFFFFF
    registers[6] = (registers[6] + registers[7]) & mask
    registers[7] ^= registers[6]
    registers[9] = (registers[6] << 3) & mask
    registers[16] = registers[7] >> 5
    registers[8] = registers[9] | registers[16]
    registers[17] = (registers[8] - registers[6]) & mask
    registers[18] = int(registers[17] < registers[7])
    registers[19] = (registers[19] + registers[18]) & mask
    registers[22] = registers[8] & 0x7FF
    registers[23] = (registers[23] + registers[22]) & mask
    signed = registers[17] - (1 << 32) if registers[17] >> 31 else registers[17]
    registers[24] = (signed >> registers[18]) & mask
    registers[25] = registers[24] ^ mask
    registers[6] = (registers[6] + registers[25]) & mask


def work_instructions(program):
    program.add(6, 6, 7)
    program.xor(7, 7, 6)
    program.slli(9, 6, 3)
    program.srli(16, 7, 5)
    program.emit("or", 8, 9, 16)
    program.sub(17, 8, 6)
    program.sltu(18, 17, 7)
    program.add(19, 19, 18)
    program.andi(22, 8, 0x7FF)
    program.add(23, 23, 22)
    program.sra(24, 17, 18)
    program.xori(25, 24, -1)
    program.add(6, 6, 25)


def expected_work():
    registers = [0] * 32
    for register, value in WORK_START.items():
        registers[register] = value
    for _ in range(LOOP_COUNT):
        work_step(registers)
    return registers


def tile2_program():
    program = Program(TILE2_WORD)

    # setup
    for register, value in WORK_START.items():
        program.li(register, value)
    program.li(5, LOOP_COUNT)
    program.j("timed")

    # the loop fills its block, closing branch in the last entry
    program.align(STORE_DEPTH)
    program.label("timed")
    program.rdcycle(10)
    program.label("loop")
    work_instructions(program)
    program.addi(5, 5, -1)
    program.bne(5, 0, "loop")

    # refill: a jalr to a resident target, then one into the next block
    program.rdcycle(11)
    program.li(20, 0)
    program.li(21, 0)
    resident_fixup = len(program.items) - 2
    program.rdcycle(12)
    program.jalr(0, 0, 20)
    program.label("resident")
    program.rdcycle(13)
    program.rdcycle(14)
    program.jalr(0, 0, 21)
    program.align(STORE_DEPTH)
    program.label("missed")
    program.rdcycle(15)
    program.items[resident_fixup] = ("addi", (20, 0, program.address("resident")))
    program.items[resident_fixup + 1] = ("addi", (21, 0, program.address("missed")))

    # loop cycles, resident and missed jumps, overhead and the flag
    program.sub(10, 11, 10)
    program.sub(12, 13, 12)
    program.sub(14, 15, 14)
    program.sub(13, 14, 12)
    program.addi(13, 13, -STORE_DEPTH)
    program.li(26, LOOP_BODY * LOOP_COUNT)
    program.sub(11, 10, 26)
    program.addi(26, 14, REFILL_SLACK + 1)
    program.slt(26, 11, 26)
    store_words(program, 2, [13, 26, 10, 12, 14, 11] + list(WORK_REGISTERS))
    program.ecall()
    return program


def tile3_program():
    program = Program(TILE3_WORD)
    program.li(5, 1)
    program.li(20, RING_COUNT)
    for index in range(RING_PRIMED):
        program.addi(28, 0, 100 + index)
    program.j("timed")

    # the ring through the router, timed within one block
    program.align(STORE_DEPTH)
    program.label("timed")
    program.rdcycle(10)
    program.label("ring")
    for _ in range(RING_PASSES):
        program.add(28, 29, 5)
    program.addi(20, 20, -1)
    program.bne(20, 0, "ring")
    program.rdcycle(11)

    # drain, then the cycles beyond one per instruction and the flag
    for register in (6, 7, 8, 9):
        program.add(register, 29, 0)
    program.sub(10, 11, 10)
    program.li(26, RING_COUNT * (RING_PASSES + 2))
    program.sub(11, 10, 26)
    program.slti(26, 11, RING_SLACK + 1)
    store_words(program, 3, [26, 11, 10, 6, 7, 8, 9])
    program.ecall()
    return program


def tile3_router():
    program = RouteProgram(TILE3_ROUTER_WORD)
    program.label("ring")
    for index in range(STORE_DEPTH):
        program.route("ring" if index == STORE_DEPTH - 1 else None, P1="P0")
    return program


def hop_programs():
    """Tile 0 times two laps of the ring; the other three pass the word on."""
    first = Program(HOP_WORD)
    first.lui(5, f32(1.0) >> 12)
    first.li(7, 1)
    first.align(STORE_DEPTH)
    first.addi(28, 7, 0)
    first.add(8, 28, 0)
    first.rdcycle(10)
    first.add(28, 8, 7)
    first.add(8, 28, 0)
    first.rdcycle(11)
    first.fmadd_s(28, 8, 5, 0)
    first.add(9, 28, 0)
    first.rdcycle(12)
    first.fmadd_s(29, 9, 5, 0)
    first.add(18, 28, 0)
    first.rdcycle(19)

    # hop = laps less the two instructions around them and the FPU latencies, over four hops, rounded up
    first.sub(13, 11, 10)
    first.sub(14, 12, 11)
    first.sub(20, 19, 12)
    first.addi(15, 13, -2 + HOPS - 1)
    first.srli(15, 15, 2)
    first.addi(16, 14, -2 - HOPS * FPU_LATENCY + HOPS - 1)
    first.srli(16, 16, 2)
    first.addi(21, 20, -2 - HOPS * FPU_LATENCY + HOPS - 1)
    first.srli(21, 21, 2)
    first.mv(17, 15)
    first.bgeu(15, 16, "larger")
    first.mv(17, 16)
    first.label("larger")
    first.bgeu(17, 21, "largest")
    first.mv(17, 21)
    first.label("largest")
    store_words(first, 0, [17, 15, 16, 13, 14, 8, 9, 21, 20, 18])
    first.ecall()

    others = Program(HOP_WORD + 64)
    others.lui(5, f32(1.0) >> 12)
    others.add(28, 28, 0)
    others.add(28, 28, 0)
    others.fmadd_s(28, 28, 5, 0)
    others.fmadd_s(29, 28, 5, 0)
    others.ecall()
    return first, others


def hop_routers():
    """The token, ALU and first FPU laps leave each core through P0, the last through P1."""
    routes = {0: ("E", "P0", "S"), 1: ("S", "P0", "W"), 5: ("E", "P0", "S"), 4: ("S", "P0", "W")}
    programs = {}
    for tile, (out, into, source) in routes.items():
        program = RouteProgram(HOP_ROUTER_WORD + 4 * (tile % 4))
        for _ in range(P0_LAPS):
            program.route(None, **{out: "P0", into: source})
        program.label("last")
        program.route("last", **{out: "P1", into: source})
        programs[tile] = program
    return programs


def build():
    run = Run("refill")
    run.description = "loops that fit, a measured refill and the hop latency"
    run.place(0, tile2_program().words())
    run.place(0, tile3_program().words())
    run.place(0, tile3_router().words())
    first, others = hop_programs()
    run.place(0, first.words())
    run.place_both_rows(others.words())
    routers = hop_routers()
    for tile, program in routers.items():
        run.place(tile // 4, program.words())

    for tile in RING_TILES:
        run.start_router(tile, routers[tile].base_word)
    run.start_router(3, TILE3_ROUTER_WORD)
    for tile in RING_TILES[1:]:
        run.start_core(tile, others.base_word * 4)
    run.start_core(0, first.base_word * 4)
    run.start_core(3, TILE3_WORD * 4)
    run.start_core(2, TILE2_WORD * 4)

    # tile 2: overhead figure, flag, cycle counts, loop results
    run.figure(2, RESULT_WORD, "refill_overhead_cycles")
    run.check_data(2, RESULT_WORD + 1, 1)
    work = expected_work()
    for index, register in enumerate(WORK_REGISTERS):
        run.check_data(2, RESULT_WORD + 6 + index, work[register])

    # tile 3: flag and the ring's words, each passed 3,999 times
    run.check_data(3, RESULT_WORD, 1)
    passes = RING_PASSES * RING_COUNT // RING_PRIMED
    for index in range(RING_PRIMED):
        run.check_data(3, RESULT_WORD + 3 + index, 100 + index + passes)

    # tile 0: hop figure and the words that went round
    run.figure(0, RESULT_WORD, "hop_latency_cycles")
    for index in (5, 6, 9):
        run.check_data(0, RESULT_WORD + index, 2)
    return run
