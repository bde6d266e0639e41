#!/usr/bin/env python3
"""Join the flow's estimated and the extracted endpoint slacks written by flow/correlate.tcl.

For hold at fast and setup at slow: the endpoints that fail or come within 0.1 ns on extraction, their
estimated slack beside it, and the gap (estimate minus extraction). Fails on a missing or unparsed report."""
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
PORT = re.compile(r"^(\S+) \(out\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def slacks(path):
    text = Path(path).read_text()
    table = {}
    for line in text.splitlines():
        line = line.strip()
        match = LINE.match(line) or PORT.match(line)
        if match:
            table[match.group(1)] = float(match.group(4))
        elif line.endswith("(MET)") or line.endswith("(VIOLATED)"):
            sys.exit(f"correlate: unparsed line in {path}: {line}")
    if not table:
        sys.exit(f"correlate: no endpoint in {path}")
    return table


def main():
    out = Path(sys.argv[1])
    for check, corner in (("hold", "fast"), ("setup", "slow")):
        estimate = slacks(out / f"{check}_estimate.rpt")
        extracted = slacks(out / f"{check}_extracted.rpt")
        close = sorted((slack, pin) for pin, slack in extracted.items() if slack < 0.1 and pin in estimate)
        gaps = [estimate[pin] - slack for slack, pin in close]
        print(f"{check} at {corner}: {len(close)} endpoints under 0.1 ns extracted, "
              f"{sum(1 for slack, _ in close if slack < 0)} failing")
        if gaps:
            print(f"  estimate minus extracted: mean {sum(gaps) / len(gaps):+.3f} ns, "
                  f"least {min(gaps):+.3f}, most {max(gaps):+.3f}")
        for slack, pin in close[:15]:
            print(f"  {pin:70s} extracted {slack:+.3f} estimate {estimate[pin]:+.3f}")


if __name__ == "__main__":
    main()
