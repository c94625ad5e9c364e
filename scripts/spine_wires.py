#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys

SLICE_MASTER = "tsd_slice"
SLICE_COUNT = 8
WIDTH_LAYERS = ("M3", "M5", "M7")
MARGIN = 1.30  # half-density tracks a wire
GRID = 0.192  # um
DEFAULT_TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                "platforms/asap7/lef/asap7_tech_1x_201209.lef")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ONE_VALUE_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP",
                      "ORIGINAL", "XTALK", "FREQUENCY", "SHIELDNET", "FIXEDBUMP"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}


class InputError(Exception):
    pass


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise InputError(f"{where}: expected an integer, found {token!r}") from None


def micron(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"{where}: expected a number, found {token!r}") from None


# TECH LEF
def read_tech_lef(path):
    layers = {}
    vias = {}
    layer = via = None
    quoted = skipping = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            # LEF58 property strings run over several lines and hold LEF-like words.
            text = line.split("#", 1)[0]
            was_quoted = quoted
            quoted ^= text.count('"') % 2 == 1
            if was_quoted or '"' in text:
                continue
            words = text.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skipping = True
            if skipping:
                skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            where = f"{path}:{number}"
            if words[0] == "LAYER" and len(words) > 1:
                if ";" in words:
                    if via is not None:
                        vias[via].append(words[1])
                elif layer is None and via is None:
                    layer = words[1]
                    layers[layer] = {"type": None, "direction": None, "pitch": None}
            elif words[0] == "VIA" and len(words) > 1 and layer is None and via is None:
                via = words[1]
                vias[via] = []
            elif words[0] == "END" and len(words) > 1:
                if words[1] == layer:
                    layer = None
                elif words[1] == via:
                    via = None
            elif layer is not None and words[0] == "TYPE":
                layers[layer]["type"] = words[1]
            elif layer is not None and words[0] == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif layer is not None and words[0] == "PITCH" and layers[layer]["pitch"] is None:
                values = [micron(word, where) for word in words[1:] if word != ";"]
                if len(values) not in (1, 2):
                    raise InputError(f"{where}: PITCH of {layer} has {len(values)} values")
                layers[layer]["pitch"] = values
    routing = {name for name, info in layers.items() if info["type"] == "ROUTING"}
    if not routing:
        raise InputError(f"{path}: no routing layers")
    return layers, routing, {name: set(shapes) for name, shapes in vias.items()}


def track_pitch(layers, name, path):
    info = layers.get(name)
    if info is None or info["type"] != "ROUTING":
        raise InputError(f"{path}: {name} is not a routing layer")
    if info["direction"] != "VERTICAL":
        raise InputError(f"{path}: {name} is {info['direction']}, not VERTICAL")
    if info["pitch"] is None:
        raise InputError(f"{path}: {name} has no PITCH")
    return info["pitch"][0]  # x pitch, the one between vertical tracks


# SLICE LEF
def read_macro_size(path, master):
    inside = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:2] == ["END", master]:
                break
            elif inside and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: cannot read SIZE of {master}")
                where = f"{path}:{number}"
                return micron(words[1], where), micron(words[3], where)
    raise InputError(f"{path}: no SIZE for MACRO {master}")


# DEF READING
class Tokens:
    def __init__(self, path):
        self.path = path
        self.file = open(path)
        self.line = 0
        self.words = []
        self.index = 0

    def where(self):
        return f"{self.path}:{self.line}"

    def next(self, inside):
        while self.index >= len(self.words):
            text = self.file.readline()
            if not text:
                raise InputError(f"{self.path}: the file ends inside {inside} (line {self.line})")
            self.line += 1
            if "#" in text:
                text = text.split("#", 1)[0]
            self.words = text.split()
            self.index = 0
        word = self.words[self.index]
        self.index += 1
        return word

    def rest_of_statement(self, inside):
        words = []
        while True:
            word = self.next(inside)
            if word == ";":
                return words
            words.append(word)

    def skip_section(self, name):
        self.words = []
        self.index = 0
        while True:
            text = self.file.readline()
            if not text:
                raise InputError(f"{self.path}: the file ends inside {name} (no END {name})")
            self.line += 1
            if text.split()[:2] == ["END", name]:
                return


def read_point(tokens, previous, inside):
    # The opening bracket is already read, and an extension value is checked but not used.
    values = []
    while True:
        word = tokens.next(inside)
        if word == ")":
            break
        values.append(word)
    if len(values) not in (2, 3):
        raise InputError(f"{tokens.where()}: a point in {inside} has {len(values)} values")
    point = []
    for axis in (0, 1):
        if values[axis] == "*":
            if previous is None:
                raise InputError(f"{tokens.where()}: * in {inside} with no point before it")
            point.append(previous[axis])
        else:
            point.append(integer(values[axis], tokens.where()))
    if len(values) == 3 and values[2] != "*":
        integer(values[2], tokens.where())
    return tuple(point)


def read_header(tokens, design):
    while True:
        word = tokens.next("the DEF header")
        if word == "UNITS":
            words = tokens.rest_of_statement("UNITS")
            if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                raise InputError(f"{tokens.where()}: cannot read UNITS")
            design["units"] = integer(words[2], tokens.where())
        elif word == "DIEAREA":
            words = [w for w in tokens.rest_of_statement("DIEAREA") if w not in ("(", ")")]
            if len(words) < 4 or len(words) % 2:
                raise InputError(f"{tokens.where()}: cannot read DIEAREA")
            numbers = [integer(w, tokens.where()) for w in words]
            design["die"] = list(zip(numbers[0::2], numbers[1::2]))
        elif word == "VIAS":
            read_vias(tokens, design)
        elif word == "COMPONENTS":
            return read_components(tokens, design)
        elif word in ("NETS", "END"):
            raise InputError(f"{tokens.where()}: {word} before COMPONENTS")
        elif word in SECTIONS:
            tokens.skip_section(word)
        else:
            tokens.rest_of_statement(word)


def read_vias(tokens, design):
    tokens.rest_of_statement("VIAS")
    while True:
        word = tokens.next("VIAS")
        if word == "END":
            tokens.next("VIAS")
            return
        if word != "-":
            raise InputError(f"{tokens.where()}: expected - in VIAS, found {word!r}")
        name = tokens.next("VIAS")
        words = tokens.rest_of_statement(f"via {name}")
        layers = set()
        for index, word in enumerate(words[:-1]):
            if word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
            elif word == "LAYERS":
                layers.update(words[index + 1:index + 4])
        design["vias"][name] = layers


def read_components(tokens, design):
    declared = integer(tokens.rest_of_statement("COMPONENTS")[0], tokens.where())
    count = 0
    slices = []
    while True:
        word = tokens.next("COMPONENTS")
        if word == "END":
            tokens.next("COMPONENTS")
            break
        if word != "-":
            raise InputError(f"{tokens.where()}: expected - in COMPONENTS, found {word!r}")
        count += 1
        name = tokens.next("COMPONENTS")
        master = tokens.next("COMPONENTS")
        words = tokens.rest_of_statement(f"component {name}")
        if master != SLICE_MASTER:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and len(words) > index + 5:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise InputError(f"{tokens.where()}: cannot read the placement of {name}")
                x = integer(words[index + 2], tokens.where())
                y = integer(words[index + 3], tokens.where())
                orient = words[index + 5]
                if orient not in ORIENTS:
                    raise InputError(f"{tokens.where()}: {name} has orientation {orient!r}")
                slices.append((name, x, y, orient))
                break
        else:
            raise InputError(f"{tokens.where()}: {name} ({SLICE_MASTER}) is not placed")

    # Slices are checked before the declared count to name the fault.
    if not slices:
        raise InputError(f"{tokens.path}: no {SLICE_MASTER} components")
    if len(slices) != SLICE_COUNT:
        raise InputError(f"{tokens.path}: {len(slices)} {SLICE_MASTER} components, expected {SLICE_COUNT}")
    if count != declared:
        raise InputError(f"{tokens.path}: COMPONENTS declares {declared}, holds {count}")
    design["slices"] = slices


# NETS
def read_nets(tokens, design, routing, cuts, spine, counts):
    low, high = spine
    declared = None
    while True:
        word = tokens.next("the DEF body")
        if word == "NETS":
            declared = integer(tokens.rest_of_statement("NETS")[0], tokens.where())
            break
        if word in SECTIONS:
            tokens.skip_section(word)
        elif word == "END":
            raise InputError(f"{tokens.where()}: no NETS section")
        else:
            tokens.rest_of_statement(word)

    nets = 0
    while True:
        word = tokens.next("NETS")
        if word == "END":
            if tokens.next("NETS") != "NETS":
                raise InputError(f"{tokens.where()}: expected END NETS")
            break
        if word != "-":
            raise InputError(f"{tokens.where()}: expected - in NETS, found {word!r}")
        name = tokens.next("NETS")
        nets += 1
        inside = f"net {name}"
        word = tokens.next(inside)

        # connections and net keywords
        while word != ";":
            if word == "(":
                while tokens.next(inside) != ")":
                    pass
                word = tokens.next(inside)
            elif word == "+":
                keyword = tokens.next(inside)
                if keyword in ROUTING_KEYWORDS:
                    word = read_wiring(tokens, inside, design["vias"], routing, cuts, low, high, counts)
                elif keyword in ONE_VALUE_KEYWORDS:
                    tokens.next(inside)
                    word = tokens.next(inside)
                elif keyword == "PROPERTY":
                    word = tokens.next(inside)
                    while word not in ("+", ";"):
                        word = tokens.next(inside)
                else:
                    raise InputError(f"{tokens.where()}: {inside} has + {keyword}, which is not read")
            else:
                raise InputError(f"{tokens.where()}: unexpected {word!r} in {inside}")

    if nets != declared:
        raise InputError(f"{tokens.path}: NETS declares {declared}, holds {nets}")
    return nets


def read_wiring(tokens, inside, vias, routing, cuts, low, high, counts):
    word = "NEW"
    while True:
        if word in ("+", ";"):
            return word
        if word != "NEW":
            raise InputError(f"{tokens.where()}: unexpected {word!r} in the wiring of {inside}")
        layer = tokens.next(inside)
        if layer not in routing:
            raise InputError(f"{tokens.where()}: {inside} is routed on {layer!r}, not a routing layer")
        word = tokens.next(inside)
        if word == "TAPER":
            word = tokens.next(inside)
        elif word == "TAPERRULE":
            tokens.next(inside)
            word = tokens.next(inside)
        if word == "STYLE":
            integer(tokens.next(inside), tokens.where())
            word = tokens.next(inside)

        # one path
        previous = None
        points = 0
        while word not in ("NEW", "+", ";"):
            if word == "MASK":
                integer(tokens.next(inside), tokens.where())
            elif word == "(":
                point = read_point(tokens, previous, inside)
                points += 1
                if previous is not None:
                    count_segment(layer, previous, point, cuts, low, high, counts)
                previous = point
            elif word == "RECT":
                if tokens.next(inside) != "(":
                    raise InputError(f"{tokens.where()}: RECT without ( in {inside}")
                values = []
                while (value := tokens.next(inside)) != ")":
                    values.append(integer(value, tokens.where()))
                if len(values) != 4:
                    raise InputError(f"{tokens.where()}: RECT in {inside} has {len(values)} values")
                if previous is None:
                    raise InputError(f"{tokens.where()}: RECT in {inside} with no point before it")
            elif word == "VIRTUAL":
                # No wire joins the point before to a virtual point.
                if tokens.next(inside) != "(":
                    raise InputError(f"{tokens.where()}: VIRTUAL without ( in {inside}")
                previous = read_point(tokens, previous, inside)
            elif word in vias:
                if previous is None:
                    raise InputError(f"{tokens.where()}: via {word} in {inside} with no point before it")
                others = (vias[word] & routing) - {layer}
                if layer not in vias[word] or len(others) != 1:
                    raise InputError(f"{tokens.where()}: via {word} in {inside} does not join {layer} to one other layer")
                layer = others.pop()
                word = tokens.next(inside)
                if word in ORIENTS:
                    word = tokens.next(inside)
                continue
            else:
                raise InputError(f"{tokens.where()}: cannot read {word!r} in the wiring of {inside}")
            word = tokens.next(inside)
        if points == 0:
            raise InputError(f"{tokens.where()}: a path of {inside} has no point")


def count_segment(layer, start, end, cuts, low, high, counts):
    # A cut counts a segment that spans it or ends on it.
    if start[0] != end[0] or start[1] == end[1]:
        return
    if not low <= start[0] <= high:
        return
    bottom, top = sorted((start[1], end[1]))
    for cut in cuts:
        if bottom <= cut <= top:
            row = counts[cut]
            row[layer] = row.get(layer, 0) + 1


# SPINE
def spine_of(slices, size, units):
    width, height = size
    edges = []
    for name, x, y, orient in slices:
        across = round((width if orient in ("N", "S", "FN", "FS") else height) * units)
        edges.append((x + across / 2, x, x + across, name))
    edges.sort()
    left, right = edges[:SLICE_COUNT // 2], edges[SLICE_COUNT // 2:]
    low = max(edge[2] for edge in left)
    high = min(edge[1] for edge in right)
    if low >= high:
        names = ", ".join(edge[3] for edge in edges)
        raise InputError(f"the slices ({names}) leave no gap between the columns")
    return low, high


# REPORT
def layer_order(name):
    digits = "".join(c for c in name if c.isdigit())
    return (int(digits) if digits else 0, name)


def format_table(cuts_um, cuts, counts, layers):
    header = ["cut y (um)"] + layers + ["all"]
    rows = []
    for cut_um, cut in zip(cuts_um, cuts):
        values = [counts[cut].get(layer, 0) for layer in layers]
        rows.append([f"{cut_um:g}"] + [f"{v:,}" for v in values] + [f"{sum(values):,}"])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    lines = ["| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |",
             "|" + "|".join("-" * (w + 2) for w in widths) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(v.rjust(w) for v, w in zip(row, widths)) + " |")
    return "\n".join(lines)


def on_grid(width, grid):
    return math.ceil(round(width / grid, 6)) * grid


def main():
    parser = argparse.ArgumentParser(description="Vertical wires of the top's nets that cross the spine, "
                                     "by cut line and layer, and the spine width they need.")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--slice-lef", required=True, help="LEF of tsd_slice, for its SIZE")
    parser.add_argument("--tech-lef", default=DEFAULT_TECH_LEF, help="technology LEF, for the layer pitches")
    parser.add_argument("--cuts", type=float, nargs="+", default=[40, 100, 160, 240, 320, 400],
                        help="cut lines, y in um")
    parser.add_argument("--csv", help="also write the table to this CSV file")
    args = parser.parse_args()

    try:
        layers, routing, lef_vias = read_tech_lef(args.tech_lef)
        pitches = {name: track_pitch(layers, name, args.tech_lef) for name in WIDTH_LAYERS}
        size = read_macro_size(args.slice_lef, SLICE_MASTER)

        design = {"units": None, "die": None, "vias": dict(lef_vias)}
        tokens = Tokens(args.def_file)
        read_header(tokens, design)
        if design["units"] is None or design["die"] is None:
            raise InputError(f"{args.def_file}: UNITS or DIEAREA missing before COMPONENTS")
        units = design["units"]
        spine = spine_of(design["slices"], size, units)

        die_low = min(y for x, y in design["die"])
        die_high = max(y for x, y in design["die"])
        cuts = [round(cut * units) for cut in args.cuts]
        for cut_um, cut in zip(args.cuts, cuts):
            if not die_low < cut < die_high:
                raise InputError(f"cut y {cut_um:g} um is outside the die "
                                 f"({die_low / units:g} to {die_high / units:g} um)")

        counts = {cut: {} for cut in cuts}
        nets = read_nets(tokens, design, routing, cuts, spine, counts)
    except (InputError, OSError) as error:
        sys.exit(f"spine_wires: FAIL: {error}")

    # TABLE
    used = sorted({layer for row in counts.values() for layer in row} | set(WIDTH_LAYERS), key=layer_order)
    print(f"{nets} nets read; spine x {spine[0] / units:g} to {spine[1] / units:g} um "
          f"({(spine[1] - spine[0]) / units:g} um wide)")
    print("Vertical segments crossing or ending on each cut, x within the spine:")
    print()
    print(format_table(args.cuts, cuts, counts, used))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cut_y_um"] + used + ["all"])
            for cut_um, cut in zip(args.cuts, cuts):
                values = [counts[cut].get(layer, 0) for layer in used]
                writer.writerow([f"{cut_um:g}"] + values + [sum(values)])

    # SPINE WIDTH
    tracks = {name: 1 / (2 * pitch) for name, pitch in pitches.items()}
    total_tracks = sum(tracks.values())
    busiest_cut = max(cuts, key=lambda cut: sum(counts[cut].values()))
    busiest_wires = sum(counts[busiest_cut].values())
    layer_cut, busiest_layer = max(((cut, name) for cut in cuts for name in WIDTH_LAYERS),
                                   key=lambda item: counts[item[0]].get(item[1], 0))
    layer_wires = counts[layer_cut].get(busiest_layer, 0)
    together = busiest_wires * MARGIN / total_tracks
    alone = layer_wires * MARGIN / tracks[busiest_layer]
    print()
    print("Half-density tracks per um: " + ", ".join(
        f"{name} {tracks[name]:.3f} (pitch {pitches[name]:g} um)" for name in WIDTH_LAYERS)
        + f", together {total_tracks:.2f}")
    print(f"Margin {MARGIN:.2f} tracks a wire, widths on the {GRID:g} um grid:")
    print()
    print("| case | cut y (um) | wires | width (um) | on grid (um) |")
    print("|---|---|---|---|---|")
    cut_um = dict(zip(cuts, args.cuts))
    print(f"| {'+'.join(WIDTH_LAYERS)} together | {cut_um[busiest_cut]:g} | {busiest_wires:,} "
          f"| {together:.2f} | {on_grid(together, GRID):.3f} |")
    print(f"| {busiest_layer} alone | {cut_um[layer_cut]:g} | {layer_wires:,} "
          f"| {alone:.2f} | {on_grid(alone, GRID):.3f} |")


if __name__ == "__main__":
    main()
