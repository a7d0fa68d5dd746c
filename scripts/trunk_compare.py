#!/usr/bin/env python3
"""Compare core_clk's latest insertion and skew at SS between two clock-report logs."""
import re
import sys

TOLERANCE_PS = 2.0


def figures(path):
    found = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"core_clk SS insertion latest ([0-9.]+) ps", line)
            if match:
                found["insertion"] = float(match.group(1))
            match = re.match(r"core_clk SS skew ([0-9.]+) ps", line)
            if match:
                found["skew"] = float(match.group(1))
    for name in ("insertion", "skew"):
        if name not in found:
            sys.exit(f"trunk-compare: FAIL (no core_clk SS {name} line in {path})")
    return found


start = figures(sys.argv[1])
now = figures(sys.argv[2])
failed = False
for name in ("insertion", "skew"):
    difference = now[name] - start[name]
    verdict = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
    failed |= verdict == "FAIL"
    print(f"core_clk {name} {now[name]:.1f} ps against {start[name]:.1f} ps at the start, "
          f"{difference:+.1f} ps (at most {TOLERANCE_PS:.0f}) {verdict}")
print("trunk-compare: " + ("FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
