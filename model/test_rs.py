import io
import random
import unittest

from model import gf
from model import rs


def random_codewords(rng, count):
    return [rs.encode([rng.randrange(gf.SIZE) for _ in range(rs.K)]) for _ in range(count)]


def errata_weight(received, flags, codeword):
    errors = sum(1 for r, c, flag in zip(received, codeword, flags) if r != c and not flag)
    return 2 * errors + sum(flags)


class EncoderTest(unittest.TestCase):

    def test_generator_roots(self):
        self.assertEqual(len(rs.GENERATOR), rs.PARITY + 1)
        self.assertEqual(rs.GENERATOR[-1], 1)
        for i in range(rs.PARITY):
            self.assertEqual(gf.poly_eval(rs.GENERATOR, gf.alpha_pow(i)), 0)
        self.assertNotEqual(gf.poly_eval(rs.GENERATOR, gf.alpha_pow(rs.PARITY)), 0)

    def test_systematic_and_zero_syndromes(self):
        rng = random.Random(11)
        for _ in range(20):
            data = [rng.randrange(gf.SIZE) for _ in range(rs.K)]
            codeword = rs.encode(data)
            self.assertEqual(codeword[:rs.K], data)
            self.assertEqual(rs.syndromes(codeword), [0] * rs.PARITY)

    def test_symbol_order(self):
        # a single data symbol 1 at k = 239 is x^16, so the check symbols are x^16 mod g
        data = [0] * rs.K
        data[rs.K - 1] = 1
        remainder = [0] * rs.PARITY + [1]
        for degree in range(rs.PARITY, rs.PARITY - 1, -1):
            coefficient = remainder[degree]
            for j, g in enumerate(rs.GENERATOR):
                remainder[degree - rs.PARITY + j] ^= gf.mul(coefficient, g)
        self.assertEqual(rs.encode(data)[rs.K:], remainder[rs.PARITY - 1::-1])

    def test_horner_matches_direct_evaluation(self):
        rng = random.Random(12)
        received = [rng.randrange(gf.SIZE) for _ in range(rs.N)]
        direct = []
        for i in range(rs.PARITY):
            value = 0
            for position, symbol in enumerate(received):
                value ^= gf.mul(symbol, gf.alpha_pow(i * (255 - position)))
            direct.append(value)
        self.assertEqual(rs.syndromes(received), direct)


class DecoderTest(unittest.TestCase):

    def test_within_capability(self):
        rng = random.Random(21)
        codewords = random_codewords(rng, 6)
        for trial in range(2000):
            codeword = codewords[trial % len(codewords)]
            erasures = rng.randint(0, rs.PARITY)
            most = (rs.PARITY - erasures) // 2
            errors = most if trial % 2 else rng.randint(0, most)
            received, flags, error_positions, erasure_positions = rs.corrupt(codeword, rng, errors, erasures)

            hardware = rs.decode_hw(received, flags)
            textbook, textbook_failed, textbook_corrections = rs.decode_textbook(received, flags)

            with self.subTest(trial=trial, errors=errors, erasures=erasures):
                self.assertFalse(hardware.failed)
                self.assertFalse(textbook_failed)
                self.assertEqual(hardware.codeword, codeword)
                self.assertEqual(textbook, codeword)
                changed = [k for k in range(rs.N) if received[k] != codeword[k]]
                self.assertEqual(hardware.stat_corrected, len(changed))
                self.assertEqual([p for p, v in hardware.corrections if v], changed)
                if any(hardware.syndromes):
                    self.assertEqual(hardware.corrections, textbook_corrections)
                self.assertEqual(hardware.erasure_count, erasures)

    def test_beyond_capability(self):
        rng = random.Random(22)
        codewords = random_codewords(rng, 4)
        outcomes = {"failed": 0, "miscorrected": 0}
        for trial in range(400):
            codeword = codewords[trial % len(codewords)]
            erasures = rng.randint(0, rs.PARITY)
            errors = rng.randint((rs.PARITY + 2 - erasures) // 2, (rs.PARITY + 8 - erasures) // 2)
            received, flags, _, _ = rs.corrupt(codeword, rng, errors, erasures)

            hardware = rs.decode_hw(received, flags)
            textbook, textbook_failed, _ = rs.decode_textbook(received, flags)

            with self.subTest(trial=trial, errors=errors, erasures=erasures):
                self.assertEqual(hardware.failed, textbook_failed)
                if hardware.failed:
                    outcomes["failed"] += 1
                    self.assertEqual(hardware.codeword, received)
                    self.assertEqual(hardware.stat_corrected, 0)
                else:
                    # a miscorrection lands on another codeword within the decoding radius
                    outcomes["miscorrected"] += 1
                    self.assertNotEqual(hardware.codeword, codeword)
                    self.assertEqual(hardware.codeword, textbook)
                    self.assertEqual(rs.syndromes(hardware.codeword), [0] * rs.PARITY)
                    self.assertLessEqual(errata_weight(received, flags, hardware.codeword), rs.PARITY)
        self.assertGreater(outcomes["failed"], 300)
        self.assertGreater(outcomes["miscorrected"], 0)

    def test_full_erasures_leave_no_check(self):
        rng = random.Random(23)
        codeword = random_codewords(rng, 1)[0]
        received, flags, _, _ = rs.corrupt(codeword, rng, 1, 16)
        result = rs.decode_hw(received, flags)
        self.assertFalse(result.failed)
        self.assertNotEqual(result.codeword, codeword)
        self.assertEqual(result.degree, 16)

    def test_forney_form(self):
        rng = random.Random(24)
        codeword = random_codewords(rng, 1)[0]
        for trial in range(20):
            erasures = rng.randint(0, 10)
            errors = (rs.PARITY - erasures) // 2
            received, flags, _, _ = rs.corrupt(codeword, rng, errors, erasures)
            result = rs.decode_hw(received, flags)
            derivative = [result.locator[j] if j & 1 else 0 for j in range(1, len(result.locator))]
            for candidate in result.candidates:
                if not candidate.is_root:
                    continue
                locator = gf.alpha_pow(rs.locator_exponent(candidate.position))
                point = gf.inv(locator)
                usual = gf.div(gf.mul(locator, gf.poly_eval(result.evaluator, point)),
                               gf.poly_eval(derivative, point))
                value = dict(result.corrections)[candidate.position]
                self.assertEqual(value, usual)
                self.assertEqual(value, received[candidate.position] ^ codeword[candidate.position])

    def test_erasure_locator_stops_at_sixteen(self):
        flags = [0] * rs.N
        positions = list(range(3, 3 + 10 * 20, 10))
        for position in positions:
            flags[position] = 1
        gamma, count, too_many = rs.erasure_locator(flags)
        expected = [1]
        for position in positions[:16]:
            expected = gf.poly_mul(expected, [1, gf.alpha_pow(255 - position)])
        self.assertEqual(gamma, expected)
        self.assertEqual(count, 20)
        self.assertTrue(too_many)

        result = rs.decode_hw([0] * rs.N, flags)
        self.assertTrue(result.fail_early)
        self.assertTrue(result.failed)
        self.assertEqual(result.stat_erasures, 20)
        self.assertFalse(any(step.executed for step in result.iterations))

    def test_link_loss_saturates_erasure_count(self):
        result = rs.decode_hw([0] * rs.N, [1] * rs.N)
        self.assertTrue(result.failed)
        self.assertEqual(result.erasure_count, 256)
        self.assertEqual(result.stat_erasures, 31)

    def test_erasure_slots_hold(self):
        rng = random.Random(25)
        codeword = random_codewords(rng, 1)[0]
        received, flags, _, _ = rs.corrupt(codeword, rng, 2, 5)
        result = rs.decode_hw(received, flags)
        self.assertEqual(len(result.iterations), 16)
        self.assertEqual([step.executed for step in result.iterations], [False] * 5 + [True] * 11)
        self.assertEqual(result.iterations[4].locator, result.gamma)
        self.assertEqual(result.degree, 7)

    def test_wrong_root_count(self):
        rng = random.Random(26)
        codeword = random_codewords(rng, 1)[0]
        for _ in range(50):
            received, flags, _, _ = rs.corrupt(codeword, rng, 9, 0)
            result = rs.decode_hw(received, flags)
            if not result.fail_early and result.root_count != result.degree:
                break
        else:
            self.fail("no pattern with a wrong root count")
        self.assertTrue(result.failed)
        self.assertEqual(result.codeword, received)

    def test_dump(self):
        out = io.StringIO()
        rs.dump(7, 3, 4, out)
        text = out.getvalue()
        for label in ("syndrome", "gamma", "lambda", "omega", "degree 7", "failed 0", "decoded equals sent 1"):
            self.assertIn(label, text)


if __name__ == "__main__":
    unittest.main()
