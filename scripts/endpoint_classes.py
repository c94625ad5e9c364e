#!/usr/bin/env python3
import argparse
import csv
import re
import sys

CLASSES = [
    "S1 SRAM loop",
    "S0 set match and accept",
    "slice ports",
    "spine links",
    "hub",
    "mesh inputs",
    "mesh outputs",
    "clock gates",
    "scan inputs in func",
    "other",
]
LEVELS = ["slice", "top", "flat"]
HEADER = ["level", "corner", "check", "endpoint", "startpoint", "slack_ps", "group"]

# PIN NAMES
SLICE = re.compile(r"^u_slice([0-7])/(.*)$")
SRAM = re.compile(r"^u_(tag|sharer)[0-3]\.u_ram/")
CLOCK_GATE = re.compile(r"u_gate[0-9]*\.u_cell/ENA$")
SCAN_IN = re.compile(r"^scan_in\[[0-9]+\]$")
MESH_PORT = re.compile(r"^(req[01]_|ack_|mc[01]_|cpl_|mesh_ready$|dir_ready$)")

# S1 starts at the SRAM read data or at the registers that S0 loads for S1,
# and ends at the SRAM inputs, the S2 register or the pseudo-LRU rows.
S1_START = re.compile(r"^u_accept\.s1_|^u_plru\.read_bits")
S1_END = re.compile(r"^u_lookup\.s2_|^u_plru\.gen_group|^u_(tag|sharer)[0-3]\.u_ram/")

# S0 ends at the S1 register, the pseudo-LRU read, the pending entries that
# it reserves or parks, their dependencies and order, and the input queue's pop.
S0_END = re.compile(
    r"^u_accept\.s1_|^u_plru\.read_bits|^u_(tag|sharer)[0-3]\.u_ram/(addr_in|ce_in)"
    r"|^u_pending_table\.gen_depends|^u_pending_table\.gen_order_row"
    r"|^u_pending_table\.gen_entry\[[0-9]+\]\.u_entry\.(state|request)"
    r"|^u_input_queue\.(read_pointer|used|credits_owed|req_credit)"
)


def is_port(name):
    return "/" not in name


def slice_internal(start, end):
    if SRAM.match(start):
        return "S1 SRAM loop"
    if S1_START.match(start) and S1_END.match(end):
        return "S1 SRAM loop"
    if S0_END.match(end):
        return "S0 set match and accept"
    return "other"


def classify(level, start, end):
    if CLOCK_GATE.search(end):
        return "clock gates"
    if SCAN_IN.match(start):
        return "scan inputs in func"
    if level == "slice":
        if is_port(start) or is_port(end):
            return "slice ports"
        return slice_internal(start, end)

    # Top and flat: a name under u_sliceN is a pin of the slice's view at the
    # top, and a pin inside the slice when flat.
    if is_port(start):
        return "mesh inputs" if MESH_PORT.match(start) else "other"
    if is_port(end):
        return "mesh outputs" if MESH_PORT.match(end) else "other"
    start_slice = SLICE.match(start)
    end_slice = SLICE.match(end)
    if start_slice and end_slice:
        if level == "flat" and start_slice.group(1) == end_slice.group(1):
            return slice_internal(start_slice.group(2), end_slice.group(2))
        return "other"
    if start_slice or end_slice:
        return "spine links"
    return "hub"


def read_rows(paths):
    rows = []
    empty = []
    for path in paths:
        before = len(rows)
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if header != HEADER:
                sys.exit(f"endpoint_classes: {path}:1: header is {header}, not {HEADER}")
            for fields in reader:
                line = reader.line_num
                if len(fields) != len(HEADER) or not all(fields):
                    sys.exit(f"endpoint_classes: {path}:{line}: cannot parse {','.join(fields)!r}")
                level, corner, check, end, start, slack, group = fields
                if level not in LEVELS or (corner, check) not in {("slow", "setup"), ("fast", "hold")}:
                    sys.exit(f"endpoint_classes: {path}:{line}: unknown level, corner or check in {','.join(fields)!r}")
                try:
                    slack = float(slack)
                except ValueError:
                    sys.exit(f"endpoint_classes: {path}:{line}: slack {slack!r} is not a number")
                if slack > 0 or not fields[5].startswith("-"):
                    sys.exit(f"endpoint_classes: {path}:{line}: slack {fields[5]} is not negative")
                rows.append((level, corner, check, classify(level, start, end), start, end, slack))
        if len(rows) == before:
            empty.append(path)
    return rows, empty


def summarize(rows):
    table = {}
    for level, corner, check, name, start, end, slack in rows:
        key = (level, corner, check, name)
        count, worst, worst_start, worst_end = table.get(key, (0, 0.0, "", ""))
        if count == 0 or slack < worst:
            worst, worst_start, worst_end = slack, start, end
        table[key] = (count + 1, worst, worst_start, worst_end)
    corners = ["slow", "fast"]
    return sorted(table.items(), key=lambda item: (LEVELS.index(item[0][0]), corners.index(item[0][1]), CLASSES.index(item[0][3])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", nargs="+")
    parser.add_argument("--table")
    parser.add_argument("--worst", action="store_true")
    args = parser.parse_args()

    # The worst path of each class, for retime.tcl's reports
    if args.worst:
        table = summarize(read_rows(args.csv)[0])
        for (level, corner, check, name), (count, worst, start, end) in table:
            print(f"{name}\t{start}\t{end}")
        return

    corners = ["slow", "fast"]
    rows, empty = read_rows(args.csv)
    table = summarize(rows)
    for path in empty:
        print(f"{path}: no failing endpoints")
    print(f"{'level':6} {'corner':6} {'check':6} {'class':24} {'count':>6} {'worst ps':>9}  worst path")
    for (level, corner, check, name), (count, worst, start, end) in table:
        print(f"{level:6} {corner:6} {check:6} {name:24} {count:6d} {worst:9.1f}  {start} -> {end}")
    for level, corner, check in sorted({row[:3] for row in rows}, key=lambda key: (LEVELS.index(key[0]), corners.index(key[1]))):
        slacks = [row[6] for row in rows if row[:3] == (level, corner, check)]
        print(f"{level} {corner} {check}: WNS {min(slacks):.1f} ps, TNS {sum(slacks):.1f} ps, {len(slacks)} failing endpoints")

    if args.table:
        with open(args.table, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["level", "corner", "check", "class", "count", "worst_slack_ps", "worst_startpoint", "worst_endpoint"])
            for (level, corner, check, name), (count, worst, start, end) in table:
                writer.writerow([level, corner, check, name, count, f"{worst:.1f}", start, end])


if __name__ == "__main__":
    main()
