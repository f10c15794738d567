#!/usr/bin/env python3
"""Logic and macro power of a sign-off run, from its per-instance power table.

Reads POWER_RUN/power/instances.tsv (written by sign-off's power check, at its
power corner on the workload's activity) and POWER_RUN/report.json, and prints
the power of the standard cells (every instance that is not a macro) and of
the macros, each with internal, switching and leakage parts, in mW. The run
fails on a missing file, an unparsed row, or a total that differs from the
report's power figure by more than 0.01 mW. Macro power here is the Liberty's
only; sign-off's macro figure adds the specification's estimate to it.
"""

import csv
import json
import os
import sys

MACROS = ("fakeram_256x64", "fakeram7_64x28", "fakeregfile_128x64")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: power_split.py SIGNOFF_RUN_FOLDER")
    run = sys.argv[1]
    table = os.path.join(run, "power", "instances.tsv")
    report = os.path.join(run, "report.json")
    try:
        with open(report) as handle:
            figures = json.load(handle)["figures"]
        with open(table, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit(f"power split: FAIL, cannot read {run}: {error}")
    if not rows:
        raise SystemExit(f"power split: FAIL, {table} has no rows")
    sums = {"logic": [0.0, 0.0, 0.0, 0.0], "macros": [0.0, 0.0, 0.0, 0.0]}
    counts = {"logic": 0, "macros": 0}
    for row in rows:
        try:
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except (KeyError, TypeError, ValueError):
            raise SystemExit(f"power split: FAIL, unparsed row {row}")
        kind = "macros" if row["cell"] in MACROS else "logic"
        counts[kind] += 1
        for index, value in enumerate(values):
            sums[kind][index] += value
    if counts["macros"] != 20:
        raise SystemExit(f"power split: FAIL, {counts['macros']} macros in {table}, expected 20")
    liberty_total = sums["logic"][3] + sums["macros"][3]
    estimate = figures.get("power_mw", 0.0) - figures.get("macro_power_mw", 0.0)
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        raise SystemExit("power split: FAIL, the report has no power_mw or macro_power_mw figure")
    if abs(estimate - sums["logic"][3]) > 0.01:
        raise SystemExit(f"power split: FAIL, logic power {sums['logic'][3]:.3f} mW from the table against "
                         f"{estimate:.3f} mW from the report (total less macros)")
    print(f"power split: {run}: table total {liberty_total:.3f} mW, report {figures['power_mw']:.3f} mW "
          f"with macros at {figures['macro_power_mw']:.3f} mW")
    for kind in ("logic", "macros"):
        internal, switching, leakage, total = sums[kind]
        print(f"power split: {kind} ({counts[kind]} instances): total {total:.3f} mW, internal {internal:.3f}, "
              f"switching {switching:.3f}, leakage {leakage:.3f}")


if __name__ == "__main__":
    main()
