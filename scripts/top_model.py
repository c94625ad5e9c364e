#!/usr/bin/env python3
import argparse
import math
import re
import sys

GROUPS = [
    ("requests", re.compile(r"^(req[01]_valid|req[01]_data\[\d+\]|req[01]_credit)$"),
     ["req0_valid", "req0_data", "req0_credit", "req1_valid", "req1_data", "req1_credit"]),
    ("acknowledgments", re.compile(r"^(ack_valid|ack_data\[\d+\]|ack_credit)$"),
     ["ack_valid", "ack_data", "ack_credit"]),
    ("multicast", re.compile(r"^(mc[01]_valid|mc[01]_data\[\d+\]|mc[01]_credit)$"),
     ["mc0_valid", "mc0_data", "mc0_credit", "mc1_valid", "mc1_data", "mc1_credit"]),
    ("completions", re.compile(r"^(cpl_valid|cpl_data\[\d+\]|cpl_credit)$"),
     ["cpl_valid", "cpl_data", "cpl_credit"]),
    ("ready", re.compile(r"^(dir_ready|mesh_ready)$"), ["dir_ready", "mesh_ready"]),
]


# WRAPPER
def read_model_ports(path):
    text = open(path).read()
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    if not cell:
        sys.exit(f"top_model: no cell in {path}")
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        first = re.search(r"bit_from\s*:\s*(\d+)", body)
        last = re.search(r"bit_to\s*:\s*(\d+)", body)
        if first and last:
            types[match.group(1)] = (int(first.group(1)), int(last.group(1)))
    body = text[cell.end():]
    ports = []
    for match in re.finditer(r'\b(bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
        kind, name = match.groups()
        if kind == "pin" and "[" in name or name in ("VDD", "VSS"):
            continue
        head = body[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", head)
        if not direction:
            sys.exit(f"top_model: no direction for {name} in {path}")
        width = None
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", head)
            if not bus_type or bus_type.group(1) not in types:
                sys.exit(f"top_model: no bus type for {name} in {path}")
            width = types[bus_type.group(1)]
        ports.append((name, direction.group(1), width))
    return cell.group(1), ports


def write_wrapper(arguments):
    cell, ports = read_model_ports(arguments.lib)
    lines = [f"module {arguments.module} ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, width in ports:
        bits = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{bits} {name};")
    lines.append(f"  {cell} u_model (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"top_model: wrapper {arguments.module} around {cell}, {len(ports)} ports")


# COMPARISON
def read_slacks(path):
    slacks = {}
    try:
        with open(path) as table:
            header = table.readline().split()
            if header != ["port", "direction", "setup", "hold"]:
                raise ValueError(f"unexpected header {header}")
            for number, line in enumerate(table, 2):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 4:
                    raise ValueError(f"line {number} has {len(fields)} fields")
                name, direction, setup, hold = fields
                slacks[name] = (direction, float(setup), float(hold))
    except (OSError, ValueError) as error:
        return None, str(error)
    if not slacks:
        return None, "no ports"
    return slacks, None


def compare(arguments):
    failures = 0
    rows = []
    for corner in arguments.corners:
        tables = {}
        for side in ("routed", "model"):
            path = f"{arguments.dir}/{side}_{corner}.txt"
            tables[side], error = read_slacks(path)
            if tables[side] is None:
                print(f"top_model: FAIL {corner}: cannot read {path}: {error}")
                failures += 1
        if None in tables.values():
            continue
        detail = open(f"{arguments.dir}/compare_{corner}.txt", "w")
        detail.write(f"{'port':<16} {'setup routed':>12} {'setup model':>12} {'diff':>7} "
                     f"{'hold routed':>12} {'hold model':>12} {'diff':>7}\n")
        for group, pattern, buses in GROUPS:
            names = sorted(set(n for n in tables["routed"] if pattern.match(n)) |
                           set(n for n in tables["model"] if pattern.match(n)))
            missing = [bus for bus in buses
                       if not any(n == bus or n.startswith(bus + "[") for n in names)]
            for side in ("routed", "model"):
                missing += [f"{n} ({side})" for n in names if n not in tables[side]]
            worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
            for name in names:
                if name not in tables["routed"] or name not in tables["model"]:
                    continue
                routed, model = tables["routed"][name], tables["model"][name]
                cells = []
                for index, check in ((1, "setup"), (2, "hold")):
                    a, b = routed[index], model[index]
                    if math.isinf(a) and math.isinf(b):
                        difference = 0.0
                    elif math.isinf(a) or math.isinf(b):
                        missing.append(f"{name} {check} timed on one side only")
                        difference = math.nan
                    else:
                        difference = b - a
                        if abs(difference) > abs(worst[check][0]):
                            worst[check] = (difference, name)
                    cells += [a, b, difference]
                detail.write(f"{name:<16} {cells[0]:>12.1f} {cells[1]:>12.1f} {cells[2]:>7.1f} "
                             f"{cells[3]:>12.1f} {cells[4]:>12.1f} {cells[5]:>7.1f}\n")
            verdict = "ok"
            if missing:
                verdict = "FAIL missing " + ", ".join(missing[:4]) + (" ..." if len(missing) > 4 else "")
            elif max(abs(worst["setup"][0]), abs(worst["hold"][0])) > arguments.tolerance:
                verdict = "FAIL over tolerance"
            if verdict != "ok":
                failures += 1
            rows.append((corner, group, len(names), worst, verdict))
        detail.close()
    print(f"top_model: model minus routed, tolerance {arguments.tolerance:.1f} ps")
    print(f"{'corner':<6} {'group':<16} {'ports':>5} {'setup diff (ps)':>24} {'hold diff (ps)':>24}  result")
    for corner, group, count, worst, verdict in rows:
        setup = f"{worst['setup'][0]:+.1f} {worst['setup'][1]}"
        hold = f"{worst['hold'][0]:+.1f} {worst['hold'][1]}"
        print(f"{corner:<6} {group:<16} {count:>5} {setup:>24} {hold:>24}  {verdict}")
    if failures:
        print(f"top_model: FAIL, {failures} failures")
        return 1
    print("top_model: pass")
    return 0


# BAD INPUT
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("top_model: unbalanced braces")


def shift_arc(arguments):
    text = open(arguments.lib).read()
    pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)\s*\{', text)
    if not pin:
        sys.exit(f"top_model: no pin {arguments.pin} in {arguments.lib}")
    end = group_end(text, pin.start())
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.start():end]):
        start = pin.start() + timing.start()
        stop = group_end(text, start)
        if re.search(r"timing_type\s*:\s*" + arguments.timing_type + r"\s*;", text[start:stop]):
            break
    else:
        sys.exit(f"top_model: no {arguments.timing_type} arc on {arguments.pin}")

    def shift_values(match):
        numbers = re.sub(r"-?\d+(\.\d*)?(e-?\d+)?",
                         lambda number: f"{float(number.group(0)) + arguments.by:g}", match.group(1))
        return f"values({numbers})"

    group = re.sub(r"values\((.*?)\)", shift_values, text[start:stop], flags=re.S)
    with open(arguments.out, "w") as out:
        out.write(text[:start] + group + text[stop:])
    print(f"top_model: {arguments.timing_type} of {arguments.pin} shifted by {arguments.by:g} ps into {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--lib", required=True)
    wrapper.add_argument("--module", default="tsd_top_model")
    wrapper.add_argument("--out", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--dir", required=True)
    table.add_argument("--corners", nargs="+", default=["slow", "fast"])
    table.add_argument("--tolerance", type=float, required=True)
    shift = commands.add_parser("shift")
    shift.add_argument("--lib", required=True)
    shift.add_argument("--pin", required=True)
    shift.add_argument("--timing-type", default="setup_rising")
    shift.add_argument("--by", type=float, default=20.0)
    shift.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments)
        return 0
    if arguments.command == "shift":
        shift_arc(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
