import os
import unittest
from unittest import mock

from checks import check_trace, read_trace
from traffic import random_run, wrap_start
from wfq_model import BINS, NODES, ModelError, Slice, gran_range

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
BINS_UNDER_TEST = [int(value) for value in os.environ.get("MODEL_BINS", "32 64").split()]


class Parameters(unittest.TestCase):

    def test_derived_values(self):
        for bins, low, high, limit in ((32, 16, 18, 928), (64, 13, 15, 832), (128, 10, 12, 640)):
            with self.subTest(bins=bins):
                self.assertEqual(gran_range(bins), (low, high))
                model = Slice(bins=bins)
                self.assertEqual((model.gran, model.limit), (low, limit))
                self.assertEqual(Slice(bins=bins, gran=0).gran, low)
                self.assertEqual(Slice(bins=bins, gran=31).gran, high)
        self.assertEqual(BINS, 32)


class RandomTraffic(unittest.TestCase):

    def test_random_traffic(self):
        for bins in BINS_UNDER_TEST:
            for seed in range(int(os.environ.get("MODEL_SEEDS", "16"))):
                with self.subTest(bins=bins, seed=seed):
                    model, failures = random_run(seed, bins=bins)
                    self.assertEqual(failures[:5], [])
                    self.assertEqual(model.stats["enqueue"], model.stats["dequeue"])

    def test_wrap_of_virtual_time(self):
        for bins in BINS_UNDER_TEST:
            wraps = 0
            for seed in range(100, 104):
                with self.subTest(bins=bins, seed=seed):
                    model, failures = random_run(seed, start=wrap_start(bins, 2), weights=[65535], bins=bins)
                    self.assertEqual(failures[:5], [])
                    wraps += model.stats["wrap"]
            self.assertGreater(wraps, 0)


class BadInput(unittest.TestCase):

    # a level-1 serve that moved V regardless would change the target of its cycle's level-2 move
    def test_serve_step_without_its_condition_is_caught(self):
        with mock.patch.object(Slice, "_level2_target", lambda self: None):
            with self.assertRaisesRegex(ModelError, "level-2 move clamped"):
                random_run(0, bins=32)

    def test_reordered_flow_is_caught(self):
        events = read_trace(os.path.join(CASES, "model_reordered_flow.trace"))
        failures = check_trace(events, NODES - 3 * BINS)
        self.assertEqual(len(failures), 1)
        self.assertIn("flow 5 returned", failures[0])


if __name__ == "__main__":
    unittest.main()
