import os
import unittest

from checks import check_trace, read_trace
from traffic import random_run
from wfq_model import BINS, MASK48, NODES

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


class RandomTraffic(unittest.TestCase):

    def test_random_traffic(self):
        for seed in range(int(os.environ.get("MODEL_SEEDS", "16"))):
            with self.subTest(seed=seed):
                model, failures = random_run(seed)
                self.assertEqual(failures[:5], [])
                self.assertEqual(model.stats["enqueue"], model.stats["dequeue"])

    def test_wrap_of_virtual_time(self):
        wraps = 0
        for seed in range(100, 104):
            with self.subTest(seed=seed):
                model, failures = random_run(seed, start=MASK48 - (1 << 26) + 1, weights=[65535])
                self.assertEqual(failures[:5], [])
                wraps += model.stats["wrap"]
        self.assertGreater(wraps, 0)


class BadInput(unittest.TestCase):

    def test_reordered_flow_is_caught(self):
        events = read_trace(os.path.join(CASES, "model_reordered_flow.trace"))
        failures = check_trace(events, NODES - 3 * BINS)
        self.assertEqual(len(failures), 1)
        self.assertIn("flow 5 returned", failures[0])


if __name__ == "__main__":
    unittest.main()
