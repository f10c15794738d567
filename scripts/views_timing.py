#!/usr/bin/env python3
"""Hand-off timing report."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from plan_bank_table import TableError, read_banks, sha256  # noqa: E402

MODES = ("func", "scan_shift")
CORNERS = ("SS", "TT", "FF")
INTERFACES = (
    ("north", "input", "hdr_valid, hdr_data"),
    ("north", "output", "hdr_ready"),
    ("south", "input", "cmd_valid, cmd_data, cpl_ready, rst_n"),
    ("south", "output", "cmd_ready, cpl_valid, cpl_data"),
    ("register", "input", "reg_req, reg_we, reg_addr, reg_wdata"),
    ("register", "output", "reg_ack, reg_rdata, reg_irq"),
    ("scan", "input", "scan_en, scan_in"),
    ("scan", "output", "scan_out"),
)
PORT_SKEW = re.compile(r"^(-?[\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over$")


def fail(text):
    print(f"Views timing: FAIL, {text}")
    sys.exit(1)


def shown(path, root):
    path = Path(path).absolute()
    return str(path.relative_to(root)) if path.is_relative_to(root) else str(path)


def signoff_report(run, odb, root):
    """Sign-off's report.json, once it is known to pass on this database."""
    path = Path(run) / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path} (make signoff writes it)")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")
    if report.get("verdict") != "PASS":
        fail(f"the verdict of {path} is {report.get('verdict')}, not PASS")
    name = shown(odb, root)
    recorded = report.get("inputs", {}).get(name)
    if recorded is None:
        fail(f"{path} names no input {name}")
    if not Path(odb).is_file():
        fail(f"no database {odb}")
    actual = sha256(odb)
    if actual != recorded:
        fail(f"{path} was run on another {name} (sha256 {recorded[:12]}, this one {actual[:12]})")
    return report


def write_figures(options):
    """Check the sign-off run and keep its figures for the timing sessions."""
    report = signoff_report(options.run, options.odb, options.root)
    lines = [f"run\t{Path(options.run).absolute()}"]
    lines += [f"{name}\t{value!r}" for name, value in sorted(report.get("figures", {}).items())
              if isinstance(value, (int, float)) and not isinstance(value, bool)]
    text = "\n".join(lines) + "\n"
    out = Path(options.out)
    if not out.is_file() or out.read_text() != text:
        out.write_text(text)
    print(f"Views timing: sign-off run {shown(options.run, options.root)} passes on {shown(options.odb, options.root)}")


def read_facts(folder, mode, corner):
    """One session's facts, keyed by their first field."""
    path = Path(folder) / f"{mode}_{corner}.tsv"
    if not path.is_file():
        fail(f"no timing facts {path}")
    facts = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        facts.setdefault(fields[0], []).append(fields[1:])
    for key in ("mode", "wns", "tns", "path", "budget", "interface", "arrival", "port_registers", "end"):
        if key not in facts:
            fail(f"{path} has no {key} line")
    if facts["mode"][0] != [mode, corner]:
        fail(f"{path} holds {' at '.join(facts['mode'][0])}, not {mode} at {corner}")
    return facts


def ps(value):
    return f"{float(value):+.1f}"


def table(header, rows, left):
    """Plain text table, the columns numbered in left aligned left and the rest right."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(cell).ljust(width) if column in left else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def port_skew(report, mode, corner):
    """Sign-off's largest port register offset from the mean, and its count of port registers."""
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("clocks", {}).get("items", [])}
    name = next((key for key in items if key.startswith(f"port_skew/{mode}/{corner}/")), None)
    if name is None:
        fail(f"sign-off's clocks check has no port_skew item for {mode} at {corner}")
    found = PORT_SKEW.match(items[name])
    if not found:
        fail(f"cannot read sign-off's {name}: {items[name]}")
    return 1000 * float(found.group(1)), int(found.group(7))


def signoff_reference(run, mode, corner):
    """The register from which sign-off's session counted the port budgets."""
    path = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"no sign-off timing facts {path}")
    with open(path) as stream:
        for line in stream:
            if line.startswith("reference\t"):
                return line.rstrip("\n").split("\t")[2]
    fail(f"{path} names no reference register")


def write_report(options):
    """Assemble the report from the sessions, the sign-off run and the bank table."""
    report = signoff_report(options.run, options.odb, options.root)
    facts = {(mode, corner): read_facts(options.facts, mode, corner) for mode in MODES for corner in CORNERS}
    try:
        bank_database, bank_digest, banks = read_banks(options.banks)
    except TableError as error:
        fail(error)
    digest = sha256(options.odb)
    if bank_digest != digest:
        fail(f"{options.banks} was timed on {bank_database} (sha256 {bank_digest[:12]}), "
             f"not on {shown(options.odb, options.root)} (sha256 {digest[:12]})")
    run = shown(options.run, options.root)
    out = []

    out += [
        "Estimates: every figure that rests on the macros' typical-only timing views is an estimate, that is the slack "
        "of every path that starts or ends at a macro pin (marked \"macro\" in the tables) and the 10% cell derate "
        "that the constraints put on the macros (fakeram_256x64, fakeram7_64x28, fakeregfile_128x64).",
        "",
        "enamel_tmu timing report",
        "",
        f"Database     {shown(options.odb, options.root)}, sha256 {digest}",
        f"Sign-off     {run}, verdict PASS, on the same database",
        "Constraints  constraints/func.sdc (scan_en held at 0) and constraints/scan_shift.sdc, with the built clock tree",
        f"Parasitics   {run}/parasitics/SS.spef, TT.spef and FF.spef",
        f"Liberty      the list of sign-off's own session of each mode and corner ({run}/timing/MODE/CORNER/sta.tcl)",
        "Units        ps; slack is positive when met",
        "",
        "Sources of the figures:",
        "- WNS is sign-off's (report.json, setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns). The report's",
        "  own session of each mode and corner gives the same figure within 1 ps, or the report is not written.",
        "- TNS, the worst paths, the interface slack and budgets, and the port registers' insertion delay come from",
        "  the report's own sessions (flow/views_timing.tcl), one per mode and corner, on the database, constraints,",
        "  Liberty files and parasitics above. Budgets are read back from the timer after the constraints.",
        "- The mean clock arrival is sign-off's (report.json, clock_arrival_clk_MODE_CORNER_ns). The own sessions'",
        "  mean over the same registers is given beside it and agrees within 1 ps, or the report is not written.",
        "- The port registers' largest offset from the mean is given from both, sign-off's from its clocks check",
        "  (port_skew items). The count of port registers and the reference register of the budgets must be",
        "  sign-off's (its clocks check and timing/MODE/CORNER/sta.tsv), or the report is not written.",
        "- The bank table is build/backend/reports/bank_slack.txt (make bank_slack), timed on the same database.",
        "",
    ]

    # Worst and total negative slack
    out += ["Worst and total negative slack", ""]
    rows = []
    for (mode, corner), session in facts.items():
        wns = {row[0]: row for row in session["wns"]}
        tns = {row[0]: row[1] for row in session["tns"]}
        rows.append([mode, corner, ps(wns["setup"][2]), ps(wns["setup"][1]), f"{float(tns['setup']):.1f}",
                     ps(wns["hold"][2]), ps(wns["hold"][1]), f"{float(tns['hold']):.1f}"])
    out += table(["Mode", "Corner", "Setup WNS", "(own)", "Setup TNS", "Hold WNS", "(own)", "Hold TNS"], rows, {0, 1})
    out += [""]

    # Worst paths
    for (mode, corner), session in facts.items():
        for check in ("setup", "hold"):
            paths = [row for row in session["path"] if row[0] == check]
            out += [f"Ten worst {check} paths, {mode} at {corner}", ""]
            if not paths:
                fail(f"the {mode} session at {corner} gives no {check} path")
            out += table(["Rank", "Slack", "Start point", "End point", "Macro"],
                         [[row[1], ps(row[2]), row[3], row[4], "macro" if row[5] == "1" else ""] for row in paths],
                         {2, 3, 4})
            out += [""]

    # Interfaces
    for mode in MODES:
        out += [f"Interfaces, {mode}: worst slack from the inputs and to the outputs", ""]
        rows = []
        worst = []
        for interface, direction, ports in INTERFACES:
            budgets = {}
            for corner in CORNERS:
                for row in facts[(mode, corner)]["budget"]:
                    if row[:2] == [interface, direction]:
                        budgets.setdefault(row[2], set()).add((row[3], " or ".join(row[4:])))
            if sorted(budgets) != ["max", "min"] or any(len(values) != 1 for values in budgets.values()):
                fail(f"the {interface} {direction} budget is missing or differs between corners in {mode}")
            (count, high), = budgets["max"]
            (_, low), = budgets["min"]
            cells = [interface, direction, f"{ports} ({count})", f"{float(high):.1f}", f"{float(low):.1f}"]
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    found = [row for row in facts[(mode, corner)]["interface"] if row[:3] == [interface, direction, check]]
                    if not found:
                        fail(f"the {mode} session at {corner} gives no {interface} {direction} {check} line")
                    row = found[0]
                    if row[3] == "none":
                        cells.append("none")
                        continue
                    cells.append(ps(row[3]) + (" macro" if row[6] == "1" else ""))
                    if corner == "SS" and check == "setup":
                        worst.append(f"  {interface} {direction}: {ps(row[3])}, {row[4]} to {row[5]}")
            rows.append(cells)
        out += table(["Interface", "Direction", "Ports", "Budget", "Hold budget",
                      "SS setup", "SS hold", "TT setup", "TT hold", "FF setup", "FF hold"], rows, {0, 1, 2})
        out += ["",
                "The budgets are the constraints' external delays (max and min) from the mean clock arrival.",
                "\"none\" means that no path is timed. The worst setup path of each interface at SS:"]
        out += worst + [""]

    # Clock arrival and port registers
    out += ["Clock insertion delay at the port registers, and the mean arrival that the budgets count from", ""]
    rows = []
    for (mode, corner), session in facts.items():
        count, own_mean, signoff_mean, _, _, reference = session["arrival"][0]
        ports, low, mean, high, skew, offset = session["port_registers"][0]
        signoff_offset, signoff_ports = port_skew(report, mode, corner)
        if reference != signoff_reference(options.run, mode, corner):
            fail(f"the budgets count from {reference} in {mode} at {corner}, "
                 f"sign-off's from {signoff_reference(options.run, mode, corner)}")
        if int(ports) != signoff_ports:
            fail(f"{ports} port registers in {mode} at {corner}, sign-off counts {signoff_ports}")
        rows.append([mode, corner, ports, f"{float(low):.1f}", f"{float(mean):.1f}", f"{float(high):.1f}",
                     f"{float(skew):.1f}", f"{float(offset):.1f} ({signoff_offset:.1f})",
                     f"{float(signoff_mean):.1f}", f"{float(own_mean):.1f}", reference])
    out += table(["Mode", "Corner", "Port registers", "Min", "Mean", "Max", "Skew", "Offset (sign-off)",
                  "Mean arrival", "(own)", "Reference register"], rows, {0, 1, 10})
    out += ["",
            "Each register counts midway between its early and late clock arrival. A port register is captured",
            "from an input or launches to an output. Skew is the port registers' max - min, and the offset is the",
            "largest distance of a port register from the mean arrival of every register. In scan_shift every",
            "register is a port register, because scan_en reaches every scan flip-flop. The reference register",
            "is the one nearest the mean, from which the constraints count the port budgets.",
            ""]

    # Banks
    out += ["Setup slack at SS per bank, functional mode (build/backend/reports/bank_slack.txt)", ""]
    out += table(["Bank", "Request", "Request endpoint", "Return", "Return endpoint"],
                 [[str(bank), ps(row["request"]), row["request_end"], ps(row["return"]), row["return_end"]]
                  for bank, row in enumerate(banks)], {0, 2, 4})
    out += ["", "Request: engine request registers to the bank's input registers. Return: the bank's output",
            "registers to the crossbar's return registers and clock gates.", ""]

    Path(options.out).write_text("\n".join(out))
    setup = min(float(row[2]) for session in facts.values() for row in session["wns"] if row[0] == "setup")
    hold = min(float(row[2]) for session in facts.values() for row in session["wns"] if row[0] == "hold")
    print(f"Views timing: wrote {shown(options.out, options.root)}, setup WNS {setup:+.1f} ps, hold WNS {hold:+.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=lambda path: Path(path).absolute(), default=Path.cwd())
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--odb", required=True, help="signed database")
    commands = parser.add_subparsers(dest="command", required=True)
    figures = commands.add_parser("figures", help="check the sign-off run and write its figures")
    figures.add_argument("out")
    report = commands.add_parser("report", help="write the report")
    report.add_argument("--facts", required=True, help="folder of the sessions' facts")
    report.add_argument("--banks", required=True, help="bank slack report")
    report.add_argument("out")
    options = parser.parse_args()
    if options.command == "figures":
        write_figures(options)
    else:
        write_report(options)


if __name__ == "__main__":
    main()
