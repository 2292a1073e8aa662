from collections import Counter, deque

MASK48 = (1 << 48) - 1
NODES = 1024
FLOWS = 512
BINS = 32
MAX_INCREMENT = 16383 * 65535


def bin_bits(bins):
    bits = bins.bit_length() - 1
    if bins != 1 << bits or not 32 <= bins <= 128:
        raise ValueError("BINS must be 32, 64 or 128, not %d" % bins)
    return bits


# The lowest G fits the largest increment in the level-2 window of BINS - 1 level-2 bins, and GRAN takes the two
# values above it as well.
def gran_range(bins=BINS):
    bits = bin_bits(bins)
    low = 0
    while (bins - 1) << (low + 2 * bits) <= MAX_INCREMENT:
        low += 1
    return low, low + 2


def clamp_gran(value, bins=BINS):
    low, high = gran_range(bins)
    return min(max(value, low), high)


class ModelError(Exception):
    pass


def diff48(a, b):
    d = (a - b) & MASK48
    return d - (1 << 48) if d >> 47 else d


def make_desc(flow, length, handle, port=0):
    return (port & 0x7) << 45 | (flow & 0x1FF) << 36 | (length & 0x3FFF) << 22 | (handle & 0x3FFFFF)


def desc_flow(desc):
    return (desc >> 36) & 0x1FF


def desc_length(desc):
    return (desc >> 22) & 0x3FFF


class Entry:
    __slots__ = ("desc", "tag", "offset")

    def __init__(self, desc, tag, offset):
        self.desc = desc
        self.tag = tag
        self.offset = offset


class Placement:
    __slots__ = ("tag", "raised", "level", "bin", "offset", "rule")

    def __init__(self, tag, raised, level, bin, offset, rule):
        self.tag = tag
        self.raised = raised
        self.level = level
        self.bin = bin
        self.offset = offset
        self.rule = rule


def place(tag, virtual_time, gran, draining2=False, draining1=False, bins=BINS):
    bits = bin_bits(bins)
    mask = bins - 1
    shift1 = gran + bits
    shift2 = gran + 2 * bits

    raised = diff48(tag, virtual_time) < 0
    if raised:
        tag = virtual_time
    same2 = tag >> shift2 == virtual_time >> shift2
    same1 = tag >> shift1 == virtual_time >> shift1
    fine = (tag >> gran) & mask
    middle = (tag >> shift1) & mask

    if same2 and draining2:
        return Placement(tag, raised, 2, (virtual_time >> shift2) & mask, middle, 2)
    if same1 and draining1:
        return Placement(tag, raised, 1, (virtual_time >> shift1) & mask, fine, 3)
    if same1:
        return Placement(tag, raised, 0, fine, 0, 4)
    if same2:
        return Placement(tag, raised, 1, middle, fine, 5)
    return Placement(tag, raised, 2, (tag >> shift2) & mask, middle, 6)


# One call of step() is one core cycle. The model has no banks and no pipeline stages: a pull is answered in the
# cycle it is made, a move reads and writes in one cycle, and a tag is formed and appended in its arrival cycle
# unless append_delay holds it back to reproduce a tag that V has overtaken.
class Slice:

    def __init__(self, gran=None, bins=BINS, virtual_time=0, append_delay=0, engine_stall=None, step_stall=None,
                 trace=None, stale_head=False):
        self.bins = bins
        self.bits = bin_bits(bins)
        self.mask = bins - 1
        self.limit = NODES - 3 * bins
        self.gran_min, self.gran_max = gran_range(bins)
        self.gran = self.gran_min if gran is None else clamp_gran(gran, bins)
        self.virtual_time = virtual_time & MASK48 & ~((1 << self.gran) - 1)
        # V and the last tags also without wrap, so that a last tag stays behind V however far V moves past it
        self.time_total = self.virtual_time
        self.last_total = [self.time_total] * FLOWS
        self.inverse_weight = [1] * FLOWS
        self.levels = [[deque() for _ in range(bins)] for _ in range(3)]
        self.occupancy = [0, 0, 0]
        self.pipeline = deque()
        self.held = 0
        self.cycle = 0
        self.append_delay = append_delay
        self.engine_stall = engine_stall
        self.step_stall = step_stall
        self.trace = trace
        self.stats = Counter()
        self.moved_from_due2 = False
        self.removed_from_due1 = False
        self.binning_time = None
        self.engine_level1 = False
        self.engine_used = False
        self.level1_flight = None
        self.stale_head = stale_head

    # fields of V
    @property
    def shift1(self):
        return self.gran + self.bits

    @property
    def shift2(self):
        return self.gran + 2 * self.bits

    def fine_offset(self):
        return (self.virtual_time >> self.gran) & self.mask

    def middle_offset(self):
        return (self.virtual_time >> self.shift1) & self.mask

    def coarse_index(self):
        return self.virtual_time >> self.shift2

    def window_end(self):
        return self.window_end_total() & MASK48

    def window_end_total(self):
        return (((self.time_total >> self.shift2) + self.bins) << self.shift2) - 1

    def occupancy_total(self):
        return self.held + len(self.pipeline)

    def is_empty(self):
        return self.occupancy_total() == 0

    # configuration
    def write_gran(self, value):
        if not self.is_empty():
            return False
        self.gran = clamp_gran(value, self.bins)
        self.virtual_time &= ~((1 << self.gran) - 1)
        self.time_total &= ~((1 << self.gran) - 1)
        return True

    def write_weight(self, flow, inverse_weight):
        self.inverse_weight[flow] = inverse_weight & 0xFFFF

    def last_tag(self, flow):
        return self.last_total[flow] & MASK48

    # a 48-bit last tag is taken within 2^47 of V, as the signed comparison reads it for a flow of age zero
    def set_last(self, flow, tag):
        self.last_total[flow] = self.time_total + diff48(tag, self.virtual_time)

    # bins
    def _push(self, level, index, entry):
        self.levels[level][index].append(entry)
        self.occupancy[level] |= 1 << index

    def _pop(self, level, index):
        queue = self.levels[level][index]
        entry = queue.popleft()
        if not queue:
            self.occupancy[level] &= ~(1 << index)
        return entry

    def _set_virtual_time(self, value):
        if diff48(value, self.virtual_time) < 0:
            raise ModelError("V would decrease from %012x to %012x" % (self.virtual_time, value))
        if value & MASK48 < self.virtual_time:
            self.stats["wrap"] += 1
        self.time_total += diff48(value, self.virtual_time)
        self.virtual_time = value & MASK48

    def due2_draining(self):
        slot = self.coarse_index() & self.mask
        return bool(self.occupancy[2] >> slot & 1) or self.moved_from_due2

    def due1_draining(self):
        return bool(self.occupancy[1] >> self.middle_offset() & 1) or self.removed_from_due1

    # tag stage
    def form_tag(self, desc):
        flow = desc_flow(desc)
        increment = desc_length(desc) * self.inverse_weight[flow]
        tag = max(self.time_total, self.last_total[flow]) + increment
        end = self.window_end_total()
        if tag > end:
            tag = end
            self.stats["saturated"] += 1
        self.last_total[flow] = tag
        return tag & MASK48

    # append stage
    def append(self, desc, tag, staged=False):
        result = place(tag, self.virtual_time, self.gran, self.due2_draining(), self.due1_draining(), self.bins)
        if staged and self.binning_time is not None:
            early = place(tag, self.binning_time, self.gran, self.due2_draining(), self.due1_draining(), self.bins)
            if (early.level, early.bin) != (result.level, result.bin):
                raise ModelError("append binned against V before a level-1 serve of its cycle")
        if result.raised:
            self.stats["raised"] += 1
        self.stats["rule%d" % result.rule] += 1
        self._push(result.level, result.bin, Entry(desc, result.tag, result.offset))
        self.held += 1
        if self.held + 3 * self.bins > NODES:
            raise ModelError("no free node for an append")
        return result

    # dequeue
    def _dequeue(self, target=None):
        if self.occupancy[0]:
            index = (self.occupancy[0] & -self.occupancy[0]).bit_length() - 1
            if index < self.fine_offset():
                raise ModelError("level-0 bin %d behind V" % index)
            entry = self._pop(0, index)
            start = (self.virtual_time >> self.shift1 << self.shift1) + (index << self.gran)
            self._set_virtual_time(start)
            self.stats["dequeue_level0"] += 1
        elif self.occupancy[1]:
            index = (self.occupancy[1] & -self.occupancy[1]).bit_length() - 1
            if index < self.middle_offset():
                raise ModelError("level-1 bin %d behind V" % index)
            if not self.due2_draining() or self.engine_level1:
                self.stats["pull_empty"] += 1
                return None
            if index == self.middle_offset():
                self.removed_from_due1 = True
                self.stats["pass_through"] += 1
            elif target is not None and target < index:
                self.stats["serve_level1"] += 1
            else:
                self.binning_time = self.virtual_time
                self._set_virtual_time((self.coarse_index() << self.shift2) + (index << self.shift1))
                self.stats["serve_level1"] += 1
                self.stats["serve_step"] += 1
            entry = self._pop(1, index)
            self.level1_flight = (self.cycle + 3, index, entry)
        elif target is not None:
            entry = self._pop(2, self.coarse_index() & self.mask)
            self.moved_from_due2 = True
            if target > self.middle_offset():
                self._set_virtual_time((self.coarse_index() << self.shift2) + (target << self.shift1))
            self.stats["move_level2"] += 1
            self.stats["serve_level2"] += 1
            self.engine_used = True
        else:
            self.stats["pull_empty"] += 1
            return None
        self.held -= 1
        return entry.desc

    # V steps
    def _step(self):
        if self.occupancy[0] or self.occupancy[1] >> self.middle_offset() & 1:
            return
        if self.occupancy[1]:
            index = (self.occupancy[1] & -self.occupancy[1]).bit_length() - 1
            if index <= self.middle_offset():
                raise ModelError("level-1 bin %d behind V" % index)
            self._set_virtual_time((self.coarse_index() << self.shift2) + (index << self.shift1))
            self.engine_level1 = False
            self.stats["step_level1"] += 1
            return
        due = self.coarse_index() & self.mask
        if self.occupancy[2] >> due & 1 or not self.occupancy[2]:
            return
        for distance in range(1, self.bins):
            if self.occupancy[2] >> ((due + distance) & self.mask) & 1:
                self._set_virtual_time(((self.coarse_index() + distance) << self.shift2) & MASK48)
                self.stats["step_level2"] += 1
                return

    # level-1 bin that the engine's level-2 move of this cycle targets, clamped against V at the start of the cycle
    def _level2_target(self):
        queue = self.levels[2][self.coarse_index() & self.mask]
        if not queue:
            return None
        return max(queue[0].offset, self.middle_offset())

    # migration engine
    def _migrate(self):
        due = self.coarse_index() & self.mask
        if self.occupancy[2] >> due & 1:
            entry = self._pop(2, due)
            target = max(entry.offset, self.middle_offset())
            if self.binning_time is not None:
                early = max(entry.offset, (self.binning_time >> self.shift1) & self.mask)
                if early != target:
                    raise ModelError("level-2 move clamped against V before a level-1 serve of its cycle")
            entry.offset = 0
            self._push(1, target, entry)
            self.moved_from_due2 = True
            self.stats["move_level2"] += 1
        elif self.occupancy[1] >> self.middle_offset() & 1:
            if not self.engine_level1 and not self._load_level1():
                return
            entry = self._pop(1, self.middle_offset())
            target = max(entry.offset, self.fine_offset())
            self._push(0, target, entry)
            self.removed_from_due1 = True
            self.stats["move_level1"] += 1
            if not self.occupancy[1] >> self.middle_offset() & 1:
                self.engine_level1 = False

    # The engine loads the due level-1 bin's head from the bin table, which a level-1 serve rewrites only in its
    # fourth cycle, so the load waits while a serve is chosen or in flight. With stale_head the load goes ahead and
    # the served entry is moved again in place of the bin's head, which is lost.
    def _load_level1(self):
        flight = self.level1_flight
        if flight is not None and flight[0] >= self.cycle:
            if not self.stale_head:
                return False
            if flight[1] == self.middle_offset():
                served = flight[2]
                self._pop(1, self.middle_offset())
                self.levels[1][self.middle_offset()].appendleft(Entry(served.desc, served.tag, served.offset))
                self.occupancy[1] |= 1 << self.middle_offset()
                self.stats["stale_load"] += 1
        self.engine_level1 = True
        return True

    # one cycle: dequeue, V step, move, tag, append
    def step(self, offer=None, pull=False):
        self.moved_from_due2 = False
        self.removed_from_due1 = False
        self.binning_time = None
        self.engine_used = False
        accepted = offer is not None and self.occupancy_total() < self.limit
        staged = bool(self.pipeline) and self.pipeline[0][0] <= self.cycle

        engine = not (self.engine_stall and self.engine_stall())
        out = self._dequeue(self._level2_target() if engine and self.due2_draining() else None) if pull else None
        if out is None and not (self.step_stall and self.step_stall()):
            self._step()

        # a V step above comes first, so the move's target is clamped against the V that holds after it, and a served
        # level-2 move was this cycle's move
        if engine and not self.engine_used:
            self._migrate()

        if accepted:
            self.pipeline.append((self.cycle + self.append_delay, offer, self.form_tag(offer)))
            self.stats["enqueue"] += 1
            if self.trace is not None:
                self.trace.append((self.cycle, "enq", offer))
        if self.pipeline and self.pipeline[0][0] <= self.cycle:
            _, desc, tag = self.pipeline.popleft()
            self.append(desc, tag, staged)

        if out is not None:
            self.stats["dequeue"] += 1
            if self.trace is not None:
                self.trace.append((self.cycle, "deq", out))
        self.cycle += 1
        return accepted, out

    def entries(self):
        for level in range(3):
            for index in range(self.bins):
                for entry in self.levels[level][index]:
                    yield level, index, entry
