#!/usr/bin/env python3
"""Table of the mesh pins of the top, read from its hand-off LEF."""
import argparse
import re
import sys
from collections import defaultdict

MACRO = "tsd_top"
GROUPS = ("req0_", "req1_", "ack_", "mc0_", "mc1_", "cpl_", "dir_ready", "mesh_ready")
TOLERANCE = 1e-4  # um, against coordinates on the 1 nm grid


class LefError(Exception):
    pass


# READING
def tokens_of(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise LefError(f"expected a number in {where}, found {token!r}") from None


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def next(self, where):
        if self.index >= len(self.tokens):
            raise LefError(f"the file ends inside {where}")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def statement(self, where):
        words = []
        while (token := self.next(where)) != ";":
            words.append(token)
        return words

    def expect(self, value, where):
        token = self.next(where)
        if token != value:
            raise LefError(f"expected {value!r} in {where}, found {token!r}")


def read_geometry(reader, where, shapes):
    """LAYER, RECT and POLYGON statements up to the END of a PORT or OBS."""
    layer = None
    while (keyword := reader.next(where)) != "END":
        words = reader.statement(where)
        if keyword == "LAYER":
            if not words:
                raise LefError(f"LAYER without a name in {where}")
            layer = words[0]
            continue
        if keyword not in ("RECT", "POLYGON"):
            continue
        if words and words[0] == "MASK":
            words = words[2:]
        values = [number(word, where) for word in words]
        if layer is None or len(values) < 4 or len(values) % 2:
            raise LefError(f"{keyword} {' '.join(words)} in {where} has no layer or an odd coordinate list")
        if keyword == "RECT":
            if len(values) != 4:
                raise LefError(f"RECT in {where} takes four numbers")
            x0, y0, x1, y1 = values
            shapes.append((layer, "rect", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        else:
            shapes.append((layer, "polygon", list(zip(values[0::2], values[1::2]))))


def read_macro(path, name):
    try:
        with open(path) as channel:
            reader = Reader(tokens_of(channel.read()))
    except OSError as error:
        raise LefError(str(error)) from None
    while reader.index < len(reader.tokens):
        if reader.next("the file") == "MACRO" and reader.next("MACRO") == name:
            break
    else:
        raise LefError(f"no MACRO {name}")

    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
    where = f"MACRO {name}"
    while (keyword := reader.next(where)) != "END":
        if keyword == "PIN":
            pin = reader.next(where)
            shapes = []
            pin_where = f"PIN {pin}"
            while (word := reader.next(pin_where)) != "END":
                if word == "PORT":
                    read_geometry(reader, pin_where, shapes)
                else:
                    reader.statement(pin_where)
            reader.expect(pin, pin_where)
            macro["pins"][pin] = shapes
        elif keyword == "OBS":
            read_geometry(reader, f"OBS of {name}", macro["obs"])
        elif keyword == "SIZE":
            words = reader.statement(where)
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"SIZE {' '.join(words)} in {where}")
            macro["size"] = (number(words[0], where), number(words[2], where))
        elif keyword == "ORIGIN":
            words = reader.statement(where)
            macro["origin"] = (number(words[0], where), number(words[1], where))
        else:
            reader.statement(where)
    reader.expect(name, where)
    if macro["size"] is None:
        raise LefError(f"{where} has no SIZE")
    if macro["origin"] != (0.0, 0.0):
        raise LefError(f"{where} has ORIGIN {macro['origin']}, and the table reads die coordinates")
    return macro


# OUTLINE AND NOTCH
def notch_of(macro):
    outlines = [shape for layer, kind, shape in macro["obs"] if layer == "OVERLAP" and kind == "polygon"]
    if len(outlines) != 1:
        raise LefError(f"expected one OVERLAP polygon as the outline, found {len(outlines)}")
    outline = outlines[0]
    width, height = macro["size"]
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if len(outline) != 6 or abs(min(xs)) > TOLERANCE or abs(min(ys)) > TOLERANCE \
            or abs(max(xs) - width) > TOLERANCE or abs(max(ys) - height) > TOLERANCE:
        raise LefError(f"the outline {outline} is not an L within SIZE {width} BY {height}")
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if abs(x0 - x1) > TOLERANCE and abs(y0 - y1) > TOLERANCE:
            raise LefError(f"the outline has a slanted edge from ({x0}, {y0}) to ({x1}, {y1})")
    inner = [(x, y) for x, y in outline
             if TOLERANCE < x < width - TOLERANCE and TOLERANCE < y < height - TOLERANCE]
    if len(inner) != 1:
        raise LefError(f"the outline {outline} has {len(inner)} inner corners, an L has one")
    x, y = inner[0]
    free = [(cx, cy) for cx in (0.0, width) for cy in (0.0, height)
            if all(abs(cx - px) > TOLERANCE or abs(cy - py) > TOLERANCE for px, py in outline)]
    if len(free) != 1:
        raise LefError(f"the outline {outline} leaves {len(free)} corners of the bounding box free, an L leaves one")
    corner = free[0]
    box = (min(x, corner[0]), min(y, corner[1]), max(x, corner[0]), max(y, corner[1]))
    # Each inner edge is named for the side of the notch that it bounds.
    vertical = ("left" if corner[0] > x else "right", "vertical", x, box[1], box[3])
    horizontal = ("bottom" if corner[1] > y else "top", "horizontal", y, box[0], box[2])
    return box, (x, y), (vertical, horizontal)


def overlaps(rect, box):
    return (rect[0] < box[2] - TOLERANCE and rect[2] > box[0] + TOLERANCE
            and rect[1] < box[3] - TOLERANCE and rect[3] > box[1] + TOLERANCE)


def edge_of(rect, box, edges):
    """The inner edge that a pin shape ends on from the die side, with its centre along the edge."""
    if overlaps(rect, box):
        return None
    for name, direction, fixed, start, end in edges:
        if direction == "vertical":
            outer = rect[2] if name == "left" else rect[0]
            low, high = rect[1], rect[3]
        else:
            outer = rect[1] if name == "top" else rect[3]
            low, high = rect[0], rect[2]
        if abs(outer - fixed) < TOLERANCE and low >= start - TOLERANCE and high <= end + TOLERANCE:
            return name, (low + high) / 2
    return None


# TABLE
def group_of(pin):
    for group in GROUPS:
        if pin == group or group.endswith("_") and pin.startswith(group):
            return group
    return None


def port_of(pin):
    match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def microns(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


# Table figures keep three decimals, or four where a centre falls between two database units.
def fixed(value):
    return f"{value:.3f}" if abs(value * 1000 - round(value * 1000)) < 1e-6 else f"{value:.4f}"


def pitch_of(centres):
    if len(centres) < 2:
        return "one pin"
    steps = [abs(second - first) for first, second in zip(centres, centres[1:])]
    if max(steps) - min(steps) < TOLERANCE:
        return fixed(steps[0])
    return f"varies, {fixed(min(steps))} to {fixed(max(steps))}"


def build_table(path):
    macro = read_macro(path, MACRO)
    box, inner, edges = notch_of(macro)

    crossing = [(layer, shape) for layer, kind, shape in macro["obs"]
                if layer != "OVERLAP" and kind == "rect" and overlaps(shape, box)]
    crossing += [(layer, shape) for layer, kind, shape in macro["obs"] if layer != "OVERLAP" and kind == "polygon"]
    if crossing:
        raise LefError(f"obstructions reach into the notch or cannot be checked ({len(crossing)}), "
                       f"first {crossing[0][0]} {crossing[0][1]}")

    rows = defaultdict(list)
    found = set()
    for pin, shapes in macro["pins"].items():
        group = group_of(pin)
        if group is None:
            continue
        found.add(group)
        if not shapes:
            raise LefError(f"mesh pin {pin} has no shape")
        placed = [(layer, edge_of(rect, box, edges)) for layer, kind, rect in shapes if kind == "rect"]
        placed = [(layer, hit) for layer, hit in placed if hit]
        if not placed:
            layer, kind, shape = shapes[0]
            where = " ".join(microns(value) for value in shape) if kind == "rect" else "polygon"
            raise LefError(f"mesh pin {pin} ({layer} {where}) does not end on an inner edge of the notch")
        layer, (edge, centre) = placed[0]
        port, bit = port_of(pin)
        rows[(edge, port)].append((bit if bit is not None else -1, centre, layer))
    missing = [group for group in GROUPS if group not in found]
    if missing:
        raise LefError(f"no pin of the mesh groups {', '.join(group.rstrip('_') for group in missing)}")

    inner_along = {"left": inner[1], "right": inner[1], "top": inner[0], "bottom": inner[0]}
    order = {edge[0]: number for number, edge in enumerate(edges)}
    table = []
    for (edge, port), pins in rows.items():
        pins.sort()
        centres = [centre for _, centre, _ in pins]
        bits = [bit for bit, _, _ in pins]
        name = f"{port}[{bits[-1]}:{bits[0]}]" if bits[0] >= 0 else port
        distance = min(abs(centre - inner_along[edge]) for centre in centres)
        table.append(((order[edge], distance), [f"``{name}``", str(len(pins)), edge,
                                                ", ".join(sorted({layer for _, _, layer in pins})),
                                                fixed(centres[0]), fixed(centres[-1]), pitch_of(centres)]))
    table.sort()
    return box, inner, edges, [row for _, row in table]


def render(path):
    box, inner, edges, rows = build_table(path)
    x0, y0, x1, y1 = (microns(value) for value in box)
    lines = [
        ".. Generated by scripts/mesh_pin_table.py from the routed top's hand-off LEF. After make views, rebuild it",
        "   with python3 scripts/mesh_pin_table.py build/handoff/tsd_top/tsd_top.lef --output doc/mesh_pins.rst,",
        "   and make mesh-pin-table checks it.",
        "",
        f"The notch spans x = {x0} to {x1} um and y = {y0} to {y1} um. Its corners are ({x0}, {y0}),",
        f"({x1}, {y0}), ({x1}, {y1}) and ({x0}, {y1}), and the inner corner of the L is "
        f"({microns(inner[0])}, {microns(inner[1])}).",
    ]
    for name, direction, fixed, start, end in edges:
        axis, along = ("x", "y") if direction == "vertical" else ("y", "x")
        lines.append(f"The {name} inner edge lies at {axis} = {microns(fixed)} um, from {along} = {microns(start)} "
                     f"to {microns(end)} um, and positions on it are given in {along}.")
    lines += [
        "First and last are the centres of the lowest and the highest bit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["port", "pins", "edge", "layers", "first (um)", "last (um)", "pitch (um)"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="hand-off LEF of the top")
    parser.add_argument("--output", help="file to write the table to (standard output if not given)")
    arguments = parser.parse_args()
    try:
        text = render(arguments.lef)
    except LefError as error:
        print(f"mesh_pin_table: {arguments.lef}: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, "w") as channel:
            channel.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
