#!/usr/bin/env python3
"""Compare a slice Liberty view written afresh with the view that the top was closed against.

The two must match line for line, except that a setup or hold time (a value inside a timing group whose
timing_type is setup_* or hold_*) may be lower in the fresh view: a top closed against the higher constraint stays
closed. Every other value, a delay, a capacitance or a limit, must be equal to within 1e-4.
Exits 0 when the fresh view is covered by the closed one, 1 when it is not, and 2 when a file can't be read or
the two differ in shape. Prints each difference it finds.

Usage: views_dominate.py CLOSED.lib FRESH.lib
"""
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
TOLERANCE = 1e-4


def read(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        print(f"views: cannot read {path}: {error}")
        sys.exit(2)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    closed_path, fresh_path = sys.argv[1], sys.argv[2]
    closed, fresh = read(closed_path), read(fresh_path)
    if len(closed) != len(fresh):
        print(f"views: {closed_path} has {len(closed)} lines, {fresh_path} {len(fresh)}")
        sys.exit(2)
    pin = ""
    timing_type = ""
    lowered = 0
    failed = 0
    for number, (old, new) in enumerate(zip(closed, fresh), start=1):
        match = re.match(r'\s*(?:pin|bus)\("([^"]*)"\)', old)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)", old):
            timing_type = ""
        match = re.match(r"\s*timing_type\s*:\s*(\S+);", old)
        if match:
            timing_type = match.group(1)
        if old == new:
            continue
        if NUMBER.sub("#", old) != NUMBER.sub("#", new):
            print(f"views: line {number} differs in more than its numbers:\n  {old.strip()}\n  {new.strip()}")
            sys.exit(2)
        old_values = [float(value) for value in NUMBER.findall(old)]
        new_values = [float(value) for value in NUMBER.findall(new)]
        for old_value, new_value in zip(old_values, new_values):
            if abs(old_value - new_value) <= TOLERANCE:
                continue
            if timing_type.startswith(("setup_", "hold_")) and new_value < old_value:
                lowered += 1
                print(f"views: line {number}, {pin} {timing_type}: {old_value} -> {new_value} (lower, covered)")
                continue
            failed += 1
            print(f"views: line {number}, {pin} {timing_type or 'attribute'}: {old_value} -> {new_value} (not covered)")
    if failed:
        print(f"views: {fresh_path} is not covered by {closed_path}: {failed} values differ, {lowered} setup or hold times lower")
        sys.exit(1)
    print(f"views: {fresh_path} is covered by {closed_path}: {lowered} setup or hold times lower, every other value equal")
    sys.exit(0)


if __name__ == "__main__":
    main()
