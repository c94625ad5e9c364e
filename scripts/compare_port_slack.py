#!/usr/bin/env python3
"""Compare two tables of port slack, or check that a hand-off SDC is plain."""

import argparse
import math
import re
import sys


def read_table(path):
    rows = {}
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["port", "direction", "setup", "hold"]:
        raise ValueError(f"{path}: no table header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: {len(fields)} fields")
        port, direction, setup, hold = fields
        if port in rows:
            raise ValueError(f"{path}:{number}: {port} twice")
        try:
            rows[port] = (direction, float(setup), float(hold))
        except ValueError:
            raise ValueError(f"{path}:{number}: slack is no number")
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def difference(first, second):
    if first == second:
        return 0.0
    if math.isinf(first) or math.isinf(second):
        return math.inf
    return abs(first - second)


def compare(arguments):
    label = arguments.label
    try:
        project = read_table(arguments.project)
        handoff = read_table(arguments.handoff)
    except ValueError as error:
        print(f"compare_port_slack: {label}: FAIL, {error}")
        return 1
    failures = []
    for name, table in (("hand-off", handoff), ("project", project)):
        other = project if table is handoff else handoff
        missing = sorted(set(other) - set(table))
        if missing:
            failures.append(f"{len(missing)} ports missing from the {name} table ({', '.join(missing[:3])})")
    largest = (0.0, "", "")
    over = 0
    for port in sorted(set(project) & set(handoff)):
        if project[port][0] != handoff[port][0]:
            failures.append(f"{port} is {project[port][0]} in one table and {handoff[port][0]} in the other")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            gap = difference(project[port][index], handoff[port][index])
            if gap > largest[0] or not largest[1]:
                largest = (gap, port, check)
            if gap > arguments.limit:
                over += 1
    if over:
        failures.append(f"{over} port checks differ by more than {arguments.limit:g} ps")
    gap, port, check = largest
    line = f"compare_port_slack: {label}: {len(project)} ports, largest difference {gap:.3f} ps ({check} at {port})"
    if failures:
        print(f"{line}, FAIL: {'; '.join(failures)}")
        return 1
    print(f"{line}, pass")
    return 0


# Outside braces a plain SDC has no variable, and no line sources a file,
# defines a proc, evaluates an expression or names the sign-off install.
def lint(arguments):
    problems = []
    try:
        with open(arguments.sdc) as sdc:
            text = sdc.read()
    except OSError as error:
        print(f"compare_port_slack: {arguments.sdc}: FAIL, {error.strerror}")
        return 1
    commands = re.sub(r"\\\n", " ", text).splitlines()
    count = 0
    for number, command in enumerate(commands, start=1):
        stripped = command.strip()
        if not stripped or stripped.startswith("#"):
            continue
        count += 1
        bare = re.sub(r"\{[^{}]*\}", "{}", stripped)
        if not re.match(r"(set_|create_|group_path|current_design)", stripped):
            problems.append(f"command {count} is no SDC command: {stripped[:40]}")
        if "$" in bare:
            problems.append(f"command {count} has a variable")
        if re.search(r"\b(source|proc|expr)\b", bare) or "/opt" in stripped:
            problems.append(f"command {count} is not plain: {stripped[:40]}")
    if not count:
        problems.append("no commands")
    if problems:
        print(f"compare_port_slack: {arguments.sdc}: FAIL, {'; '.join(problems[:5])}")
        return 1
    print(f"compare_port_slack: {arguments.sdc}: {count} plain commands")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("compare")
    tables.add_argument("project")
    tables.add_argument("handoff")
    tables.add_argument("--label", required=True)
    tables.add_argument("--limit", type=float, default=1.0)
    plain = commands.add_parser("lint")
    plain.add_argument("sdc")
    arguments = parser.parse_args()
    return compare(arguments) if arguments.command == "compare" else lint(arguments)


if __name__ == "__main__":
    sys.exit(main())
