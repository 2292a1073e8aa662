#!/usr/bin/env python3
"""Time the top flat, with the slices' own netlists and parasitics, in every mode at SS and FF."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
MACROS = ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]
PLACED = ["5_route.odb", "4_cts.odb", "3_place.odb", "3_3_place_gp.odb"]


def final_results(results):
    """A variant's own folder, else the ECO's flow variant once it has finished a layout, else the base flow."""
    if (results / "6_final.odb").exists():
        return results
    if (results / "eco" / "6_final.odb").exists():
        return results / "eco"
    return results / "base"


LEVELS = {
    "slice": final_results(ROOT / "build/flow/wfq_slice/results/asap7/wfq_slice"),
    "top": final_results(ROOT / "build/flow/wfq_top/results/asap7/wfq_top"),
}
SIGNOFF = {
    "slice": ROOT / "build/signoff/wfq_slice",
    "top": ROOT / "build/signoff/wfq_top",
}


def liberty(corner, out_dir):
    """The kit's libraries at one corner, with the clock gates' rising arc freed.

    OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which leaves the gated registers
    untimed in shift mode. The arc's condition is dropped in a copy of each sequential library.
    """
    files = []
    for vt in ["RVT", "LVT", "SLVT"]:
        for path in sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*")):
            if "_SEQ_" not in path.name:
                files.append(path)
                continue
            copy = out_dir / "liberty" / path.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            text = path.read_text()
            text = re.sub(r'(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', r"\1",
                          text)
            copy.write_text(text)
            files.append(copy)
    files.extend(LIBERTY_DIR / f"{name}.lib" for name in MACROS)
    return files


def run(command, log, env):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode


def routed_sources(level, corner):
    """Netlist and SPEF of a routed level: signoff's extraction first, else the flow's."""
    signoff = SIGNOFF[level]
    netlist = signoff / "layout/final.v"
    spef = signoff / f"parasitics/{corner}.spef"
    if netlist.exists() and spef.exists():
        return {"netlist": netlist, "spef": spef, "origin": "signoff extraction", "clock_tree": 1}
    netlist = LEVELS[level] / "6_final.v"
    spef = LEVELS[level] / "6_final.spef"
    if netlist.exists() and spef.exists():
        return {"netlist": netlist, "spef": spef, "origin": "flow extraction", "clock_tree": 1}
    return None


def estimated_sources(level, database, out_dir):
    """Netlist and placement-estimated SPEF written from a placed database."""
    if database is None:
        found = [LEVELS[level] / name for name in PLACED if (LEVELS[level] / name).exists()]
        database = max(found, key=lambda path: path.stat().st_mtime) if found else None
    if database is None or not Path(database).exists():
        return None
    netlist = out_dir / f"{level}_estimated.v"
    spef = out_dir / f"{level}_estimated.spef"
    for stale in (netlist, spef):
        stale.unlink(missing_ok=True)
    env = dict(os.environ, FLAT_ODB=str(database), FLAT_NETLIST=str(netlist), FLAT_ESTIMATE_SPEF=str(spef),
               FLAT_LIBERTY=" ".join(map(str, liberty("SS", out_dir))))
    if run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / "export.tcl")],
           out_dir / f"{level}_export.log", env) or not spef.exists():
        return None
    clock_tree = 1 if int(Path(database).name.split("_")[0]) >= 4 else 0
    return {"netlist": netlist, "spef": spef, "origin": f"placement estimate from {database}",
            "clock_tree": clock_tree}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--allow-estimate", action="store_true",
                        help="time a level that has no extracted SPEF yet from its placed database")
    parser.add_argument("--slice-odb", help="placed slice database for the estimate")
    parser.add_argument("--top-odb", help="placed top database for the estimate")
    parser.add_argument("--extra-sdc", help="constraints read after the top's own")
    parser.add_argument("--slice-results", type=Path, help="folder of the slice's flow variants, or of one variant")
    parser.add_argument("--top-results", type=Path, help="folder of the top's flow variants, or of one variant")
    parser.add_argument("--slice-signoff", type=Path, help="sign-off folder of the slice")
    parser.add_argument("--top-signoff", type=Path, help="sign-off folder of the top")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    for level in ("slice", "top"):
        results = getattr(args, f"{level}_results")
        if results:
            LEVELS[level] = final_results(results.resolve())
        signoff = getattr(args, f"{level}_signoff")
        if signoff:
            SIGNOFF[level] = signoff.resolve()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    summary = out_dir / "flat_timing.txt"
    lines = []
    failures = []

    # sources per level and corner
    estimates = {}
    sources = {}
    for level, database in [("slice", args.slice_odb), ("top", args.top_odb)]:
        for corner in args.corners:
            found = routed_sources(level, corner)
            if found is None and args.allow_estimate:
                if level not in estimates:
                    estimates[level] = estimated_sources(level, database, out_dir)
                found = estimates[level]
            if found is None:
                failures.append(f"{level}: no routed netlist with SPEF for {corner}"
                                + ("" if args.allow_estimate else " (run with --allow-estimate on a placed level)"))
                continue
            sources[(level, corner)] = found
            lines.append(f"{level} {corner}: {found['origin']}, {found['netlist'].name} with {found['spef'].name}")

    # one session a mode and corner
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            if (("slice", corner) in sources) and (("top", corner) in sources):
                sessions.append((mode, corner))

    libraries = {corner: " ".join(map(str, liberty(corner, out_dir / corner))) for corner in args.corners}

    def session(mode, corner):
        slice_source = sources[("slice", corner)]
        top_source = sources[("top", corner)]
        report = out_dir / f"{mode}_{corner}.txt"
        if report.exists():
            report.unlink()
        env = dict(os.environ, FLAT_LIBERTY=libraries[corner],
                   FLAT_SLICE_NETLIST=str(slice_source["netlist"]), FLAT_SLICE_SPEF=str(slice_source["spef"]),
                   FLAT_TOP_NETLIST=str(top_source["netlist"]), FLAT_TOP_SPEF=str(top_source["spef"]), FLAT_MODE=mode,
                   FLAT_CLOCK_TREE=str(top_source["clock_tree"]), FLAT_SDC=str(ROOT / "flow/wfq_top/wfq_top.sdc"),
                   FLAT_REPORT=str(report))
        if args.extra_sdc:
            env["FLAT_EXTRA_SDC"] = str(Path(args.extra_sdc).resolve())
        code = run(["sta", "-no_splash", "-exit", str(HERE / "flat.tcl")], out_dir / f"{mode}_{corner}.log", env)
        return mode, corner, code, report

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda key: session(*key), sessions))

    # results table, slack in ps
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'ends':>6} {'hold WNS':>10} "
                 f"{'hold TNS':>12} {'ends':>6}")
    pattern = re.compile(r"^(max|min) wns (\S+) tns (\S+) violations (\d+)$", re.MULTILINE)
    for mode, corner, code, report in results:
        figures = dict((side, (float(wns), float(tns), int(ends)))
                       for side, wns, tns, ends in pattern.findall(report.read_text())) if report.exists() else {}
        slices = re.search(r"^slices (\d+)$", report.read_text(), re.MULTILINE) if report.exists() else None
        if code or "max" not in figures or "min" not in figures:
            failures.append(f"{mode} {corner}: the session did not finish, see {out_dir / f'{mode}_{corner}.log'}")
            continue
        if not slices or int(slices.group(1)) != 8:
            failures.append(f"{mode} {corner}: {slices.group(1) if slices else 'no'} slice instances linked, not 8")
        setup, hold = figures["max"], figures["min"]
        lines.append(f"{mode:6} {corner:6} {setup[0]:10.1f} {setup[1]:12.1f} {setup[2]:6d} {hold[0]:10.1f} "
                     f"{hold[1]:12.1f} {hold[2]:6d}")
        if setup[0] < 0:
            failures.append(f"{mode} {corner}: negative setup slack {setup[0]:.1f} ps")
        if hold[0] < 0:
            failures.append(f"{mode} {corner}: negative hold slack {hold[0]:.1f} ps")

    lines.append("")
    lines.extend(f"failure: {text}" for text in failures)
    lines.append(f"flat timing: {'FAIL' if failures else 'PASS'}")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
