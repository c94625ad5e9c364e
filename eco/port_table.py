#!/usr/bin/env python3
"""The ports whose driven model error exceeded the tolerance before the ECO, before and after.

Reads the per-port slack tables that `make check-top-model-driven` leaves (routed_CORNER.txt and
model_CORNER.txt) for the start and for the ECO, and the ECO stage's port listing (eco1_ports.txt),
and prints a reStructuredText table: the port wire, and model minus routed setup and hold slack at
both corners, before and after. A missing table or an unparsed line is an error.
"""
import argparse
import sys


def read_slacks(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["port", "direction", "setup", "hold"]:
            sys.exit(f"port_table: {path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"port_table: {path}:{number}: cannot parse '{line.strip()}'")
            table[fields[0]] = (float(fields[2]), float(fields[3]))
    return table


def read_ports(path):
    wires = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"port_table: {path}:{number}: cannot parse '{line.strip()}'")
            wires[fields[0]] = (float(fields[3]), fields[5])
    return wires


def error(routed, model, port):
    return model[port][0] - routed[port][0], model[port][1] - routed[port][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the start's driven comparison")
    parser.add_argument("--after", required=True, help="folder of the ECO's driven comparison")
    parser.add_argument("--ports", required=True, help="the ECO stage's eco1_ports.txt")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    tables = {}
    for side, folder in (("before", args.before), ("after", args.after)):
        for corner in ("slow", "fast"):
            tables[side, corner] = (read_slacks(f"{folder}/routed_{corner}.txt"),
                                    read_slacks(f"{folder}/model_{corner}.txt"))
    wires = read_ports(args.ports)

    over = []
    for corner in ("slow", "fast"):
        routed, model = tables["before", corner]
        for port, (setup, hold) in routed.items():
            if setup == float("inf") or hold == float("inf"):
                continue
            if max(abs(value) for value in error(routed, model, port)) > args.tolerance and port not in over:
                over.append(port)
    over.sort(key=lambda port: -abs(error(*tables["before", "slow"], port)[0]))

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - port\n     - port wire (um)\n     - buffered")
    for side in ("before", "after"):
        for corner in ("SS", "FF"):
            print(f"     - {corner} {side}: setup, hold (ps)")
    for port in over:
        wire, chosen = wires[port]
        print(f"   * - ``{port}``\n     - {wire:.1f}\n     - {chosen}")
        for side in ("before", "after"):
            for corner in ("slow", "fast"):
                setup, hold = error(*tables[side, corner], port)
                print(f"     - {setup:+.1f}, {hold:+.1f}")
    worst_after = max(max(abs(value) for value in error(*tables["after", corner], port))
                      for corner in ("slow", "fast") for port in over)
    print(f"\n{len(over)} ports over {args.tolerance} ps before; the largest error among them after: "
          f"{worst_after:.1f} ps")


if __name__ == "__main__":
    main()
