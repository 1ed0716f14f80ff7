import unittest

from model import framing
from model import top
from model.framing import Event


def byte(data, first=False, last=False, error=False):
    return Event(True, data, first, last, error)


class PacketTest(unittest.TestCase):

    def test_output_lines(self):
        packets = [top.Packet([1, 2, 3]), top.Packet([4, 5], user=True)]
        self.assertEqual(top.output_lines(packets), [0x001, 0x002, 0x203, 0x004, 0x305])

    def test_error_byte_sets_user(self):
        events = [byte(1, first=True), byte(2, error=True), byte(3, last=True)]
        [packet] = top.packets(events)
        self.assertTrue(packet.user)
        self.assertFalse(packet.cut)

    def test_cuts(self):
        events = [byte(1, first=True), byte(2, first=True), framing.ABORT, byte(3, first=True), byte(4, last=True)]
        packets = top.packets(events)
        self.assertEqual([(p.data, p.user, p.cut) for p in packets],
                         [([1], True, True), ([2], True, True), ([3, 4], False, False)])

    def test_open_packet_left_out(self):
        self.assertEqual(top.packets([byte(1, first=True), byte(2)]), [])

    def test_beats(self):
        packet = top.Packet(list(range(20)), user=True)
        beats = top.beats(packet)
        self.assertEqual([(len(b[0]), b[1], b[2], b[3]) for b in beats],
                         [(16, 0xFFFF, False, 0), (4, 0x000F, True, 0x0000_00C0)])
        self.assertEqual(top.beats(top.Packet([7, 8, 9])), [([7, 8, 9], 0x0007, True, 0x0000_0010)])

    def test_full_last_beat(self):
        [beat] = top.beats(top.Packet(list(range(16)), user=True))
        self.assertEqual(beat[1:], (0xFFFF, True, 0xC000_0000))

    def test_closing_beat(self):
        self.assertEqual(top.beats(top.Packet([], True, True)), [([0], 0x0001, True, 0x0000_0003)])


def transfer_bytes(beats):
    """Each data byte of the beats with its end and error bit."""
    result = []
    for data, keep, _, user in beats:
        for index, byte in enumerate(data):
            if keep >> index & 1:
                result.append((byte, user >> (2 * index) & 3))
    return result


def regroup(items, sizes, gaps):
    """Transfers of the given data byte counts, each followed by that many null bytes."""
    transfers = []
    for size, gap in zip(sizes, gaps):
        chunk, items = items[:size], items[size:]
        data = [byte for byte, _ in chunk] + [0xA5] * gap
        user = sum(bits << (2 * index) for index, (_, bits) in enumerate(chunk))
        transfers.append((data, (1 << len(chunk)) - 1, user))
    return transfers


class ReassemblyTest(unittest.TestCase):

    packets = [top.Packet([1, 2]), top.Packet(list(range(30)), user=True), top.Packet([5, 6, 7]),
               top.Packet([], True, True), top.Packet([9] * 12, user=True)]

    def expected(self):
        result = []
        for packet in self.packets:
            data = packet.data if packet.data else [0]
            result.append((data, packet.user))
        return result

    def test_beats_as_sent(self):
        beats = [beat for packet in self.packets for beat in top.beats(packet)]
        transfers = [(data, keep, user) for data, keep, _, user in beats]
        self.assertEqual([(p.data, p.user) for p in top.reassemble(transfers)], self.expected())

    def test_packed_and_padded(self):
        items = transfer_bytes([beat for packet in self.packets for beat in top.beats(packet)])
        self.assertEqual(len(items), 48)
        for sizes, gaps in (([16, 16, 16], [0, 0, 0]), ([1, 15, 12, 3, 5, 12], [15, 1, 4, 13, 0, 4]),
                            ([3] * 16, [13] * 16)):
            with self.subTest(sizes=sizes):
                transfers = regroup(items, sizes, gaps)
                self.assertEqual([(p.data, p.user) for p in top.reassemble(transfers)], self.expected())


class BufferTest(unittest.TestCase):

    def test_descriptor_queue_full(self):
        packets = [top.Packet([n, n]) for n in range(20)]
        kept, dropped = top.blocked_buffer(packets)
        self.assertEqual(len(kept), 16)
        self.assertEqual(dropped, 4)

    def test_beats_full(self):
        packets = [top.Packet([1] * 1024) for _ in range(5)]
        kept, dropped = top.blocked_buffer(packets)
        self.assertEqual([len(p.data) for p in kept], [1024, 1024, 1024, 1024])
        self.assertEqual(dropped, 1)

    def test_packet_cut_at_last_beat(self):
        packets = [top.Packet([1] * 1000) for _ in range(5)]
        kept, dropped = top.blocked_buffer(packets)
        self.assertEqual([len(p.data) for p in kept], [1000] * 4 + [64])
        self.assertTrue(kept[-1].user)
        self.assertEqual(dropped, 1)


class ArbiterTest(unittest.TestCase):

    def test_all_sources_hold_beats(self):
        self.assertEqual(top.round_robin([3, 3, 3, 3, 3]), [0, 1, 2, 3, 4] * 3)

    def test_pointer_moves_past_grant(self):
        self.assertEqual(top.round_robin([2, 0, 1, 0, 2]), [0, 2, 4, 0, 4])
        self.assertEqual(top.round_robin([0, 0, 0, 3, 1]), [3, 4, 3, 3])


if __name__ == "__main__":
    unittest.main()
