import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

ALL = base.ALL


class AgePatch(base.Patch):
    """Patch edits that also take registers out of the layout: each one's outputs read as its held value."""

    def __init__(self, prefix, removed_flops, layout):
        super().__init__(prefix)
        self.functions = layout.functions
        self.scan_nets = set()
        for inst in layout.block.getInsts():
            iterm = inst.findITerm("SI")
            if iterm is not None and iterm.getNet() is not None:
                self.scan_nets.add(iterm.getNet().getName())
        self.removed_flops = removed_flops
        self.held_nets = {}
        for net, source in layout.driver.items():
            if source[0] == "leaf" and source[1].startswith("reg:") and source[1][4:] in removed_flops:
                value = removed_flops[source[1][4:]]
                self.held_nets[net] = value if source[2] else value ^ ALL

    def apply_to(self, layout):
        patched = super().apply_to(layout)
        for name in self.removed_flops:
            patched.flops.pop(name, None)
            patched.observed.pop("reg:" + name, None)
        for net, value in self.held_nets.items():
            patched.driver[net] = ("const", value)
        return patched

    def sweep(self, layout):
        """as the base sweep, but a gate that drives a scan input (a hold buffer of a chain link) stays"""
        while True:
            patched = self.apply_to(layout)
            used = set(patched.observed.values()) | self.scan_nets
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

    def prune(self):
        """new gates that drive nothing once later edits took their loads, repeatedly"""
        pruned = 0
        while True:
            outputs = {}
            used = set()
            for cell, pin, net in self.connections:
                if cell in self.flops and pin == "D":
                    used.add(net)
            gate_pins = {}
            for cell, pin, net in self.connections:
                gate_pins.setdefault(cell, []).append((pin, net))
            masters = dict(self.cells)
            for cell, pins in gate_pins.items():
                if cell in self.flops:
                    continue
                functions = self.functions[masters[cell]]
                for pin, net in pins:
                    if pin in functions:
                        outputs.setdefault(cell, []).append(net)
                    else:
                        used.add(net)
            # loads that the edits moved onto new nets, the last move of each pin
            last_move = {}
            for inst, pin, old, new in self.moves:
                last_move[(inst, pin)] = new
            used.update(last_move.values())
            dead = [cell for cell, nets in outputs.items() if not any(net in used for net in nets)]
            if not dead:
                # one move a pin, from its first net to its last, and no new net that nothing uses
                merged = {}
                for inst, pin, old, new in self.moves:
                    first = merged[(inst, pin)][2] if (inst, pin) in merged else old
                    merged[(inst, pin)] = (inst, pin, first, new)
                self.moves = list(merged.values())
                kept_nets = {net for cell, pin, net in self.connections} | {move[3] for move in self.moves}
                self.new_nets = [net for net in self.new_nets if net in kept_nets]
                return pruned
            dead_set = set(dead)
            self.cells = [(name, master) for name, master in self.cells if name not in dead_set]
            self.connections = [entry for entry in self.connections if entry[0] not in dead_set]
            pruned += len(dead)

    def live_held_nets(self, layout):
        patched = self.apply_to(layout)
        used = set(patched.observed.values())
        for name, (master, inputs, outputs) in patched.gates.items():
            used.update(inputs.values())
        return {net: value for net, value in self.held_nets.items() if net in used}

    def write_tcl(self, path, layout):
        super().write_tcl(path, layout)
        live = self.live_held_nets(layout)
        with open(path, "a") as out:
            out.write("set patch_removed_flops {}\nset patch_held_nets {}\n")
            for name, value in sorted(self.removed_flops.items()):
                out.write(f"lappend patch_removed_flops [list {{{name}}} {1 if value else 0}]\n")
            for net, value in sorted(live.items()):
                out.write(f"lappend patch_held_nets [list {{{net}}} {1 if value else 0}]\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--twin", action="append", default=[],
                        help="NEW=OLD or NEW=0|1: a register that only the new synthesis has, and the old register "
                             "or the value that it holds wherever the new design behaves as the old one")
    parser.add_argument("--removed", action="append", default=[],
                        help="OLD=0|1: a register that only the layout has, and the value it holds wherever the "
                             "old design behaves as the new one")
    parser.add_argument("--differ", action="append", default=[],
                        help="observed point (glob) that may differ where every new register equals its twin, such as a "
                             "macro's address or data while it is not enabled; the final comparison still holds it")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1: an input held in functional mode")
    parser.add_argument("--ignore", action="append", default=[], help="observed point not compared (glob)")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = {}
    for path in args.liberty:
        for file in sorted(glob.glob(path)):
            for cell, pins in base.liberty_functions([file]).items():
                functions.setdefault(cell, {}).update(pins)
    functions = {cell: pins for cell, pins in functions.items() if pins}

    layout = base.Design(args.layout, functions)
    synth = base.Design(args.synth, functions)
    compiled = {}
    for design in (layout, synth):
        for master, inputs, outputs in design.gates.values():
            for pin in outputs:
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = base.compile_function(functions[master][pin])

    fixed = {}
    for entry in args.hold:
        port, value = entry.split("=")
        fixed["port:" + port] = ALL if value == "1" else 0
    new_flops = sorted(set(synth.flops) - set(layout.flops))
    missing = sorted(set(layout.flops) - set(synth.flops))

    # names may be globs: a twin pattern matches new registers, a removed pattern the layout's missing ones
    twins = {}
    held = dict(fixed)
    held["const:0"] = 0
    held["const:1"] = ALL
    for entry in args.twin:
        pattern, old = entry.split("=")
        matched = [flop for flop in new_flops if re.match(base.glob_to_regex(pattern), flop)]
        if not matched:
            raise SystemExit(f"eco patch: --twin {pattern} matches no new register")
        for new in matched:
            twins["reg:" + new] = "const:" + old if old in ("0", "1") else "reg:" + old
    removed_flops = {}
    for entry in args.removed:
        pattern, value = entry.split("=")
        matched = [flop for flop in missing if re.match(base.glob_to_regex(pattern), flop)]
        if not matched:
            raise SystemExit(f"eco patch: --removed {pattern} matches no register that the synthesis lacks")
        for old in matched:
            removed_flops[old] = ALL if value == "1" else 0
            held["reg:" + old] = removed_flops[old]
    ignored = [re.compile(base.glob_to_regex(pattern)) for pattern in args.ignore]

    def compared(key):
        return not any(pattern.match(key) for pattern in ignored)

    unlisted = [flop for flop in missing if flop not in removed_flops]
    if unlisted:
        raise SystemExit(f"eco patch: registers of the layout that the synthesis lacks: {unlisted[:10]}")
    for flop in new_flops:
        if "reg:" + flop not in twins:
            raise SystemExit(f"eco patch: new register {flop} has no --twin")

    # A: every register free. B: each new register at its twin's value and each removed one at its held value,
    # where both designs must agree.
    free = base.leaf_values(1, fixed, {})
    old_values = layout.simulate(free, compiled)
    old_twinned = layout.simulate(base.leaf_values(1, held, {}), compiled)
    new_free = synth.simulate(free, compiled)
    new_twinned = synth.simulate(base.leaf_values(1, held, twins), compiled)

    differ = [re.compile(base.glob_to_regex(pattern)) for pattern in args.differ]
    for key, net in synth.observed.items():
        if key in layout.observed and compared(key) and not any(pattern.match(key) for pattern in differ):
            if new_twinned[net] != old_twinned[layout.observed[key]]:
                raise SystemExit(f"eco patch: {key} differs even with every new register equal to its twin")

    by_value = {}
    for net, value in new_free.items():
        if net not in synth.clock_nets:
            by_value.setdefault(value, net)
    by_twinned = {}
    for net, value in new_twinned.items():
        if net not in synth.clock_nets:
            by_twinned.setdefault(value, []).append(net)

    # changed nets of the layout and the new net that each becomes; a constant in B tells nothing
    changed = {}
    for net, value in old_values.items():
        if net in layout.clock_nets or value in by_value or value ^ ALL in by_value:
            continue
        target = old_twinned[net]
        if target in (0, ALL):
            continue
        candidates = [candidate for candidate in by_twinned.get(target, []) if new_free[candidate] != value]
        if candidates:
            changed[net] = (candidates[0], False)
            continue
        candidates = [candidate for candidate in by_twinned.get(target ^ ALL, [])
                      if new_free[candidate] != value ^ ALL]
        if candidates:
            changed[net] = (candidates[0], True)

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
    # nets that a removed register reaches are not reused either
    stack = [net for net, source in layout.driver.items()
             if source[0] == "leaf" and source[1].startswith("reg:") and source[1][4:] in removed_flops]
    while stack:
        net = stack.pop()
        if net in unstable:
            continue
        unstable.add(net)
        stack.extend(fanout.get(net, ()))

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

    # An input held in functional mode (scan_en) is constant only there, so it stands in for no net: run R36's patch
    # gave a functional gate the scan_en port's net in place of a net that was 0 on every vector.
    def held_port(design, net):
        source = design.driver.get(net, ("none",))
        return source[0] == "leaf" and source[1] in fixed

    stable_by_value = {}
    for net, value in old_values.items():
        if net not in unstable and net not in layout.clock_nets and not held_port(layout, net):
            stable_by_value.setdefault(value, net)

    edits = AgePatch(args.prefix, removed_flops, layout)
    for flop in new_flops:
        master, pins = base.synth_flop(synth, flop)
        twin = twins["reg:" + flop]
        edits.new_flop(flop, master, twin[4:] if twin.startswith("reg:") else "")

    implemented = {}
    reuse = stable_by_value
    strict = [False]
    sparse_cone = {}

    def touches_sparse(net):
        if net not in sparse_cone:
            source = synth.driver.get(net, ("none",))
            if source[0] != "gate":
                sparse_cone[net] = False
            else:
                sparse_cone[net] = sparse(new_free[net]) or any(
                    touches_sparse(input_net) for input_net in synth.gates[source[1]][1].values())
        return sparse_cone[net]

    def implement(net):
        """the layout's net for a net of the new synthesis, copying its logic where the layout has none"""
        if net in implemented:
            return implemented[net]
        value = new_free[net]
        # A decode of one flow is one on few vectors, so a net built on it can equal an unrelated net on every
        # vector (kept_f against rst_n). For the new registers' inputs such nets are built from the synthesis' gates.
        if strict[0] and touches_sparse(net):
            pass
        elif value in (0, ALL) and synth.driver[net][0] != "const":
            # a net that is constant on every vector but is no constant of the synthesis carries no information
            # to match, so it is built from the synthesis' gates
            pass
        elif value in reuse:
            implemented[net] = reuse[value]
            return implemented[net]
        elif value ^ ALL in reuse:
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
            implemented[net] = implement(inputs["A"])
            return implemented[net]
        connections = {pin: implement(input_net) for pin, input_net in inputs.items()}
        cell, nets = edits.new_gate(master, connections, list(outputs))
        for pin, output_net in outputs.items():
            implemented[output_net] = nets[pin]
        return implemented[net]

    sys.setrecursionlimit(100000)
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
    held_reach = unstable_after(edits, patched)
    reuse = {}
    for net, value in patched_values.items():
        if net not in layout.clock_nets and net not in held_reach and not held_port(patched, net):
            reuse.setdefault(value, net)
    implemented.clear()
    strict[0] = True
    for flop in new_flops:
        d_net = synth.observed["reg:" + flop]
        edits.connect_new(flop, "D", implement(d_net))
    strict[0] = False
    patched = edits.apply_to(layout)
    patched_values = patched.simulate(free, compiled)
    mended = 0
    for key, net in synth.observed.items():
        if key not in layout.observed or not compared(key):
            continue
        if patched_values[patched.observed[key]] != new_free[net]:
            edits.move_load(layout.sink[key], patched.observed[key], implement(net))
            mended += 1

    fresh = base.leaf_values(2, fixed, {})
    synth_values = synth.simulate(fresh, compiled)

    def check():
        final = edits.apply_to(layout)
        final_values = final.simulate(fresh, compiled)
        mismatches = []
        for key, net in synth.observed.items():
            if not compared(key):
                continue
            if key not in final.observed:
                mismatches.append(f"{key}: not observed in the patched layout")
                continue
            if final_values[final.observed[key]] != synth_values[net]:
                mismatches.append(key)
        return final, mismatches

    # A point that a reused net got wrong on the fresh values is built again from the synthesis' gates, without reuse
    # of any net that a sparse value reaches.
    final, mismatches = check()
    rebuilt = 0
    for attempt in range(3):
        wrong = [key for key in mismatches if key in synth.observed and key in final.observed and key in layout.sink]
        if not wrong:
            break
        implemented.clear()
        strict[0] = True
        for key in wrong:
            edits.move_load(layout.sink[key], final.observed[key], implement(synth.observed[key]))
            rebuilt += 1
        final, mismatches = check()

    removed = edits.sweep(layout)
    pruned = edits.prune()
    removed = edits.sweep(layout)
    final, mismatches = check()
    extra = sorted(key for key in set(final.observed) - set(synth.observed) if compared(key))
    live = edits.live_held_nets(layout)

    with open(args.report, "w") as report:
        report.write(f"layout {args.layout}\nsynthesis {args.synth}\n")
        report.write(f"new registers: {len(new_flops)}\n")
        for flop in new_flops:
            report.write(f"  new: {flop}\n")
        report.write(f"registers removed: {len(removed_flops)}\n")
        for flop in sorted(removed_flops):
            report.write(f"  removed register: {flop}\n")
        report.write(f"outputs of removed registers still read, held by a tie cell: {len(live)}\n")
        report.write(f"changed nets: {len(changed)}, earliest: {len(points)}, mended at observed pins: {mended}, "
                     f"built again without reuse: {rebuilt}\n")
        for net in points:
            report.write(f"  driven again: {net}\n")
        report.write(f"cells added: {len(edits.cells)}\n")
        for name, master in edits.cells:
            report.write(f"  added: {name} {master}\n")
        report.write(f"new gates left driving nothing and dropped: {pruned}\n")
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
    with open(args.report) as report:
        for line in report:
            if not line.startswith("  "):
                print(line, end="")
    if mismatches or extra:
        raise SystemExit("eco patch: the patched layout differs from the new synthesis")


def sparse(value):
    ones = bin(value).count("1")
    return ones < base.WIDTH // 32 or ones > base.WIDTH - base.WIDTH // 32


def unstable_after(edits, patched):
    """nets of the patched netlist that a removed register's held output reaches through gates left in place"""
    fanout = {}
    for name, (master, inputs, outputs) in patched.gates.items():
        for net in inputs.values():
            fanout.setdefault(net, set()).update(outputs.values())
    reached = set()
    stack = list(edits.held_nets)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        stack.extend(fanout.get(net, ()))
    return reached


if __name__ == "__main__":
    main()
