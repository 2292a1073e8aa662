#!/usr/bin/env python3
"""Add the slice's and the top's static IR drop per rail and hold the sum to the block's 3% limit."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 3.0
LEVELS = ["slice", "top"]
DEFAULT_REPORTS = {
    "slice": ROOT / "build/signoff/wfq_slice/report.json",
    "top": ROOT / "build/signoff/wfq_top/report.json",
}


def rail_drops(path):
    """{rail: drop in percent of the supply} from the ir check of one sign-off report."""
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("the report holds no ir check")
    drops = {}
    for item in check.get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{item['name']} has no measured drop: {item.get('text', '')}")
        drops[found.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError("the ir check measured no rail")
    return report.get("name", "?"), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-report", default=DEFAULT_REPORTS["slice"], help="report.json of the slice's ir run")
    parser.add_argument("--top-report", default=DEFAULT_REPORTS["top"], help="report.json of the top's ir run")
    parser.add_argument("--out", required=True, help="summary file")
    args = parser.parse_args()

    lines = []
    failures = []
    drops = {}
    for level, path in [("slice", args.slice_report), ("top", args.top_report)]:
        if not Path(path).exists():
            failures.append(f"{level}: no report at {path}")
            continue
        try:
            name, found = rail_drops(path)
        except (ValueError, json.JSONDecodeError) as error:
            failures.append(f"{level}: {path}: {error}")
            continue
        drops[level] = found
        lines.append(f"{level}: {path} ({name})")

    # every rail must be measured at both levels
    lines.append("")
    lines.append(f"{'rail':6} {'slice %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    rails = sorted(set().union(*(found.keys() for found in drops.values()))) if drops else []
    for rail in rails:
        parts = [drops.get(level, {}).get(rail) for level in LEVELS]
        shown = [f"{part:8.3f}" if part is not None else f"{'-':>8}" for part in parts]
        if None in parts:
            lines.append(f"{rail:6} {shown[0]} {shown[1]} {'-':>8} {LIMIT_PCT:8.2f}")
            missing = [level for level, part in zip(LEVELS, parts) if part is None]
            if len(drops) == len(LEVELS):
                failures.append(f"{rail}: not measured at the {' and '.join(missing)}")
            continue
        total = sum(parts)
        lines.append(f"{rail:6} {shown[0]} {shown[1]} {total:8.3f} {LIMIT_PCT:8.2f}")
        if total > LIMIT_PCT:
            failures.append(f"{rail}: slice and top drop {total:.3f}% together, above {LIMIT_PCT}%")

    lines.append("")
    lines.extend(f"failure: {text}" for text in failures)
    lines.append(f"ir split: {'FAIL' if failures else 'PASS'}")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
