import random
from collections import Counter

from checks import StateChecker, check_trace
from wfq_model import BINS, MASK48, Slice, bin_bits, gran_range, make_desc


class Flows:

    def __init__(self, rng, count, lengths, weights):
        self.rng = rng
        self.flows = rng.sample(range(512), count)
        self.lengths = lengths
        self.weights = {flow: rng.choice(weights) for flow in self.flows}
        self.handle = 0

    def next(self):
        self.handle += 1
        return make_desc(self.rng.choice(self.flows), self.rng.choice(self.lengths), self.handle)


# a start near 2^48 lies inside the last level-1 bin, inside the last level-2 bin, or two level-2 bins below the wrap
def wrap_start(bins, level):
    low, _ = gran_range(bins)
    bits = bin_bits(bins)
    return MASK48 - (1 << (low + (bits - 1, 2 * bits - 3, 2 * bits + 1)[level])) + 1


def random_run(seed, cycles=6000, check_every=1, start=None, weights=None, bins=BINS):
    rng = random.Random(seed)
    if start is None:
        start = rng.choice([0, rng.getrandbits(48), wrap_start(bins, rng.choice([0, 1, 2]))])
    stall = rng.choice([0.0, 0.1, 0.4])
    low, high = gran_range(bins)
    model = Slice(gran=rng.choice(range(low, high + 1)), bins=bins, virtual_time=start,
                  append_delay=rng.choice([0, 0, 1, 3]), engine_stall=(lambda: rng.random() < stall) if stall else None,
                  trace=[])
    flows = Flows(rng, rng.choice([1, 3, 16, 200]), rng.choice([[64], [64, 1500, 9000], [16383], list(range(0, 16384, 97))]),
                  weights or rng.choice([[1], [1, 2, 4, 8], [300, 4096, 65535], [65535], [0, 1, 65535]]))
    for flow, weight in flows.weights.items():
        model.write_weight(flow, weight)
    checker = StateChecker(model, flows.flows)
    failures = []
    offer = None
    offer_rate = pull_rate = 1.0
    for cycle in range(cycles):
        if cycle % 500 == 0:
            offer_rate = rng.choice([0.0, 0.3, 0.9, 1.0])
            pull_rate = rng.choice([0.0, 0.2, 0.7, 1.0])
        if offer is None and rng.random() < offer_rate:
            offer = flows.next()
        accepted, _ = model.step(offer, rng.random() < pull_rate)
        if accepted:
            offer = None
        if cycle % check_every == 0:
            failures += ["cycle %d: %s" % (cycle, text) for text in checker.check()]
            if failures:
                break
    while not failures and not model.is_empty():
        model.step(None, True)
        failures += checker.check()
    failures += check_trace(model.trace, model.limit)
    return model, failures


def backlogged_rate(flows, length, weight, gran=None, bins=BINS, cycles=30000, warm=15000):
    model = Slice(gran=gran, bins=bins)
    for flow in range(flows):
        model.write_weight(flow, weight)
    offer = None
    handle = 0
    held = 0
    for cycle in range(cycles):
        if cycle == warm:
            before = Counter(model.stats)
        if cycle >= warm:
            held += model.occupancy_total()
        if offer is None:
            handle += 1
            offer = make_desc(handle % flows, length, handle)
        accepted, _ = model.step(offer, True)
        if accepted:
            offer = None
    window = Counter(model.stats)
    window.subtract(before)
    moves = window["move_level2"] + window["move_level1"]
    span = cycles - warm
    return {"dequeue_rate": window["dequeue"] / span, "enqueue_rate": window["enqueue"] / span,
            "moves_per_descriptor": moves / max(1, window["dequeue"]), "engine_busy": moves / span,
            "empty_pulls": window["pull_empty"] / span, "level1_steps": window["step_level1"] / span,
            "mean_held": held / span}
