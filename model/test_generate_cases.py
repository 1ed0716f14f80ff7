import tempfile
import unittest
from pathlib import Path

from model import generate_cases


class GeneratedCasesTest(unittest.TestCase):

    def test_cases_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            fresh = Path(scratch)
            generate_cases.generate(fresh)
            names = sorted(path.name for path in fresh.iterdir())
            self.assertIn("workload_p3.rx.hex", names)
            self.assertIn("uplink.tx.hex", names)
            total = 0
            for name in names:
                committed = generate_cases.CASES / name
                with self.subTest(name=name):
                    self.assertTrue(committed.exists(), "run model/generate_cases.py")
                    text = committed.read_text()
                    self.assertEqual(text, (fresh / name).read_text(), "run model/generate_cases.py")
                    self.assertEqual(text.splitlines()[0], generate_cases.HEADER)
                    total += len(text)
            self.assertLess(total, 2 * 1024 * 1024)


if __name__ == "__main__":
    unittest.main()
