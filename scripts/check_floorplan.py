#!/usr/bin/env python3
"""Hold a placed slice or top to the floorplan and scan targets of the plan."""
import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path
from types import SimpleNamespace

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
SRAM = "fakeram_256x64"

# Horizontal track offset and pitch in um, as the platform makes them
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}

# Top ports by edge
MESH_LEFT = re.compile(r"^(req[01]_|ack_|mesh_ready$|dir_ready$)")
MESH_TOP = re.compile(r"^(mc[01]_|cpl_)")
TOP_EDGE = re.compile(r"^(ahb_|scan_|core_clk$|fab_clk$|core_rst_n$|fab_rst_n$)")
CLOCKS_AND_RESETS = {"core_clk", "fab_clk", "core_rst_n", "fab_rst_n"}

SLICE = "tsd_slice"
GRID = 0.192  # common pitch of the partition pin tracks and the spine's vertical tracks

# Spine widths in um. The compact spine is no narrower than release 1.1's 2,196 wires at the hub's cut
# need on half-density M3, M5 and M7 tracks, and no wider than they need on M5 alone.
RELEASE_SPINE = 129.6  # least, release 1.1's outline
COMPACT_SPINE = (88.896, 103.68)

SLICE_SETTINGS = ("MACRO_PLACE_HALO", "MAX_ROUTING_LAYER")
TOP_SETTINGS = ("TOP_OUTLINE", "TOP_SPINE_WIDTH", "DIE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MAX_ROUTING_LAYER",
                "TOP_SCAN_CORE_CHAINS", "TOP_SCAN_FABRIC_CHAINS", "SCAN_CHAIN_MAX")

# Pin shapes turn with the pin's orientation, about its placement point
PIN_TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}


def on_track(value, offset, pitch):
    steps = (value - offset) / pitch
    return value is not None and abs(steps - round(steps)) < 1e-3


# The settings are taken from make itself, because the top's outline is computed there from the spine.
# The caller's make flags are left out, so that none of its variables reach this make.
def read_make_settings(path, names, assignments):
    rule = f"floorplan-settings: ; @$(foreach name,{' '.join(names)},$(info $(name)=$($(name))))"
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    result = subprocess.run(["make", "-r", "-s", "-f", str(Path(path).resolve()), *assignments, "--eval", rule,
                             "floorplan-settings"], capture_output=True, text=True, env=environment,
                            cwd=Path(path).resolve().parent)
    if result.returncode or result.stderr.strip():
        raise ValueError(f"make on {path} {' '.join(assignments)}: exit {result.returncode}, "
                         f"{result.stderr.strip().splitlines()[:2]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, equals, value = line.partition("=")
        if not equals or name not in names:
            raise ValueError(f"make on {path} printed {line!r}")
        settings[name] = value.strip()
    if sorted(settings) != sorted(names):
        raise ValueError(f"make on {path} left out {sorted(set(names) - set(settings))}")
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


def read_lef_macro(path, macro):
    size = None
    pins = {}
    layers = set()
    inside = False
    pin = use = layer = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            inside = fields[1] == macro
        elif not inside:
            continue
        elif fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin, use = fields[1], "SIGNAL"
        elif fields[0] == "USE" and pin:
            use = fields[1]
        elif fields[0] == "OBS":
            pin = None
        elif fields[0] == "LAYER":
            layer = fields[1]
            layers.add(layer)
        elif fields[0] == "RECT" and pin and use in ("SIGNAL", "CLOCK"):
            pins.setdefault(pin, []).append((layer, *map(float, fields[1:5])))
        elif fields[0] == "END" and fields[1:] == [macro]:
            inside = False
    return size, pins, layers


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M).group(1)
    outline = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(outline) == 2:
        (left, bottom), (right, top) = outline
        outline = [(left, bottom), (left, top), (right, top), (right, bottom)]
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    die = [min(xs), min(ys), max(xs), max(ys)]

    header = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", header.group(2), re.S):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        cells.append({"name": match.group(1), "master": match.group(2), "placed": bool(place),
                      "x": float(place.group(2)) / units if place else None,
                      "y": float(place.group(3)) / units if place else None,
                      "orient": place.group(4) if place else None})
    declared = {"components": (int(header.group(1)), len(cells))}

    header = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    pins = []
    special_pins = 0
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET(.*?);", header.group(2), re.S):
        body = match.group(2)
        if "+ SPECIAL" in body:
            special_pins += 1
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)?", body)
        pin = {"name": match.group(1), "layer": layer.group(1) if layer else None,
               "x": float(place.group(1)) / units if place else None,
               "y": float(place.group(2)) / units if place else None, "rect": None}
        if layer and place and place.group(3) in PIN_TURNS:
            turn = PIN_TURNS[place.group(3)]
            corners = [turn(float(layer.group(i)) / units, float(layer.group(i + 1)) / units) for i in (2, 4)]
            pin["rect"] = (pin["x"] + min(corners[0][0], corners[1][0]), pin["y"] + min(corners[0][1], corners[1][1]),
                           pin["x"] + max(corners[0][0], corners[1][0]), pin["y"] + max(corners[0][1], corners[1][1]))
        pins.append(pin)
    declared["pins"] = (int(header.group(1)), len(pins) + special_pins)

    tracks = {}
    for direction, start, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, direction), (float(start) / units, float(step) / units))

    power_layers = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", special.group(1) if special else "", re.S | re.M):
        use = re.search(r"\+\s+USE\s+(\w+)", match.group(2))
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", match.group(2)))
        power_layers[match.group(1)] = (use.group(1) if use else None, layers)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    signal_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(M\d+)", nets.group(1))) if nets else set()

    return SimpleNamespace(die=die, outline=outline, cells=cells, pins=pins, declared=declared, tracks=tracks,
                           power_layers=power_layers, signal_layers=signal_layers)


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
    settings = read_make_settings(arguments.config, SLICE_SETTINGS, arguments.set)
    layout = read_def(arguments.layout)
    die, cells, pins = layout.die, layout.cells, layout.pins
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
    chains, stitched = read_chains(cells, arguments.chains, findings)
    scan_flops = {cell["name"] for cell in cells if cell["master"].startswith("SDFH")}
    findings.check("scan_chains", len(chains) == 8, f"{len(chains)} chains (plan: 8)")
    findings.check("scan_chain_length", bool(chains) and max(chains.values()) <= 1000, f"longest chain {max(chains.values(), default=0)} flops (at most about 1,000)")
    findings.check("scan_all_flops", len(stitched) == len(scan_flops), f"{len(stitched)} of {len(scan_flops)} scan flops on a chain")


def read_chains(cells, path, findings):
    """Flops per chain and the stitched flops, from the stitch's chain order; plain flops fail."""
    plain = [cell["name"] for cell in cells if re.match(r"DFF", cell["master"])]
    findings.check("scan_flops", not plain, f"{len(plain)} flops without scan {plain[:3]}")
    chains = Counter()
    stitched = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3:
            chains[int(fields[0])] += 1
            stitched.add(fields[2])
    return chains, stitched


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def inside_polygon(x, y, points):
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def metal_index(layer):
    match = re.fullmatch(r"[MV](\d+)", layer or "")
    return int(match.group(1)) if match else 0


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def name_edges(outline, die):
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if abs(x0 - x1) < 1e-6:
            name = "left" if abs(x0 - die[0]) < 1e-6 else "right" if abs(x0 - die[2]) < 1e-6 else "notch_left"
            edges.append((name, "vertical", x0, min(y0, y1), max(y0, y1)))
        else:
            name = "bottom" if abs(y0 - die[1]) < 1e-6 else "top" if abs(y0 - die[3]) < 1e-6 else "notch_top"
            edges.append((name, "horizontal", y0, min(x0, x1), max(x0, x1)))
    return edges


def pin_edge(pin, edges, outline):
    if pin["rect"] is None:
        return None
    left, bottom, right, top = pin["rect"]
    if not inside_polygon((left + right) / 2, (bottom + top) / 2, outline):
        return None
    for name, direction, fixed, start, end in edges:
        low, high, across = (bottom, top, (left, right)) if direction == "vertical" else (left, right, (bottom, top))
        if min(abs(value - fixed) for value in across) < 1e-3 and low >= start - 1e-3 and high <= end + 1e-3:
            return name, direction
    return None


def place_lef_rect(rect, cell, width):
    _, left, bottom, right, top = rect
    if cell["orient"] == "N":
        return cell["x"] + left, cell["y"] + bottom, cell["x"] + right, cell["y"] + top
    if cell["orient"] == "FN":
        return cell["x"] + width - right, cell["y"] + bottom, cell["x"] + width - left, cell["y"] + top
    return None


def reference_frame(layout, slice_width):
    """Inner corner of the notch and the spine's edges of another placed top."""
    die = layout.die
    corners = [(x, y) for x, y in layout.outline if die[0] < x < die[2] and die[1] < y < die[3]]
    slices = {int(match.group(1)): cell for cell in layout.cells
              if cell["master"] == SLICE and cell["placed"] and (match := re.fullmatch(r"u_slice(\d+)", cell["name"]))}
    if len(corners) != 1 or sorted(slices) != list(range(8)):
        raise ValueError("the reference layout needs an L and u_slice0 to u_slice7, placed")
    left = max(slices[index]["x"] for index in range(0, 8, 2)) + slice_width
    right = min(slices[index]["x"] for index in range(1, 8, 2))
    return corners[0], (left, right)


def mesh_places(layout, corner):
    """Layer and shape of every mesh pin, from the notch's inner corner."""
    return {pin["name"]: (pin["layer"], *(round(value - origin, 3) for value, origin in zip(pin["rect"], corner * 2)))
            for pin in layout.pins if pin["rect"] and (MESH_LEFT.match(pin["name"]) or MESH_TOP.match(pin["name"]))}


def top_places(layout, centre):
    """Top-edge pins from left to right, each with its layer and its centre from the given x."""
    row = sorted((pin for pin in layout.pins if pin["rect"] and TOP_EDGE.match(pin["name"])), key=lambda pin: pin["rect"][0])
    return [(pin["name"], pin["layer"], (pin["rect"][0] + pin["rect"][2]) / 2 - centre) for pin in row]


def check_top(arguments, findings):
    for option in ("slice_lef", "slice_chains"):
        if not getattr(arguments, option):
            raise ValueError(f"the top needs --{option.replace('_', '-')}")
    settings = read_make_settings(arguments.config, TOP_SETTINGS, arguments.set)
    if settings["TOP_OUTLINE"] not in ("release", "compact"):
        raise ValueError(f"TOP_OUTLINE = {settings['TOP_OUTLINE']!r}, neither release nor compact")
    compact = settings["TOP_OUTLINE"] == "compact"
    if compact and not arguments.reference:
        raise ValueError("the compact outline needs --reference, a placed top of release 1.1's outline")
    layout = read_def(arguments.layout)
    die, outline, cells, pins = layout.die, layout.outline, layout.cells, layout.pins
    slice_size, slice_pins, slice_layers = read_lef_macro(arguments.slice_lef, SLICE)
    if slice_size is None:
        raise ValueError(f"no MACRO {SLICE} in {arguments.slice_lef}")
    lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    sizes = read_lef_sizes(lefs)
    sizes[SLICE] = slice_size

    # READING
    short = {section: counts for section, counts in layout.declared.items() if counts[0] != counts[1]}
    findings.check("def_records", not short, f"{len(cells)} components and {len(pins)} signal pins read, "
                   f"sections whose declared count differs: {short}")

    # OUTLINE AND UTILIZATION
    numbers = [float(value) for value in settings.get("DIE_AREA", "").split()]
    planned = set(zip(numbers[0::2], numbers[1::2]))
    drawn = {(round(x, 3), round(y, 3)) for x, y in outline}
    corners = [(x, y) for x, y in outline if die[0] < x < die[2] and die[1] < y < die[3]]
    notch_x, notch_y = corners[0] if len(corners) == 1 else (None, None)
    lower_right = notch_x is not None and (notch_x, die[1]) in outline and (die[2], notch_y) in outline
    findings.check("outline", drawn == planned and len(outline) == 6 and lower_right,
                   f"L of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, inner corner of the notch at {corners}, "
                   f"DIE_AREA of the {settings['TOP_OUTLINE']} outline")
    width = die[2] - die[0]
    findings.check("outline_grid", on_grid(width, GRID) and notch_x is not None and on_grid(notch_x, GRID),
                   f"width and the notch's left edge on the {GRID} um grid")
    unknown = sorted({cell["master"] for cell in cells if cell["master"] not in sizes})
    findings.check("masters", not unknown, f"masters without a size: {unknown[:5]}")
    filler = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in cells
               if cell["master"] in sizes and not filler.match(cell["master"]))
    utilization = 100.0 * area / polygon_area(outline)
    # The compact top holds the same cells on a narrower L, so its window is release 1.1's, scaled to its area.
    scale = 1.0
    if compact:
        narrower = (RELEASE_SPINE - float(settings["TOP_SPINE_WIDTH"])) * (die[3] - die[1])
        scale = (polygon_area(outline) + narrower) / polygon_area(outline)
    findings.check("utilization", 60.0 * scale <= utilization <= 72.0 * scale,
                   f"{utilization:.1f}% of the L with the partitions (release 1.1 routed at freeze: 66.3%, held to 60..72% "
                   f"of release 1.1's L" + (f", here {60.0 * scale:.1f}..{72.0 * scale:.1f}%)" if compact else ")"))
    unplaced = [cell["name"] for cell in cells if not cell["placed"]]
    findings.check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # PARTITIONS
    partitions = {}
    for cell in cells:
        if cell["master"] == SLICE and (match := re.fullmatch(r"u_slice(\d+)", cell["name"])):
            partitions[int(match.group(1))] = cell
    slice_width, slice_height = slice_size
    count = sum(cell["master"] == SLICE for cell in cells)
    complete = count == 8 and sorted(partitions) == list(range(8)) and all(cell["placed"] for cell in partitions.values())
    findings.check("partitions", complete, f"{count} {SLICE} instances, numbered {sorted(partitions)}")
    if not complete:
        raise ValueError("the partition checks need u_slice0 to u_slice7, placed")
    left = [partitions[index] for index in range(0, 8, 2)]
    right = [partitions[index] for index in range(1, 8, 2)]
    bands = [partitions[2 * band]["y"] for band in range(4)]
    paired = all(abs(first["y"] - second["y"]) < 1e-6 for first, second in zip(left, right))
    findings.check("partition_bands", paired and bands == sorted(bands, reverse=True) and len(set(bands)) == 4,
                   f"bands at y = {bands}, slices 2k and 2k+1 side by side, band 0 at the top")
    orients = [cell["orient"] for cell in partitions.values()]
    mirrored = all(cell["orient"] == "N" for cell in left) and all(cell["orient"] == "FN" for cell in right)
    findings.check("partition_orientation", mirrored and all(first["x"] < second["x"] for first, second in zip(left, right)),
                   f"{orients}, even slices left in R0 (N), odd slices right in MY (FN)")
    left_x = {cell["x"] for cell in left}
    right_x = {cell["x"] for cell in right}
    columns = len(left_x) == 1 and len(right_x) == 1
    margins = (min(left_x) - die[0], die[2] - max(right_x) - slice_width)
    findings.check("partition_columns", columns and abs(margins[0] - margins[1]) < 1e-6 and min(right_x) == notch_x,
                   f"columns at x = {sorted(left_x)} and {sorted(right_x)}, margins {margins[0]:.3f} and {margins[1]:.3f} um, "
                   f"right column on the notch's left edge")
    spine = min(right_x) - max(left_x) - slice_width
    if compact:
        planned_spine = float(settings["TOP_SPINE_WIDTH"])
        findings.check("spine", abs(spine - planned_spine) < 1e-6 and on_grid(spine, GRID)
                       and COMPACT_SPINE[0] - 1e-6 <= spine <= COMPACT_SPINE[1] + 1e-6,
                       f"{spine:.3f} um between the columns (TOP_SPINE_WIDTH = {planned_spine} um, "
                       f"on the {GRID} um grid from {COMPACT_SPINE[0]} to {COMPACT_SPINE[1]} um)")
    else:
        findings.check("spine", spine >= RELEASE_SPINE - 1e-6, f"{spine:.3f} um between the columns (plan: {RELEASE_SPINE} um)")
    origins = [value for cell in partitions.values() for value in (cell["x"], cell["y"])]
    findings.check("partition_grid", all(on_grid(value, GRID) for value in origins + [slice_width, slice_height]),
                   f"partition size and origins on the {GRID} um grid")
    boxes = [(cell["x"], cell["y"], cell["x"] + slice_width, cell["y"] + slice_height) for cell in partitions.values()]
    outside = [box for box in boxes if not all(inside_polygon(x, y, outline) for x in (box[0] + 1e-3, box[2] - 1e-3)
                                               for y in (box[1] + 1e-3, box[3] - 1e-3))]
    overlaps = [(first, second) for number, first in enumerate(boxes) for second in boxes[number + 1:]
                if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]]
    findings.check("partition_inside", not outside and not overlaps,
                   f"{len(outside)} partitions off the die or over the notch, {len(overlaps)} overlapping pairs")
    channels = [round(bands[band] - bands[band + 1] - slice_height, 3) for band in range(3)]
    findings.check("channels", all(0 < channel <= 12.0 for channel in channels), f"{channels} um between bands (at most 12 um)")

    # PARTITION PINS
    centre = (die[0] + die[2]) / 2
    off_spine = []
    for cell in partitions.values():
        spine_left = cell["x"] + slice_width / 2 > centre
        edge = cell["x"] if spine_left else cell["x"] + slice_width
        for pin, rects in slice_pins.items():
            placed = [place_lef_rect(rect, cell, slice_width) for rect in rects]
            if not any(rect and abs((rect[0] if spine_left else rect[2]) - edge) < 1e-3 for rect in placed):
                off_spine.append(f"{cell['name']}/{pin}")
    findings.check("partition_pins_spine", slice_pins and not off_spine,
                   f"{len(slice_pins)} pins a partition, {len(off_spine)} off the spine-side edge {off_spine[:3]}")
    pin_layers = {rect[0] for rects in slice_pins.values() for rect in rects}
    findings.check("partition_pin_layers", pin_layers <= {"M4", "M6"}, f"partition pins on {sorted(pin_layers)} (M4 and M6)")
    above = sorted(layer for layer in slice_layers if metal_index(layer) > 6 or layer.startswith("V") and metal_index(layer) > 5)
    findings.check("partition_layers", not above, f"partition drawn above M6 on {above}")

    # KEEP-OUTS
    # The rows hold the hard keep-out. MACRO_PLACE_HALO only steers global placement, and detailed
    # placement may still set cells anywhere on the rows.
    try:
        keep_x, keep_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        keep_x = keep_y = None
    crowding = []
    nearest = [float("inf"), float("inf")]
    for cell in cells:
        if keep_x is None or cell["master"] == SLICE or cell["master"] not in sizes or not cell["placed"]:
            continue
        cell_width, cell_height = sizes[cell["master"]]
        for box in boxes:
            beside = max(box[0] - cell["x"] - cell_width, cell["x"] - box[2])
            over = max(box[1] - cell["y"] - cell_height, cell["y"] - box[3])
            if over < 0:
                nearest[0] = min(nearest[0], beside)
            if beside < 0:
                nearest[1] = min(nearest[1], over)
            if beside < keep_x - 1e-6 and over < keep_y - 1e-6:
                crowding.append(cell["name"])
    findings.check("partition_keepout", keep_x is not None and not crowding,
                   f"cells {keep_x} um beside and {keep_y} um above and below every partition, "
                   f"{len(crowding)} nearer {crowding[:3]} (nearest {nearest[0]:.3f} um beside, {nearest[1]:.3f} um over)")

    # PINS
    edges = name_edges(outline, die)
    sides = {pin["name"]: pin_edge(pin, edges, outline) for pin in pins}
    unparsed = [pin["name"] for pin in pins if pin["rect"] is None]
    findings.check("pins_placed", pins and not unparsed, f"{len(pins)} signal pins, {len(unparsed)} without a placed shape {unparsed[:3]}")
    groups = {"notch_left": [], "notch_top": [], "top": []}
    stray = []
    for pin in pins:
        group = "notch_left" if MESH_LEFT.match(pin["name"]) else "notch_top" if MESH_TOP.match(pin["name"]) \
            else "top" if TOP_EDGE.match(pin["name"]) else None
        (groups[group] if group else stray).append(pin["name"])
    findings.check("pins_known", not stray, f"{len(stray)} ports in no group {stray[:3]}")
    for group, label in (("notch_left", "pins_mesh_left"), ("notch_top", "pins_mesh_top"), ("top", "pins_top_edge")):
        away = [name for name in groups[group] if not sides[name] or sides[name][0] != group]
        findings.check(label, groups[group] and not away,
                       f"{len(groups[group])} pins, {len(away)} off the {group.replace('_', ' ')} edge "
                       f"{[(name, sides[name][0] if sides[name] else None) for name in away[:3]]}")
    spine_left, spine_right = max(left_x) + slice_width, min(right_x)
    entries = [pin for pin in pins if pin["name"] in CLOCKS_AND_RESETS]
    aside = [pin["name"] for pin in entries if not spine_left < pin["x"] < spine_right]
    findings.check("pins_clock_spine", len(entries) == 4 and not aside,
                   f"{len(entries)} clock and reset ports, {len(aside)} outside the spine's {spine_left:.3f} < x < {spine_right:.3f} {aside}")
    bad_layer = [pin["name"] for pin in pins if sides[pin["name"]]
                 and pin["layer"] not in ({"M4", "M6"} if sides[pin["name"]][1] == "vertical" else {"M5", "M7"})]
    findings.check("pins_layers", not bad_layer, f"{len(bad_layer)} pins off M4 and M6 on a side, or M5 and M7 on a top edge {bad_layer[:3]}")
    off_track = []
    for pin in pins:
        if not sides[pin["name"]]:
            continue
        vertical = sides[pin["name"]][1] == "vertical"
        along = (pin["rect"][1] + pin["rect"][3]) / 2 if vertical else (pin["rect"][0] + pin["rect"][2]) / 2
        track = layout.tracks.get((pin["layer"], "Y" if vertical else "X"))
        if not track or not on_track(along, *track):
            off_track.append(pin["name"])
    findings.check("pins_tracks", not off_track, f"{len(off_track)} pins off their layer's track {off_track[:3]}")

    # PINS AGAINST RELEASE 1.1
    # The mesh pins keep their place from the notch's inner corner exactly. The top edge keeps its order,
    # each pin within half a track of its place from the spine's centre: the centre moves by half the
    # change of spine, which can fall between two M7 tracks.
    if compact:
        reference = read_def(arguments.reference)
        reference_corner, reference_spine = reference_frame(reference, slice_width)
        findings.check("reference", reference_spine[1] - reference_spine[0] >= RELEASE_SPINE - 1e-6,
                       f"{arguments.reference}: spine {reference_spine[1] - reference_spine[0]:.3f} um, "
                       f"inner corner at {reference_corner} (release 1.1's outline: {RELEASE_SPINE} um or more)")
        ours, theirs = mesh_places(layout, (notch_x, notch_y)), mesh_places(reference, reference_corner)
        moved = [name for name in sorted(set(ours) | set(theirs)) if ours.get(name) != theirs.get(name)]
        findings.check("pins_mesh_offsets", ours and not moved,
                       f"{len(ours)} mesh pins, {len(moved)} placed otherwise from the inner corner than in release 1.1 "
                       f"{[(name, ours.get(name), theirs.get(name)) for name in moved[:2]]}")
        ours = top_places(layout, (spine_left + spine_right) / 2)
        theirs = top_places(reference, sum(reference_spine) / 2)
        findings.check("pins_top_order", ours and [row[0] for row in ours] == [row[0] for row in theirs],
                       f"{len(ours)} top-edge pins, in release 1.1's order from left to right")
        places = {name: offset for name, _, offset in theirs}
        drift = []
        for name, layer, offset in ours:
            track = layout.tracks.get((layer, "X"))
            if name not in places or not track or abs(offset - places[name]) > track[1] / 2 + 1e-3:
                drift.append((name, round(offset, 3), round(places.get(name, float("nan")), 3)))
        findings.check("pins_top_spine", ours and not drift,
                       f"{len(drift)} top-edge pins more than half a track from release 1.1's place from the spine's centre "
                       f"{drift[:2]}")

    # ROUTING LAYERS
    top_layer = metal_index(settings.get("MAX_ROUTING_LAYER"))
    findings.check("routing_layers", settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')} (M7)")
    high = sorted({pin["layer"] for pin in pins if metal_index(pin["layer"]) > top_layer}
                  | {layer for layer in layout.signal_layers if metal_index(layer) > top_layer})
    findings.check("signal_layers", top_layer and not high, f"signal pins and wires above {settings.get('MAX_ROUTING_LAYER')}: {high}")
    power = {name for name, (use, layers) in layout.power_layers.items() if use in ("POWER", "GROUND")}
    upper = {name for name, (use, layers) in layout.power_layers.items() if layers & {"M8", "M9"}}
    covered = all({"M8", "M9"} <= layout.power_layers[name][1] for name in power)
    findings.check("power_layers", power and upper <= power and covered,
                   f"M8 and M9 drawn by {sorted(upper)}, power nets {sorted(power)} on both")

    # SCAN
    chains, stitched = read_chains(cells, arguments.chains, findings)
    slice_chains = Counter(line.split()[0] for line in Path(arguments.slice_chains).read_text().splitlines() if line.split())
    expected = 8 * len(slice_chains) + len(settings.get("TOP_SCAN_CORE_CHAINS", "").split()) \
        + len(settings.get("TOP_SCAN_FABRIC_CHAINS", "").split())
    findings.check("scan_chains", bool(slice_chains) and len(chains) == expected and sorted(chains) == list(range(expected)),
                   f"{len(chains)} chains (8 x {len(slice_chains)} through the partitions and the top's own: {expected})")
    lengths = {chain: flops + (slice_chains.get(str(chain % len(slice_chains)), 0) if chain < 8 * len(slice_chains) else 0)
               for chain, flops in chains.items()}
    limit = int(settings.get("SCAN_CHAIN_MAX", 0))
    findings.check("scan_chain_length", bool(lengths) and max(lengths.values()) <= limit,
                   f"longest chain {max(lengths.values(), default=0)} flops through both levels (SCAN_CHAIN_MAX = {limit})")
    scan_flops = {cell["name"] for cell in cells if cell["master"].startswith("SDFH")}
    findings.check("scan_all_flops", scan_flops and stitched == scan_flops,
                   f"{len(stitched & scan_flops)} of {len(scan_flops)} scan flops on a chain, {len(stitched - scan_flops)} names on no flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--chains", required=True, help="scan chain order written by the stitch")
    parser.add_argument("--level", choices=("slice", "top"), default="slice")
    parser.add_argument("--slice-lef", help="the partition's abstract (top only)")
    parser.add_argument("--slice-chains", help="the partition's scan chain order (top only)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a make variable for the config, as the flow is given it (FLOW_VARIANT, TOP_COMPACT_SPINE)")
    parser.add_argument("--reference", help="placed top of release 1.1's outline (compact outline only)")
    arguments = parser.parse_args()
    if any("=" not in assignment for assignment in arguments.set):
        parser.error("--set takes NAME=VALUE")
    findings = Findings()
    try:
        (check_top if arguments.level == "top" else check_slice)(arguments, findings)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        findings.check("readable", False, f"{type(error).__name__}: {error}")
    print(f"floorplan: {findings.passed} passed, {findings.failed} failed")
    sys.exit(1 if findings.failed else 0)


if __name__ == "__main__":
    main()
