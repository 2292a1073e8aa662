import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import sys

import odb

WIDTH = 8192
ALL = (1 << WIDTH) - 1
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_PINS = {"CLK"}


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|~()]", expression):
        raise ValueError(f"unparsed function: {text}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(f"({expression}) & ALL", text, "eval")
    return names, code


class Design:
    """A flat netlist read from an odb database, as gates, leaves and observed pins."""

    def __init__(self, path, functions):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.functions = functions
        self.gates = {}          # inst name -> (master, {input pin: net}, {output pin: net})
        self.driver = {}         # net -> ("gate", inst, pin) | ("leaf", key, polarity) | ("const", value)
        self.loads = {}          # net -> [(inst, pin)] and ("port", name)
        self.observed = {}       # key -> net
        self.sink = {}           # key -> (inst, pin) or ("port", name)
        self.flops = {}          # inst name -> master
        self.clock_nets = set()
        for bterm in self.block.getBTerms():
            net = bterm.getNet()
            if net is None or bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = net.getName()
            if bterm.getIoType() == "INPUT":
                self.driver[name] = ("leaf", "port:" + bterm.getName(), 1)
            else:
                self.observed["port:" + bterm.getName()] = name
                self.sink["port:" + bterm.getName()] = ("port", bterm.getName())
        for inst in self.block.getInsts():
            master = inst.getMaster()
            master_name = master.getName()
            name = inst.getName()
            if PHYSICAL.match(master_name):
                continue
            pins = {}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pins[iterm.getMTerm().getName()] = (net.getName(), iterm.isOutputSignal())
            if master.isBlock():
                for pin, (net, output) in pins.items():
                    if output:
                        self.driver[net] = ("leaf", f"macro:{name}/{pin}", 1)
                    else:
                        self.add_observed(f"macro:{name}/{pin}", net, name, pin)
                continue
            if FLOP.match(master_name):
                self.flops[name] = master_name
                for pin, (net, output) in pins.items():
                    if output:
                        self.driver[net] = ("leaf", f"reg:{name}", 0 if pin == "QN" else 1)
                    elif pin == "D":
                        self.add_observed(f"reg:{name}", net, name, pin)
                    elif pin in CLOCK_PINS:
                        self.clock_nets.add(net)
                continue
            if master_name.startswith("ICG"):
                for pin, (net, output) in pins.items():
                    if output:
                        self.clock_nets.add(net)
                    elif pin in ("ENA", "SE"):
                        self.add_observed(f"gate:{name}/{pin}", net, name, pin)
                    else:
                        self.clock_nets.add(net)
                continue
            if master_name.startswith("TIEHI"):
                for pin, (net, output) in pins.items():
                    self.driver[net] = ("const", ALL)
                continue
            if master_name.startswith("TIELO"):
                for pin, (net, output) in pins.items():
                    self.driver[net] = ("const", 0)
                continue
            cell_functions = functions.get(master_name)
            if not cell_functions:
                raise SystemExit(f"eco patch: no function for {master_name} ({name})")
            inputs = {pin: net for pin, (net, output) in pins.items() if not output}
            outputs = {pin: net for pin, (net, output) in pins.items() if output}
            for pin, net in outputs.items():
                if pin not in cell_functions:
                    raise SystemExit(f"eco patch: no function for {master_name}/{pin}")
                self.driver[net] = ("gate", name, pin)
            for pin, net in inputs.items():
                self.loads.setdefault(net, []).append((name, pin))
            self.gates[name] = (master_name, inputs, outputs)
        for key, net in self.observed.items():
            self.loads.setdefault(net, []).append(self.sink[key])

    def add_observed(self, key, net, inst, pin):
        self.observed[key] = net
        self.sink[key] = (inst, pin)

    def order(self):
        """Gates in an order where every input is known before it is read."""
        pending = {}
        users = {}
        for name, (master, inputs, outputs) in self.gates.items():
            count = 0
            for net in set(inputs.values()):
                if self.driver.get(net, ("none",))[0] == "gate":
                    count += 1
                    users.setdefault(net, []).append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for net in set(self.gates[name][2].values()):
                for user in users.get(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        if len(ordered) != len(self.gates):
            raise SystemExit(f"eco patch: combinational loop ({len(self.gates) - len(ordered)} gates not ordered)")
        return ordered

    def simulate(self, leaves, compiled):
        values = {}
        for net, source in self.driver.items():
            if source[0] == "leaf":
                value = leaves(source[1])
                values[net] = value if source[2] else value ^ ALL
            elif source[0] == "const":
                values[net] = source[1]
        for name in self.order():
            master, inputs, outputs = self.gates[name]
            scope = {pin: values.get(net, 0) for pin, net in inputs.items()}
            scope["ALL"] = ALL
            for pin, net in outputs.items():
                names, code = compiled[(master, pin)]
                values[net] = eval(code, {"__builtins__": {}}, scope)
        return values


def leaf_values(seed, fixed, twins):
    """Random values, a bit for each vector. In a quarter of the vectors every leaf bit of the same index within its
    bus takes one value, and in another quarter every leaf does, each with rare flips, so that comparisons between
    buses come out equal often enough to be seen."""
    cache = {}
    quarter = WIDTH // 4
    low = (1 << quarter) - 1

    def draw(text):
        return random.Random(hashlib.sha256(f"{seed}:{text}".encode()).digest()).getrandbits(WIDTH)

    def sparse(text):
        flips = draw(text + ":flip1") & draw(text + ":flip2") & draw(text + ":flip3") & draw(text + ":flip4")
        return flips

    def value(key):
        key = twins.get(key, key)
        if key in fixed:
            return fixed[key]
        if key not in cache:
            index = re.findall(r"\\?\[(\d+)\\?\]", key)
            by_index = draw("index:" + (index[-1] if index else "none")) ^ sparse(key + ":index")
            common = draw("common") ^ sparse(key + ":common")
            free = draw(key)
            cache[key] = ((free & ((1 << (2 * quarter)) - 1))
                          | ((by_index & low) << (2 * quarter))
                          | ((common & low) << (3 * quarter)))
        return cache[key]

    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--twin", action="append", default=[],
                        help="NEW=OLD: a register that only the new synthesis has, and the old register whose value "
                             "it holds wherever the new design behaves as the old one")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1: an input held in functional mode")
    parser.add_argument("--ignore", action="append", default=[], help="observed point not compared (glob)")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--compare", action="store_true",
                        help="only compare the layout with the synthesis at every observed point, registers by name")
    args = parser.parse_args()

    functions = {}
    for path in args.liberty:
        for file in sorted(glob.glob(path)):
            for cell, pins in liberty_functions([file]).items():
                functions.setdefault(cell, {}).update(pins)
    functions = {cell: pins for cell, pins in functions.items() if pins}

    layout = Design(args.layout, functions)
    synth = Design(args.synth, functions)
    compiled = {}
    for design in (layout, synth):
        for master, inputs, outputs in design.gates.values():
            for pin in outputs:
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = compile_function(functions[master][pin])

    fixed = {}
    for entry in args.hold:
        port, value = entry.split("=")
        fixed["port:" + port] = ALL if value == "1" else 0
    twins = {}
    for entry in args.twin:
        new, old = entry.split("=")
        twins["reg:" + new] = "reg:" + old
    ignored = [re.compile(glob_to_regex(pattern)) for pattern in args.ignore]

    def compared(key):
        return not any(pattern.match(key) for pattern in ignored)

    if args.compare:
        compare(layout, synth, compiled, fixed, compared, args)
        return
    if not args.tcl:
        raise SystemExit("eco patch: --tcl is needed unless --compare is given")

    new_flops = sorted(set(synth.flops) - set(layout.flops))
    missing = sorted(set(layout.flops) - set(synth.flops))
    if missing:
        raise SystemExit(f"eco patch: registers of the layout that the synthesis lacks: {missing[:10]}")
    for flop in new_flops:
        if "reg:" + flop not in twins:
            raise SystemExit(f"eco patch: new register {flop} has no --twin")

    # A: every register free. B: each new register equal to its twin, where both designs must agree.
    free = leaf_values(1, fixed, {})
    twinned = leaf_values(1, fixed, twins)
    old_values = layout.simulate(free, compiled)
    new_free = synth.simulate(free, compiled)
    new_twinned = synth.simulate(twinned, compiled)

    for key, net in synth.observed.items():
        if key in layout.observed and compared(key):
            if new_twinned[net] != old_values[layout.observed[key]]:
                raise SystemExit(f"eco patch: {key} differs even with every new register equal to its twin")

    by_value = {}
    for net, value in new_free.items():
        if net not in synth.clock_nets:
            by_value.setdefault(value, net)
    by_twinned = {}
    for net, value in new_twinned.items():
        if net not in synth.clock_nets:
            by_twinned.setdefault(value, []).append(net)

    # changed nets of the layout and the new net that each becomes
    changed = {}
    for net, value in old_values.items():
        if net in layout.clock_nets or value in by_value or value ^ ALL in by_value:
            continue
        candidates = [candidate for candidate in by_twinned.get(value, []) if new_free[candidate] != value]
        if candidates:
            changed[net] = (candidates[0], False)
            continue
        candidates = [candidate for candidate in by_twinned.get(value ^ ALL, [])
                      if new_free[candidate] != value ^ ALL]
        if candidates:
            changed[net] = (candidates[0], True)

    # nets whose value a change can reach are not reused
    fanout = {}
    for name, (master, inputs, outputs) in layout.gates.items():
        for net in inputs.values():
            fanout.setdefault(net, set()).update(outputs.values())
    unstable = set()
    stack = list(changed)
    while stack:
        net = stack.pop()
        if net in unstable:
            continue
        unstable.add(net)
        stack.extend(fanout.get(net, ()))

    # earliest changed nets: driven by a gate whose inputs are all stable
    points = []
    for net in changed:
        source = layout.driver.get(net)
        if source and source[0] == "gate":
            inputs = layout.gates[source[1]][1].values()
            if not any(input_net in unstable for input_net in inputs):
                points.append(net)
        else:
            points.append(net)
    points.sort()

    stable_by_value = {}
    for net, value in old_values.items():
        if net not in unstable and net not in layout.clock_nets:
            stable_by_value.setdefault(value, net)

    edits = Patch(args.prefix)
    for flop in new_flops:
        master, pins = synth_flop(synth, flop)
        edits.new_flop(flop, master, twins["reg:" + flop][4:])

    implemented = {}
    reuse = stable_by_value

    def implement(net):
        """the layout's net for a net of the new synthesis, copying its logic where the layout has none"""
        if net in implemented:
            return implemented[net]
        value = new_free[net]
        if value in reuse:
            implemented[net] = reuse[value]
            return implemented[net]
        if value ^ ALL in reuse:
            cell, nets = edits.new_gate(args.inverter, {"A": reuse[value ^ ALL]}, ["Y"])
            implemented[net] = nets["Y"]
            return implemented[net]
        source = synth.driver[net]
        if source[0] == "leaf":
            key = source[1]
            if key.startswith("reg:") and key[4:] in new_flops:
                implemented[net] = edits.flop_output(key[4:], "QN" if source[2] == 0 else "Q")
                return implemented[net]
            raise SystemExit(f"eco patch: leaf {key} of the new synthesis has no net in the layout")
        if source[0] == "const":
            raise SystemExit(f"eco patch: constant net {net} of the new synthesis has no net in the layout")
        master, inputs, outputs = synth.gates[source[1]]
        if synth.functions[master][source[2]] == "A" and list(inputs) == ["A"]:
            # buffers of the new synthesis are left out; the layout keeps its own
            implemented[net] = implement(inputs["A"])
            return implemented[net]
        connections = {pin: implement(input_net) for pin, input_net in inputs.items()}
        cell, nets = edits.new_gate(master, connections, list(outputs))
        for pin, output_net in outputs.items():
            implemented[output_net] = nets[pin]
        return implemented[net]

    for net in points:
        target, inverted = changed[net]
        target = implement(target)
        if inverted:
            cell, nets = edits.new_gate(args.inverter, {"A": target}, ["Y"])
            target = nets["Y"]
        edits.replace(net, target, layout)

    # Once the earliest nets are driven again, the nets after them carry the new values, and the new registers'
    # inputs and any observed point still wrong are built from them.
    patched = edits.apply_to(layout)
    patched_values = patched.simulate(free, compiled)
    reuse = {}
    for net, value in patched_values.items():
        if net not in layout.clock_nets:
            reuse.setdefault(value, net)
    implemented.clear()
    for flop in new_flops:
        d_net = synth.observed["reg:" + flop]
        edits.connect_new(flop, "D", implement(d_net))
    patched = edits.apply_to(layout)
    patched_values = patched.simulate(free, compiled)
    mended = 0
    for key, net in synth.observed.items():
        if key not in layout.observed or not compared(key):
            continue
        if patched_values[patched.observed[key]] != new_free[net]:
            edits.move_load(layout.sink[key], patched.observed[key], implement(net))
            mended += 1

    removed = edits.sweep(layout)
    final = edits.apply_to(layout)

    # check on fresh values: every observed point, the new registers too
    fresh = leaf_values(2, fixed, {})
    final_values = final.simulate(fresh, compiled)
    synth_values = synth.simulate(fresh, compiled)
    mismatches = []
    for key, net in synth.observed.items():
        if not compared(key):
            continue
        layout_key = key
        if key not in final.observed:
            mismatches.append(f"{key}: not observed in the patched layout")
            continue
        if final_values[final.observed[layout_key]] != synth_values[net]:
            mismatches.append(key)
    extra = sorted(set(final.observed) - set(synth.observed))
    extra = [key for key in extra if compared(key)]

    with open(args.report, "w") as report:
        report.write(f"layout {args.layout}\nsynthesis {args.synth}\n")
        report.write(f"new registers: {' '.join(new_flops)}\n")
        report.write(f"changed nets: {len(changed)}, earliest: {len(points)}, mended at observed pins: {mended}\n")
        for net in points:
            report.write(f"  driven again: {net}\n")
        report.write(f"cells added: {len(edits.cells)}\n")
        for name, master in edits.cells:
            report.write(f"  added: {name} {master}\n")
        report.write(f"cells removed: {len(removed)}\n")
        for name in removed:
            report.write(f"  removed: {name} {layout.gates[name][0]}\n")
        report.write(f"nets touched: {len(edits.touched_nets())}\n")
        report.write(f"observed points compared on fresh values: {sum(1 for key in synth.observed if compared(key))}, "
                     f"mismatches: {len(mismatches)}\n")
        for key in mismatches[:50]:
            report.write(f"  mismatch: {key}\n")
        for key in extra:
            report.write(f"  observed in the layout only: {key}\n")
    edits.write_tcl(args.tcl, layout)
    print(open(args.report).read())
    if mismatches or extra:
        raise SystemExit("eco patch: the patched layout differs from the new synthesis")


def compare(layout, synth, compiled, fixed, compared, args):
    """the layout against the synthesis on random values, registers matched by name"""
    lines = [f"layout {args.layout}", f"synthesis {args.synth}"]
    failures = []
    for name in sorted(set(synth.flops) ^ set(layout.flops)):
        failures.append(f"register {name} only in the {'synthesis' if name in synth.flops else 'layout'}")
    keys = sorted(key for key in set(synth.observed) | set(layout.observed) if compared(key))
    for seed in (3, 4):
        values = leaf_values(seed, fixed, {})
        layout_values = layout.simulate(values, compiled)
        synth_values = synth.simulate(values, compiled)
        for key in keys:
            if key not in layout.observed or key not in synth.observed:
                failures.append(f"{key} observed only in the {'synthesis' if key in synth.observed else 'layout'}")
            elif layout_values[layout.observed[key]] != synth_values[synth.observed[key]]:
                failures.append(f"{key} differs (values of seed {seed})")
    failures = sorted(set(failures))
    lines.append(f"observed points compared: {len(keys)}, on {2 * WIDTH} random values")
    lines.extend(f"failure: {text}" for text in failures[:100])
    lines.append(f"eco compare: {'FAIL' if failures else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        raise SystemExit(1)


def glob_to_regex(pattern):
    return "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"


def synth_flop(synth, flop):
    inst = synth.block.findInst(flop)
    pins = {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet()}
    return inst.getMaster().getName(), pins


class Patch:
    """Edits of the layout's netlist, kept as data so that they can be simulated and then written for odb."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []             # (name, master)
        self.connections = []       # (cell, pin, net)
        self.flops = {}             # flop name -> (master, twin)
        self.flop_nets = {}         # (flop, pin) -> net
        self.new_nets = []
        self.moves = []             # (inst, pin, old net, new net)
        self.redrive = []           # (old net, new net): the new net's driver drives the old net in its place
        self.removed = []
        self.count = 0

    def net(self):
        self.count += 1
        name = f"{self.prefix}_net_{self.count}"
        self.new_nets.append(name)
        return name

    def new_flop(self, name, master, twin):
        self.flops[name] = (master, twin)
        self.cells.append((name, master))

    def flop_output(self, flop, pin):
        if (flop, pin) not in self.flop_nets:
            net = self.net()
            self.flop_nets[(flop, pin)] = net
            self.connections.append((flop, pin, net))
        return self.flop_nets[(flop, pin)]

    def connect_new(self, cell, pin, net):
        self.connections.append((cell, pin, net))

    def new_gate(self, master, inputs, outputs):
        self.count += 1
        name = f"{self.prefix}_cell_{self.count}"
        self.cells.append((name, master))
        nets = {}
        for pin, net in inputs.items():
            self.connections.append((name, pin, net))
        for pin in outputs:
            nets[pin] = self.net()
            self.connections.append((name, pin, nets[pin]))
        return name, nets

    def replace(self, old, new, layout):
        """every load of the old net moves to the new one"""
        for load in layout.loads.get(old, []):
            self.moves.append((load[0], load[1], old, new))

    def move_load(self, sink, old, new):
        self.moves.append((sink[0], sink[1], old, new))

    def apply_to(self, layout):
        """a copy of the layout's netlist with the edits, for simulation"""
        patched = Design.__new__(Design)
        patched.functions = layout.functions
        patched.gates = {name: (master, dict(inputs), dict(outputs))
                         for name, (master, inputs, outputs) in layout.gates.items() if name not in self.removed}
        patched.driver = {net: source for net, source in layout.driver.items()
                          if not (source[0] == "gate" and source[1] in self.removed)}
        patched.observed = dict(layout.observed)
        patched.sink = dict(layout.sink)
        patched.flops = dict(layout.flops)
        patched.clock_nets = layout.clock_nets
        patched.loads = {}
        new_cells = dict(self.cells)
        for name, master in self.cells:
            if name in self.flops:
                patched.flops[name] = master
            else:
                patched.gates[name] = (master, {}, {})
        for cell, pin, net in self.connections:
            if cell in self.flops:
                if pin == "D":
                    patched.observed["reg:" + cell] = net
                    patched.sink["reg:" + cell] = (cell, pin)
                else:
                    patched.driver[net] = ("leaf", "reg:" + cell, 0 if pin == "QN" else 1)
                continue
            master = new_cells[cell]
            if pin in layout.functions[master]:
                patched.gates[cell][2][pin] = net
                patched.driver[net] = ("gate", cell, pin)
            else:
                patched.gates[cell][1][pin] = net
        for inst, pin, old, new in self.moves:
            if inst == "port":
                patched.observed["port:" + pin] = new
                continue
            if inst in patched.gates and pin in patched.gates[inst][1]:
                patched.gates[inst][1][pin] = new
            for key, (sink_inst, sink_pin) in layout.sink.items():
                if sink_inst == inst and sink_pin == pin:
                    patched.observed[key] = new
        return patched

    def sweep(self, layout):
        """gates of the layout that drive nothing once the edits are made, repeatedly"""
        while True:
            patched = self.apply_to(layout)
            used = set(patched.observed.values())
            for name, (master, inputs, outputs) in patched.gates.items():
                used.update(inputs.values())
            for cell, pin, net in self.connections:
                if cell in self.flops and pin == "D":
                    used.add(net)
            dead = [name for name in layout.gates
                    if name not in self.removed
                    and not any(net in used for net in layout.gates[name][2].values())
                    and any(layout.loads.get(net) for net in layout.gates[name][2].values())]
            if not dead:
                return list(self.removed)
            self.removed.extend(sorted(dead))

    def touched_nets(self):
        nets = set(self.new_nets)
        for inst, pin, old, new in self.moves:
            nets.update((old, new))
        return nets

    def write_tcl(self, path, layout):
        def quote(text):
            return "{" + text + "}"

        with open(path, "w") as out:
            out.write("# generated by flow/wfq_slice/eco_patch.py; do not edit\n")
            out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
            out.write("proc patch_net {name} {\n  set net [[ord::get_db_block] findNet $name]\n"
                      "  if {$net eq \"NULL\"} { error \"eco patch: no net $name\" }\n  return $net\n}\n")
            out.write("proc patch_inst {name} {\n  set inst [[ord::get_db_block] findInst $name]\n"
                      "  if {$inst eq \"NULL\"} { error \"eco patch: no cell $name\" }\n  return $inst\n}\n")
            out.write("set patch_cells {}\nset patch_flops {}\nset patch_nets {}\nset patch_removed {}\n")
            for net in self.new_nets:
                out.write(f"odb::dbNet_create $block {quote(net)}\n")
                out.write(f"lappend patch_nets {quote(net)}\n")
            for name, master in self.cells:
                out.write(f"odb::dbInst_create $block [$db findMaster {master}] {quote(name)}\n")
                out.write(f"lappend patch_cells {quote(name)}\n")
                if name in self.flops:
                    out.write(f"lappend patch_flops [list {quote(name)} {quote(self.flops[name][1])}]\n")
            for cell, pin, net in self.connections:
                out.write(f"[[patch_inst {quote(cell)}] findITerm {pin}] connect [patch_net {quote(net)}]\n")
            for inst, pin, old, new in self.moves:
                if inst == "port":
                    out.write(f"[$block findBTerm {quote(pin)}] disconnect\n")
                    out.write(f"[$block findBTerm {quote(pin)}] connect [patch_net {quote(new)}]\n")
                else:
                    out.write(f"[[patch_inst {quote(inst)}] findITerm {pin}] disconnect\n")
                    out.write(f"[[patch_inst {quote(inst)}] findITerm {pin}] connect [patch_net {quote(new)}]\n")
                out.write(f"lappend patch_nets {quote(old)} {quote(new)}\n")
            for name in self.removed:
                for net in layout.gates[name][1].values():
                    out.write(f"lappend patch_nets {quote(net)}\n")
                out.write(f"lappend patch_removed {quote(name)}\n")
                out.write(f"odb::dbInst_destroy [patch_inst {quote(name)}]\n")
            for name in self.removed:
                for net in layout.gates[name][2].values():
                    out.write(f"set net [$block findNet {quote(net)}]\n")
                    out.write("if {$net ne \"NULL\" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} "
                              "{ odb::dbNet_destroy $net }\n")


if __name__ == "__main__":
    main()
