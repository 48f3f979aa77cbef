"""Block transfers on every dynamic link, with the banks shared between them and the read streams.

Each tile (x, y) works with bank ((x + 2) mod 4, 1 - y), so its requests
cross two row links, an S link and that bank's N link, and the replies come
back over the other row and the other column's S link. Every tile alternates
two loops, each filling one store block. The write loop block-writes its read
stream's words, eight at a time, into a ring of blocks in that bank with two
commands queued. The read loop block-reads eight words at a time from a fixed
region of that bank and sums them. So each link carries 10-word requests and
9-word replies in turn, and the refills between the loops use the N links.
"""

from ..encode import Program, RouteProgram
from ..image import Run, STORE_DEPTH, RD_BASE, RD_LEN, RD_CTL, block_command, data_byte_address
from .common import pattern

ROUNDS = 4
BLOCKS_PER_LOOP = 12
RING_BLOCKS = 8
WRITE_WORD = 256
READ_WORD = 384
READ_BLOCKS = 4
STREAM_WORD = 0
RESULT_WORD = 480
WINDOW = (500, 1000)
BODY_WORD = 0
ENTRY_WORD = 128
ROUTER_WORD = 512
CHECK_STEP = 7
MASK = 0xFFFFFFFF


def target(tile):
    return (tile % 4 + 2) % 4 + 4 * (1 - tile // 4)


def entry(tile):
    """Each tile's own constants, then the row's shared loops."""
    program = Program(ENTRY_WORD + 16 * (tile % 4))
    program.li(7, tile)
    program.li(13, block_command(True, 8, target(tile), WRITE_WORD))
    program.li(14, block_command(False, 8, target(tile), READ_WORD))
    program.li(26, data_byte_address(tile, RESULT_WORD))
    program.li(6, BODY_WORD * 4)
    program.jalr(0, 0, 6)
    return program


def body():
    program = Program(BODY_WORD)
    program.li(11, 0)
    program.li(12, 0)
    program.li(15, 0)
    program.li(21, ROUNDS)

    # write loop: the first block, then each later one pops the completion before it
    program.label("round")
    program.li(20, BLOCKS_PER_LOOP - 1)
    for _ in range(8):
        program.add(30, 28, 7)
    program.add(31, 13, 11)
    program.j("write")
    program.align(STORE_DEPTH)
    program.label("write")
    program.addi(11, 11, 32)
    program.andi(11, 11, 32 * RING_BLOCKS - 1)
    for _ in range(8):
        program.add(30, 28, 7)
    program.add(31, 13, 11)
    program.add(9, 31, 0)
    program.addi(20, 20, -1)
    program.bne(20, 0, "write")
    program.add(9, 31, 0)
    program.addi(11, 11, 32)
    program.andi(11, 11, 32 * RING_BLOCKS - 1)
    program.li(20, BLOCKS_PER_LOOP)
    program.j("read")

    # read loop
    program.align(STORE_DEPTH)
    program.label("read")
    program.add(31, 14, 12)
    for _ in range(8):
        program.add(15, 15, 30)
    program.add(9, 31, 0)
    program.addi(12, 12, 32)
    program.andi(12, 12, 32 * READ_BLOCKS - 1)
    program.addi(20, 20, -1)
    program.bne(20, 0, "read")
    program.addi(21, 21, -1)
    program.bne(21, 0, "round")

    program.sw(15, 0, 26)
    program.sw(9, 4, 26)
    program.fence()
    program.ecall()
    return program


def build():
    run = Run("dyn_load")
    run.description = "every dynamic link busy with block transfers, banks shared with read streams"
    streams = [pattern(600 + bank, 16) for bank in range(8)]
    regions = [pattern(700 + bank, 8 * READ_BLOCKS) for bank in range(8)]
    shared = body()
    if len(shared.items) > ENTRY_WORD - BODY_WORD:
        raise ValueError(f"the shared loops take {len(shared.items)} words")
    router = RouteProgram(ROUTER_WORD)
    router.label("loop")
    router.route("loop", P0="N")
    run.place_both_rows(shared.words())
    run.place_both_rows(router.words())
    for tile in range(8):
        run.place(tile // 4, entry(tile).words())

    for bank in range(8):
        for index, value in enumerate(streams[bank]):
            run.set_data(bank, STREAM_WORD + index, value)
        for index, value in enumerate(regions[bank]):
            run.set_data(bank, READ_WORD + index, value)
        run.stream(bank, RD_BASE, STREAM_WORD)
        run.stream(bank, RD_LEN, 16)
        run.stream(bank, RD_CTL, 1)

    for tile in range(8):
        run.start_router(tile, ROUTER_WORD)
    for tile in range(8):
        run.start_core(tile, (ENTRY_WORD + 16 * (tile % 4)) * 4)
    run.window = WINDOW

    # each ring holds its last lap of stream words plus the tile number; read sums are fixed
    written = ROUNDS * BLOCKS_PER_LOOP * 8
    for tile in range(8):
        for position in range(tile % CHECK_STEP, 8 * RING_BLOCKS, CHECK_STEP):
            last = position + (written - 1 - position) // (8 * RING_BLOCKS) * (8 * RING_BLOCKS)
            run.check_data(target(tile), WRITE_WORD + position, (streams[tile][last % 16] + tile) & MASK)
        blocks = [(block % READ_BLOCKS) for block in range(ROUNDS * BLOCKS_PER_LOOP)]
        total = sum(sum(regions[target(tile)][8 * b:8 * b + 8]) for b in blocks) & MASK
        run.check_data(tile, RESULT_WORD, total)
        run.check_data(tile, RESULT_WORD + 1, block_command(False, 8, target(tile), READ_WORD + 8 * blocks[-1]))
    return run
