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
                         [(16, 0xFFFF, False, False), (4, 0x000F, True, True)])
        self.assertEqual(top.beats(top.Packet([], True, True)), [([], 0, True, True)])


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
