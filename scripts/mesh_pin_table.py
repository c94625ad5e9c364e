#!/usr/bin/env python3
"""Table of the mesh pins of the top, from the notch's inner corner, read from the hand-off LEF of each outline."""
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
    value = 0.0 if abs(value) < TOLERANCE else value
    return f"{value:.3f}" if abs(value * 1000 - round(value * 1000)) < 1e-6 else f"{value:.4f}"


def pitch_of(centres):
    if len(centres) < 2:
        return "one pin"
    steps = [abs(second - first) for first, second in zip(centres, centres[1:])]
    if max(steps) - min(steps) < TOLERANCE:
        return fixed(steps[0])
    return f"varies, {fixed(min(steps))} to {fixed(max(steps))}"


def read_pins(path):
    """The notch and every mesh pin of one hand-off LEF, placed from the notch's inner corner."""
    macro = read_macro(path, MACRO)
    box, inner, edges = notch_of(macro)

    crossing = [(layer, shape) for layer, kind, shape in macro["obs"]
                if layer != "OVERLAP" and kind == "rect" and overlaps(shape, box)]
    crossing += [(layer, shape) for layer, kind, shape in macro["obs"] if layer != "OVERLAP" and kind == "polygon"]
    if crossing:
        raise LefError(f"obstructions reach into the notch or cannot be checked ({len(crossing)}), "
                       f"first {crossing[0][0]} {crossing[0][1]}")

    along_corner = {"left": inner[1], "right": inner[1], "top": inner[0], "bottom": inner[0]}
    pins = {}
    found = set()
    for pin, shapes in macro["pins"].items():
        group = group_of(pin)
        if group is None:
            continue
        found.add(group)
        if not shapes:
            raise LefError(f"mesh pin {pin} has no shape")
        placed = [(layer, rect, edge_of(rect, box, edges)) for layer, kind, rect in shapes if kind == "rect"]
        placed = [(layer, rect, hit) for layer, rect, hit in placed if hit]
        if not placed:
            layer, kind, shape = shapes[0]
            where = " ".join(microns(value) for value in shape) if kind == "rect" else "polygon"
            raise LefError(f"mesh pin {pin} ({layer} {where}) does not end on an inner edge of the notch")
        layer, rect, (edge, centre) = placed[0]
        pins[pin] = (edge, layer, round(centre - along_corner[edge], 4), from_corner(rect, inner))
    missing = [group for group in GROUPS if group not in found]
    if missing:
        raise LefError(f"no pin of the mesh groups {', '.join(group.rstrip('_') for group in missing)}")
    return {"size": macro["size"], "inner": inner, "notch": from_corner(box, inner), "edges": edges, "pins": pins}


def from_corner(rect, corner):
    return tuple(round(value - origin, 4) for value, origin in zip(rect, corner * 2))


def same_pins(first, other):
    """Pins of another outline that lie otherwise from the inner corner than in the first."""
    if first["notch"] != other["notch"]:
        return [("notch", other["notch"], first["notch"])]
    names = sorted(set(first["pins"]) | set(other["pins"]))
    return [(name, other["pins"].get(name), first["pins"].get(name)) for name in names
            if other["pins"].get(name) != first["pins"].get(name)]


def build_table(outline):
    rows = defaultdict(list)
    for pin, (edge, layer, offset, _) in outline["pins"].items():
        port, bit = port_of(pin)
        rows[(edge, port)].append((bit if bit is not None else -1, offset, layer))
    order = {edge[0]: number for number, edge in enumerate(outline["edges"])}
    table = []
    for (edge, port), pins in rows.items():
        pins.sort()
        offsets = [offset for _, offset, _ in pins]
        bits = [bit for bit, _, _ in pins]
        name = f"{port}[{bits[-1]}:{bits[0]}]" if bits[0] >= 0 else port
        distance = min(abs(offset) for offset in offsets)
        table.append(((order[edge], distance), [f"``{name}``", str(len(pins)), edge,
                                                ", ".join(sorted({layer for _, _, layer in pins})),
                                                fixed(offsets[0]), fixed(offsets[-1]), pitch_of(offsets)]))
    table.sort()
    return [row for _, row in table]


def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def render(sources):
    outlines = [(name, read_pins(path)) for name, path in sources]
    first_name, first = outlines[0]
    for name, outline in outlines[1:]:
        differing = same_pins(first, outline)
        if differing:
            pin, ours, theirs = differing[0]
            raise LefError(f"{len(differing)} mesh pins of {name} lie otherwise from the inner corner than in "
                           f"{first_name}, first {pin}: {ours} against {theirs}")

    left, bottom, right, top = first["notch"]
    lines = [
        ".. Generated by scripts/mesh_pin_table.py from the routed tops' hand-off LEFs. After make views, rebuild it",
        "   with python3 scripts/mesh_pin_table.py tsd_top_compact=build/handoff/tsd_top_compact/tsd_top.lef",
        "   tsd_top_ghz=build/handoff/tsd_top_ghz/tsd_top.lef --output doc/mesh_pins.rst,",
        "   and make mesh-pin-table checks it.",
        "",
        "Every mesh pin is placed from the inner corner of the notch, so one table holds for every outline of",
        f"the top. The notch is {microns(right - left)} um wide and {microns(top - bottom)} um tall.",
    ]
    (first_edge, first_direction, _, first_start, first_end), (second_edge, second_direction, _, second_start, second_end) \
        = first["edges"]
    lines += [
        f"Positions on the {first_edge} inner edge, {microns(first_end - first_start)} um long, are given in "
        f"d{'y' if first_direction == 'vertical' else 'x'} from the corner,",
        f"and on the {second_edge} inner edge, {microns(second_end - second_start)} um long, in "
        f"d{'y' if second_direction == 'vertical' else 'x'}. First and last are the centres of the lowest and the highest bit.",
        "",
        "The inner corner lies at these die coordinates:",
        "",
    ]
    lines += list_table([["hand-off", "die (um)", "inner corner (um)"]]
                        + [[f"``{name}``", f"{microns(outline['size'][0])} x {microns(outline['size'][1])}",
                            f"({microns(outline['inner'][0])}, {microns(outline['inner'][1])})"]
                           for name, outline in outlines])
    lines.append("")
    lines += list_table([["port", "pins", "edge", "layers", "first (um)", "last (um)", "pitch (um)"]] + build_table(first))
    return "\n".join(lines) + "\n"


def source(text):
    name, equals, path = text.partition("=")
    if not equals or not name or not path:
        raise argparse.ArgumentTypeError(f"{text!r} is not HANDOFF=LEF")
    return name, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", type=source, metavar="HANDOFF=LEF",
                        help="hand-off name and LEF of each top, the first setting the table")
    parser.add_argument("--output", help="file to write the table to (standard output if not given)")
    arguments = parser.parse_args()
    try:
        text = render(arguments.sources)
    except LefError as error:
        print(f"mesh_pin_table: {' '.join(path for _, path in arguments.sources)}: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, "w") as channel:
            channel.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
