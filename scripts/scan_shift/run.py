#!/usr/bin/env python3
"""Shift a random stream through every scan chain of a placed or routed level in Icarus."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_PATTERN = re.compile(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(RVT|LVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?$")
DATABASES = ["5_route.odb", "4_cts.odb", "3_place.odb", "3_3_place_gp.odb"]
UNKNOWN = 0xFFFF

# Each slice chain at the top is one register in wfq_slice_scan_model.sv.
MODEL_REGISTERS = 1
# bits compared on every chain beyond its length
MARGIN = 128

LEVELS = {
    "slice": {
        "bench": "scan_shift_slice_tb",
        "chains": 4,
        "sources": [HERE / "scan_shift_slice_tb.sv", *sorted((ROOT / "tb/macros").glob("*.v"))],
    },
    "top": {
        "bench": "scan_shift_top_tb",
        "chains": 37,
        "sources": [HERE / "scan_shift_top_tb.sv", HERE / "wfq_slice_scan_model.sv"],
    },
}


def newest_database(results):
    """6_final.odb when the level is finished, else the newest of its earlier databases."""
    final = Path(results) / "6_final.odb"
    if final.exists():
        return final
    found = [Path(results) / name for name in DATABASES if (Path(results) / name).exists()]
    return max(found, key=lambda path: path.stat().st_mtime) if found else None


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    return result.returncode


def read_chains(report):
    flop_count = 0
    spare_count = None
    chains = {}
    unchained = []
    plain = []
    pattern = re.compile(r"chain (\d+) flops (\d+) inversions (\d+) blocks \{(.*?)\} end \{(.*?)\} first \{(.*?)\} "
                         r"last \{(.*?)\}")
    for line in Path(report).read_text().splitlines():
        if line.startswith("scan_flops "):
            flop_count = int(line.split()[1])
        elif line.startswith("spare_flops "):
            spare_count = int(line.split()[1])
        elif line.startswith("unchained "):
            unchained.append(line.split(" ", 1)[1])
        elif line.startswith("plain_flop "):
            plain.append(line.split(" ", 1)[1])
        elif line.startswith("chain "):
            found = pattern.match(line)
            index, flops, inversions, blocks, end, first, last = found.groups()
            chains[int(index)] = {
                "flops": int(flops),
                "inversions": int(inversions),
                "blocks": blocks.split(),
                "end": end,
                "first": first,
                "last": last,
            }
    return flop_count, spare_count, chains, unchained, plain


def cell_models(out_dir):
    libraries = sorted(path for path in LIBERTY_DIR.iterdir() if LIBERTY_PATTERN.match(path.name))
    script = out_dir / "cells.ys"
    models = out_dir / "cells.v"
    lines = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in libraries]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-s", str(script)], out_dir / "cells.log"):
        return None
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to read")
    source.add_argument("--results", help="flow results folder, whose newest database is read")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--sed", help="sed script applied to a copy of the netlist before simulation")
    parser.add_argument("--spares", help="the level's spare plan, whose spare flops belong to no chain")
    args = parser.parse_args()

    level = LEVELS[args.level]
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    summary = out_dir / f"scan_shift_{args.level}.txt"
    lines = []
    failures = []

    def finish():
        verdict = "FAIL" if failures else "PASS"
        lines.extend(f"failure: {text}" for text in failures)
        lines.append(f"scan shift {args.level}: {verdict}")
        summary.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1 if failures else 0

    database = Path(args.odb) if args.odb else newest_database(args.results)
    if database is None or not database.exists():
        failures.append(f"no database in {args.odb or args.results}")
        return finish()
    lines.append(f"database: {database}")

    # netlist and chain trace
    netlist = out_dir / f"{args.level}.v"
    report = out_dir / f"{args.level}_chains.txt"
    for stale in (netlist, report):
        stale.unlink(missing_ok=True)
    env = dict(os.environ, SCAN_ODB=str(database), SCAN_NETLIST=str(netlist), SCAN_CHAINS_REPORT=str(report))
    if args.spares:
        sys.path.insert(0, str(HERE.parent))
        from spare_table import read_plan
        env["SCAN_SPARE_PREFIX"] = read_plan(args.spares)["prefix"]
    if run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / "chains.tcl")],
           out_dir / "chains.log", env) or not report.exists():
        failures.append(f"chain trace did not run, see {out_dir / 'chains.log'}")
        return finish()
    flop_count, spare_count, chains, unchained, plain = read_chains(report)
    if spare_count is None:
        failures.append(f"no spare flop count in {report}")
        return finish()

    # structure: chain i from scan_in[i] to scan_out[i], every scan flop on one chain
    expected = []
    traced = 0
    for index in range(level["chains"]):
        chain = chains.get(index)
        if chain is None:
            failures.append(f"chain {index}: no scan_in[{index}] port")
            expected.append((UNKNOWN, 0))
            continue
        traced += chain["flops"]
        delay = chain["flops"] + MODEL_REGISTERS * len(chain["blocks"])
        through = f", through {' '.join(chain['blocks'])}" if chain["blocks"] else ""
        lines.append(f"chain {index}: {chain['flops']} flops, {chain['inversions']} inversions{through}, "
                     f"ends at {chain['end']}")
        if chain["end"] != f"port scan_out[{index}]":
            failures.append(f"chain {index}: trace ends at {chain['end']}")
            expected.append((UNKNOWN, 0))
            continue
        expected.append((delay, chain["inversions"] % 2))
    lines.append(f"scan flops: {flop_count}, on chains: {traced}" +
                 (f", spare flops apart: {spare_count}" if args.spares else ""))
    for name in plain:
        lines.append(f"not a scan flop: {name}")
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if traced != flop_count:
        failures.append(f"chains hold {traced} of {flop_count} scan flops")

    # simulation sources
    if args.sed:
        altered = out_dir / f"{args.level}_altered.v"
        with open(altered, "w") as handle:
            subprocess.run(["sed", "-f", args.sed, str(netlist)], stdout=handle, check=True)
        if altered.read_bytes() == netlist.read_bytes():
            failures.append(f"{args.sed} changed nothing in the netlist")
            return finish()
        lines.append(f"netlist altered by {args.sed}")
        netlist = altered
    models = cell_models(out_dir)
    if models is None:
        failures.append(f"cell models could not be written, see {out_dir / 'cells.log'}")
        return finish()
    # yosys reads no function for the Liberty clock gate, so the project's latch model stands in
    gate = ROOT / "scripts/xcheck/ICGx1_ASAP7_75t_R.v"

    expect_file = out_dir / "expected.mem"
    expect_file.write_text("".join(f"{delay:x}\n{parity:x}\n" for delay, parity in expected))
    known = [delay for delay, parity in expected if delay != UNKNOWN]
    longest = max(known + [flop_count if len(known) < len(expected) else 0])
    cycles = longest + MARGIN

    image = out_dir / "shift.vvp"
    compile_command = ["iverilog", "-g2012", "-s", level["bench"], "-o", str(image), str(HERE / "scan_shift_check.sv"),
                       *map(str, level["sources"]), str(gate), str(models), str(netlist)]
    if run(compile_command, out_dir / "compile.log"):
        failures.append(f"compile failed, see {out_dir / 'compile.log'}")
        return finish()
    simulation_log = out_dir / "simulation.log"
    run(["vvp", "-n", str(image), f"+expect={expect_file}", f"+cycles={cycles}"], simulation_log)

    # verdict of the simulation
    text = simulation_log.read_text()
    results = [line for line in text.splitlines() if line.startswith("scan shift: ")]
    lines.extend(results)
    ended = re.search(r"^scan shift: end, (\d+) of (\d+) chains failed$", text, re.MULTILINE)
    if not ended:
        failures.append(f"simulation did not reach its end, see {simulation_log}")
    elif int(ended.group(1)):
        failures.append(f"simulation: {ended.group(1)} chains not intact")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
