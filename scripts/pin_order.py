#!/usr/bin/env python3
# ===========================================================================
# pin_order.py
# Pixel pin order table of the top's notch edges
# ===========================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap

from check_floorplan import ParseError, point, statements
from check_top_floorplan import PIXEL_BITS, PIXEL_STREAMS, TURNS, VERTICAL_STREAMS

DESIGN = "wdu_top"
REACH_UM = 0.5


# ---- DEF -------------------------------------------------------------------

class Pin:
    def __init__(self, name, direction, shapes):
        self.name = name
        self.direction = direction
        self.shapes = shapes


def read_def(path):
    with open(path, errors="replace") as handle:
        text = handle.read()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design[1] != DESIGN:
        raise ParseError(f"{path} is no DEF of {DESIGN}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / float(units[1])

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise ParseError(f"{path}: no DIEAREA")
    outline = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]

    # Pins, each shape turned and moved by the placement of its port
    pins = {}
    found = statements(text, "PINS")
    if found is None:
        raise ParseError(f"{path}: no PINS section")
    for words in found:
        if words[0] != "-" or len(words) < 2:
            raise ParseError(f"{path}: unreadable pin: {' '.join(words)[:80]}")
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        pending, shapes = [], []
        for index, word in enumerate(words):
            if words[index - 1] != "+":
                continue
            if word in ("POLYGON", "VIA"):
                raise ParseError(f"{path}: pin {name} has a {word} shape, which is not read")
            if word == "LAYER":
                start = words.index("(", index)
                pending.append((words[index + 1], point(words, start), point(words, start + 4)))
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = point(words, index + 1)
                turn = TURNS.get(words[index + 5])
                if turn is None:
                    raise ParseError(f"{path}: pin {name} has orientation {words[index + 5]}")
                for layer, low, high in pending:
                    xs, ys = zip(turn(*low), turn(*high))
                    shapes.append((layer, ((origin[0] + min(xs)) * scale, (origin[1] + min(ys)) * scale,
                                           (origin[0] + max(xs)) * scale, (origin[1] + max(ys)) * scale)))
                pending = []
        pins[name] = Pin(name, direction, shapes)
    return outline, pins


# ---- Notch -----------------------------------------------------------------

class Edge:
    def __init__(self, name, facing, axis, at, low, high):
        self.name, self.facing = name, facing
        self.axis, self.at = axis, at
        self.low, self.high = low, high


def notch_edges(outline):
    """The vertical and horizontal edges of an L outline's north-east notch."""
    xs = sorted({x for x, y in outline})
    ys = sorted({y for x, y in outline})
    expected = {(xs[0], ys[0]), (xs[-1], ys[0]), (xs[-1], ys[1]), (xs[1], ys[1]), (xs[1], ys[-1]), (xs[0], ys[-1])}
    if len(outline) != 6 or len(xs) != 3 or len(ys) != 3 or set(outline) != expected:
        corners = " ".join(f"({x:.3f} {y:.3f})" for x, y in outline)
        raise ParseError(f"the die is no L with a north-east notch: {corners}")
    die = (xs[0], ys[0], xs[2], ys[2])
    notch = (xs[1], ys[1], xs[2], ys[2])
    vertical = Edge("vertical", "east", "x", xs[1], ys[1], ys[2])
    horizontal = Edge("horizontal", "north", "y", ys[1], xs[1], xs[2])
    return die, notch, vertical, horizontal


def on_edge(area, edge, die, notch, reach):
    """Whether a shape lies inside the die, clear of the notch, within reach
    of the edge's line and along its span."""
    inside = die[0] <= area[0] and die[1] <= area[1] and area[2] <= die[2] and area[3] <= die[3]
    clear = area[2] <= notch[0] or area[3] <= notch[1]
    if edge.axis == "x":
        gap, span = edge.at - area[2], (area[1], area[3])
    else:
        gap, span = edge.at - area[3], (area[0], area[2])
    return inside and clear and 0 <= gap <= reach and edge.low <= span[0] and span[1] <= edge.high


def pixel_pins(stream):
    names = [f"pix{stream}_{name}" for name in ("valid", "sof", "eol")]
    names += [f"pix{stream}_rgb[{bit}]" for bit in range(PIXEL_BITS)]
    return names + [f"pix{stream}_ready"]


# ---- Table -----------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def paragraph(text):
    return textwrap.wrap(text, width=76, break_on_hyphens=False) + [""]


def write_table(path, source, digest, run, edges, placed):
    name = os.path.basename(path)
    title = "Warp-Demosaic Unit: Pixel Pin Order"
    lines = [".. " + "=" * 75, f".. {name}", ".. Pixel pin order on the top's notch edges", ".. " + "=" * 75, "",
             "=" * len(title), title, "=" * len(title), ""]

    section = "1 Notch Edges"
    lines += [section, "=" * len(section), ""]
    lines += paragraph("The pixel outputs and readies of ``wdu_top`` leave on the two edges of the north-east "
                       "notch, where the display-link controller sits. Streams 0 to 3 use the vertical edge "
                       "and streams 4 to 7 the horizontal edge. Coordinates are in um from the south-west "
                       "corner of the die, and each is the centre of the pin's shape. The edges are listed "
                       "below.")
    rows = []
    for edge in edges:
        pins = placed[edge.name]
        line = f"x = {edge.at:.3f}" if edge.axis == "x" else f"y = {edge.at:.3f}"
        span = f"{edge.low:.3f} to {edge.high:.3f}"
        direction = "north to south" if edge.axis == "x" else "west to east"
        rows.append((edge.name.capitalize(), edge.facing.capitalize(), line, span, len(pins), direction))
    lines += rst_table(("Edge", "Facing", "Line (um)", "Span (um)", "Pins", "Order"), rows)
    lines.append("")

    for number, edge in enumerate(edges, start=2):
        section = f"{number} {edge.name.capitalize()} Edge"
        pins = placed[edge.name]
        along = "from north to south" if edge.axis == "x" else "from west to east"
        lines += [section, "=" * len(section), ""]
        lines += paragraph(f"The pins of the {edge.name} edge are listed below in their order along it, {along}.")
        rows = [(position, f"``{pin.name}``", pin.direction.lower(), layer, f"{x:.3f}", f"{y:.3f}")
                for position, (pin, layer, x, y) in enumerate(pins)]
        lines += rst_table(("Position", "Pin", "Direction", "Layer", "x (um)", "y (um)"), rows)
        lines.append("")

    section = f"{len(edges) + 2} Source"
    lines += [section, "=" * len(section), ""]
    lines += paragraph(f"This document is generated by scripts/pin_order.py from the routed DEF {source} of "
                       f"run {run} (SHA-256 {digest[:16]}), and ``make pin-order`` writes it again.")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the table of the pixel pins on the top's notch edges.")
    parser.add_argument("def_file", metavar="DEF", help="routed DEF of the top")
    parser.add_argument("--run", required=True, help="run that made the DEF")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="largest gap from a pin to its edge, in um")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.def_file):
            raise ParseError(f"no file {arguments.def_file}")
        outline, pins = read_def(arguments.def_file)
        die, notch, vertical, horizontal = notch_edges(outline)
    except ParseError as error:
        sys.stderr.write(f"PIN-ERROR: {error}\n")
        return 1

    faults = []
    placed = {vertical.name: [], horizontal.name: []}
    for stream in range(PIXEL_STREAMS):
        edge = vertical if stream in VERTICAL_STREAMS else horizontal
        for name in pixel_pins(stream):
            pin = pins.get(name)
            if pin is None:
                faults.append(f"{name} is missing")
                continue
            if len(pin.shapes) != 1 or pin.direction not in ("INPUT", "OUTPUT"):
                faults.append(f"{name} has {len(pin.shapes)} placed shapes and direction {pin.direction}")
                continue
            layer, area = pin.shapes[0]
            x, y = (area[0] + area[2]) / 2, (area[1] + area[3]) / 2
            if not on_edge(area, edge, die, notch, arguments.reach):
                faults.append(f"{name} at ({x:.3f} {y:.3f}) is off the notch's {edge.name} edge")
                continue
            placed[edge.name].append((pin, layer, x, y))

    if faults:
        for fault in faults:
            sys.stderr.write(f"PIN-ERROR: {fault}\n")
        sys.stderr.write(f"PIN-ERROR: {len(faults)} of {PIXEL_STREAMS * (PIXEL_BITS + 4)} pixel pins missing "
                         f"or off the notch edges, no table written\n")
        return 1

    placed[vertical.name].sort(key=lambda item: -item[3])
    placed[horizontal.name].sort(key=lambda item: item[2])

    with open(arguments.def_file, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    write_table(arguments.out, arguments.def_file, digest, arguments.run, (vertical, horizontal), placed)
    print(f"wrote {arguments.out}: {len(placed[vertical.name])} pins on the vertical edge, "
          f"{len(placed[horizontal.name])} on the horizontal edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
