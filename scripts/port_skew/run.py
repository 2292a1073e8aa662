#!/usr/bin/env python3
"""Clock insertion and its spread at the port registers of each level, at SS and FF."""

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
DATABASES = ["5_route.odb", "4_cts.odb", "3_place.odb", "3_3_place_gp.odb"]


def final_results(results):
    """The ECO's flow variant once it has finished a layout, else the base flow."""
    if (results / "eco" / "6_final.odb").exists():
        return results / "eco"
    return results / "base"


# The requirements and the locked limits give no bar for the insertion spread at port registers, so the figures are
# reported and judged by nobody here. Only a level without a clock tree or without port registers fails.
LEVELS = {
    "slice": {
        "results": final_results(ROOT / "build/flow/wfq_slice/results/asap7/wfq_slice"),
        "sdc": ROOT / "flow/wfq_slice/wfq_slice.sdc",
        "views": None,
        "groups": {
            "ingress": "ingress_valid ingress_ready ingress_desc*",
            "egress": "egress_pull egress_valid egress_desc*",
        },
        "empty": [],
    },
    "top": {
        "results": final_results(ROOT / "build/flow/wfq_top/results/asap7/wfq_top"),
        "sdc": ROOT / "flow/wfq_top/wfq_top.sdc",
        "views": ROOT / "build/flow/wfq_top/slice",
        "groups": {
            "ingress": "ingress*_valid ingress*_ready ingress*_desc*",
            "egress": "egress*_pull egress*_valid egress*_desc*",
            "ahb": "ahb_*",
        },
        # the egress ports run straight to the slices, whose own port registers are reported at the slice
        "empty": ["egress"],
    },
}


def newest_database(results):
    """6_final.odb when the level is finished, else the newest of its earlier databases."""
    final = Path(results) / "6_final.odb"
    if final.exists():
        return final
    found = [Path(results) / name for name in DATABASES if (Path(results) / name).exists()]
    return max(found, key=lambda path: path.stat().st_mtime) if found else None


def libraries(corner, views):
    files = []
    for vt in ["RVT", "LVT", "SLVT"]:
        files.extend(sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*")))
    files.extend(LIBERTY_DIR / f"{name}.lib" for name in MACROS)
    if views is not None and (views / f"wfq_slice_{corner}.lib").exists():
        files.append(views / f"wfq_slice_{corner}.lib")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--levels", nargs="+", default=["slice", "top"], choices=sorted(LEVELS))
    parser.add_argument("--slice-odb", help="slice database in place of the newest one")
    parser.add_argument("--top-odb", help="top database in place of the newest one")
    parser.add_argument("--top-views", type=Path, help="folder of the slice views that the top database was built on")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.top_views:
        LEVELS["top"]["views"] = args.top_views.resolve()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = []
    overrides = {"slice": args.slice_odb, "top": args.top_odb}

    sessions = []
    for level in args.levels:
        settings = LEVELS[level]
        database = Path(overrides[level]) if overrides[level] else newest_database(settings["results"])
        if database is None or not database.exists():
            failures.append(f"{level}: no database")
            continue
        spef = database.with_suffix(".spef") if database.name == "6_final.odb" else None
        parasitics = f"{spef.name}" if spef and spef.exists() else "estimated from placement"
        lines.append(f"{level}: {database}, parasitics {parasitics}")
        for corner in args.corners:
            sessions.append((level, corner, database, spef if spef and spef.exists() else None))

    def session(level, corner, database, spef):
        settings = LEVELS[level]
        report = out_dir / f"{level}_{corner}.txt"
        if report.exists():
            report.unlink()
        groups = " ".join(f"{name} {{{patterns}}}" for name, patterns in settings["groups"].items())
        env = dict(os.environ, SKEW_LIBERTY=" ".join(map(str, libraries(corner, settings["views"]))),
                   SKEW_ODB=str(database), SKEW_SPEF=str(spef or ""), SKEW_SDC=str(settings["sdc"]),
                   SKEW_GROUPS=groups, SKEW_REPORT=str(report))
        with open(out_dir / f"{level}_{corner}.log", "w") as handle:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                   str(HERE / "insertion.tcl")], stdout=handle, stderr=subprocess.STDOUT,
                                  env=env).returncode
        return level, corner, code, report

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda key: session(*key), sessions))

    # insertion is the mean of the early and late arrival of the rising clock edge, in ps
    lines.append("")
    lines.append(f"{'level':6} {'corner':6} {'group':8} {'clock':9} {'regs':>5} {'min':>7} {'mean':>7} {'max':>7} "
                 f"{'spread':>7} {'offset':>7}")
    for level, corner, code, report in results:
        if code or not report.exists():
            failures.append(f"{level} {corner}: the session did not finish, see {out_dir / f'{level}_{corner}.log'}")
            continue
        text = report.read_text()
        tree = re.search(r"^tree (\d+) (\d+)$", text, re.MULTILINE)
        registers, direct = int(tree.group(1)), int(tree.group(2))
        if registers == 0 or direct > registers // 100:
            failures.append(f"{level} {corner}: {direct} of {registers} registers hang on a clock port, no clock tree")
        means = {clock: float(mean) for clock, count, mean in re.findall(r"^clock (\S+) (\d+) (\S+)$", text,
                                                                           re.MULTILINE)}
        groups = {}
        for group, clock, early, late in re.findall(r"^register (\S+) (\S+) (\S+) (\S+) ", text, re.MULTILINE):
            groups.setdefault((group, clock), []).append((float(early) + float(late)) / 2)
        for group in LEVELS[level]["groups"]:
            found = [key for key in groups if key[0] == group]
            if not found:
                lines.append(f"{level:6} {corner:6} {group:8} {'-':9} {0:5d}")
                if group not in LEVELS[level]["empty"]:
                    failures.append(f"{level} {corner}: no registers found at the {group} ports")
                continue
            for key in sorted(found):
                values = groups[key]
                mean = sum(values) / len(values)
                offset = mean - means.get(key[1], mean)
                lines.append(f"{level:6} {corner:6} {group:8} {key[1]:9} {len(values):5d} {min(values):7.1f} "
                             f"{mean:7.1f} {max(values):7.1f} {max(values) - min(values):7.1f} {offset:7.1f}")

    lines.append("")
    lines.append("spread: max - min insertion over the group; offset: group mean - mean of every register on its clock")
    lines.append("limit: none in the requirements or the locked limits, so the figures are reported only")
    lines.extend(f"failure: {text}" for text in failures)
    lines.append(f"port skew: {'FAIL' if failures else 'PASS'}")
    (out_dir / "port_skew.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
