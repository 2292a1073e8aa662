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
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "function", "endfunction",
}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)

ODB_DUMP = """read_db {database}
set out [open {listing} w]
foreach inst [[ord::get_db_block] getInsts] {{
  puts $out [[$inst getMaster] getName]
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
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        listing = Path(scratch) / "masters.txt"
        script.write_text(ODB_DUMP.format(database=Path(path).resolve(), listing=listing))
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not listing.exists():
            sys.exit(f"{path}: openroad could not read the database\n{result.stdout}{result.stderr}")
        return Counter(listing.read_text().split())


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
    if args.design.endswith(".odb"):
        masters = odb_masters(args.design)
    else:
        masters = verilog_masters(args.design, args.top)

    violations = []
    vt_counts = Counter()
    logic_instances = 0
    for master, count in sorted(masters.items()):
        kit = KIT_CELL.search(master)
        if not kit:
            if master not in args.macro:
                violations.append(f"unknown master {master} ({count} instances)")
            continue
        if master not in approved:
            violations.append(f"not approved: {master} ({count} instances)")
        if PHYSICAL.match(master):
            continue
        logic_instances += count
        vt_counts[VT_NAMES[kit.group(1)]] += count

    print(f"design: {args.design}")
    print(f"standard-cell instances (fill, decap and taps aside): {logic_instances}")
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        share = 100.0 * vt_counts[vt] / logic_instances if logic_instances else 0.0
        print(f"  {vt:5s} {vt_counts[vt]:8d}  {share:5.1f}%")

    slvt_share = 100.0 * vt_counts["SLVT"] / logic_instances if logic_instances else 0.0
    if slvt_share > args.slvt_max_pct:
        violations.append(f"SLVT share {slvt_share:.1f}% is above {args.slvt_max_pct:.0f}%")
    if vt_counts["RVT"] == 0:
        violations.append("no RVT instance")

    for line in violations:
        print(f"VIOLATION {line}")
    print("AUDIT FAIL" if violations else "AUDIT PASS")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
