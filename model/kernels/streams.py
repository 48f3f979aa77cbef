"""Streams at the ends of their regions, wrapping, odd word counts and single words.

Banks 0 to 3 each hold one case, set up in the function of the same tile.
Read counts include the words waiting in the tile's link FIFO and P0 FIFO,
which are 4 deep each.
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


def wrapping():
    """Bank 0: each read word plus one goes to the write stream."""
    program = Program(CORE_WORD * 0)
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
    finish_program(program, 0, [7, 8])
    return program


ROUNDS = (1, 3, 5, 2, 7, 1)


def followed_rounds():
    """Bank 1: write a round of words, then read the same round back."""
    program = Program(CORE_WORD * 1)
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
    finish_program(program, 1, [7, 8])
    return program


def single_words():
    """Bank 2: one word in, one word out."""
    program = Program(CORE_WORD * 2)
    program.add(5, 28, 0)
    program.li(6, 0x51A6E)
    program.mv(28, 6)
    finish_program(program, 2, [5])
    return program


def one_at_a_time():
    """Bank 3: 41 single words through a followed region of 16."""
    program = Program(CORE_WORD * 3)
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
    finish_program(program, 3, [7])
    return program


def build():
    run = Run("streams")
    run.description = "streams at region ends, wrapping, odd counts and single words"
    programs = [wrapping(), followed_rounds(), single_words(), one_at_a_time()]
    for tile, program in enumerate(programs):
        run.place(0, program.words())
        router = RouteProgram(ROUTER_WORD + 16 * tile)
        router.label("loop")
        router.route("loop", P0="N", N="P0")
        run.place(0, router.words())

    # bank contents before the run
    read_words = pattern(400, 16)
    for index, value in enumerate(read_words):
        run.set_data(0, 496 + index, value)
    old = pattern(401, 8)
    for word in range(6):
        run.set_data(0, word, old[word])
    run.set_data(2, 510, 0x2222A000)
    run.set_data(2, 511, 0x2222A001)
    run.set_data(2, 508, 0x2222B000)
    run.set_data(2, 509, 0x2222B001)

    program_streams(run, 0, read=(496, 16), write=(0, 6))
    program_streams(run, 1, read=(508, 4), write=(508, 4), follow=True)
    program_streams(run, 2, read=(510, 2), write=(508, 2))
    program_streams(run, 3, read=(0, 16), write=(0, 16), follow=True)

    for tile, program in enumerate(programs):
        run.start_router(tile, ROUTER_WORD + 16 * tile)
    for tile, program in enumerate(programs):
        run.start_core(tile, program.base_word * 4)

    # bank 0: sums of the 37 read words, the last lap of the written ones, and the counts
    taken = [read_words[i % 16] for i in range(37)]
    mixed = 0
    for word in taken:
        mixed ^= word
    run.check_data(0, RESULT_WORD, sum(taken) & MASK)
    run.check_data(0, RESULT_WORD + 1, mixed)
    for position in range(6):
        last = max(i for i in range(37) if i % 6 == position)
        run.check_data(0, position, (taken[last] + 1) & MASK)
    run.check(stream_address(0, WR_COUNT), 37)
    run.check(stream_address(0, RD_COUNT), 37 + 1 + 4)

    # bank 1: every round read back in order
    values = list(range(0x100, 0x100 + sum(ROUNDS)))
    mixed = 0
    for value in values:
        mixed = ((mixed ^ value) << 1) & MASK
    run.check_data(1, RESULT_WORD, sum(values))
    run.check_data(1, RESULT_WORD + 1, mixed)
    for index, value in enumerate(values[-4:]):
        run.check_data(1, 508 + (len(values) - 4 + index) % 4, value)
    run.check(stream_address(1, WR_COUNT), len(values))
    run.check(stream_address(1, RD_COUNT), len(values))

    # bank 2: the single words, and the lone word's neighbor kept
    run.check_data(2, RESULT_WORD, 0x2222A000)
    run.check_data(2, 508, 0x51A6E)
    run.check_data(2, 509, 0x2222B001)
    run.check(stream_address(2, WR_COUNT), 1)
    run.check(stream_address(2, RD_COUNT), 2 + 4)

    # bank 3
    values = [0x300 + 3 * i for i in range(41)]
    run.check_data(3, RESULT_WORD, sum(values))
    for index in range(16):
        last = max(i for i in range(41) if i % 16 == index)
        run.check_data(3, index, values[last])
    run.check(stream_address(3, WR_COUNT), 41)
    run.check(stream_address(3, RD_COUNT), 41)
    return run
