import unittest

from model import config
from model.config import ADDRESSES, Beat, READ, WRITE, ConfigEngine, request_words

AGE_MAX = 6


def engine():
    return ConfigEngine(AGE_MAX)


class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        registers = engine()
        self.assertEqual(registers.value("ID"), 0x4B460100)
        self.assertEqual(registers.value("CONTROL"), 0x00000FFF)
        self.assertEqual(registers.value("AGE_LIMIT"), AGE_MAX)
        self.assertEqual(registers.value("SCRATCH"), 0)
        self.assertEqual(registers.value("UP_MALFORMED_3"), 0)

    def test_map(self):
        self.assertEqual(len(config.REGISTERS), 7 + 4 * 8)
        self.assertEqual(ADDRESSES["CODEWORDS_0"], 0x010)
        self.assertEqual(ADDRESSES["UP_MALFORMED_3"], 0x047)
        self.assertEqual(ADDRESSES["TDEST_INVALID"], 0x00A)

    def test_read_and_write(self):
        registers = engine()
        response = registers.request(request_words(WRITE, 0x003, tag=0x5A, data=0xDEADBEEF))
        self.assertEqual(response.status, config.OK)
        self.assertEqual(response.data, 0xDEADBEEF)
        response = registers.request(request_words(READ, 0x003, tag=0x5B))
        self.assertEqual(response.tdata, 0x015B0003 | (0xDEADBEEF << 32))

        response = registers.request(request_words(WRITE, 0x001, data=0xFFFFFFFF))
        self.assertEqual(response.data, 0x00000FFF)

    def test_age_limit_clamp(self):
        registers = engine()
        for written, stored in ((0, 0), (AGE_MAX - 1, AGE_MAX - 1), (AGE_MAX + 1, AGE_MAX), (0x12, AGE_MAX)):
            response = registers.request(request_words(WRITE, 0x002, data=written))
            self.assertEqual(response.data, stored)
            self.assertEqual(registers.value("AGE_LIMIT"), stored)

    def test_counter_write_against_increment(self):
        registers = engine()
        address = ADDRESSES["CORRECTED_2"]
        response = registers.request(request_words(WRITE, address, data=0x1234), increment=5)
        self.assertEqual(response.data, 0x1239)

        response = registers.request(request_words(READ, address), increment=3)
        self.assertEqual(response.data, 0x1239)
        self.assertEqual(registers.value("CORRECTED_2"), 0x123C)

        response = registers.request(request_words(WRITE, address, data=0xABCDFFFF), increment=1)
        self.assertEqual(response.data, 0x0000)

    def test_counter_wrap(self):
        registers = engine()
        registers.store(ADDRESSES["CODEWORDS_1"], 0xFFFF)
        registers.count_codeword(1, failed=True, corrected=0, erasures=40)
        self.assertEqual(registers.value("CODEWORDS_1"), 0)
        self.assertEqual(registers.value("FAILED_1"), 1)
        self.assertEqual(registers.value("ERASURES_1"), 31)


class StatusTest(unittest.TestCase):

    def check(self, beats, status):
        registers = engine()
        response = registers.request(beats)
        self.assertEqual(response.status, status)
        self.assertEqual(response.header, beats[0].data)
        if status != config.OK:
            self.assertEqual(response.data, 0)
            self.assertEqual(registers.value("CFG_MALFORMED"), 1)
        return registers

    def test_each_status(self):
        header = (READ << 24) | 0x003
        self.check([Beat(header, 0x7, True)], config.BAD_KEEP)
        self.check([Beat(header), Beat(0, 0xF, True)], config.BAD_LENGTH)
        self.check([Beat((WRITE << 24) | 0x003, 0xF, True)], config.BAD_LENGTH)
        self.check([Beat((0x07 << 24) | 0x003, 0xF, True)], config.UNKNOWN_OPCODE)
        self.check(request_words(READ, 0x004), config.UNMAPPED)
        self.check(request_words(WRITE, 0x048, data=1), config.UNMAPPED)
        self.check(request_words(WRITE, 0x000, data=1), config.READ_ONLY)

    def test_check_order(self):
        # a bad keep is reported ahead of every other fault
        self.check([Beat((0x07 << 24) | 0x100, 0xF), Beat(0, 0x3), Beat(0, 0xF, True)], config.BAD_KEEP)
        self.check([Beat((0x07 << 24) | 0x100), Beat(0, 0xF, True)], config.BAD_LENGTH)
        self.check([Beat((0x07 << 24) | 0x100, 0xF, True)], config.UNKNOWN_OPCODE)

    def test_malformed_write_has_no_effect(self):
        registers = self.check([Beat((WRITE << 24) | 0x003), Beat(0x55, 0x3, True)], config.BAD_KEEP)
        self.assertEqual(registers.value("SCRATCH"), 0)

    def test_routing(self):
        packets = [(0, [Beat(1, 0xF, True)]), (4, request_words(READ, 0)), (6, [Beat(2, 0xF, True)]),
                   (3, [Beat(3, 0x1), Beat(4, 0xF, True)])]
        ports, requests, invalid = config.route(packets)
        self.assertEqual(len(ports[0]), 1)
        self.assertEqual(len(ports[3]), 2)
        self.assertEqual(len(requests), 1)
        self.assertEqual(invalid, 1)


if __name__ == "__main__":
    unittest.main()
