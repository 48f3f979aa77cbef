"""The core, routers, streams and memory operations on small programs."""

import unittest

from model.array import Array
from model.encode import Program, RouteProgram
from model.image import (Run, RD_BASE, RD_LEN, RD_CTL, WR_BASE, WR_LEN, WR_CTL, block_command,
                         data_byte_address, data_address)


def run_programs(programs, routers=(), setup=None):
    """programs: {tile: Program}, routers: {tile: RouteProgram}; returns the finished array."""
    run = Run("test")
    for tile, program in programs.items():
        run.place(tile // 4, program.words())
    for tile, program in dict(routers).items():
        run.place(tile // 4, program.words())
        run.start_router(tile, program.base_word)
    if setup:
        setup(run)
    for tile, program in programs.items():
        run.start_core(tile, program.base_word * 4)
    array = Array(run)
    array.cycles = array.run(limit=50000)
    return array


class Core(unittest.TestCase):

    def test_alu_and_memory(self):
        program = Program(0)
        program.li(5, 0x80000000)
        program.srai(6, 5, 3)
        program.sltu(7, 0, 5)
        program.li(8, data_byte_address(6, 10))
        program.sw(6, 0, 8)
        program.li(9, 0xAB)
        program.sb(9, 3, 8)
        program.lb(10, 3, 8)
        program.sw(10, 4, 8)
        program.sw(7, 8, 8)
        program.fence()
        program.ecall()
        array = run_programs({0: program})
        self.assertEqual(array.banks[6][10], 0xAB000000)
        self.assertEqual(array.banks[6][11], 0xFFFFFFAB)
        self.assertEqual(array.banks[6][12], 1)
        self.assertEqual(array.status(), 0)

    def test_loop_and_fpu_flags(self):
        program = Program(0)
        program.li(5, 10)
        program.li(6, 0)
        program.li(7, 0x3F800000)
        program.li(8, 0x40400000)
        program.label("loop")
        program.fadd_s(6, 6, 7, "rne")
        program.addi(5, 5, -1)
        program.bne(5, 0, "loop")
        program.fdiv_s(9, 7, 8, "rtz")
        program.csrr(10, "fflags")
        program.li(11, data_byte_address(0, 0))
        program.sw(6, 0, 11)
        program.sw(9, 4, 11)
        program.sw(10, 8, 11)
        program.fence()
        program.ecall()
        array = run_programs({3: program})
        self.assertEqual(array.banks[0][0:3], [0x41200000, 0x3EAAAAAA, 0x01])

    def test_illegal_instruction_faults(self):
        program = Program(0)
        program.nop()
        program.word(0x00007007)
        array = run_programs({5: program})
        self.assertEqual(array.status(), 1 << (8 + 5))

    def test_write_to_cycle_is_illegal(self):
        program = Program(0)
        program.csrrw(0, "cycle", 5)
        array = run_programs({2: program})
        self.assertEqual(array.status(), 1 << (8 + 2))


class StaticNetwork(unittest.TestCase):

    def exchange(self, first, second, first_edge, second_edge):
        programs = {}
        routers = {}
        for tile, edge in ((first, first_edge), (second, second_edge)):
            program = Program(64 * (tile % 4))
            program.li(5, 100 + tile)
            program.mv(28, 5)
            program.add(6, 28, 0)
            program.li(7, data_byte_address(tile, 0))
            program.sw(6, 0, 7)
            program.fence()
            program.ecall()
            programs[tile] = program
            router = RouteProgram(512 + 16 * (tile % 4))
            router.route(None, stop=True, **{edge: "P0", "P0": edge})
            routers[tile] = router
        return run_programs(programs, routers)

    def test_exchange_in_one_instruction(self):
        array = self.exchange(1, 2, "E", "W")
        self.assertEqual(array.banks[1][0], 102)
        self.assertEqual(array.banks[2][0], 101)
        self.assertFalse(array.tiles[1].router.running)

    def test_exchange_across_the_rows(self):
        array = self.exchange(3, 7, "S", "S")
        self.assertEqual(array.banks[3][0], 107)
        self.assertEqual(array.banks[7][0], 103)

    def test_row_one_is_turned(self):
        array = self.exchange(4, 5, "W", "E")
        self.assertEqual(array.banks[4][0], 105)

    def test_hop_latency(self):
        # producer's EX to consumer's EX over one link, with the consumer started first and waiting
        producer = Program(0)
        producer.rdcycle(10)
        producer.addi(28, 0, 1)
        consumer = Program(64)
        consumer.add(5, 28, 0)
        consumer.rdcycle(6)
        consumer.li(7, data_byte_address(1, 0))
        consumer.sw(6, 0, 7)
        consumer.fence()
        consumer.ecall()
        producer.li(7, data_byte_address(0, 0))
        producer.sw(10, 0, 7)
        producer.fence()
        producer.ecall()
        first = RouteProgram(512)
        first.route(None, stop=True, E="P0")
        second = RouteProgram(528)
        second.route(None, stop=True, P0="W")
        array = run_programs({1: consumer, 0: producer}, {0: first, 1: second})
        self.assertEqual(array.banks[1][0] - 1 - array.banks[0][0], 1 + 4)


class Streams(unittest.TestCase):

    def test_followed_region_passes_single_words(self):
        program = Program(0)
        program.li(5, 7)
        program.label("loop")
        program.mv(28, 5)
        program.add(6, 28, 0)
        program.add(7, 7, 6)
        program.addi(5, 5, -1)
        program.bne(5, 0, "loop")
        program.li(8, data_byte_address(2, 100))
        program.sw(7, 0, 8)
        program.fence()
        program.ecall()
        router = RouteProgram(512)
        router.label("loop")
        router.route("loop", N="P0", P0="N")

        def setup(run):
            run.stream(2, WR_BASE, 10)
            run.stream(2, WR_LEN, 4)
            run.stream(2, WR_CTL, 1)
            run.stream(2, RD_BASE, 10)
            run.stream(2, RD_LEN, 4)
            run.stream(2, RD_CTL, 3)

        array = run_programs({2: program}, {2: router}, setup)
        self.assertEqual(array.banks[2][100], sum(range(1, 8)))
        self.assertEqual(array.banks[2][10:14], [3, 2, 1, 4])


class Blocks(unittest.TestCase):

    def test_write_then_read_back(self):
        program = Program(0)
        for word in range(5):
            program.addi(30, 0, 10 + word)
        program.li(5, block_command(True, 5, 7, 20))
        program.mv(31, 5)
        program.add(6, 31, 0)
        program.li(5, block_command(False, 5, 7, 20))
        program.mv(31, 5)
        program.li(7, 0)
        for word in range(5):
            program.add(8, 30, 0)
            program.add(7, 7, 8)
        program.add(9, 31, 0)
        program.li(10, data_byte_address(0, 0))
        program.sw(6, 0, 10)
        program.sw(7, 4, 10)
        program.sw(9, 8, 10)
        program.fence()
        program.ecall()
        array = run_programs({6: program})
        self.assertEqual(array.banks[7][20:25], [10, 11, 12, 13, 14])
        self.assertEqual(array.banks[0][0:3], [block_command(True, 5, 7, 20), 60, block_command(False, 5, 7, 20)])


class Vectors(unittest.TestCase):

    def test_kernel_expectation_mismatch_fails(self):
        from model import gen_vectors
        program = Program(0)
        program.li(5, 3)
        program.li(6, data_byte_address(1, 1))
        program.sw(5, 0, 6)
        program.fence()
        program.ecall()
        run = Run("mismatch")
        run.place(0, program.words())
        run.start_core(0, 0)
        run.check(data_address(1, 1), 3)
        arrays = gen_vectors.simulate(run)
        self.assertEqual(gen_vectors.results(run, arrays), [(data_address(1, 1), 3)])
        run.expected[data_address(1, 1)] = 4
        with self.assertRaises(AssertionError):
            gen_vectors.results(run, arrays)


if __name__ == "__main__":
    unittest.main()
