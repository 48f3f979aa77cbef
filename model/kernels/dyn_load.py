"""Block transfers on every dynamic link, with the banks shared between them and the streams.

Each tile (x, y) works with bank ((x + 2) mod 4, 1 - y), so its requests
cross two or three row links and the S links, and the replies come back the
other way. Tiles 0, 2, 5 and 7 block-write their read stream's words, eight
at a time, into a ring of blocks in that bank, with two commands queued.
Tiles 1, 3, 4 and 6 block-read eight words at a time from a fixed region of
that bank and add each word to one from their read stream into their write
stream. Each loop fills one store block, so no refill interrupts it.
"""

from ..encode import Program, RouteProgram
from ..image import Run, STORE_DEPTH, RD_BASE, RD_LEN, RD_CTL, WR_BASE, WR_LEN, WR_CTL, block_command
from .common import pattern

ITERATIONS = 100
WRITERS = (0, 2, 5, 7)
RING_BLOCKS = 8
WRITE_WORD = 256
READ_WORD = 384
READ_BLOCKS = 8
STREAM_WORD = 0
WINDOW = (500, 1000)
CORE_WORD = 128
ROUTER_WORD = 512


def target(tile):
    return (tile % 4 + 2) % 4 + 4 * (1 - tile // 4)


def writer(tile):
    program = Program(CORE_WORD * (tile % 4))
    program.li(7, tile)
    program.li(13, block_command(True, 8, target(tile), WRITE_WORD))
    program.li(11, 0)
    program.li(20, ITERATIONS - 1)
    for _ in range(8):
        program.add(30, 28, 7)
    program.add(31, 13, 11)
    program.j("loop")
    program.align(STORE_DEPTH)
    program.label("loop")
    program.addi(11, 11, 32)
    program.andi(11, 11, 32 * RING_BLOCKS - 1)
    for _ in range(8):
        program.add(30, 28, 7)
    program.add(31, 13, 11)
    program.add(9, 31, 0)
    program.addi(20, 20, -1)
    program.bne(20, 0, "loop")
    program.add(9, 31, 0)
    program.ecall()
    return program


def reader(tile):
    program = Program(CORE_WORD * (tile % 4))
    program.li(14, block_command(False, 8, target(tile), READ_WORD))
    program.li(11, 0)
    program.li(20, ITERATIONS)
    program.j("loop")
    program.align(STORE_DEPTH)
    program.label("loop")
    program.add(31, 14, 11)
    for _ in range(8):
        program.add(28, 30, 28)
    program.add(9, 31, 0)
    program.addi(11, 11, 32)
    program.andi(11, 11, 32 * READ_BLOCKS - 1)
    program.addi(20, 20, -1)
    program.bne(20, 0, "loop")
    program.ecall()
    return program


def build():
    run = Run("dyn_load")
    run.description = "every dynamic link busy with block transfers, banks shared with streams"
    for tile in range(8):
        program = writer(tile) if tile in WRITERS else reader(tile)
        run.place(tile // 4, program.words())
        router = RouteProgram(ROUTER_WORD + 16 * (tile % 4))
        router.label("loop")
        if tile in WRITERS:
            router.route("loop", P0="N")
        else:
            router.route("loop", P0="N", N="P0")
        run.place(tile // 4, router.words())

    for bank in range(8):
        for index, value in enumerate(pattern(600 + bank, 16)):
            run.set_data(bank, STREAM_WORD + index, value)
        for index, value in enumerate(pattern(700 + bank, 8 * READ_BLOCKS)):
            run.set_data(bank, READ_WORD + index, value)
        run.stream(bank, RD_BASE, STREAM_WORD)
        run.stream(bank, RD_LEN, 16)
        run.stream(bank, RD_CTL, 1)
        if bank not in WRITERS:
            run.stream(bank, WR_BASE, 128)
            run.stream(bank, WR_LEN, 64)
            run.stream(bank, WR_CTL, 1)

    for tile in range(8):
        run.start_router(tile, ROUTER_WORD + 16 * (tile % 4))
    for tile in range(8):
        run.start_core(tile, CORE_WORD * (tile % 4) * 4)
    run.window = WINDOW

    for tile in range(8):
        if tile in WRITERS:
            for word in range(0, 8 * RING_BLOCKS, 7):
                run.check_data(target(tile), WRITE_WORD + word)
        else:
            for word in range(0, 64, 5):
                run.check_data(tile, 128 + word)
    return run
