import unittest
from unittest import mock

from wfq_model import FLOWS, MASK48, Slice, diff48, gran_range, make_desc, desc_flow

MULTIPLE = 1 << 45
DRIVE_LENGTH = 16383
DRIVE_WEIGHT = 65535
CHECK_LENGTH = 64


# Every flow writes a tag near V = 0. Then a driving flow moves V by five multiples of 2^45 a segment, so that every
# other flow's last tag lies from 2^47 to 2^48 behind V, and each of those flows is enqueued once. Its tag must be V
# plus its own increment, and it must leave before every descriptor of the driving flow taken after it. The second
# segment takes V past 2^48.
def stale_flow_run(segments):
    model = Slice(gran=gran_range()[1])
    failures = []
    handle = 0
    for flow in range(FLOWS):
        handle += 1
        while not model.step(make_desc(flow, CHECK_LENGTH, handle), True)[0]:
            pass
    while not model.is_empty():
        model.step(None, True)

    for segment in range(segments):
        driver = segment
        model.write_weight(driver, DRIVE_WEIGHT)
        outstanding = 0
        target = model.time_total + 5 * MULTIPLE

        def cycle(offer=None):
            nonlocal handle, outstanding
            if offer is None and outstanding < 3:
                handle += 1
                offer = make_desc(driver, DRIVE_LENGTH, handle)
            accepted, out = model.step(offer, True)
            if accepted and desc_flow(offer) == driver:
                outstanding += 1
            if out is not None and desc_flow(out) == driver:
                outstanding -= 1
            return accepted, out

        while model.time_total < target:
            cycle()

        for flow in range(FLOWS):
            if flow == driver:
                continue
            handle += 1
            checked_handle = handle
            checked = make_desc(flow, CHECK_LENGTH, handle)
            while not cycle(checked)[0]:
                pass
            expected = model.time_total + CHECK_LENGTH * model.inverse_weight[flow]
            if model.last_total[flow] != expected:
                failures.append("segment %d flow %d: tag %012x, V %012x" % (segment, flow, model.last_tag(flow),
                                                                          model.virtual_time))
            overtaken = 0
            while True:
                _, out = cycle()
                if out == checked:
                    break
                if out is not None and desc_flow(out) == driver and (out & 0x3FFFFF) > checked_handle:
                    overtaken += 1
            if overtaken:
                failures.append("segment %d flow %d: %d later descriptors of flow %d left first" % (segment, flow,
                                                                                                 overtaken, driver))
        if failures:
            break
    return model, failures


# the comparison of a last tag with V on their 48-bit difference alone, as before the flow ages
def signed_form_tag(self, desc):
    flow = desc_flow(desc)
    increment = (desc >> 22 & 0x3FFF) * self.inverse_weight[flow]
    last = self.last_tag(flow)
    base = self.virtual_time if diff48(self.virtual_time, last) > 0 else last
    tag = (base + increment) & MASK48
    end = self.window_end()
    if diff48(tag, self.virtual_time) > diff48(end, self.virtual_time):
        tag = end
    self.last_total[flow] = self.time_total + diff48(tag, self.virtual_time)
    return tag


class StaleLastTags(unittest.TestCase):

    def test_stale_last_tags_are_behind_v(self):
        model, failures = stale_flow_run(2)
        self.assertEqual(failures[:5], [])
        self.assertGreater(model.stats["wrap"], 0)
        self.assertGreaterEqual(model.time_total, 10 * MULTIPLE)

    def test_signed_comparison_is_caught(self):
        with mock.patch.object(Slice, "form_tag", signed_form_tag):
            _, failures = stale_flow_run(1)
        self.assertGreaterEqual(len(failures), FLOWS - 1)


if __name__ == "__main__":
    unittest.main()
