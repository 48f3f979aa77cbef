"""Ordering of stores, loads and block transfers, each case written as the specification allows.

Each tile runs one case, named in its program's function below: store, fence
and token (R17), loads after the tile's own stores, back-to-back block writes
(R4), the two R16 sequences, and the S2 and S3 rules for block transfers.
"""

from ..encode import Program, RouteProgram
from ..image import Run, block_command, data_byte_address
from .common import pattern

CORE_WORD = 128
ROUTER_WORD = 512
FAR_WORD = 896
RESULT_WORD = 200
MASK = 0xFFFFFFFF


def results(program, bank, registers, first=0):
    program.li(27, data_byte_address(bank, RESULT_WORD + first))
    for index, register in enumerate(registers):
        program.sw(register, 4 * index, 27)


def fence_and_token():
    """Tile 0 stores, fences and sends a token; tile 1 loads on the token."""
    writer = Program(CORE_WORD * 0)
    reader = Program(CORE_WORD * 1)
    writer.li(6, data_byte_address(3, 240))
    reader.li(6, data_byte_address(3, 240))
    reader.li(27, data_byte_address(1, RESULT_WORD))
    for index in range(4):
        writer.li(5, 0xC0DE0000 + index)
        writer.sw(5, 0, 6)
        writer.fence()
        writer.addi(28, 0, index)
        writer.add(7, 28, 0)
        reader.add(7, 28, 0)
        reader.lw(8, 0, 6)
        reader.mv(28, 8)
        reader.sw(8, 8 * index, 27)
        reader.sw(7, 8 * index + 4, 27)
    writer.ecall()
    reader.fence()
    reader.ecall()
    return writer, reader


def own_stores():
    program = Program(CORE_WORD * 2)
    program.li(6, data_byte_address(5, 250))
    program.li(5, 0x01020304)
    program.sw(5, 0, 6)
    program.lw(7, 0, 6)
    program.li(5, 0xEE)
    program.sb(5, 2, 6)
    program.lw(8, 0, 6)
    program.li(5, 0x7777)
    program.sh(5, 0, 6)
    program.lhu(9, 0, 6)
    program.lw(10, 0, 6)
    program.fence()
    results(program, 2, [7, 8, 9, 10])
    program.fence()
    program.ecall()
    return program


BLOCKS = 6
BLOCK_BANK = 6
BLOCK_WORD = 256


def back_to_back():
    program = Program(CORE_WORD * 0)
    program.li(10, 0)
    for block in range(BLOCKS):
        program.li(11, block_command(True, 8, BLOCK_BANK, BLOCK_WORD + 8 * block))
        program.li(12, 0xB0000000 + 0x100 * block)
        for word in range(8):
            program.addi(30, 12, word)
        program.add(31, 11, 0)
        if block:
            program.add(9, 31, 0)
            program.xor(10, 10, 9)
    program.add(9, 31, 0)
    program.xor(10, 10, 9)

    # every completion popped, so the words can be loaded
    program.li(6, data_byte_address(BLOCK_BANK, BLOCK_WORD))
    program.lw(12, 0, 6)
    program.lw(13, 4 * (8 * BLOCKS - 1), 6)
    program.lw(14, 4 * 19, 6)
    results(program, 4, [10, 12, 13, 14])
    program.fence()
    program.ecall()
    return program


def expected_completions():
    value = 0
    for block in range(BLOCKS):
        value ^= block_command(True, 8, BLOCK_BANK, BLOCK_WORD + 8 * block)
    return value


def partial_buffer():
    """Tile 5 waits with a partly filled buffer; tile 6 refills, writes through tile 5, then sends the token."""
    waiting = Program(CORE_WORD * 1)
    waiting.li(6, 0xD0000000)
    for word in range(3):
        waiting.addi(30, 6, word)
    waiting.add(5, 28, 0)
    for word in range(3, 8):
        waiting.addi(30, 5, word)
    waiting.li(6, block_command(True, 8, 5, 300))
    waiting.mv(31, 6)
    waiting.add(9, 31, 0)
    waiting.li(6, data_byte_address(5, 300))
    waiting.lw(7, 28, 6)
    results(waiting, 5, [5, 9, 7])
    waiting.fence()
    waiting.ecall()

    sender = Program(CORE_WORD * 2)
    sender.li(5, 200)
    sender.label("delay")
    sender.addi(5, 5, -1)
    sender.bne(5, 0, "delay")
    sender.li(6, FAR_WORD * 4)
    sender.jalr(0, 0, 6)
    far = Program(FAR_WORD)
    far.li(6, 0xE0000000)
    for word in range(8):
        far.addi(30, 6, word)
    far.li(5, block_command(True, 8, 4, 300))
    far.mv(31, 5)
    far.add(9, 31, 0)
    far.li(5, 0x5EED)
    far.mv(28, 5)
    far.li(6, data_byte_address(4, 300))
    far.lw(7, 28, 6)
    results(far, 6, [9, 7])
    far.fence()
    far.ecall()
    return waiting, sender, far


def two_reads():
    program = Program(CORE_WORD * 3)
    first = block_command(False, 8, 7, 64)
    second = block_command(False, 8, 3, 64)
    program.li(5, first)
    program.add(31, 5, 0)
    program.li(5, second)
    program.add(31, 5, 0)
    program.li(10, 0)
    program.li(11, 0)
    for word in range(16):
        program.add(9, 30, 0)
        program.add(10, 10, 9)
        program.xor(11, 11, 9)
        program.slli(11, 11, 1)
    program.add(12, 31, 0)
    program.add(13, 31, 0)
    results(program, 7, [10, 11, 12, 13])
    program.fence()
    program.ecall()
    return program


def passing_and_last_word():
    program = Program(CORE_WORD * 3)

    # S3: a load passes the queued block write; the completion comes before loading its words
    program.li(6, 0xF0000000)
    for word in range(8):
        program.addi(30, 6, word)
    program.li(5, block_command(True, 8, 1, 352))
    program.add(31, 5, 0)
    program.li(6, data_byte_address(1, 360))
    program.lw(7, 0, 6)
    program.add(8, 31, 0)
    program.lw(9, -4 * 5, 6)

    # S2: every word of the block read arrives before the store into the block
    program.li(5, block_command(False, 8, 2, 320))
    program.add(31, 5, 0)
    program.li(10, 0)
    for word in range(8):
        program.add(11, 30, 0)
        program.add(10, 10, 11)
    program.li(6, data_byte_address(2, 323))
    program.li(12, 0x5707E)
    program.sw(12, 0, 6)
    program.add(13, 31, 0)
    program.lw(14, 0, 6)
    results(program, 3, [7, 8, 9, 10, 13, 14])
    program.fence()
    program.ecall()
    return program


def build():
    run = Run("ordering")
    run.description = "store, fence and token; block transfers as the specification orders them"

    writer, reader = fence_and_token()
    run.place(0, writer.words())
    run.place(0, reader.words())
    run.place(0, own_stores().words())
    run.place(0, passing_and_last_word().words())
    run.place(1, back_to_back().words())
    waiting, sender, far = partial_buffer()
    run.place(1, waiting.words())
    run.place(1, sender.words())
    run.place(1, far.words())
    run.place(1, two_reads().words())

    # routers: tile 0 to tile 1 (E to W), tile 6 to tile 5 (row 1, E edge faces west)
    for tile, routes in ((0, {"E": "P0", "P0": "E"}), (1, {"P0": "W", "W": "P0"}), (6, {"E": "P0"}),
                         (5, {"P0": "W"})):
        program = RouteProgram(ROUTER_WORD + 16 * (tile % 4))
        program.label("loop")
        program.route("loop", **routes)
        run.place(tile // 4, program.words())
        run.start_router(tile, program.base_word)

    # data read before it is written, or read only
    old = pattern(300, 64)
    run.set_data(3, 240, 0x0BAD0000)
    for word in range(8):
        run.set_data(7, 64 + word, old[word])
        run.set_data(3, 64 + word, old[8 + word])
        run.set_data(2, 320 + word, old[16 + word])
    run.set_data(1, 360, old[24])
    run.set_data(5, 250, old[25])

    for tile in (0, 1, 2, 3, 4, 5, 6, 7):
        run.start_core(tile, CORE_WORD * (tile % 4) * 4)

    # tile 1: each load saw the store before its token
    for index in range(4):
        run.check_data(1, RESULT_WORD + 2 * index, 0xC0DE0000 + index)
        run.check_data(1, RESULT_WORD + 2 * index + 1, index)
    run.check_data(3, 240, 0xC0DE0003)

    # tile 2: loads after own stores
    run.check_data(2, RESULT_WORD, 0x01020304)
    run.check_data(2, RESULT_WORD + 1, 0x01EE0304)
    run.check_data(2, RESULT_WORD + 2, 0x7777)
    run.check_data(2, RESULT_WORD + 3, 0x01EE7777)
    run.check_data(5, 250, 0x01EE7777)

    # tile 4: completions and written words
    run.check_data(4, RESULT_WORD, expected_completions())
    run.check_data(4, RESULT_WORD + 1, 0xB0000000)
    run.check_data(4, RESULT_WORD + 2, 0xB0000000 + 0x100 * (BLOCKS - 1) + 7)
    run.check_data(4, RESULT_WORD + 3, 0xB0000000 + 0x100 * 2 + 3)
    for block in range(BLOCKS):
        for word in (0, 7):
            run.check_data(BLOCK_BANK, BLOCK_WORD + 8 * block + word, 0xB0000000 + 0x100 * block + word)

    # tiles 5 and 6: the token, completions and block words
    run.check_data(5, RESULT_WORD, 0x5EED)
    run.check_data(5, RESULT_WORD + 1, block_command(True, 8, 5, 300))
    run.check_data(5, RESULT_WORD + 2, 0x5EED + 7)
    for word in range(8):
        run.check_data(5, 300 + word, 0xD0000000 + word if word < 3 else 0x5EED + word)
        run.check_data(4, 300 + word, 0xE0000000 + word)
    run.check_data(6, RESULT_WORD, block_command(True, 8, 4, 300))
    run.check_data(6, RESULT_WORD + 1, 0xE0000007)

    # tile 7: sums of both blocks in order, then both completions
    total = sum(old[:16]) & MASK
    mixed = 0
    for word in old[:16]:
        mixed = ((mixed ^ word) << 1) & MASK
    run.check_data(7, RESULT_WORD, total)
    run.check_data(7, RESULT_WORD + 1, mixed)
    run.check_data(7, RESULT_WORD + 2, block_command(False, 8, 7, 64))
    run.check_data(7, RESULT_WORD + 3, block_command(False, 8, 3, 64))

    # tile 3: the passed load, completion, new words, the old block and the store after it
    run.check_data(3, RESULT_WORD, old[24])
    run.check_data(3, RESULT_WORD + 1, block_command(True, 8, 1, 352))
    run.check_data(3, RESULT_WORD + 2, 0xF0000003)
    run.check_data(3, RESULT_WORD + 3, sum(old[16:24]) & MASK)
    run.check_data(3, RESULT_WORD + 4, block_command(False, 8, 2, 320))
    run.check_data(3, RESULT_WORD + 5, 0x5707E)
    run.check_data(2, 323, 0x5707E)
    return run
