#!/usr/bin/env python3
# IR drop and power report of a sign-off run

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib

ROLES = {
    "fakeram_256x64": "bank macro",
    "fakeram7_64x28": "bin table",
    "fakeregfile_128x64": "completion-window regfile",
}
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "pad_power_mw", "ir_drop_mv", "ir_drop_pct"]
GROUPS = [("clock", "clock network"), ("sequential", "sequential cells"), ("combinational", "combinational cells")]
KINDS = ["internal", "switching", "leakage"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


TOOL = "IR report"


def progress(message):
    print(f"{TOOL}: {message}", flush=True)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{what} is not a number: {text!r}")
    if not math.isfinite(value):
        fail(f"{what} is not finite: {text!r}")
    return value


def close(first, second, tolerance):
    return abs(first - second) <= tolerance * max(abs(first), abs(second), 1e-12)


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    return digest.hexdigest()


def signed_run(run, odb, broken=None):
    """The run's report.json, once it is known to be a PASS on exactly this database."""
    path = os.path.join(run, "report.json")
    try:
        report = json.loads(read(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    if not isinstance(report, dict):
        fail(f"{path} holds no report")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        fail(f"{path} has no inputs")
    named = [name for name in inputs if name.endswith("/6_final.odb")]
    if len(named) != 1:
        fail(f"{path} names {len(named)} final databases among its inputs, expected 1")

    # break the report on request, to see the checks below fail
    if broken == "database":
        inputs[named[0]] = "0" * 64
    elif broken == "verdict":
        report["verdict"] = "FAIL"
    elif broken == "figure":
        report.get("figures", {}).pop("ir_drop_mv", None)

    signed, own = inputs[named[0]], sha256(odb)
    if own != signed:
        fail(f"{shown(run)} signed off {named[0]} with sha256 {signed[:16]}, and {shown(odb)} has {own[:16]}")
    if report.get("verdict") != "PASS":
        fail(f"the verdict of {shown(run)} is {report.get('verdict')!r}, not PASS")
    figures = report.get("figures") or {}
    for name in FIGURES:
        number(figures.get(name), f"the figure {name} of {shown(path)}")
    for name in ("power", "ir"):
        status = ((report.get("checks") or {}).get(name) or {}).get("status")
        if status != "pass":
            fail(f"the check {name} of {shown(path)} has status {status!r}, not pass")
    progress(f"{shown(run)} signed off {named[0]} (sha256 {own[:16]}), verdict PASS")
    return report


def items(report, check):
    return {item["name"]: item["text"] for item in report["checks"][check].get("items", [])}


def layout(run, lef_dir):
    """Die size and macro boxes (um) from the DEF that the run exported from its database."""
    path = os.path.join(run, "layout", "final.def")
    sizes, macros, units, die = {}, [], None, None
    for master in ROLES:
        text = read(os.path.join(lef_dir, master + ".lef"))
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
        if not size:
            fail(f"no SIZE in the LEF of {master}")
        sizes[master] = (number(size[1], f"the width of {master}"), number(size[2], f"the height of {master}"))
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = number(line.split()[3], f"the DEF units of {path}")
            elif line.startswith("DIEAREA"):
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(corners) != 2 or corners[0] != ("0", "0"):
                    fail(f"unparsed die area in {path}: {line.strip()}")
                die = tuple(int(value) for value in corners[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif (fields := line.split()) and len(fields) > 2 and fields[2] in ROLES:
                place = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;", line)
                if not place:
                    fail(f"unparsed macro in {path}: {line.strip()}")
                width, height = sizes[place[2]]
                if place[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(place[3]) / 1000, int(place[4]) / 1000
                macros.append({"name": place[1].replace("\\", ""), "master": place[2], "box": (x, y, x + width, y + height)})
    if units != 1000 or die is None:
        fail(f"{path} gives no die area in units of 1/1000 um")
    if not macros:
        fail(f"{path} places no macro")
    return (die[0] / units, die[1] / units), macros


def rail(run, net):
    """Supply, instance powers and node voltages of one net's analysis."""
    folder = os.path.join(run, "ir")
    script = read(os.path.join(folder, f"{net}.tcl"))
    volts = re.search(r'^set ::so::volts "(\S+)"$', script, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", script, re.M)
    if not volts or not watts:
        fail(f"no supply voltage or instance powers in {folder}/{net}.tcl")
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)"', watts[1])
    if not pairs or len(pairs) % 2:
        fail(f"unparsed instance powers in {folder}/{net}.tcl")
    loads = {pairs[index].replace("\\", ""): number(pairs[index + 1], f"the power of {pairs[index]}")
             for index in range(0, len(pairs), 2)}
    log = read(os.path.join(folder, f"{net}.log"))
    fields = dict(re.findall(r"^(Net|Supply voltage|Average IR drop|Worstcase IR drop|Total power)\s*:\s*(\S+)", log, re.M))
    if fields.get("Net") != net or len(fields) != 5 or "SCRIPT FINISHED" not in log:
        fail(f"the IR report in {folder}/{net}.log is incomplete")
    supply = number(volts[1], f"the supply of {net}")
    ground = number(fields["Supply voltage"], f"the supply voltage in {net}.log") == 0
    nodes = []
    path = os.path.join(folder, f"{net}.voltage.csv")
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} lacks its header")
        for row in reader:
            if len(row) != 6:
                fail(f"unparsed line {reader.line_num} of {path}")
            voltage = number(row[5], f"the voltage on line {reader.line_num} of {path}")
            nodes.append((row[0].replace("\\", ""), number(row[3], "x"), number(row[4], "y"),
                          voltage if ground else supply - voltage))
    if not nodes:
        fail(f"{path} holds no voltage")
    counted = [node for node in nodes if node[0] in loads]
    if not counted:
        fail(f"no instance of {path} draws power")
    return {"net": net, "supply": supply, "ground": ground, "loads": loads, "nodes": nodes,
            "worst": max(counted, key=lambda node: node[3]),
            "average": number(fields["Average IR drop"], f"the average drop in {net}.log"),
            "logged": number(fields["Worstcase IR drop"], f"the worst drop in {net}.log")}


def rails(run, report):
    nets = [name.split("/", 1)[1] for name in items(report, "ir") if name.startswith("drop/")]
    if not nets:
        fail(f"the check ir of {shown(run)} names no rail")
    found = [rail(run, net) for net in sorted(nets, key=lambda net: (net != "VDD", net))]
    for one in found:
        progress(f"{one['net']}: {len(one['nodes'])} nodes, {len(one['loads'])} loads, worst {one['worst'][3] * 1e3:.3f} mV")
    return found


def nearest(macros, x, y):
    def distance(macro):
        left, low, right, high = macro["box"]
        return math.hypot(max(left - x, 0, x - right), max(low - y, 0, y - high))
    macro = min(macros, key=distance)
    return macro, distance(macro)


def label(macro):
    short = re.sub(r"\.u_(?:ram|bank)(?=\.)", "", macro["name"]).removesuffix(".u_macro")
    return f"{ROLES[macro['master']]} {short}"


def place(macros, node):
    name, x, y, _ = node
    macro, distance = nearest(macros, x, y)
    role = label(macro)
    if name == macro["name"]:
        return f"{name} ({role})"
    return f"{name}, {distance:.1f} um from the {role}"


def liberty_views(run):
    """Corner of the power session, and the name and conditions of each macro's Liberty."""
    script = read(os.path.join(run, "power", "power.tcl"))
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', script, re.M)
    if not libs or not spef:
        fail(f"no libraries or parasitics in {run}/power/power.tcl")
    paths = re.findall(r'"([^"]+)"', libs[1])
    views = {}
    for path in paths:
        if re.search(r"/macro\d+\.lib$", path):
            text = read(os.path.join(run, "power", os.path.basename(path)))
            name = re.search(r"^library\s*\(\s*(\w+)\s*\)", text, re.M)
            conditions = re.search(r"default_operating_conditions\s*:\s*(\S+?)\s*;", text)
            voltage = re.search(r"nom_voltage\s*:\s*(\S+?)\s*;", text)
            if not name or not conditions or not voltage:
                fail(f"unparsed macro Liberty {path}")
            views[name[1]] = (conditions[1], number(voltage[1], f"the voltage of {name[1]}"))
    cells = [path for path in paths if not re.search(r"/macro\d+\.lib$", path)]
    return cells, spef[1], views


def macro_power(run, macros, loads, limits):
    """Per class: the Liberty's, the added and the analysed power of each macro, in W."""
    rows = {}
    path = os.path.join(run, "power", "instances.tsv")
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} lacks its header")
        for count, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line {count} of {path}")
            rows[fields[0]] = (fields[1], *(number(value, f"a power on line {count} of {path}") for value in fields[2:]))
    try:
        specified = tomllib.loads(read(limits)).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{limits} is not TOML ({error})")
    classes = {}
    for macro in macros:
        name, master = macro["name"], macro["master"]
        if name not in rows or name not in loads:
            fail(f"{name} is missing from the power table or from the analysis")
        liberty, analysed = rows[name][4], loads[name]
        classes.setdefault(master, []).append((name, liberty, analysed - liberty, analysed))
    for master, members in classes.items():
        added = [member[2] for member in members]
        if all(abs(value) < 1e-9 for value in added):
            source = "Liberty"
        elif master in specified and all(abs(value - specified[master] / 1e3) < 1e-9 for value in added):
            source = "Liberty plus specification"
        else:
            fail(f"the analysed power of {master} is neither its Liberty figure nor that plus power.macro_mw of {limits}")
        classes[master] = {"members": members, "source": source}
    logic = {kind: sum(row[index] for name, row in rows.items() if row[0] not in ROLES) for index, kind in enumerate(KINDS, 1)}
    return classes, logic


def table(header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    render = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [render(header), render(["-" * width for width in widths])] + [render(row) for row in lines]


def spread(values, scale=1e3):
    low, high = min(values) * scale, max(values) * scale
    return f"{low:.3f}" if f"{low:.3f}" == f"{high:.3f}" else f"{low:.3f} to {high:.3f}"


def conditions(run, report):
    """Workload, mode and corner of the run's power, which the IR analysis takes."""
    total = items(report, "power").get("total", "")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not found:
        fail(f"unparsed power total in {shown(run)}/report.json: {total!r}")
    return found.groups()


def write_report(args):
    report = signed_run(args.run, args.odb, args.broken)
    figures = report["figures"]
    ir_items = items(report, "ir")
    workload, mode, corner = conditions(args.run, report)
    cells, spef, views = liberty_views(args.run)
    if not spef.endswith(f"/{corner}.spef") or not cells or not all(f"_{corner}_" in path for path in cells):
        fail(f"the power session of {args.run} does not read the {corner} libraries and parasitics alone")
    die, macros = layout(args.run, args.lef_dir)
    found = rails(args.run, report)

    # check the run's figures against its own files
    if found[0]["loads"] != found[-1]["loads"]:
        fail("the rails were analysed with different instance powers")
    total = sum(found[0]["loads"].values())
    if not close(total * 1e3, figures["power_mw"], 1e-6):
        fail(f"the analysed power, {total * 1e3:.4f} mW, differs from power_mw, {figures['power_mw']:.4f} mW")
    worst = max(found, key=lambda one: one["worst"][3] / one["supply"])
    if not close(worst["worst"][3] * 1e3, figures["ir_drop_mv"], 1e-6):
        fail(f"the worst drop, {worst['worst'][3] * 1e3:.4f} mV, differs from ir_drop_mv, {figures['ir_drop_mv']:.4f} mV")
    limits = {}
    for one in found:
        item = ir_items[f"drop/{one['net']}"]
        limit = re.search(r"\(at most ([\d.]+)\)", item)
        if not limit or one["worst"][0] not in item:
            fail(f"the check ir of {args.run} gives drop/{one['net']} as {item!r}")
        limits[one["net"]] = limit[1]
        if abs(one["logged"] - one["worst"][3]) > 0.1e-3:
            fail(f"{one['net']}.log gives a worst drop of {one['logged'] * 1e3:.1f} mV, the voltage file {one['worst'][3] * 1e3:.3f} mV")
    classes, logic_kinds = macro_power(args.run, macros, found[0]["loads"], args.limits)
    macro_total = sum(member[3] for group in classes.values() for member in group["members"])
    if not close(macro_total * 1e3, figures["macro_power_mw"], 1e-6):
        fail(f"the macros draw {macro_total * 1e3:.4f} mW in the analysis, and macro_power_mw is {figures['macro_power_mw']:.4f} mW")
    logic = total - macro_total
    groups = {group: figures[f"{group}_power_mw"] for group, _ in GROUPS}
    if figures["pad_power_mw"] != 0 or not close(sum(groups.values()), logic * 1e3, 1e-5):
        fail(f"the power groups of {args.run} do not add up to the logic's {logic * 1e3:.4f} mW")
    if not close(sum(logic_kinds.values()), logic, 1e-5):
        fail(f"the logic's internal, switching and leakage power do not add up to its {logic * 1e3:.4f} mW")
    supply = found[0]["supply"]
    sources = re.search(r"static, with ideal supplies: (.*)$", "\n".join(report["checks"]["ir"].get("notes", [])), re.M)
    typical = sorted({f"{view[0]}, {view[1]:g} V" for view in views.values()})
    if set(views) != set(ROLES) or not sources:
        fail(f"the run {args.run} lacks the macro Liberty views or the supply note of its check ir")

    shapes = {re.sub(r"^\w+ over its ", "", part) for part in sources[1].split("; ")}
    held = f"each rail's {shapes.pop()}" if len(shapes) == 1 else sources[1]

    # write the header and the estimate notice
    lines = [
        "Generated by scripts/ir_report.py from the sign-off run of the signed-off database; do not edit.",
        "",
        "ESTIMATES. The macros have typical Liberty views only (" + "; ".join(typical) + "),",
        f"while the analysis ran at {corner}. Every figure below that includes macro power is",
        "therefore an estimate: the power of each macro and of each macro class, the total",
        "power, and every drop, since each rail carries the macros' current. The",
        "specification's macro figures are estimates as well. The logic's power alone rests",
        f"on the {corner} cell libraries.",
        "",
    ]
    summary = [
        ("Design", report.get("top", "")),
        ("Database", f"{shown(args.odb)}"),
        ("", f"sha256 {sha256(args.odb)}"),
        ("Sign-off run", f"{shown(args.run)}, verdict {report['verdict']}"),
        ("Analysis", "static IR drop, OpenROAD analyze_power_grid, one run per rail"),
        ("Corner", f"{corner} (cell Liberty and parasitics of {corner}), mode {mode}"),
        ("Activity", f"simulation {workload}"),
        *[("", note[0].upper() + note[1:]) for note in report["checks"]["power"].get("notes", []) if note.startswith("activity")],
        ("Supply", f"{supply:g} V, held ideal at {held}"),
        ("Drop map", f"{args.map}, drawn by make ir_map"),
    ]
    lines += [f"{key:<14}{value}" for key, value in summary] + [""]

    # list the worst drop of each rail
    lines += ["Worst static drop", ""]
    body = []
    for one in found:
        name, x, y, value = one["worst"]
        body.append([one["net"], f"{value * 1e3:.3f}", f"{100 * value / one['supply']:.3f}", limits[one["net"]],
                     f"{x:.3f}", f"{y:.3f}", place(macros, one["worst"])])
    lines += table(["Rail", "Drop (mV)", "Drop (%)", "Limit (%)", "X (um)", "Y (um)", "At"], body)
    lines += ["", f"Drop (%) is a share of the {supply:g} V supply, and the limit is the specification's.", ""]
    body, macro_names = [], {macro["name"] for macro in macros}
    for one in found:
        cell = max((node for node in one["nodes"] if node[0] in one["loads"] and node[0] not in macro_names), key=lambda node: node[3])
        body.append([one["net"], f"{one['average'] * 1e3:.2f}", f"{cell[3] * 1e3:.3f}", f"{cell[1]:.3f}", f"{cell[2]:.3f}",
                     place(macros, cell)])
    lines += table(["Rail", "Average (mV)", "Worst cell (mV)", "X (um)", "Y (um)", "Standard cell"], body)
    lines += [""]

    # list the macro power by class
    lines += ["Macro power", ""]
    body = []
    for master in ROLES:
        group = classes[master]
        members = group["members"]
        names = {member[0] for member in members}
        worst_drops = [max(node[3] for node in one["nodes"] if node[0] in names) for one in found]
        body.append([master, ROLES[master], len(members), spread([member[1] for member in members]),
                     spread([member[2] for member in members]), spread([member[3] for member in members]),
                     f"{sum(member[3] for member in members) * 1e3:.3f}", group["source"]]
                    + [f"{value * 1e3:.3f}" for value in worst_drops])
    body.append(["All macros", "", sum(len(group["members"]) for group in classes.values()), "", "", "",
                 f"{macro_total * 1e3:.3f}", ""] + ["" for _ in found])
    lines += table(["Macro", "Role", "Count", "Liberty (mW)", "Added (mW)", "Each (mW)", "Class (mW)", "Source"]
                   + [f"Worst {one['net']} (mV)" for one in found], body)
    lines += [
        "",
        "Liberty is each macro's own power from its typical view at the workload's activity,",
        "and Added is the per-macro figure that the run adds on top (the specification's",
        "power.macro_mw, where Source says so). Each is their sum, which the analysis drew.",
        "",
    ]

    # add the logic and the total
    lines += ["Logic and total power", ""]
    body = [[label, f"{groups[group]:.3f}"] for group, label in GROUPS]
    body += [["Logic", f"{logic * 1e3:.3f}"], ["", ""]]
    body += [[f"Logic {kind}", f"{logic_kinds[kind] * 1e3:.3f}"] for kind in KINDS]
    body += [["", ""], ["Macros", f"{macro_total * 1e3:.3f}"], ["Total", f"{total * 1e3:.3f}"]]
    lines += table(["Part", "Power (mW)"], body)
    lines += ["", "The logic is every standard cell, split by the run's cell groups and by kind of power.", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w") as stream:
        stream.write("\n".join(lines))
    os.replace(args.out + ".new", args.out)
    for one in found:
        name, x, y, value = one["worst"]
        progress(f"{one['net']} worst {value * 1e3:.3f} mV ({100 * value / one['supply']:.3f} %) at {name} ({x:g}, {y:g})")
    progress(f"macros {macro_total * 1e3:.3f} mW, logic {logic * 1e3:.3f} mW, total {total * 1e3:.3f} mW")
    progress(f"wrote {shown(args.out)}")


def main():
    parser = argparse.ArgumentParser(description="IR drop and power report of a sign-off run")
    parser.add_argument("--run", required=True, help="folder of the sign-off run")
    parser.add_argument("--odb", required=True, help="the signed-off database")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--lef-dir", required=True, help="folder of the macro LEFs")
    parser.add_argument("--map", default="runs/ir_drop.png", help="drop map to name in the report")
    parser.add_argument("--break", dest="broken", choices=["database", "verdict", "figure"],
                        help="break the run's report.json on reading it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write_report(args)
    except Failure as failure:
        print(f"IR report: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
