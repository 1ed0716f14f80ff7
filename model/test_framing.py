import unittest

from model import framing
from model import top
from model.framing import FIRST, IDLE, LAST, MIDDLE, symbol


def run(symbols, failed=False):
    delineator = framing.Delineator()
    events = []
    for value in symbols:
        event = delineator.symbol(value, failed)
        if event is not None:
            events.append(event)
    return events, delineator


def summary(events):
    return [(packet.data, packet.user) for packet in top.packets(events)]


class DelineatorTest(unittest.TestCase):

    def test_plain_packets(self):
        symbols = framing.packet_symbols([1, 2]) + [symbol(IDLE)] + framing.packet_symbols([3, 4, 5])
        events, _ = run(symbols)
        self.assertEqual(summary(events), [([1, 2], False), ([3, 4, 5], False)])
        self.assertTrue(events[0].first)
        self.assertTrue(events[1].last)

    def test_idle_inside_packet_aborts(self):
        symbols = [symbol(FIRST, 1), symbol(MIDDLE, 2), symbol(IDLE), symbol(MIDDLE, 3), symbol(LAST, 4)]
        events, delineator = run(symbols)
        self.assertTrue(events[2].is_abort)
        self.assertEqual(events[2], framing.ABORT)
        self.assertEqual(summary(events), [([1, 2], True)])
        self.assertEqual(delineator.stray, 2)

    def test_first_inside_packet_cuts(self):
        symbols = [symbol(FIRST, 1), symbol(MIDDLE, 2), symbol(FIRST, 3), symbol(LAST, 4)]
        events, _ = run(symbols)
        self.assertEqual(len(events), 4)
        self.assertEqual(summary(events), [([1, 2], True), ([3, 4], False)])

    def test_stray_symbols(self):
        events, delineator = run([symbol(MIDDLE, 9), symbol(LAST, 8), symbol(IDLE)])
        self.assertEqual(events, [])
        self.assertEqual(delineator.stray, 2)

    def test_longest_packet(self):
        data = [n & 0xFF for n in range(framing.MAX_PACKET)]
        events, _ = run(framing.packet_symbols(data))
        self.assertEqual(summary(events), [(data, False)])

    def test_cut_at_1025_bytes(self):
        data = [n & 0xFF for n in range(framing.MAX_PACKET + 1)]
        symbols = framing.packet_symbols(data) + framing.packet_symbols([7, 7])
        events, _ = run(symbols)
        self.assertTrue(events[framing.MAX_PACKET].is_abort)
        self.assertEqual(summary(events), [(data[:framing.MAX_PACKET], True), ([7, 7], False)])

    def test_bytes_after_cut_dropped(self):
        data = [1] * (framing.MAX_PACKET + 3)
        events, delineator = run(framing.packet_symbols(data))
        self.assertEqual(len(events), framing.MAX_PACKET + 1)
        self.assertEqual(delineator.stray, 2)

    def test_failed_codeword_flags_bytes(self):
        delineator = framing.Delineator()
        good = [symbol(FIRST, 1)] + [symbol(MIDDLE, 2)] * 239
        bad = [symbol(MIDDLE, 3)] * 10 + [symbol(LAST, 4)] + [symbol(IDLE)] * 229
        events = delineator.codeword(good) + delineator.codeword(bad, failed=True)
        self.assertFalse(any(event.error for event in events[:240]))
        self.assertTrue(all(event.error for event in events[240:]))
        packets = top.packets(events)
        self.assertEqual(len(packets), 1)
        self.assertTrue(packets[0].user)
        self.assertFalse(packets[0].cut)

    def test_broken_stream_aborts_open_packet(self):
        delineator = framing.Delineator()
        events = delineator.codeword([symbol(IDLE)] * 239 + [symbol(FIRST, 5)])
        events += delineator.codeword([symbol(MIDDLE, 6)] * 240, good=False)
        events += delineator.codeword([symbol(LAST, 7)] + [symbol(IDLE)] * 239)
        self.assertEqual(len(events), 2)
        self.assertTrue(events[1].is_abort)
        self.assertEqual(summary(events), [([5], True)])
        self.assertEqual(delineator.codeword([symbol(IDLE)] * 240, good=False), [])


if __name__ == "__main__":
    unittest.main()
