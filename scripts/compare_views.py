#!/usr/bin/env python3
"""Largest change of every timing table between two sets of the tile's Liberty views."""
import bisect
import re
import sys

CORNERS = ("ss", "tt", "ff")


def read_arcs(path):
    text = open(path).read()
    unit = re.search(r'time_unit : "1ps"', text)
    if not unit:
        sys.exit(f"compare_views: {path} does not give its times in ps")
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)', text)]
    starts = [start for start, _ in pins]
    arcs = {}
    for timing in re.finditer(r"timing\(\) \{(.*?)\n\s*\}\n\s*\}", text, re.S):
        pin = pins[bisect.bisect(starts, timing.start()) - 1][1]
        body = timing.group(1)
        related = re.search(r'related_pin : "([^"]+)"', body)
        kind = re.search(r"timing_type : (\w+)", body)
        for table in re.finditer(r"(\w+)\(\w+\) \{[^}]*?values\(([^;]*)\);", body, re.S):
            key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational", table.group(1))
            while key in arcs:
                key += ("next",)
            arcs[key] = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(2))]
    if not arcs:
        sys.exit(f"compare_views: no timing table read from {path}")
    return arcs


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_views.py OLD_FOLDER NEW_FOLDER")
    old_folder, new_folder = sys.argv[1:]
    for corner in CORNERS:
        old = read_arcs(f"{old_folder}/dms_tile.{corner}.lib")
        new = read_arcs(f"{new_folder}/dms_tile.{corner}.lib")
        if set(old) != set(new):
            sys.exit(f"compare_views: {corner}: the views have different arcs, {len(set(old) ^ set(new))} unmatched")
        largest = (0.0, None)
        for key in old:
            if len(old[key]) != len(new[key]):
                sys.exit(f"compare_views: {corner}: table {key} changed its size")
            change = max(abs(a - b) for a, b in zip(old[key], new[key]))
            if change > largest[0]:
                largest = (change, key)
        where = "" if largest[1] is None else f", at {largest[1][0]} ({largest[1][2]} from {largest[1][1]}, {largest[1][3]})"
        print(f"views {corner}: {len(old)} tables, largest change {largest[0]:.2f} ps{where}")


if __name__ == "__main__":
    main()
