#!/usr/bin/env python3
"""Short excerpt of a sign-off run's timing reports, for the run records in runs/.

For each mode and corner under OUT/timing (the folder that `signoff run --out OUT` writes), it lists every
path group's two worst paths that setup.rpt and hold.rpt print: startpoint, endpoint and slack. It judges nothing; the
verdicts are sign-off's. A report that is missing, or a path without a slack line, stops it with exit 1.
"""
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
PER_GROUP = 2


def paths(report):
    found, current = [], {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"(Startpoint|Endpoint|Path Group): (\S+)", line)
            if match:
                if match.group(1) == "Startpoint" and current:
                    raise ValueError(f"{report}: a path without a slack line before {match.group(2)}")
                current[match.group(1)] = match.group(2)
                continue
            match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if "Startpoint" not in current or "Endpoint" not in current:
                    raise ValueError(f"{report}: a slack line without its start and end points")
                found.append((current.get("Path Group", "--"), current["Startpoint"], current["Endpoint"],
                              float(match.group(1)), match.group(2)))
                current = {}
    if current:
        raise ValueError(f"{report}: the last path has no slack line")
    if not found:
        raise ValueError(f"{report}: no path")
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: timing_excerpt.py SIGNOFF_OUT TITLE", file=sys.stderr)
        return 1
    out, title = sys.argv[1], sys.argv[2]
    lines = [f"Worst paths of {title}, from sign-off's setup.rpt and hold.rpt (scripts/timing_excerpt.py)", ""]
    try:
        for mode in MODES:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    report = os.path.join(out, "timing", mode, corner, check + ".rpt")
                    if not os.path.isfile(report):
                        raise ValueError(f"no report {report}")
                    lines.append(f"{mode} {corner} {check}")
                    shown = {}
                    for group, start, end, slack, state in paths(report):
                        shown[group] = shown.get(group, 0) + 1
                        if shown[group] > PER_GROUP:
                            continue
                        lines.append(f"  {slack:+8.4f} {state:<8} {group:<13} {start} -> {end}")
                    lines.append("")
    except ValueError as error:
        print(f"timing excerpt: FAIL {error}", file=sys.stderr)
        return 1
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
