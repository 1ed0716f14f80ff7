import unittest

from model import interleave
from model.interleave import BRANCHES, END_TO_END_DELAY


class InterleaveTest(unittest.TestCase):

    def test_end_to_end_delay(self):
        self.assertEqual(END_TO_END_DELAY, 3840)
        transmitter = interleave.interleaver()
        receiver = interleave.deinterleaver()
        count = END_TO_END_DELAY + 3 * 256
        output = receiver.run(transmitter.run(list(range(count))))
        for time, symbol in enumerate(output):
            if time < END_TO_END_DELAY:
                self.assertIsNone(symbol)
            else:
                self.assertEqual(symbol, time - END_TO_END_DELAY)

    def test_channel_order(self):
        # branch j of the transmitter delays j * 256 symbol times
        transmitter = interleave.interleaver()
        sent = transmitter.run(list(range(4096)))
        for time in range(3840, 4096):
            branch = time % BRANCHES
            self.assertEqual(sent[time], time - branch * 256)

    def test_receiver_flush(self):
        # a receiver started on a running link holds stale entries in codewords 0..14
        transmitter = interleave.interleaver()
        transmitter.run([("before", t) for t in range(4096)])
        receiver = interleave.deinterleaver(fill="stale")
        output = receiver.run(transmitter.run([("after", t) for t in range(17 * 256)]))
        for codeword in range(17):
            symbols = output[codeword * 256:(codeword + 1) * 256]
            stale = sorted({k % BRANCHES for k, symbol in enumerate(symbols) if symbol == "stale"})
            self.assertEqual(stale, list(range(max(0, 15 - codeword))))
        self.assertEqual(output[15 * 256], ("after", 0))


if __name__ == "__main__":
    unittest.main()
