#!/usr/bin/env python3
"""Hand-off timing against sign-off's: worst setup and hold of each level, mode and corner."""
import json
import sys

LIMIT_PS = 2.0


def signoff_slacks(report_path, level):
    """{(mode, corner): (setup_ps, hold_ps)} from the slack check of a sign-off report."""
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("top") not in (None, level) and report.get("name") != level:
        raise SystemExit(f"FAIL handoff: {report_path} is not the report of {level}")
    items = report["checks"]["slack"]["items"]
    slacks = {}
    for item in items:
        kind, _, rest = item["name"].partition("/")
        mode, _, corner = rest.partition("/")
        if kind not in ("setup", "output_setup", "hold", "output_hold"):
            continue
        value = item["text"].split()[0]
        if not item["text"].split()[1:2] == ["ns"]:
            raise SystemExit(f"FAIL handoff: cannot read the slack item {item['name']}: {item['text']}")
        side = "setup" if kind.endswith("setup") else "hold"
        key = (mode, corner.lower())
        worst = slacks.setdefault(key, {})
        picoseconds = float(value) * 1000.0
        worst[side] = min(worst.get(side, picoseconds), picoseconds)
    return slacks


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 != 0:
        raise SystemExit("usage: handoff_compare.py TIMING_TABLE LEVEL=REPORT ...")
    table = sys.argv[1]
    reports = dict(argument.split("=", 1) for argument in sys.argv[2:])
    expected = {level: signoff_slacks(path, level) for level, path in reports.items()}
    failures = 0
    seen = set()
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"FAIL handoff: {table}:{number} cannot be read: {line.rstrip()}")
            level, mode, corner = fields[:3]
            setup, hold = float(fields[3]), float(fields[4])
            if level not in expected or (mode, corner) not in expected[level]:
                raise SystemExit(f"FAIL handoff: sign-off has no slack of {level} {mode} at {corner}")
            reference = expected[level][(mode, corner)]
            for side, value in (("setup", setup), ("hold", hold)):
                if side not in reference:
                    raise SystemExit(f"FAIL handoff: sign-off has no {side} slack of {level} {mode} at {corner}")
                difference = value - reference[side]
                verdict = "pass" if abs(difference) <= LIMIT_PS else "FAIL"
                failures += verdict == "FAIL"
                print(f"{verdict} handoff: {level} {mode} {corner} {side} {value:.1f} ps, "
                      f"sign-off {reference[side]:.1f} ps, difference {difference:+.1f} ps (limit {LIMIT_PS:g})")
            seen.add((level, mode, corner))
    for level, slacks in expected.items():
        for mode, corner in slacks:
            if (level, mode, corner) not in seen:
                print(f"FAIL handoff: no hand-off timing of {level} {mode} at {corner}")
                failures += 1
    if failures:
        print(f"hand-off timing: {failures} failures")
        sys.exit(1)
    print("hand-off timing: pass")


if __name__ == "__main__":
    main()
