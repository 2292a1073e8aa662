import os
import re
import unittest

import generate_cases
from generate_cases import HEADER, PreloadCase, drain_order, timings
from wfq_model import BINS, gran_range

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


# the second comment line names the BINS that the file was written for
def read_words(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    bins = int(re.match(r"// BINS = (\d+),", lines[1]).group(1))
    return lines[0], bins, [int(line, 16) for line in lines if line and not line.startswith("//")]


class GeneratedFiles(unittest.TestCase):

    def test_files_are_for_the_default_bins(self):
        for name in sorted(os.listdir(CASES)):
            if name.startswith("model_") and name.endswith(".mem"):
                with self.subTest(name=name):
                    header, bins, _ = read_words(name)
                    self.assertEqual(header, HEADER)
                    self.assertEqual(bins, BINS)

    def test_tag_vectors_match_the_model(self):
        header, bins, words = read_words("model_tag_vectors.mem")
        self.assertEqual(header, HEADER)
        count = words[0]
        self.assertEqual(len(words), 1 + 14 * count)
        low, high = gran_range(bins)
        for vector in [tuple(words[1 + 14 * k:15 + 14 * k]) for k in range(count)]:
            self.assertTrue(low <= vector[0] <= high)
            model_vector = generate_cases.tag_vectors_for([vector[:8]], bins)[0]
            self.assertEqual(vector, model_vector)

    def test_preload_orders_match_the_model(self):
        for name in ("model_preload_level0.mem", "model_coarse_boundary.mem"):
            with self.subTest(name=name):
                self.check_preload_orders(name)

    def check_preload_orders(self, name):
        header, bins, words = read_words(name)
        self.assertEqual(header, HEADER)
        low, high = gran_range(bins)
        position = 1
        for _ in range(words[0]):
            gran, count = words[position], words[position + 1]
            self.assertTrue(low <= gran <= high)
            position += 2
            weights = [(words[position + 2 * k], words[position + 2 * k + 1]) for k in range(count)]
            position += 2 * count
            preload = words[position + 1:position + 1 + words[position]]
            position += 1 + len(preload)
            expected = words[position + 1:position + 1 + words[position]]
            position += 1 + len(expected)
            served, _ = drain_order(PreloadCase(gran, weights, preload, bins), next(timings(0)))
            self.assertEqual(served, expected)
        self.assertEqual(position, len(words))


if __name__ == "__main__":
    unittest.main()
