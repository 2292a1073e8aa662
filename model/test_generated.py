import os
import unittest

import generate_cases
from generate_cases import HEADER, PreloadCase, drain_order, timings

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


def read_words(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    return lines[0], [int(line, 16) for line in lines if line and not line.startswith("//")]


class GeneratedFiles(unittest.TestCase):

    def test_tag_vectors_match_the_model(self):
        header, words = read_words("model_tag_vectors.mem")
        self.assertEqual(header, HEADER)
        count = words[0]
        self.assertEqual(len(words), 1 + 14 * count)
        for vector in [tuple(words[1 + 14 * k:15 + 14 * k]) for k in range(count)]:
            model_vector = generate_cases.tag_vectors_for([vector[:8]])[0]
            self.assertEqual(vector, model_vector)

    def test_level0_orders_match_the_model(self):
        header, words = read_words("model_preload_level0.mem")
        self.assertEqual(header, HEADER)
        position = 1
        for _ in range(words[0]):
            gran, count = words[position], words[position + 1]
            position += 2
            weights = [(words[position + 2 * k], words[position + 2 * k + 1]) for k in range(count)]
            position += 2 * count
            preload = words[position + 1:position + 1 + words[position]]
            position += 1 + len(preload)
            expected = words[position + 1:position + 1 + words[position]]
            position += 1 + len(expected)
            served, _ = drain_order(PreloadCase(gran, weights, preload), next(timings(0)))
            self.assertEqual(served, expected)
        self.assertEqual(position, len(words))


if __name__ == "__main__":
    unittest.main()
