import unittest

from model import gf


class FieldTest(unittest.TestCase):

    def test_alpha_is_primitive(self):
        seen = {gf.alpha_pow(exponent) for exponent in range(gf.ORDER)}
        self.assertEqual(len(seen), gf.ORDER)
        self.assertNotIn(0, seen)
        self.assertEqual(gf.alpha_pow(gf.ORDER), 1)

    def test_polynomial(self):
        # alpha^10 = alpha^3 + 1
        self.assertEqual(gf.alpha_pow(10), 0x009)
        self.assertEqual(gf.POLY, 0x409)

    def test_tables_match_shift_and_add(self):
        for a in range(0, gf.SIZE, 7):
            for b in range(0, gf.SIZE, 13):
                self.assertEqual(gf.mul(a, b), gf.mul_slow(a, b))

    def test_inverse(self):
        self.assertEqual(gf.inv(0), 0)
        for a in range(1, gf.SIZE):
            self.assertEqual(gf.mul(a, gf.inv(a)), 1)

    def test_pow_and_log(self):
        for a in (1, 2, 3, 0x155, 0x3ff):
            self.assertEqual(gf.pow(a, 3), gf.mul(a, gf.mul(a, a)))
            self.assertEqual(gf.alpha_pow(gf.log(a)), a)
        self.assertEqual(gf.pow(0, 0), 1)
        self.assertEqual(gf.pow(0, 5), 0)
        self.assertEqual(gf.alpha_pow(-1), gf.inv(gf.ALPHA))


if __name__ == "__main__":
    unittest.main()
