#!/usr/bin/env python3
"""Hold a placed slice to the floorplan and scan targets of the plan."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLOW_HOME = Path(__import__("os").environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
SRAM = "fakeram_256x64"

# Horizontal track offset and pitch in um, as the platform makes them
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}


def on_track(value, offset, pitch):
    steps = (value - offset) / pitch
    return value is not None and abs(steps - round(steps)) < 1e-3


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            if match := re.match(r"\s*MACRO\s+(\S+)", line):
                name = match.group(1)
            elif name and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", components, re.S):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        cells.append({"name": match.group(1), "master": match.group(2), "placed": bool(place),
                      "x": float(place.group(2)) / units if place else None,
                      "y": float(place.group(3)) / units if place else None,
                      "orient": place.group(4) if place else None})
    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET(.*?);", pins_text, re.S):
        body = match.group(2)
        if "+ SPECIAL" in body:
            continue
        layer = re.search(r"LAYER\s+(\S+)", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        pins.append({"name": match.group(1), "layer": layer.group(1) if layer else None,
                     "x": float(place.group(1)) / units if place else None,
                     "y": float(place.group(2)) / units if place else None})
    return die, cells, pins


class Findings:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, good, detail):
        print(f"{'pass' if good else 'FAIL'}  {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def check_slice(arguments, findings):
    settings = read_make_settings(arguments.config)
    die, cells, pins = read_def(arguments.layout)
    width, height = die[2] - die[0], die[3] - die[1]
    lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + [PLATFORM / "lef" / f"{SRAM}.lef"]
    sizes = read_lef_sizes(lefs)

    # OUTLINE AND UTILIZATION
    ratio = width / height
    findings.check("outline", 1.8 <= ratio <= 2.2, f"{width:.2f} x {height:.2f} um, width {ratio:.2f} times the height (plan: about 2)")
    findings.check("outline_pitch", abs(width / 0.192 - round(width / 0.192)) < 1e-6,
                   f"width is {width / 0.192:.3f} M5 and M7 pitches of 0.192 um")
    unknown = sorted({cell["master"] for cell in cells if cell["master"] not in sizes})
    findings.check("masters", not unknown, f"masters without a size: {unknown[:5]}")
    filler = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in cells
               if cell["master"] in sizes and not filler.match(cell["master"]))
    utilization = 100.0 * area / (width * height)
    findings.check("utilization", 48.0 <= utilization <= 60.0, f"{utilization:.1f}% of the die (plan: 54%, held to 48..60%)")
    unplaced = [cell["name"] for cell in cells if not cell["placed"]]
    findings.check("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # SRAM COLUMNS
    srams = [cell for cell in cells if cell["master"] == SRAM]
    findings.check("sram_count", len(srams) == 8, f"{len(srams)} SRAMs (plan: 8)")
    sram_width = sizes[SRAM][0]
    columns = sorted({round(cell["x"], 3) for cell in srams})
    findings.check("sram_columns", len(columns) == 4 and all(sum(1 for cell in srams if round(cell["x"], 3) == x) == 2 for x in columns),
                   f"columns at x = {columns}")
    outer = max(cell["x"] + sram_width for cell in srams) <= 0.6 * width
    findings.check("sram_outer_edge", outer and min(columns) <= 2.0, "every SRAM in the outer 60% of the width, first column at the outer edge")
    tag_x = max(cell["x"] for cell in srams if "tag" in cell["name"])
    sharer_x = min(cell["x"] for cell in srams if "sharer" in cell["name"])
    findings.check("sram_order", tag_x < sharer_x, "tag SRAMs in the outer pair of columns, sharer SRAMs in the inner pair")
    facing = True
    for first, second in ((columns[0], columns[1]), (columns[2], columns[3])) if len(columns) == 4 else ():
        left = {cell["orient"] for cell in srams if round(cell["x"], 3) == first}
        right = {cell["orient"] for cell in srams if round(cell["x"], 3) == second}
        facing &= left <= {"FN", "S"} and right <= {"N", "FS"}
    findings.check("sram_facing", facing, "the pins of each column pair face the channel between them")
    halo = [cell["name"] for cell in srams if cell["orient"] is None]
    findings.check("sram_halo", "MACRO_PLACE_HALO" in settings and not halo, f"halo {settings.get('MACRO_PLACE_HALO')} um")

    # PINS
    off_edge = [pin["name"] for pin in pins if pin["x"] is None or abs(pin["x"] - die[2]) > 0.1]
    findings.check("pins_spine_edge", not off_edge, f"{len(pins)} pins, {len(off_edge)} off the spine edge {off_edge[:3]}")
    bad_layer = [pin["name"] for pin in pins if pin["layer"] not in ("M4", "M6")]
    findings.check("pins_layers", not bad_layer, f"{len(bad_layer)} pins not on M4 or M6 {bad_layer[:3]}")
    off_track = [pin["name"] for pin in pins if pin["layer"] in TRACKS and not on_track(pin["y"], *TRACKS[pin["layer"]])]
    findings.check("pins_tracks", not off_track, f"{len(off_track)} pins off their layer's track {off_track[:3]}")
    clock = [pin for pin in pins if pin["name"] == "core_clk"]
    middle = bool(clock) and abs(clock[0]["y"] - (die[1] + die[3]) / 2) <= 0.1 * height
    findings.check("pins_clock_middle", middle, "core_clk within 10% of the edge's middle")

    # ROUTING LAYERS
    findings.check("routing_layers", settings.get("MAX_ROUTING_LAYER") == "M6", f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')} (M6)")

    # SCAN
    plain = [cell["name"] for cell in cells if re.match(r"DFF", cell["master"])]
    findings.check("scan_flops", not plain, f"{len(plain)} flops without scan {plain[:3]}")
    chains = Counter()
    stitched = set()
    for line in Path(arguments.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3:
            chains[fields[0]] += 1
            stitched.add(fields[2])
    scan_flops = {cell["name"] for cell in cells if cell["master"].startswith("SDFH")}
    findings.check("scan_chains", len(chains) == 8, f"{len(chains)} chains (plan: 8)")
    findings.check("scan_chain_length", bool(chains) and max(chains.values()) <= 1000, f"longest chain {max(chains.values(), default=0)} flops (at most about 1,000)")
    findings.check("scan_all_flops", len(stitched) == len(scan_flops), f"{len(stitched)} of {len(scan_flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--chains", required=True, help="scan chain order written by the stitch")
    arguments = parser.parse_args()
    findings = Findings()
    try:
        check_slice(arguments, findings)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        findings.check("readable", False, f"{type(error).__name__}: {error}")
    print(f"floorplan: {findings.passed} passed, {findings.failed} failed")
    sys.exit(1 if findings.failed else 0)


if __name__ == "__main__":
    main()
