#!/usr/bin/env python3
"""Audit a netlist or an OpenROAD database against the approved cell list and the Vt shares."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}
EXAMPLES = 5
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "function", "endfunction",
}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)

ODB_DUMP = """read_db {database}
set out [open {listing} w]
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  puts $out "[$master getName] [$master getType] [$inst getName]"
}}
close $out
"""


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def verilog_masters(path, top):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[#(;].*?\bendmodule\b", text, re.S):
        name = match.group(1)
        body = match.group(0)
        children = Counter()
        for statement in body.split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                children[found.group(1)] += 1
        modules[name] = children
    if not modules:
        sys.exit(f"{path}: no module found")
    if top is None:
        used = {child for children in modules.values() for child in children}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            sys.exit(f"{path}: name the top module with --top (candidates: {' '.join(roots)})")
        top = roots[0]

    flat = Counter()

    def expand(name, count):
        for child, number in modules[name].items():
            if child in modules:
                expand(child, count * number)
            else:
                flat[child] += count * number

    expand(top, 1)
    return flat


def odb_masters(path):
    if not Path(path).is_file():
        sys.exit(f"{path}: no such database")
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        listing = Path(scratch) / "masters.txt"
        script.write_text(ODB_DUMP.format(database=Path(path).resolve(), listing=listing))
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not listing.exists():
            sys.exit(f"{path}: openroad could not read the database\n{result.stdout}{result.stderr}")
        masters = Counter()
        types = {}
        examples = {}
        for number, line in enumerate(listing.read_text().splitlines(), 1):
            fields = line.split(None, 2)
            if len(fields) != 3:
                sys.exit(f"{path}: unreadable line {number} of the instance listing: {line!r}")
            master, kind, instance = fields
            masters[master] += 1
            types[master] = kind
            names = examples.setdefault(master, [])
            if len(names) < EXAMPLES:
                names.append(instance)
        return masters, types, examples


def share(count, total):
    return 100.0 * count / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--approved", required=True, type=Path)
    parser.add_argument("--top")
    parser.add_argument("--macro", action="append", default=[],
                        help="master name of an allowed macro (repeatable)")
    parser.add_argument("--slvt-max-pct", type=float, default=25.0)
    args = parser.parse_args()

    approved = set(args.approved.read_text().split())
    if not approved:
        sys.exit(f"{args.approved}: empty cell list")
    if args.design.endswith(".odb"):
        masters, types, examples = odb_masters(args.design)
    else:
        masters, types, examples = verilog_masters(args.design, args.top), {}, {}

    violations = []
    if not masters:
        violations.append("no instance found")

    # every instance, fill, decap, taps, clock tree, hold and ECO cells included
    all_counts = Counter()
    logic_counts = Counter()
    macros = Counter()
    for master, count in sorted(masters.items()):
        kind = types.get(master)
        named = f" (e.g. {' '.join(examples[master])})" if master in examples else ""
        if master in args.macro:
            if kind is not None and kind != "BLOCK":
                violations.append(f"macro {master} is of type {kind}, not a block ({count} instances){named}")
            macros[master] += count
            continue
        kit = KIT_CELL.search(master)
        if not kit:
            violations.append(f"unknown master {master} ({count} instances){named}")
            continue
        if master not in approved:
            violations.append(f"not approved: {master} ({count} instances){named}")
        vt = VT_NAMES[kit.group(1)]
        all_counts[vt] += count
        if not (PHYSICAL.match(master) or kind in PHYSICAL_TYPES):
            logic_counts[vt] += count

    all_total = sum(all_counts.values())
    logic_total = sum(logic_counts.values())
    print(f"design: {args.design}")
    print(f"instances: {sum(masters.values())}")
    for master, count in sorted(macros.items()):
        print(f"  macro {master}: {count}")
    print(f"standard cells: {all_total}, of which {all_total - logic_total} are fill, decap and taps")
    print(f"  {'Vt':5s} {'all cells':>16s} {'fill, decap and taps aside':>28s}")
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"  {vt:5s} {all_counts[vt]:9d} {share(all_counts[vt], all_total):5.1f}%"
              f" {logic_counts[vt]:20d} {share(logic_counts[vt], logic_total):5.1f}%")

    # the share is judged both ways, so that neither SLVT fill nor plain fill hides a miss
    for label, counts, total in (("of all cells", all_counts, all_total),
                                 ("with fill, decap and taps aside", logic_counts, logic_total)):
        slvt_share = share(counts["SLVT"], total)
        if slvt_share > args.slvt_max_pct:
            largest = sorted((m for m in masters if m.endswith("_ASAP7_75t_SL")), key=masters.get, reverse=True)
            listed = ", ".join(f"{m} {masters[m]}" for m in largest[:EXAMPLES])
            violations.append(f"SLVT share {slvt_share:.1f}% {label} is above {args.slvt_max_pct:.0f}% ({listed})")
    if all_total and all_counts["RVT"] == 0:
        violations.append("no RVT instance")

    for line in violations:
        print(f"VIOLATION {line}")
    print("AUDIT FAIL" if violations else "AUDIT PASS")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
