import unittest

from model import framing
from model import rs
from model import uplink
from model.config import Beat


class UplinkTest(unittest.TestCase):

    def test_null_bytes_skipped(self):
        words = [Beat(0x44332211, 0b0101), Beat(0x88776655, 0b0000), Beat(0xCCBBAA99, 0b1110, True)]
        self.assertEqual(uplink.packet_bytes(words), [0x11, 0x33, 0xAA, 0xBB, 0xCC])
        symbols, malformed = uplink.frame(words)
        self.assertEqual(symbols, framing.packet_symbols([0x11, 0x33, 0xAA, 0xBB, 0xCC]))
        self.assertEqual(malformed, 0)

    def test_short_packets_dropped(self):
        words = [Beat(0x11, 0x1, True), Beat(0, 0x0, True)] + uplink.words_from_bytes([5, 6])
        symbols, malformed = uplink.frame(words)
        self.assertEqual(symbols, framing.packet_symbols([5, 6]))
        self.assertEqual(malformed, 2)

    def test_long_packet_truncated(self):
        data = [n & 0xFF for n in range(1030)]
        symbols, malformed = uplink.frame(uplink.words_from_bytes(data))
        self.assertEqual(malformed, 1)
        self.assertEqual(len(symbols), 1024)
        self.assertEqual(symbols[-1], framing.symbol(framing.LAST, data[1023]))

    def test_stream(self):
        words = uplink.words_from_bytes([n & 0xFF for n in range(300)])
        stream = uplink.transmit(words, leading_idles=3)
        self.assertEqual(len(stream), 2 * rs.N)
        self.assertEqual([index for index, (flag, _) in enumerate(stream) if flag], [0, 256])
        values = [value for _, value in stream]
        for start in (0, 256):
            self.assertEqual(rs.syndromes(values[start:start + rs.N]), [0] * rs.PARITY)
        self.assertEqual(values[:4], [0, 0, 0, framing.symbol(framing.FIRST, 0)])
        expected = [framing.symbol(framing.MIDDLE, n & 0xFF) for n in range(237, 299)]
        expected.append(framing.symbol(framing.LAST, 299 & 0xFF))
        self.assertEqual(values[256:256 + 63], expected)
        self.assertEqual(values[256 + 63:256 + rs.K], [0] * (rs.K - 63))

    def test_idle_stream(self):
        stream = uplink.transmit([], codewords=2)
        self.assertEqual(stream[0], (True, 0))
        self.assertTrue(all(value == 0 for _, value in stream))


if __name__ == "__main__":
    unittest.main()
