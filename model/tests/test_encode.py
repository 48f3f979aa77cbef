"""Encodings against words taken from the RISC-V manuals' examples and worked by hand."""

import unittest

from model.core import decode
from model.encode import Program, encode, route_word


class Encodings(unittest.TestCase):

    def test_base(self):
        self.assertEqual(encode("addi", 1, 0, 1), 0x00100093)
        self.assertEqual(encode("addi", 0, 0, 0), 0x00000013)
        self.assertEqual(encode("lui", 5, 0x12345), 0x123452B7)
        self.assertEqual(encode("add", 3, 1, 2), 0x002081B3)
        self.assertEqual(encode("sub", 3, 1, 2), 0x402081B3)
        self.assertEqual(encode("srai", 5, 6, 4), 0x40435293)
        self.assertEqual(encode("lw", 5, 8, 10), 0x00852283)
        self.assertEqual(encode("sw", 5, 8, 10), 0x00552423)
        self.assertEqual(encode("sb", 5, -1, 10), 0xFE550FA3)
        self.assertEqual(encode("jal", 0, 0), 0x0000006F)
        self.assertEqual(encode("jal", 1, -4), 0xFFDFF0EF)
        self.assertEqual(encode("beq", 1, 2, 8), 0x00208463)
        self.assertEqual(encode("bne", 5, 0, -16), 0xFE0298E3)
        self.assertEqual(encode("jalr", 0, 0, 1), 0x00008067)
        self.assertEqual(encode("ecall"), 0x00000073)
        self.assertEqual(encode("fence"), 0x0FF0000F)

    def test_csr(self):
        self.assertEqual(encode("csrrs", 10, "cycle", 0), 0xC0002573)
        self.assertEqual(encode("csrrwi", 0, "frm", 3), 0x0021D073)
        self.assertEqual(encode("csrrw", 5, "fflags", 0), 0x001012F3)

    def test_zfinx(self):
        self.assertEqual(encode("fadd.s", 5, 6, 7, "rne"), 0x007302D3)
        self.assertEqual(encode("fadd.s", 5, 6, 7), 0x007372D3)
        self.assertEqual(encode("fmadd.s", 28, 28, 29, 5, "dyn"), 0x29DE7E43)
        self.assertEqual(encode("fsqrt.s", 5, 6, "rtz"), 0x580312D3)
        self.assertEqual(encode("fclass.s", 5, 6), 0xE00312D3)
        self.assertEqual(encode("fcvt.wu.s", 5, 6, "rne"), 0xC01302D3)
        self.assertEqual(encode("fle.s", 5, 6, 7), 0xA07302D3)

    def test_round_trip(self):
        for word in (encode("fmsub.s", 1, 2, 3, 4, "rmm"), encode("bgeu", 9, 10, -2048),
                     encode("auipc", 7, 0xFFFFF), encode("csrrci", 3, "fcsr", 31)):
            self.assertIsNotNone(decode(word))
        self.assertEqual(decode(encode("bgeu", 9, 10, -2048))[6], -2048)

    def test_routing_word(self):
        word = route_word({"N": "P0", "S": "P0", "P0": "N", "P1": "S", "E": "W", "W": "E"}, 0x155, stop=True)
        self.assertEqual(word & 0x7, 5)
        self.assertEqual((word >> 3) & 7, 4)
        self.assertEqual((word >> 6) & 7, 5)
        self.assertEqual((word >> 9) & 7, 2)
        self.assertEqual((word >> 12) & 7, 1)
        self.assertEqual((word >> 15) & 7, 3)
        self.assertEqual((word >> 18) & 0x3FF, 0x155)
        self.assertEqual(word >> 28, 1)

    def test_labels_and_li(self):
        program = Program(16)
        program.label("top")
        program.li(5, 0x12345FFF)
        program.li(6, -5)
        program.bne(5, 6, "top")
        words = program.words()
        self.assertEqual(words[16], encode("lui", 5, 0x12346))
        self.assertEqual(words[17], encode("addi", 5, 5, -1))
        self.assertEqual(words[19], encode("bne", 5, 6, -12))
        with self.assertRaises(ValueError):
            Program(0).li(28, 0x12345678)


if __name__ == "__main__":
    unittest.main()
