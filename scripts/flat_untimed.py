#!/usr/bin/env python3
"""Count the ports and slice buses that no mode of flat timing times, per corner."""
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LINE = re.compile(r"^(port|u_slice[0-7])/([A-Za-z0-9_]+) (timed|untimed|unloaded)$")


def read_census(path):
    states = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(text)
        if not match:
            raise SystemExit(f"flat_untimed: {path}:{number}: cannot parse '{text}'")
        item = f"{match.group(1)}/{match.group(2)}"
        if item in states:
            raise SystemExit(f"flat_untimed: {path}:{number}: {item} given twice")
        states[item] = match.group(3)
    if not states:
        raise SystemExit(f"flat_untimed: {path} is empty")
    return states


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: flat_untimed.py FLAT_TIMING_DIR")
    folder = pathlib.Path(sys.argv[1])
    misses = 0
    for corner in CORNERS:
        census = {}
        for mode in MODES:
            path = folder / f"flat_{mode}_{corner}_census.txt"
            if not path.is_file():
                raise SystemExit(f"flat_untimed: {path} is missing")
            census[mode] = read_census(path)
        items = set(census[MODES[0]])
        if any(set(states) != items for states in census.values()):
            raise SystemExit(f"flat_untimed: {corner}: the modes list different ports and buses")
        untimed = sorted(item for item in items if all(census[mode][item] == "untimed" for mode in MODES))
        unloaded = sorted(item for item in items if all(census[mode][item] == "unloaded" for mode in MODES))
        for item in unloaded:
            print(f"flat_untimed: {corner} {item} has no load")
        for item in untimed:
            print(f"flat_untimed: {corner} {item} untimed in every mode, MISS")
        print(f"flat_untimed: {corner} {len(items)} ports and slice buses, {len(untimed)} timed in no mode, "
              f"{len(unloaded)} unloaded")
        misses += len(untimed)
    if misses:
        print(f"flat_untimed: FAIL, {misses} misses")
        return 1
    print("flat_untimed: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
