#!/usr/bin/env python3
# ===========================================================================
# check_top_floorplan.py
# Placed top against its floorplan targets
# ===========================================================================

import argparse
import glob
import os
import re
import sys

from check_floorplan import Component, ParseError, Report, box, check_slvt, check_spares, overlaps, point, read_lef, \
    read_settings, statements

# ---- Targets ---------------------------------------------------------------

ASPECT               = 2.0
ASPECT_TOLERANCE     = 0.01
NOTCH_WIDTH          = 0.35
NOTCH_HEIGHT         = 0.45
SITE_UM              = 0.054
ROW_UM               = 0.270
SLICE_CELL           = "wdu_slice"
UPPER_ROW            = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
LOWER_ROW            = ("u_slice4", "u_slice5", "u_slice6", "u_slice7")
UPPER_ORIENT         = "N"
LOWER_ORIENT         = "FS"
CHANNEL_UM           = 12.0
PIXEL_STREAMS        = 8
PIXEL_BITS           = 30
VERTICAL_STREAMS     = (0, 1, 2, 3)
CAMERA_PREFIX        = "cam"
SIGNAL_LAYERS        = ("M2", "M7")
POWER_LAYERS         = ("M8", "M9")
POWER_NETS           = ("VDD", "VSS")

# DEF orientation of a shape about its pin's origin
TURNS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "W":  lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}


# ---- DEF -------------------------------------------------------------------

class TopDesign:
    def __init__(self):
        self.units = None
        self.outline = []
        self.components = {}
        self.status = {}
        self.pins = {}
        self.straps = {}
        self.nets = {}
        self.wire_layers = set()


def wiring(words):
    """Yields layer, width, shape and points of each wire in a net statement."""
    index = 2
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        width = float(words[index]) if re.fullmatch(r"\d+", words[index]) else None
        shape = None
        while index < len(words) and words[index] != "(":
            if words[index] == "SHAPE":
                shape = words[index + 1]
            index += 1
        points = []
        previous = (None, None)
        while index < len(words) and words[index] not in ("NEW", "+"):
            if words[index] != "(":
                index += 1
                continue
            closing = words.index(")", index)
            values = words[index + 1:closing]
            if words[index - 1] == "RECT" and len(values) == 4:
                index = closing + 1
                continue
            if len(values) not in (2, 3):
                raise ParseError(f"unreadable point in net {words[1]}: {' '.join(words[index:closing + 1])}")
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            if x is None or y is None:
                raise ParseError(f"a point in net {words[1]} repeats no earlier one")
            previous = (x, y)
            points.append(previous)
            index = closing + 1
        yield layer, width, shape, points


def read_top_def(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    design = TopDesign()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    design.units = float(units[1])
    scale = 1.0 / design.units

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise ParseError(f"{path}: no DIEAREA")
    design.outline = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    if len(design.outline) < 2:
        raise ParseError(f"{path}: unreadable DIEAREA")

    # Components
    components = statements(text, "COMPONENTS")
    if components is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    for words in components:
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: unreadable component: {' '.join(words)[:80]}")
        component = Component(words[1], words[2], None, None, None, None)
        design.status[component.name] = "UNPLACED"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                component.x, component.y = (value * scale for value in point(words, index + 1))
                component.orient = words[index + 5]
                design.status[component.name] = word
        design.components[component.name] = component

    # Pins, each shape turned and moved by the placement of its port
    pins = statements(text, "PINS")
    if pins is None:
        raise ParseError(f"{path}: no PINS section")
    for words in pins:
        if words[0] != "-":
            raise ParseError(f"{path}: unreadable pin: {' '.join(words)[:80]}")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pending, shapes = [], []
        for index, word in enumerate(words):
            if words[index - 1] != "+":
                continue
            if word in ("POLYGON", "VIA"):
                raise ParseError(f"{path}: pin {name} has a {word} shape, which this check does not read")
            if word == "LAYER":
                start = words.index("(", index)
                low, high = point(words, start), point(words, start + 4)
                pending.append((words[index + 1], low, high))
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
        design.pins[name] = (use, shapes)

    # Power straps
    special = statements(text, "SPECIALNETS")
    if special is None:
        raise ParseError(f"{path}: no SPECIALNETS section")
    for words in special:
        if words[0] != "-":
            raise ParseError(f"{path}: unreadable special net: {' '.join(words)[:80]}")
        straps = design.straps.setdefault(words[1], {})
        for layer, width, shape, points in wiring(words):
            if shape == "STRIPE" and width and len(points) >= 2:
                straps[layer] = straps.get(layer, 0) + 1

    # Connections, and signal wires once the top is routed
    nets = statements(text, "NETS")
    if nets is None:
        raise ParseError(f"{path}: no NETS section")
    for words in nets:
        if words[0] != "-":
            raise ParseError(f"{path}: unreadable net: {' '.join(words)[:80]}")
        ends = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise ParseError(f"{path}: unreadable connection in net {words[1]}")
            ends.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[words[1]] = ends
        for layer, width, shape, points in wiring(words):
            design.wire_layers.add(layer)

    return design


def level(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ParseError(f"layer {name} is not a metal layer")
    return int(match[1])


# ---- Outline ---------------------------------------------------------------

class Outline:
    def __init__(self, low_x, low_y, high_x, high_y, notch_x, notch_y):
        self.low_x, self.low_y = low_x, low_y
        self.high_x, self.high_y = high_x, high_y
        self.notch_x, self.notch_y = notch_x, notch_y
        self.notch = (notch_x, notch_y, high_x, high_y)


def check_outline(design, report):
    corners = design.outline
    xs = sorted({x for x, y in corners})
    ys = sorted({y for x, y in corners})
    turns = all((first[0] == second[0]) != (first[1] == second[1])
                for first, second in zip(corners, corners[1:] + corners[:1]))
    shape = None
    if len(corners) == 6 and len(xs) == 3 and len(ys) == 3 and turns:
        shape = Outline(xs[0], ys[0], xs[2], ys[2], xs[1], ys[1])
        expected = {(xs[0], ys[0]), (xs[2], ys[0]), (xs[2], ys[1]), (xs[1], ys[1]), (xs[1], ys[2]), (xs[0], ys[2])}
        if set(corners) != expected:
            shape = None
    report.item("outline", shape is not None,
                "an L of six corners, notch at the north-east" if shape else
                "not an L with a north-east notch: " + " ".join(f"({x:.3f} {y:.3f})" for x, y in corners))
    if shape is None:
        return None

    width, height = shape.high_x - shape.low_x, shape.high_y - shape.low_y
    aspect = width / height
    report.item("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                f"bounding box {width:.3f} x {height:.3f} um, width/height {aspect:.4f}, "
                f"target {ASPECT:g} within {ASPECT_TOLERANCE:.0%}")

    notch_width, target_width = shape.high_x - shape.notch_x, NOTCH_WIDTH * width
    report.item("notch width", abs(notch_width - target_width) <= SITE_UM + 1e-6,
                f"{notch_width:.3f} um, {notch_width / width:.2%} of the width, "
                f"target {target_width:.3f} um ({NOTCH_WIDTH:.0%}) within one site ({SITE_UM} um)")

    notch_height, target_height = shape.high_y - shape.notch_y, NOTCH_HEIGHT * height
    report.item("notch height", abs(notch_height - target_height) <= ROW_UM + 1e-6,
                f"{notch_height:.3f} um, {notch_height / height:.2%} of the height, "
                f"target {target_height:.3f} um ({NOTCH_HEIGHT:.0%}) within one row ({ROW_UM} um)")
    return shape


# ---- Slices and channels ---------------------------------------------------

def check_slices(design, cells, report, shape):
    found = sorted(name for name, component in design.components.items() if component.cell == SLICE_CELL)
    wanted = sorted(UPPER_ROW + LOWER_ROW)
    report.item("slice count", found == wanted,
                f"{len(found)} of {SLICE_CELL}: {', '.join(found)}, target {wanted[0]} to {wanted[-1]}")
    if found != wanted:
        return None
    slices = {name: design.components[name] for name in wanted}
    cell = cells[SLICE_CELL]

    faults = [f"{name} {slices[name].orient or 'unplaced'}" for name in UPPER_ROW if slices[name].orient != UPPER_ORIENT]
    faults += [f"{name} {slices[name].orient or 'unplaced'}" for name in LOWER_ROW if slices[name].orient != LOWER_ORIENT]
    report.item("slice orientations", not faults, "; ".join(faults) if faults else
                f"upper row {UPPER_ORIENT}, lower row {LOWER_ORIENT} (mirrored about x)")

    faults = []
    for name, component in slices.items():
        if design.status[name] not in ("FIXED", "PLACED"):
            faults.append(f"{name} {design.status[name]}")
            continue
        area = box(component, cell)
        if area[0] < shape.low_x or area[1] < shape.low_y or area[2] > shape.high_x or area[3] > shape.high_y:
            faults.append(f"{name} outside the die")
        elif overlaps(area, shape.notch):
            faults.append(f"{name} in the notch")
    report.item("slices placed", not faults, "; ".join(faults) if faults else
                "all FIXED or PLACED, inside the die and clear of the notch")
    if faults:
        return None

    upper = {slices[name].y for name in UPPER_ROW}
    lower = {slices[name].y for name in LOWER_ROW}
    aligned = len(upper) == 1 and len(lower) == 1 and min(upper) > max(lower)
    report.item("slice rows", aligned,
                f"upper row at y = {', '.join(f'{y:.3f}' for y in sorted(upper))} um, "
                f"lower row at y = {', '.join(f'{y:.3f}' for y in sorted(lower))} um, "
                "target one y for each row, upper above lower")

    faults = []
    for row in (UPPER_ROW, LOWER_ROW):
        xs = [slices[name].x for name in row]
        if xs != sorted(xs) or len(set(xs)) != len(xs):
            faults.append(f"{row[0]} to {row[-1]} at x = {', '.join(f'{x:.3f}' for x in xs)} um")
    report.item("strip order", not faults, "; ".join(faults) if faults else
                "west to east by index, upper x = " + ", ".join(f"{slices[name].x:.3f}" for name in UPPER_ROW)
                + " um, lower x = " + ", ".join(f"{slices[name].x:.3f}" for name in LOWER_ROW) + " um")
    return {name: box(component, cell) for name, component in slices.items()}


def check_channels(areas, report):
    if areas is None:
        report.item("row channel", False, "not measured, the slices are not all found and placed")
        report.item("column channels", False, "not measured, the slices are not all found and placed")
        return

    row_channel = min(areas[name][1] for name in UPPER_ROW) - max(areas[name][3] for name in LOWER_ROW)
    report.item("row channel", 0 <= row_channel <= CHANNEL_UM + 1e-6,
                f"{row_channel:.3f} um between the rows, target 0 (no overlap) to {CHANNEL_UM}")

    channels = []
    for row in (UPPER_ROW, LOWER_ROW):
        channels += [areas[east][0] - areas[west][2] for west, east in zip(row, row[1:])]
    report.item("column channels", all(0 <= channel <= CHANNEL_UM + 1e-6 for channel in channels),
                f"{', '.join(f'{channel:.3f}' for channel in channels)} um, upper row then lower, "
                f"target 0 (no overlap) to {CHANNEL_UM}")


# ---- Pins ------------------------------------------------------------------

def check_pins(design, settings, report, shape):
    tolerance = 0.5 / design.units
    if "NOTCH_PIN_INSET" not in settings:
        raise ParseError("the settings name no NOTCH_PIN_INSET")
    inset = float(settings["NOTCH_PIN_INSET"])
    edges = {
        "west":             ("x", shape.low_x,   shape.low_y,   shape.high_y),
        "south":            ("y", shape.low_y,   shape.low_x,   shape.high_x),
        "east":             ("x", shape.high_x,  shape.low_y,   shape.notch_y),
        "north":            ("y", shape.high_y,  shape.low_x,   shape.notch_x),
        "notch vertical":   ("x", shape.notch_x, shape.notch_y, shape.high_y),
        "notch horizontal": ("y", shape.notch_y, shape.notch_x, shape.high_x),
    }

    # The notch pins stand the settings' inset inside the notch edges, since
    # the router takes the notch as an obstruction.
    def touched(area):
        found = []
        for edge, (axis, at, low, high) in edges.items():
            sides, span = ((area[0], area[2]), (area[1], area[3])) if axis == "x" else ((area[1], area[3]), (area[0], area[2]))
            gap = inset if edge.startswith("notch") else 0.0
            if min(abs(abs(side - at) - gap) for side in sides) <= tolerance and \
                    span[0] >= low - tolerance and span[1] <= high + tolerance:
                found.append(edge)
        return found

    pixel_pins = {}
    for stream in range(PIXEL_STREAMS):
        edge = "notch vertical" if stream in VERTICAL_STREAMS else "notch horizontal"
        names = [f"pix{stream}_{name}" for name in ("valid", "ready", "sof", "eol")]
        names += [f"pix{stream}_rgb[{bit}]" for bit in range(PIXEL_BITS)]
        pixel_pins.update((name, edge) for name in names)

    groups = {"pixel": [], "camera": [], "south": []}
    outside = []
    counted = 0
    for name, (use, shapes) in sorted(design.pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        counted += 1
        if name in pixel_pins:
            group, wanted = "pixel", pixel_pins[name]
        elif name.startswith(CAMERA_PREFIX):
            group, wanted = "camera", "west"
        else:
            group, wanted = "south", "south"
        if not shapes:
            groups[group].append((name, f"{name} has no placed shape"))
            outside.append(f"{name} has no placed shape")
            continue
        area = (min(area[0] for layer, area in shapes), min(area[1] for layer, area in shapes),
                max(area[2] for layer, area in shapes), max(area[3] for layer, area in shapes))
        inside = area[0] >= shape.low_x - tolerance and area[1] >= shape.low_y - tolerance and \
            area[2] <= shape.high_x + tolerance and area[3] <= shape.high_y + tolerance and not overlaps(area, shape.notch)
        if not inside:
            outside.append(f"{name} at ({area[0]:.3f} {area[1]:.3f}) to ({area[2]:.3f} {area[3]:.3f})")
        on = touched(area)
        fault = None if wanted in on else f"{name} on the {' and '.join(on)} edge" if on else f"{name} on no edge"
        groups[group].append((name, fault))

    missing = sorted(set(pixel_pins) - {name for name, fault in groups["pixel"]})
    faults = [fault for name, fault in groups["pixel"] if fault] + [f"{name} missing" for name in missing]
    streams = ", ".join(str(stream) for stream in VERTICAL_STREAMS)
    report.item("pixel pins", not faults,
                f"{len(faults)} misplaced of {len(pixel_pins)}, such as {'; '.join(faults[:4])}" if faults else
                f"{len(groups['pixel'])} pins, streams {streams} on the notch's vertical edge (x = {shape.notch_x:.3f} um), "
                f"the others on its horizontal edge (y = {shape.notch_y:.3f} um)")

    faults = [fault for name, fault in groups["camera"] if fault]
    report.item("camera pins", not faults and bool(groups["camera"]),
                f"{len(faults)} misplaced, such as {'; '.join(faults[:4])}" if faults else
                f"{len(groups['camera'])} {CAMERA_PREFIX}* pins on the west edge")

    faults = [fault for name, fault in groups["south"] if fault]
    report.item("south pins", not faults and bool(groups["south"]),
                f"{len(faults)} misplaced, such as {'; '.join(faults[:4])}" if faults else
                f"{len(groups['south'])} other pins on the south edge")

    report.item("pins inside die", not outside and counted > 0,
                f"{len(outside)} outside, such as {'; '.join(outside[:3])}" if outside else
                f"{counted} signal pins inside the outline")


# ---- Layers ----------------------------------------------------------------

def check_layers(design, settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low is None or high is None:
        raise ParseError("the settings name no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER")
    first, last = level(SIGNAL_LAYERS[0]), level(SIGNAL_LAYERS[1])
    report.item("routing layers", first <= level(low) <= level(high) == last,
                f"signals on {low} to {high}, target within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]} with {SIGNAL_LAYERS[1]} on top")

    pin_layers = {layer for use, shapes in design.pins.values() if use not in ("POWER", "GROUND") for layer, area in shapes}
    used = sorted(pin_layers | design.wire_layers, key=level)
    above = [layer for layer in used if level(layer) > last]
    wires = f"wires on {', '.join(sorted(design.wire_layers, key=level))}" if design.wire_layers else "no signal wires in this DEF"
    report.item("signal layers", not above and bool(pin_layers),
                f"pins on {', '.join(sorted(pin_layers, key=level))}, {wires}, target nothing above {SIGNAL_LAYERS[1]}")


def check_power(design, report):
    faults, counts = [], []
    for net in POWER_NETS:
        straps = design.straps.get(net)
        if straps is None:
            faults.append(f"no special net {net}")
            continue
        counts.append(f"{net} " + " and ".join(f"{straps.get(layer, 0)} on {layer}" for layer in POWER_LAYERS))
        faults += [f"{net} has no strap on {layer}" for layer in POWER_LAYERS if not straps.get(layer)]
    report.item("power straps", not faults, "; ".join(faults) if faults else
                ", ".join(counts) + f", target straps on {' and '.join(POWER_LAYERS)}")


# ---- Main ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed top to its floorplan targets.")
    parser.add_argument("def_file", nargs="?", default="build/wdu_top/place/wdu_top.def", metavar="DEF")
    parser.add_argument("--settings", default="flow/wdu_top/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="cell and slice LEFs; default: the platform's and BLOCK_VIEWS'")
    parser.add_argument("--used-spares-ok", action="store_true",
                        help="count spares whose outputs are connected, as after a metal ECO, instead of failing them")
    parser.add_argument("--cells-from", metavar="DEF",
                        help="placed DEF whose cells the spare distance is measured from, such as the placement of a "
                             "routed layout")
    arguments = parser.parse_args()

    try:
        for path in (arguments.def_file, arguments.settings):
            if not os.path.isfile(path):
                raise ParseError(f"no file {path}")
        settings = read_settings(arguments.settings)

        lefs = arguments.lef
        if not lefs:
            if "BLOCK_VIEWS" not in settings:
                raise ParseError("the settings name no BLOCK_VIEWS for the slice LEF")
            platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
            lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + \
                [os.path.join(settings["BLOCK_VIEWS"], f"{SLICE_CELL}.lef")]
        cells = {}
        for path in lefs:
            if not os.path.isfile(path):
                raise ParseError(f"no LEF {path}")
            read_lef(path, cells)

        design = read_top_def(arguments.def_file)
        unknown = sorted({component.cell for component in design.components.values() if component.cell not in cells})
        if unknown:
            raise ParseError(f"cells in no LEF: {', '.join(unknown[:5])}")

        print(f"Top floorplan check of {arguments.def_file} with {arguments.settings}")
        report = Report()
        shape = check_outline(design, report)
        if shape is None:
            raise ParseError("the slices and pins are checked against an L outline, and there is none")
        areas = check_slices(design, cells, report, shape)
        check_channels(areas, report)
        check_pins(design, settings, report, shape)
        check_layers(design, settings, report)
        check_power(design, report)
        check_slvt(design, cells, report)
        measured = read_top_def(arguments.cells_from) if arguments.cells_from else None
        check_spares(design, cells, settings, report, arguments.used_spares_ok, measured)
    except (ParseError, ValueError, KeyError, IndexError, OSError) as error:
        print(f"FAIL  cannot check: {error}")
        return 1

    failed = report.results.count(False)
    print(f"Top floorplan: {len(report.results) - failed} of {len(report.results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
