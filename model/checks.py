from collections import defaultdict, deque

from wfq_model import FLOWS, diff48, desc_flow


class StateChecker:

    def __init__(self, model, flows=range(FLOWS)):
        self.model = model
        self.flows = list(flows)
        self.previous_time = model.virtual_time

    def check(self):
        model = self.model
        failures = []
        time = model.virtual_time

        # V
        if diff48(time, self.previous_time) < 0:
            failures.append("V decreased from %012x to %012x" % (self.previous_time, time))
        if time & ((1 << model.gran) - 1):
            failures.append("V %012x is not a fine-bin start" % time)
        self.previous_time = time

        # conservation
        counted = sum(len(queue) for level in model.levels for queue in level)
        if counted != model.held:
            failures.append("bins hold %d descriptors, count says %d" % (counted, model.held))
        if model.occupancy_total() > model.limit:
            failures.append("%d descriptors held, limit %d" % (model.occupancy_total(), model.limit))
        for level in range(3):
            bitmap = sum(1 << index for index in range(model.bins) if model.levels[level][index])
            if bitmap != model.occupancy[level]:
                failures.append("level-%d bitmap %x, bins %x" % (level, model.occupancy[level], bitmap))

        # positions against V
        start = model.coarse_index() << model.shift2
        reach = diff48(model.window_end(), time)
        fine = model.fine_offset()
        middle = model.middle_offset()
        for level, index, entry in model.entries():
            if level == 0 and index < fine:
                failures.append("level-0 bin %d behind V" % index)
            if level == 1 and index < middle:
                failures.append("level-1 bin %d behind V" % index)
            if level == 2 and (entry.tag >> model.shift2) & model.mask != index:
                failures.append("tag %012x in level-2 slot %d" % (entry.tag, index))
            if diff48(entry.tag, start) < 0 or diff48(entry.tag, time) > reach:
                failures.append("tag %012x outside the window of V %012x" % (entry.tag, time))
        for flow in self.flows:
            if model.last_total[flow] > model.window_end_total():
                failures.append("last tag %012x of flow %d beyond the window end" % (model.last_tag(flow), flow))
        return failures


# events: (cycle, "enq" or "deq", descriptor)
def check_trace(events, limit):
    failures = []
    waiting = defaultdict(deque)
    held = set()
    for cycle, kind, desc in events:
        flow = desc_flow(desc)
        if kind == "enq":
            if desc in held:
                failures.append("cycle %d: %012x accepted while already held" % (cycle, desc))
            held.add(desc)
            waiting[flow].append(desc)
            if len(held) > limit:
                failures.append("cycle %d: %d descriptors held, limit %d" % (cycle, len(held), limit))
        elif kind == "deq":
            if desc not in held:
                failures.append("cycle %d: %012x returned but not held" % (cycle, desc))
                continue
            held.discard(desc)
            expected = waiting[flow][0]
            if expected != desc:
                failures.append("cycle %d: flow %d returned %012x before %012x" % (cycle, flow, desc, expected))
            waiting[flow].remove(desc)
        else:
            failures.append("cycle %d: unknown event %s" % (cycle, kind))
    return failures


def read_trace(path):
    events = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].split()
            if line:
                events.append((int(line[0]), line[1], int(line[2], 16)))
    return events
