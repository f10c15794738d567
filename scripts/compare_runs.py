#!/usr/bin/env python3
# Sign-off figures of two runs

import argparse
import json
import sys


def read_run(path):
    try:
        with open(path) as report:
            run = json.load(report)
    except (OSError, ValueError) as error:
        sys.exit(f"Compare runs: FAIL, cannot read {path}: {error}")
    if "figures" not in run or "checks" not in run:
        sys.exit(f"Compare runs: FAIL, {path} has no figures or checks")
    return run


def show(value):
    if value is None:
        return "not measured"
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


parser = argparse.ArgumentParser()
parser.add_argument("before", help="report.json of the earlier run")
parser.add_argument("after", help="report.json of the later run")
parser.add_argument("--labels", nargs=2, default=["before", "after"])
args = parser.parse_args()

before = read_run(args.before)
after = read_run(args.after)

# List every figure of either run, marking those that differ
names = list(dict.fromkeys(list(before["figures"]) + list(after["figures"])))
print(".. list-table::")
print("   :header-rows: 1")
print()
print(f"   * - Figure\n     - {args.labels[0]}\n     - {args.labels[1]}\n     - Equal")
differ = 0
for name in names:
    old = before["figures"].get(name)
    new = after["figures"].get(name)
    equal = old == new
    differ += not equal
    print(f"   * - ``{name}``\n     - {show(old)}\n     - {show(new)}\n     - {'yes' if equal else 'no'}")
print()
print(f"{len(names) - differ} of {len(names)} figures are equal, and {differ} differ.", file=sys.stderr)

# Report the checks whose status changed
for name in dict.fromkeys(list(before["checks"]) + list(after["checks"])):
    old = before["checks"].get(name, {}).get("status")
    new = after["checks"].get(name, {}).get("status")
    if old != new:
        print(f"Compare runs: check {name} was {old} and is {new}", file=sys.stderr)
