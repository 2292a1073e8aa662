#!/usr/bin/env python3
"""Summarise the values of a fresh slice view that moved against the view the top was closed against.

Reads the output of views_dominate.py (one line a differing value) and prints, for each timing type and for the
view's other attributes, how many values moved against the top and the largest move with its pin. A line that it
cannot read stops it (exit 2); it exits 0 otherwise, since the summary judges nothing.

Usage: views_moves.py COMPARE.txt
"""
import re
import sys

LINE = re.compile(r"views: line \d+, (\S*) (\S+): (\S+) -> (\S+) \((lower, covered|not covered)\)$")


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    moves = {}
    lowered = 0
    with open(sys.argv[1]) as handle:
        for text in handle:
            text = text.rstrip("\n")
            match = LINE.match(text)
            if not match:
                if text.startswith("views: ") and (" is covered by " in text or " is not covered by " in text):
                    continue
                print(f"views moves: cannot read: {text}")
                sys.exit(2)
            pin, kind, old, new, verdict = match.groups()
            if verdict.startswith("lower"):
                lowered += 1
                continue
            change = float(new) - float(old)
            count, largest, where = moves.get(kind, (0, 0.0, ""))
            if abs(change) > abs(largest):
                largest, where = change, pin
            moves[kind] = (count + 1, largest, where)
    for kind, (count, largest, where) in sorted(moves.items()):
        print(f"views moves: {kind}: {count} values moved, largest {largest:+.3f} at {where or 'the cell'}")
    print(f"views moves: {sum(count for count, _, _ in moves.values())} values moved against the top, "
          f"{lowered} setup or hold times lower")


if __name__ == "__main__":
    main()
