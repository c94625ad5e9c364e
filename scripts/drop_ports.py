#!/usr/bin/env python3
"""Turn named output ports of a flat netlist's top module into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST OUT PORT...")
    text = open(sys.argv[1]).read()
    for port in sys.argv[3:]:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("drop_ports.py: no module header")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"drop_ports.py: {port} is not a port")
        names.remove(port)
        start, end = header.span(1)
        text = text[:start] + ",\n    ".join(names) + text[end:]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){port};", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports.py: no output declaration of {port}")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
