#!/usr/bin/env python3
"""Scan chain list of a gate-level netlist."""

import argparse
import gzip
import hashlib
import os
import re
import sys

LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBRARY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FIELDS = ["chain", "scan_in", "scan_out", "length", "inverters", "polarity", "first_flop", "last_flop"]


class TraceError(Exception):
    pass


def progress(message):
    print(f"scan list: {message}", flush=True)


def fail(message):
    print(f"scan list: FAIL, {message}", flush=True)
    sys.exit(1)


# Liberty functions

def parse_function(text):
    """Parse a Liberty function into a nested tuple."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise TraceError(f"cannot read the function \"{text}\"")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise TraceError(f"unbalanced parentheses in \"{text}\"")
        elif token is None or token in "*&+|^)'":
            raise TraceError(f"cannot read the function \"{text}\"")
        else:
            take()
            node = ("const", int(token)) if token in "01" else ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in "+|)":
            if peek() in "*&":
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise TraceError(f"cannot read the function \"{text}\"")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        if tree[1] not in values:
            raise TraceError(f"function depends on {tree[1]}")
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"(?<!\w)cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        pin_starts = [(match.start(), match.group(1)) for match in re.finditer(r"(?<!\w)pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body)]
        for pin_index, (pin_start, pin) in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
            pin_body = body[pin_start:pin_end]
            direction = re.search(r"(?<!\w)direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"(?<!\w)function\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
        flop = re.search(r"(?<!\w)ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)) if flop else None
        cells[name] = {
            "pins": pins,
            "flop": (flop.group(1), flop.group(2), next_state.group(1) if next_state else None) if flop else None,
            "latch": re.search(r"(?<!\w)latch\s*\(", body) is not None,
            "clock_gate": "clock_gating_integrated_cell" in body,
        }
    return cells


def library_files(macros):
    if "FLOW_HOME" not in os.environ:
        raise TraceError("FLOW_HOME is not set, so the platform's Liberty files cannot be found")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ["LVT", "SLVT"]:
        for group in LIBRARY_GROUPS:
            name = f"asap7sc7p5t_{group}_{vt}_SS_nldm_{LIBRARY_DATES[group]}.lib"
            path = os.path.join(platform, name)
            if not os.path.exists(path):
                path += ".gz"
            if not os.path.exists(path):
                raise TraceError(f"no Liberty file {name}")
            files.append(path)
    for macro in macros:
        path = os.path.join(platform, f"{macro}.lib")
        if os.path.exists(path):
            files.append(path)
    return files


def classify(name, cell):
    """Return the role of a cell on a scan path and its inversion."""
    inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]

    if cell["flop"] and "SI" in inputs and "SE" in inputs:
        if len(outputs) != 1:
            raise TraceError(f"scan cell {name} has {len(outputs)} outputs")
        state, state_inverse, next_state = cell["flop"]
        if next_state is None:
            raise TraceError(f"scan cell {name} has no next_state")
        tree = parse_function(next_state)
        others = [pin for pin in inputs if pin not in ("SI", "SE")]
        shifted = {}
        for bits in range(2 ** (len(others) + 1)):
            values = {pin: (bits >> index) & 1 for index, pin in enumerate(others)}
            values.update(SE=1, SI=bits >> len(others))
            shifted.setdefault(values["SI"], set()).add(evaluate(tree, values))
        if any(len(states) != 1 for states in shifted.values()) or shifted[0] == shifted[1]:
            raise TraceError(f"scan cell {name} does not load SI when SE is high")
        output_tree = parse_function(cell["pins"][outputs[0]][1] or "")
        shown = [evaluate(output_tree, {state: value, state_inverse: 1 - value})
                 for value in (next(iter(shifted[0])), next(iter(shifted[1])))]
        if shown[0] == shown[1]:
            raise TraceError(f"scan cell {name} does not show its state at {outputs[0]}")
        return {"role": "flop", "input": "SI", "output": outputs[0], "inverts": shown[0]}

    if len(inputs) == 1 and len(outputs) == 1 and not cell["flop"] and not cell["latch"]:
        function = cell["pins"][outputs[0]][1]
        if function:
            tree = parse_function(function)
            values = [evaluate(tree, {inputs[0]: bit}) for bit in (0, 1)]
            if values[0] != values[1]:
                return {"role": "repeater", "input": inputs[0], "output": outputs[0], "inverts": values[0]}
    return {"role": "other"}


# Netlist

def read_netlist(text):
    """Instances, their pins and the loads of every net of a flat netlist."""
    if not re.search(r"module\s+enamel_tmu\s*\(", text):
        raise TraceError("no module enamel_tmu in the netlist")
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split()[0] in ("module", "wire"):
            continue
        port = re.fullmatch(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)", statement)
        instance = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if port:
            direction, high, low, name = port.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
        elif instance:
            master, name, body = instance.groups()
            if name in instances:
                raise TraceError(f"instance {display_name(name)} defined twice")
            instances[name] = (master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)})
        else:
            raise TraceError(f"unparsed statement in the netlist: {' '.join(statement.split())[:120]}")

    masters = sorted({master for master, _ in instances.values()})
    libraries = {}
    for path in library_files([master for master in masters if "_ASAP7_" not in master]):
        libraries.update(read_liberty(path))
    # Drop physical cells such as taps, which have no Liberty view and no pins
    physical = {master for master in masters if master not in libraries
                and all(not pins for other, pins in instances.values() if other == master)}
    instances = {name: value for name, value in instances.items() if value[0] not in physical}
    masters = [master for master in masters if master not in physical]
    unknown = [master for master in masters if master not in libraries]
    if unknown:
        raise TraceError(f"no Liberty cell for {', '.join(unknown)}")
    roles = {master: classify(master, libraries[master]) for master in masters}

    loads = {}
    for name, (master, pins) in instances.items():
        role = roles[master]
        if role["role"] != "other" and role["input"] in pins:
            loads.setdefault(pins[role["input"]], []).append(name)
    registers = sorted(name for name, (master, _) in instances.items()
                       if (libraries[master]["flop"] or libraries[master]["latch"])
                       and not libraries[master]["clock_gate"])
    return {"ports": ports, "instances": instances, "roles": roles, "loads": loads, "registers": registers,
            "macros": sum(1 for master, _ in instances.values() if "_ASAP7_" not in master)}


def display_name(name):
    return name[1:] if name.startswith("\\") else name


def next_stage(design, net):
    """Follow a net through buffers and inverters to the next scan input or scan_out port."""
    found = []
    visited = set()
    pending = [(net, 0, 0, 0)]
    while pending:
        current, inverted, inverters, cells = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current.startswith("scan_out[") and design["ports"].get(current) == "output":
            found.append(("port", current, inverted, inverters, cells))
        for name in design["loads"].get(current, []):
            master, pins = design["instances"][name]
            role = design["roles"][master]
            if role["role"] == "flop":
                found.append(("flop", name, inverted, inverters, cells))
            else:
                output = pins.get(role["output"])
                if output:
                    pending.append((output, inverted ^ role["inverts"], inverters + role["inverts"], cells + 1))
    return found


def trace_chain(design, chain):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    for port, direction in ((scan_in, "input"), (scan_out, "output")):
        if design["ports"].get(port) != direction:
            raise TraceError(f"no {direction} port {port}")
    flops = []
    seen = set()
    net = scan_in
    inverted = 0
    inverters = 0
    repeaters = 0
    while True:
        found = next_stage(design, net)
        where = f"flop {len(flops)} ({display_name(flops[-1])})" if flops else scan_in
        if not found:
            raise TraceError(f"cannot be traced past {where}, net {display_name(net)} reaches no scan input")
        if len(found) > 1:
            names = ", ".join(display_name(item[1]) for item in found[:4])
            raise TraceError(f"forks after {where}, to {names}")
        kind, name, path_inverted, path_inverters, path_cells = found[0]
        inverted ^= path_inverted
        inverters += path_inverters
        repeaters += path_cells
        if kind == "port":
            if name != scan_out:
                raise TraceError(f"ends at {name}, not at {scan_out}")
            break
        if name in seen:
            raise TraceError(f"loops back to {display_name(name)}")
        seen.add(name)
        flops.append(name)
        master, pins = design["instances"][name]
        role = design["roles"][master]
        inverted ^= role["inverts"]
        net = pins.get(role["output"])
        if not net:
            raise TraceError(f"flop {display_name(name)} has no {role['output']} net")
    if not flops:
        raise TraceError("holds no flop")
    return {"chain": chain, "scan_in": scan_in, "scan_out": scan_out, "length": len(flops), "inverters": inverters,
            "buffers": repeaters - inverters,
            "polarity": "inverting" if inverted else "non-inverting", "flops": flops,
            "first_flop": display_name(flops[0]), "last_flop": display_name(flops[-1])}


def chain_count(design):
    count = sum(1 for port in design["ports"] if port.startswith("scan_in["))
    if count == 0:
        raise TraceError("no scan_in port")
    return count


def trace_all(design):
    """Trace every chain, returning the chains and the problems found."""
    chains = {}
    problems = []
    for chain in range(chain_count(design)):
        try:
            chains[chain] = trace_chain(design, chain)
        except TraceError as error:
            problems.append((chain, str(error)))
    owner = {}
    for chain, record in chains.items():
        for flop in record["flops"]:
            if flop in owner:
                problems.append((chain, f"flop {display_name(flop)} is also on chain {owner[flop]}"))
            owner[flop] = chain
    registers = design["registers"]
    unchained = [flop for flop in registers if flop not in owner]
    if unchained:
        problems.append((None, f"registers on no chain: {len(unchained)}, such as {display_name(unchained[0])}"))
    on_chains = sum(record["length"] for record in chains.values())
    if not problems and on_chains != len(registers):
        problems.append((None, f"{on_chains} flops on the chains but {len(registers)} registers in the netlist"))
    return chains, problems


# Chain list file

def read_list(path):
    rows = {}
    header = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    fields = None
    for line in lines:
        if line.startswith("#"):
            header.append(line)
            continue
        values = line.split(",")
        if fields is None:
            fields = values
            if fields != FIELDS:
                raise TraceError(f"{path} has columns {line}, expected {','.join(FIELDS)}")
            continue
        if len(values) != len(FIELDS):
            raise TraceError(f"unparsed line in {path}: {line}")
        row = dict(zip(FIELDS, values))
        try:
            for key in ("chain", "length", "inverters"):
                row[key] = int(row[key])
        except ValueError:
            raise TraceError(f"unparsed line in {path}: {line}")
        if row["length"] < 1 or row["inverters"] < 0:
            raise TraceError(f"impossible figures in {path}: {line}")
        if row["polarity"] not in ("inverting", "non-inverting"):
            raise TraceError(f"unparsed polarity in {path}: {line}")
        if row["chain"] in rows:
            raise TraceError(f"chain {row['chain']} listed twice in {path}")
        rows[row["chain"]] = row
    if fields is None or not rows:
        raise TraceError(f"{path} lists no chains")
    digest = None
    for line in header:
        match = re.search(r"sha256 ([0-9a-f]{64})", line)
        if match:
            digest = match.group(1)
    return rows, digest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="run whose signed database wrote the netlist")
    args = parser.parse_args()

    try:
        with open(args.netlist, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    digest = hashlib.sha256(data).hexdigest()
    progress(f"reading {args.netlist}")
    try:
        design = read_netlist(data.decode())
        progress(f"{len(design['instances'])} instances, {len(design['registers'])} registers, "
                 f"{design['macros']} macros")
        chains, problems = trace_all(design)
    except TraceError as error:
        fail(str(error))
    for chain, problem in problems:
        print(f"scan list: {'chain ' + str(chain) if chain is not None else 'netlist'}: {problem}")
    if problems:
        fail(f"problems found: {len(problems)}, no list written")

    # Write the list
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.relpath(os.path.abspath(args.netlist), root)
    lines = [
        f"# Generated by scripts/scan_chain_list.py from the final netlist of run {args.run} ({source}); do not edit",
        f"# Netlist sha256 {digest}",
        "# Instance names are the netlist's escaped identifiers without the leading backslash.",
        "# Polarity is from scan_in to scan_out: each flip-flop inverts (QN output), and so does each inverter.",
        ",".join(FIELDS),
    ]
    for chain, record in sorted(chains.items()):
        values = [str(record[field]) for field in FIELDS]
        if any("," in value for value in values):
            fail(f"chain {chain} has a name with a comma: {values}")
        lines.append(",".join(values))
        progress(f"chain {chain:2d}: {record['length']} flops, {record['buffers']} buffers, "
                 f"{record['inverters']} inverters, {record['polarity']}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(record["length"] for record in chains.values())
    progress(f"PASS, {len(chains)} chains hold all {total} registers; wrote {args.output}")


if __name__ == "__main__":
    main()
