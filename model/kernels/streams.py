"""Streams at the ends of their regions, wrapping, odd word counts and single words.

Each bank holds one case, set up with its tile's program in the case's
function. Row 0 takes the four cases in order from bank 0, and row 1 takes
them in reverse order from bank 4, so each case runs in two columns. Read
counts include the words waiting in the tile's link FIFO and P0 FIFO, which
are 4 deep each.
"""

from ..encode import Program, RouteProgram
from ..image import (Run, RD_BASE, RD_LEN, RD_CTL, WR_BASE, WR_LEN, WR_CTL, RD_COUNT, WR_COUNT,
                     data_byte_address, stream_address)
from .common import pattern

CORE_WORD = 128
ROUTER_WORD = 512
RESULT_WORD = 200
MASK = 0xFFFFFFFF


def program_streams(run, bank, read=None, write=None, follow=False):
    if read:
        run.stream(bank, RD_BASE, read[0])
        run.stream(bank, RD_LEN, read[1])
    if write:
        run.stream(bank, WR_BASE, write[0])
        run.stream(bank, WR_LEN, write[1])
        run.stream(bank, WR_CTL, 1)
    if read:
        run.stream(bank, RD_CTL, 3 if follow else 1)


def finish_program(program, bank, registers):
    program.li(27, data_byte_address(bank, RESULT_WORD))
    for index, register in enumerate(registers):
        program.sw(register, 4 * index, 27)
    program.fence()
    program.ecall()


def wrapping(run, bank):
    """Each read word plus one goes to the write stream."""
    program = Program(CORE_WORD * (bank % 4))
    program.li(5, 37)
    program.li(7, 0)
    program.li(8, 0)
    program.label("loop")
    program.add(6, 28, 0)
    program.add(7, 7, 6)
    program.xor(8, 8, 6)
    program.addi(28, 6, 1)
    program.addi(5, 5, -1)
    program.bne(5, 0, "loop")
    finish_program(program, bank, [7, 8])

    read_words = pattern(400, 16)
    for index, value in enumerate(read_words):
        run.set_data(bank, 496 + index, value)
    old = pattern(401, 8)
    for word in range(6):
        run.set_data(bank, word, old[word])
    program_streams(run, bank, read=(496, 16), write=(0, 6))

    # sums of the 37 read words, the last lap of the written ones, and the counts
    taken = [read_words[i % 16] for i in range(37)]
    mixed = 0
    for word in taken:
        mixed ^= word
    run.check_data(bank, RESULT_WORD, sum(taken) & MASK)
    run.check_data(bank, RESULT_WORD + 1, mixed)
    for position in range(6):
        last = max(i for i in range(37) if i % 6 == position)
        run.check_data(bank, position, (taken[last] + 1) & MASK)
    run.check(stream_address(bank, WR_COUNT), 37)
    run.check(stream_address(bank, RD_COUNT), 37 + 1 + 4)
    return program


ROUNDS = (1, 3, 5, 2, 7, 1)


def followed_rounds(run, bank):
    """Write a round of words, then read the same round back."""
    program = Program(CORE_WORD * (bank % 4))
    program.li(6, 0x100)
    program.li(7, 0)
    program.li(8, 0)
    for count in ROUNDS:
        for _ in range(count):
            program.mv(28, 6)
            program.addi(6, 6, 1)
        for _ in range(count):
            program.add(9, 28, 0)
            program.add(7, 7, 9)
            program.xor(8, 8, 9)
            program.slli(8, 8, 1)
    finish_program(program, bank, [7, 8])
    program_streams(run, bank, read=(508, 4), write=(508, 4), follow=True)

    # every round read back in order
    values = list(range(0x100, 0x100 + sum(ROUNDS)))
    mixed = 0
    for value in values:
        mixed = ((mixed ^ value) << 1) & MASK
    run.check_data(bank, RESULT_WORD, sum(values))
    run.check_data(bank, RESULT_WORD + 1, mixed)
    for index, value in enumerate(values[-4:]):
        run.check_data(bank, 508 + (len(values) - 4 + index) % 4, value)
    run.check(stream_address(bank, WR_COUNT), len(values))
    run.check(stream_address(bank, RD_COUNT), len(values))
    return program


def single_words(run, bank):
    """One word in, one word out, and the lone word's neighbor kept."""
    program = Program(CORE_WORD * (bank % 4))
    program.add(5, 28, 0)
    program.li(6, 0x51A6E)
    program.mv(28, 6)
    finish_program(program, bank, [5])
    run.set_data(bank, 510, 0x2222A000)
    run.set_data(bank, 511, 0x2222A001)
    run.set_data(bank, 508, 0x2222B000)
    run.set_data(bank, 509, 0x2222B001)
    program_streams(run, bank, read=(510, 2), write=(508, 2))

    run.check_data(bank, RESULT_WORD, 0x2222A000)
    run.check_data(bank, 508, 0x51A6E)
    run.check_data(bank, 509, 0x2222B001)
    run.check(stream_address(bank, WR_COUNT), 1)
    run.check(stream_address(bank, RD_COUNT), 2 + 4)
    return program


def one_at_a_time(run, bank):
    """41 single words through a followed region of 16."""
    program = Program(CORE_WORD * (bank % 4))
    program.li(5, 41)
    program.li(6, 0x300)
    program.li(7, 0)
    program.label("loop")
    program.mv(28, 6)
    program.add(9, 28, 0)
    program.add(7, 7, 9)
    program.addi(6, 6, 3)
    program.addi(5, 5, -1)
    program.bne(5, 0, "loop")
    finish_program(program, bank, [7])
    program_streams(run, bank, read=(0, 16), write=(0, 16), follow=True)

    values = [0x300 + 3 * i for i in range(41)]
    run.check_data(bank, RESULT_WORD, sum(values))
    for index in range(16):
        last = max(i for i in range(41) if i % 16 == index)
        run.check_data(bank, index, values[last])
    run.check(stream_address(bank, WR_COUNT), 41)
    run.check(stream_address(bank, RD_COUNT), 41)
    return program


CASES = (wrapping, followed_rounds, single_words, one_at_a_time)


def build():
    run = Run("streams")
    run.description = "streams at region ends, wrapping, odd counts and single words"
    for tile in range(8):
        case = CASES[tile] if tile < 4 else CASES[7 - tile]
        program = case(run, tile)
        run.place(tile // 4, program.words())
        router = RouteProgram(ROUTER_WORD + 16 * (tile % 4))
        router.label("loop")
        router.route("loop", P0="N", N="P0")
        run.place(tile // 4, router.words())
    for tile in range(8):
        run.start_router(tile, ROUTER_WORD + 16 * (tile % 4))
    for tile in range(8):
        run.start_core(tile, CORE_WORD * (tile % 4) * 4)
    return run
