import os
import unittest

from checks import StateChecker, check_trace
from traffic import backlogged_rate
from wfq_model import NODES, Entry, Slice, make_desc

BINS_UNDER_TEST = [int(value) for value in os.environ.get("MODEL_BINS", "32 64").split()]


class Harness:

    def __init__(self, **options):
        self.model = Slice(**options)
        self.checker = StateChecker(self.model)
        self.events = []
        self.served = []
        self.failures = []

    # tags given here stand for tags formed earlier, before V moved
    def put(self, desc, tag):
        self.events.append((self.model.cycle, "enq", desc))
        return self.model.append(desc, tag)

    def cycle(self, pull=True, offer=None):
        accepted, out = self.model.step(offer, pull)
        if accepted:
            self.events.append((self.model.cycle - 1, "enq", offer))
        if out is not None:
            self.events.append((self.model.cycle - 1, "deq", out))
            self.served.append(out)
        self.failures += self.checker.check()
        return accepted, out

    def drain(self, limit=100000):
        for _ in range(limit):
            if self.model.is_empty():
                break
            self.cycle()
        self.failures += check_trace(self.events, self.model.limit)


# each case runs at the lowest G of the BINS under test
class ReviewCase:
    bins = None

    def harness(self, **options):
        return Harness(bins=self.bins, **options)


class MigrationRate(ReviewCase):

    def test_level2_descriptors_move_once(self):
        figures = backlogged_rate(flows=512, length=64, weight=65535, bins=self.bins)
        self.assertLess(figures["moves_per_descriptor"], 1.05)
        self.assertGreater(figures["dequeue_rate"], 0.95)

    # one or two backlogged flows leave one or two descriptors per level-1 bin, and V steps with the served level-2
    # moves and level-1 serves of the drain, so mainly the level-2 steps cost pulls
    def test_few_flows_with_level1_increments(self):
        weight = (1 << Slice(bins=self.bins).shift1) // 64
        for flows in (1, 2):
            for length in (64, 128):
                with self.subTest(flows=flows, length=length):
                    figures = backlogged_rate(flows=flows, length=length, weight=weight, bins=self.bins)
                    self.assertGreaterEqual(figures["dequeue_rate"], 0.75)
                    self.assertGreaterEqual(figures["enqueue_rate"], 0.75)


class FreedNodes(ReviewCase):

    def test_one_node_freed_a_cycle_and_store_bound(self):
        harness = self.harness()
        model = harness.model
        for handle in range(1, model.limit + 40):
            harness.cycle(pull=False, offer=make_desc(handle % 7, 1500, handle))
        self.assertEqual(model.held, model.limit)
        self.assertEqual(model.held + 3 * self.bins, NODES)
        before = model.stats["dequeue"]
        cycles = 0
        while not model.is_empty():
            harness.cycle()
            cycles += 1
        harness.drain()
        self.assertEqual(harness.failures, [])
        self.assertEqual(model.stats["dequeue"] - before, model.limit)
        self.assertGreaterEqual(cycles, model.limit)


class StrandedLevel1(ReviewCase):

    def level2_pair(self, harness):
        model = harness.model
        first = make_desc(1, 64, 1)
        second = make_desc(2, 64, 2)
        harness.put(first, (1 << model.shift2) + (10 << model.shift1))
        harness.put(second, (1 << model.shift2) + (2 << model.shift1))
        return first, second

    def test_move_behind_v_is_clamped(self):
        harness = self.harness()
        first, second = self.level2_pair(harness)
        harness.cycle(pull=False)
        harness.cycle(pull=False)
        self.assertEqual(harness.model.middle_offset(), 10)
        self.assertEqual(len(harness.model.levels[1][10]), 2)
        harness.drain()
        self.assertEqual(harness.failures, [])
        self.assertEqual(harness.served, [first, second])

    # a pull serves the first descriptor from level 1, and V stays because the engine's move targets bin 2
    def test_level1_serve_keeps_v_below_a_move_target(self):
        harness = self.harness()
        first, second = self.level2_pair(harness)
        harness.cycle(pull=False)
        harness.cycle()
        model = harness.model
        self.assertEqual(harness.served, [first])
        self.assertEqual(model.middle_offset(), 0)
        self.assertEqual(len(model.levels[1][2]), 1)
        harness.drain()
        self.assertEqual(harness.served, [first, second])
        self.assertEqual(harness.failures, [])

    # a clamp against the V read before a step of the same cycle leaves the descriptor behind V
    def test_clamp_with_stale_v_is_caught(self):
        harness = self.harness()
        self.level2_pair(harness)
        harness.cycle()
        model = harness.model
        entry = model._pop(2, 1)
        target = max(entry.offset, model.middle_offset())
        model._step()
        model._push(1, target, entry)
        self.assertEqual(target, 2)
        self.assertIn("level-1 bin 2 behind V", harness.checker.check())


class Level1Serve(ReviewCase):

    # entries placed straight into the due level-2 bin, as the moves of a drain would find them
    def due_level2(self, harness, entries):
        model = harness.model
        for desc, offset in entries:
            harness.events.append((model.cycle, "enq", desc))
            model._push(2, model.coarse_index() & model.mask, Entry(desc, offset << model.shift1, offset))
            model.held += 1

    def test_served_level2_moves_set_v(self):
        harness = self.harness()
        model = harness.model
        first = make_desc(1, 64, 1)
        second = make_desc(1, 64, 2)
        self.due_level2(harness, [(first, 3), (second, 7)])
        harness.cycle()
        self.assertEqual((harness.served, model.middle_offset(), model.fine_offset()), ([first], 3, 0))
        harness.cycle()
        self.assertEqual((harness.served, model.middle_offset(), model.fine_offset()), ([first, second], 7, 0))
        self.assertEqual(model.stats["serve_level2"], 2)
        self.assertEqual(model.stats["pull_empty"], 0)
        harness.drain()
        self.assertEqual(harness.failures, [])

    def test_level1_serve_during_drain(self):
        harness = self.harness()
        model = harness.model
        early = make_desc(1, 64, 1)
        late = make_desc(2, 64, 2)
        harness.put(early, 3 << model.shift1)
        self.due_level2(harness, [(late, 9)])
        harness.cycle()
        self.assertEqual((harness.served, model.middle_offset()), ([early], 3))
        self.assertEqual(model.stats["serve_step"], 1)
        harness.drain()
        self.assertEqual(harness.failures, [])
        self.assertEqual(harness.served, [early, late])

    # A serve leaves bin 3 with one descriptor as V reaches it. The engine, done with level 2, must not load bin 3
    # before the serve's new head is written, or it moves the served descriptor again and loses the other.
    def stale_case(self, stale_head):
        harness = self.harness(stale_head=stale_head)
        model = harness.model
        first = make_desc(1, 64, 1)
        second = make_desc(2, 64, 2)
        other = make_desc(3, 64, 3)
        harness.put(first, 3 << model.shift1)
        harness.put(second, 3 << model.shift1)
        self.due_level2(harness, [(other, 20)])
        harness.cycle()
        self.assertEqual((harness.served, model.middle_offset()), ([first], 3))
        for _ in range(6):
            harness.cycle(pull=False)
        harness.drain()
        return harness

    def test_engine_load_waits_for_serve_in_flight(self):
        harness = self.stale_case(stale_head=False)
        self.assertEqual(harness.failures, [])
        self.assertEqual(sorted(harness.served), sorted([make_desc(1, 64, 1), make_desc(2, 64, 2), make_desc(3, 64, 3)]))

    def test_stale_head_load_is_caught(self):
        harness = self.stale_case(stale_head=True)
        self.assertEqual(harness.model.stats["stale_load"], 1)
        self.assertTrue(any("returned but not held" in failure for failure in harness.failures))
        self.assertNotIn(make_desc(2, 64, 2), harness.served)


class FullStore(ReviewCase):

    def test_paused_pulls_with_level2_backlog(self):
        harness = self.harness()
        model = harness.model
        for flow in range(512):
            model.write_weight(flow, 65535)
        handle = 0
        offer = None
        for cycle in range(6000):
            if offer is None:
                handle += 1
                offer = make_desc(handle % 512, 64, handle)
            if cycle == 3000:
                moves = model.stats["move_level2"]
            accepted, _ = harness.cycle(pull=cycle < 3000, offer=offer)
            if accepted:
                offer = None
        self.assertEqual(model.held, model.limit)
        self.assertGreater(model.stats["move_level2"] - moves, 100)
        harness.drain()
        self.assertEqual(harness.failures, [])
        self.assertEqual(model.stats["dequeue"], model.stats["enqueue"])


class LateTag(ReviewCase):

    def test_late_tag_behind_draining_level2_bin(self):
        harness = self.harness()
        model = harness.model
        fillers = [make_desc(7, 64, handle) for handle in range(1, 21)]
        for desc in fillers:
            harness.put(desc, (1 << model.shift2) + (30 << model.shift1))
        early = make_desc(3, 64, 100)
        late = make_desc(3, 64, 101)
        harness.put(early, (1 << model.shift2) + (1 << model.shift1))
        for _ in range(4):
            harness.cycle()
        self.assertEqual(model.middle_offset(), 30)
        placement = harness.put(late, (1 << model.shift2) + (2 << model.shift1))
        self.assertTrue(placement.raised)
        self.assertEqual((placement.level, placement.rule), (2, 2))
        harness.drain()
        self.assertEqual(harness.failures, [])
        self.assertLess(harness.served.index(early), harness.served.index(late))

    def test_late_tag_behind_draining_level1_bin(self):
        harness = self.harness()
        model = harness.model
        for handle in range(1, 6):
            harness.put(make_desc(7, 64, handle), (1 << model.shift1) + (20 << model.gran))
        early = make_desc(3, 64, 100)
        late = make_desc(3, 64, 101)
        harness.put(early, (1 << model.shift1) + (1 << model.gran))
        for _ in range(3):
            harness.cycle()
        self.assertEqual(model.fine_offset(), 20)
        placement = harness.put(late, (1 << model.shift1) + (2 << model.gran))
        self.assertTrue(placement.raised)
        self.assertEqual((placement.level, placement.rule), (1, 3))
        harness.drain()
        self.assertEqual(harness.failures, [])
        self.assertLess(harness.served.index(early), harness.served.index(late))

    # the first descriptor's tag lies three fine bins ahead
    def test_late_tags_from_pipeline_delay(self):
        harness = self.harness(append_delay=2)
        harness.model.write_weight(1, 1 << (harness.model.gran - 10))
        harness.cycle(pull=False, offer=make_desc(1, 3 << 10, 1))
        for _ in range(3):
            harness.cycle(pull=False)
        first = make_desc(2, 100, 2)
        second = make_desc(2, 100, 3)
        harness.cycle(pull=False, offer=first)
        harness.cycle(pull=True, offer=second)
        harness.drain()
        self.assertEqual(harness.model.stats["raised"], 1)
        self.assertEqual(harness.failures, [])
        self.assertLess(harness.served.index(first), harness.served.index(second))


for bins in BINS_UNDER_TEST:
    for case in (MigrationRate, FreedNodes, StrandedLevel1, Level1Serve, FullStore, LateTag):
        name = "%sBins%d" % (case.__name__, bins)
        globals()[name] = type(name, (case, unittest.TestCase), {"bins": bins})


if __name__ == "__main__":
    unittest.main()
