"""Two tiles run, six idle, and tile 0's block writes to bank 2 pass through idle tile 1.

Tile 0 turns its read stream into FMA results that it block-writes, eight at
a time, into a ring of 16 blocks in bank 2. Its requests and bank 2's
completions cross tile 1, whose units are stopped. Tile 2 runs a streaming
FMA loop on its own bank. Its router sends results six instances after it
takes the operand they came from, which covers the four-cycle FPU and the
two cycles through the FIFOs, so the loop issues an FMA on 14 of its 16
cycles.
"""

from ..encode import Program, RouteProgram
from ..image import Run, STORE_DEPTH, RD_BASE, RD_LEN, RD_CTL, WR_BASE, WR_LEN, WR_CTL, block_command, data_byte_address
from .common import small_floats, f32

BLOCKS = 130
RING_BLOCKS = 16
RING_WORD = 256
STREAM_ITERATIONS = 220
STREAM_LEAD = 6
READ_WORD = 448
RESULT_WORD = 500
WINDOW = (500, 1000)


def block_writer():
    program = Program(0)
    program.li(5, f32(1.0))
    program.li(6, f32(0.5))
    program.li(13, block_command(True, 8, 2, RING_WORD))
    program.li(11, 0)
    program.li(20, BLOCKS - 1)

    # first block, then each later one pops the completion before it
    for _ in range(8):
        program.fmadd_s(30, 28, 6, 5)
    program.add(31, 13, 11)
    program.j("loop")
    program.align(STORE_DEPTH)
    program.label("loop")
    program.addi(11, 11, 32)
    program.andi(11, 11, 32 * RING_BLOCKS - 1)
    for _ in range(8):
        program.fmadd_s(30, 28, 6, 5)
    program.add(31, 13, 11)
    program.add(9, 31, 0)
    program.addi(20, 20, -1)
    program.bne(20, 0, "loop")
    program.add(9, 31, 0)

    # a store and loads through tile 1 as well
    program.li(7, data_byte_address(2, 400))
    program.li(8, 0x7111E)
    program.sw(8, 0, 7)
    program.lw(10, 0, 7)
    program.lw(12, 0, 7)
    program.li(7, data_byte_address(2, RING_WORD))
    program.lw(12, 4, 7)
    program.li(27, data_byte_address(0, RESULT_WORD))
    program.sw(9, 0, 27)
    program.sw(10, 4, 27)
    program.sw(12, 8, 27)
    program.fence()
    program.ecall()
    return program


def streaming():
    program = Program(256)
    program.li(5, f32(1.0))
    program.li(6, f32(-0.75))
    program.li(20, STREAM_ITERATIONS)
    program.j("loop")
    program.align(STORE_DEPTH)
    program.label("loop")
    for _ in range(STORE_DEPTH - 2):
        program.fmadd_s(28, 28, 6, 5)
    program.addi(20, 20, -1)
    program.bne(20, 0, "loop")

    # take the operands the router has run ahead by, so its last result leaves
    for _ in range(STREAM_LEAD):
        program.add(7, 28, 0)
    program.ecall()
    return program


def build():
    run = Run("two_tiles")
    run.description = "tiles 0 and 2 running, block writes through idle tile 1"
    writer = block_writer()
    stream = streaming()
    run.place(0, writer.words())
    run.place(0, stream.words())

    reader = RouteProgram(512)
    reader.label("loop")
    reader.route("loop", P0="N")
    run.place(0, reader.words())
    lead = RouteProgram(528)
    for _ in range(STREAM_LEAD):
        lead.route(P0="N")
    lead.label("loop")
    lead.route("loop", P0="N", N="P0")
    run.place(0, lead.words())

    for bank, base in ((0, 0), (2, READ_WORD)):
        for index, value in enumerate(small_floats(500 + bank, 16)):
            run.set_data(bank, base + index, value)
        run.stream(bank, RD_BASE, base)
        run.stream(bank, RD_LEN, 16)
        run.stream(bank, RD_CTL, 1)
    run.stream(2, WR_BASE, 0)
    run.stream(2, WR_LEN, 256)
    run.stream(2, WR_CTL, 1)

    run.start_router(0, 512)
    run.start_router(2, 528)
    run.start_core(0, writer.base_word * 4)
    run.start_core(2, stream.base_word * 4)
    run.window = WINDOW

    for word in range(0, 8 * RING_BLOCKS, 5):
        run.check_data(2, RING_WORD + word)
    for word in range(0, 256, 9):
        run.check_data(2, word)
    run.check_data(0, RESULT_WORD, block_command(True, 8, 2, RING_WORD + 8 * ((BLOCKS - 1) % RING_BLOCKS)))
    run.check_data(0, RESULT_WORD + 1, 0x7111E)
    run.check_data(0, RESULT_WORD + 2)
    run.check_data(2, 400, 0x7111E)
    return run
