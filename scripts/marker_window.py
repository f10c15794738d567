#!/usr/bin/env python3
"""Count detailed-route markers, on the whole die and in the router's hotspot.

Reads one or more marker reports of the detailed router (the flow's
5_route_drc.rpt and the 5_route_drc.rpt-N.rpt written after iteration N) and
prints, for each, the number of markers and the number whose box centre lies
in the hotspot of route-5 to route-7: x = 200 to 240 um, y below 42 um
(scripts/hotspot_count.tcl). A report that can't be read, or a marker without
a box, fails the run.

Usage: scripts/marker_window.py REPORT...
"""

import re
import sys

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")


def count(path):
    total = 0
    inside = 0
    pending = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("violation type:"):
                    if pending:
                        raise SystemExit(f"marker window: FAIL, a marker in {path} has no box")
                    pending = True
                    total += 1
                    continue
                match = BOX.search(line)
                if match and pending:
                    x0, y0, x1, y1 = (float(value) for value in match.groups())
                    x = (x0 + x1) / 2
                    y = (y0 + y1) / 2
                    if 200.0 <= x <= 240.0 and y < 42.0:
                        inside += 1
                    pending = False
    except OSError as error:
        raise SystemExit(f"marker window: FAIL, cannot read {path}: {error}")
    if pending:
        raise SystemExit(f"marker window: FAIL, the last marker in {path} has no box")
    return total, inside


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        total, inside = count(path)
        print(f"marker window: {path}: {total} markers, {inside} in the hotspot")


if __name__ == "__main__":
    main()
