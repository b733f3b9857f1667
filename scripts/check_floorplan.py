#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py
# Placed slice against its floorplan and scan targets
# ===========================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

# ---- Targets ---------------------------------------------------------------

# Placement adds its repair buffers to the floorplan's cells, so the band
# reaches further above the floorplan target than below it.
UTILIZATION          = 0.52
UTILIZATION_BAND     = (0.47, 0.60)
ASPECT               = 1.5
ASPECT_TOLERANCE     = 0.02
RAW_MACRO            = "fakeram_256x128"
RAW_MACROS           = 8
MESH_MACRO           = "fakeram_32x46"
MESH_MACROS          = 3
EDGE_GAP_UM          = 5.0
PIN_CHANNEL_UM       = (5.0, 15.0)
SOUTH_BAND           = 1.0 / 3.0
SOUTH_PREFIXES       = ("raw_", "mesh_", "ctl_", "sts_", "scan_")
SOUTH_PORTS          = ("clk", "rst_n")
NORTH_PREFIXES       = ("pix_",)
SCAN_CHAINS          = 4
CHAIN_BALANCE        = 0.10
SIGNAL_LAYERS        = ("M1", "M6")
SLVT_SUFFIX          = "_ASAP7_75t_SL"
SLVT_SHARE           = 0.25

UPRIGHT = {"N", "S", "FN", "FS"}
FLIPPED = {"S", "FS"}
MIRROR_ABOUT_X = {"N": "FS", "FN": "S"}


class ParseError(Exception):
    pass


# ---- LEF -------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.directions = {}
        self.uses = {}
        self.shapes = defaultdict(list)


def read_lef(path, cells):
    cell = None
    pin = None
    with open(path, errors="replace") as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if cell is None:
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    cell = Cell(words[1])
                continue
            if pin is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION":
                    cell.directions[pin] = words[1].rstrip(";")
                elif words[0] == "USE":
                    cell.uses[pin] = words[1].rstrip(";")
                elif words[0] == "RECT":
                    try:
                        numbers = [float(word) for word in words[1:5]]
                    except ValueError:
                        raise ParseError(f"{path}:{number}: unreadable RECT")
                    cell.shapes[pin].append(numbers)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == cell.name:
                if cell.width is None:
                    raise ParseError(f"{path}: macro {cell.name} has no SIZE")
                cells[cell.name] = cell
                cell = None
            elif words[0] == "CLASS":
                cell.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                try:
                    cell.width = float(words[1])
                    cell.height = float(words[3])
                except (ValueError, IndexError):
                    raise ParseError(f"{path}:{number}: unreadable SIZE")
            elif words[0] == "PIN":
                pin = words[1]
    if cell is not None:
        raise ParseError(f"{path}: macro {cell.name} is not closed")


# ---- DEF -------------------------------------------------------------------

class Component:
    def __init__(self, name, cell, x, y, orient, halo):
        self.name = name
        self.cell = cell
        self.x = x
        self.y = y
        self.orient = orient
        self.halo = halo


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.pin_nets = {}
        self.nets = {}


def statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not match:
        return None
    return [piece.split() for piece in match[1].split(";") if piece.strip()]


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise ParseError(f"expected a point at: {' '.join(words[index:index + 4])}")
    return float(words[index + 1]), float(words[index + 2])


def read_def(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    design = Design()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    design.units = float(units[1])
    scale = 1.0 / design.units

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise ParseError(f"{path}: no DIEAREA")
    corners = [(float(x) * scale, float(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    if len(corners) != 2:
        raise ParseError(f"{path}: DIEAREA is not a rectangle")
    design.die = (*corners[0], *corners[1])

    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design.rows.append((match[2], float(match[3]) * scale, float(match[4]) * scale, int(match[6]), int(match[7]), float(match[8]) * scale))
    if not design.rows:
        raise ParseError(f"{path}: no ROW")

    components = statements(text, "COMPONENTS")
    if components is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    for words in components:
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: unreadable component: {' '.join(words)[:80]}")
        name, cell = words[1], words[2]
        x = y = orient = None
        halo = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y = point(words, index + 1)
                x, y = x * scale, y * scale
                orient = words[index + 5]
            elif word == "HALO" and words[index - 1] == "+":
                start = index + 2 if words[index + 1] == "SOFT" else index + 1
                halo = [float(value) * scale for value in words[start:start + 4]]
        design.components[name] = Component(name, cell, x, y, orient, halo)

    pins = statements(text, "PINS")
    if pins is None:
        raise ParseError(f"{path}: no PINS section")
    for words in pins:
        if words[0] != "-":
            raise ParseError(f"{path}: unreadable pin: {' '.join(words)[:80]}")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        net = words[words.index("NET") + 1] if "NET" in words else name
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y = point(words, index + 1)
                location = (x * scale, y * scale)
                break
        design.pins[name] = (use, location)
        design.pin_nets[name] = net

    nets = statements(text, "NETS")
    if nets is None:
        raise ParseError(f"{path}: no NETS section")
    for words in nets:
        if words[0] != "-":
            raise ParseError(f"{path}: unreadable net: {' '.join(words)[:80]}")
        name = words[1]
        ends = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise ParseError(f"{path}: unreadable connection in net {name}")
            ends.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[name] = ends

    return design


# ---- Settings --------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path, errors="replace") as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        make = re.match(r"(?:export\s+)?([A-Za-z_]\w*)\s*(?:\?=|:=|\+=|=)\s*(.*)$", line)
        tcl = re.match(r"set\s+(?:::env\()?([A-Za-z_]\w*)\)?\s+(.*)$", line)
        match = make or tcl
        if match:
            settings[match[1]] = match[2].strip().strip('"{}')
    return settings


# ---- Geometry --------------------------------------------------------------

def box(component, cell):
    width, height = cell.width, cell.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def placed_point(component, cell, x, y):
    width, height = cell.width, cell.height
    mapped = {
        "N":  (x, y),
        "S":  (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
    }[component.orient]
    return component.x + mapped[0], component.y + mapped[1]


def signal_pin_side(component, cell):
    """The macro edge, left or right as placed, that holds most of its signal pins."""
    xs = []
    for pin, shapes in cell.shapes.items():
        if cell.uses.get(pin, "SIGNAL") not in ("SIGNAL", "CLOCK"):
            continue
        for x1, y1, x2, y2 in shapes:
            xs.append(placed_point(component, cell, (x1 + x2) / 2, (y1 + y2) / 2)[0])
    if not xs:
        return None
    middle = component.x + cell.width / 2
    left = sum(1 for x in xs if x < middle)
    return "left" if left > len(xs) / 2 else "right"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ---- Checks ----------------------------------------------------------------

class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, detail):
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def core_box(design, cells):
    x1 = min(row[1] for row in design.rows)
    y1 = min(row[2] for row in design.rows)
    x2 = max(row[1] + row[3] * row[5] for row in design.rows)
    height = cells[design.rows[0][0]].height if design.rows[0][0] in cells else None
    if height is None:
        raise ParseError(f"site {design.rows[0][0]} is in no LEF")
    y2 = max(row[2] for row in design.rows) + height
    return x1, y1, x2, y2


def check_outline(design, cells, report, core):
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    report.item("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                f"core {width:.2f} x {height:.2f} um, height/width {aspect:.3f}, target {ASPECT}")

    area = 0.0
    for component in design.components.values():
        cell = cells[component.cell]
        if cell.kind.startswith("CORE WELLTAP") or cell.kind.startswith("CORE SPACER") or cell.kind.startswith("ENDCAP"):
            continue
        if re.match(r"(FILLER|DECAP|TAPCELL)", component.cell):
            continue
        area += cell.width * cell.height
    utilization = area / (width * height)
    low, high = UTILIZATION_BAND
    report.item("utilization", low <= utilization <= high,
                f"{utilization:.1%} of the core in cells and macros, floorplan target {UTILIZATION:.0%}, "
                f"placed band {low:.0%} to {high:.0%}")


def check_settings_utilization(settings, report):
    given = settings.get("CORE_UTILIZATION")
    if given is None:
        return
    try:
        value = float(given)
    except ValueError:
        raise ParseError(f"CORE_UTILIZATION is not a number: {given}")
    report.item("utilization setting", abs(value - UTILIZATION * 100) < 0.5, f"CORE_UTILIZATION {given}, target {UTILIZATION:.0%}")
    aspect = settings.get("CORE_ASPECT", settings.get("CORE_ASPECT_RATIO"))
    if aspect is not None:
        report.item("aspect setting", abs(float(aspect) - ASPECT) < 1e-3, f"aspect setting {aspect}, target {ASPECT}")


def check_slvt(design, cells, report):
    counted = slvt = 0
    for component in design.components.values():
        if cells[component.cell].kind.startswith(("BLOCK", "CORE WELLTAP", "CORE SPACER", "ENDCAP")):
            continue
        if re.match(r"(FILLER|DECAP|TAPCELL)", component.cell):
            continue
        counted += 1
        slvt += component.cell.endswith(SLVT_SUFFIX)
    if not counted:
        raise ParseError("no standard cells to count for the SLVT share")
    share = slvt / counted
    report.item("SLVT share", share <= SLVT_SHARE,
                f"{slvt} of {counted} standard cells, {share:.1%}, at most {SLVT_SHARE:.0%}")


def check_raw_macros(design, cells, report, core):
    macros = [component for component in design.components.values() if component.cell == RAW_MACRO]
    report.item("raw macro count", len(macros) == RAW_MACROS, f"{len(macros)} of {RAW_MACRO}, target {RAW_MACROS}")
    if not macros:
        return
    cell = cells[RAW_MACRO]

    sideways = [macro.name for macro in macros if macro.orient not in UPRIGHT]
    report.item("raw macros upright", not sideways, f"turned: {', '.join(sideways)}" if sideways else "all N, S, FN or FS")
    if sideways:
        return

    columns = []
    for macro in sorted(macros, key=lambda macro: macro.x):
        if columns and abs(columns[-1][0].x - macro.x) < 0.5:
            columns[-1].append(macro)
        else:
            columns.append([macro])
    shape = [len(column) for column in columns]
    report.item("raw macro columns", shape == [2, 2, 2, 2], f"columns of {shape} at x = "
                + ", ".join(f"{column[0].x:.2f}" for column in columns) + " um, target four columns of two")
    if shape != [2, 2, 2, 2]:
        return

    middle = (core[0] + core[2]) / 2
    left, right = columns[:2], columns[2:]
    sides = all(box(macro, cell)[2] <= middle for column in left for macro in column) and \
        all(box(macro, cell)[0] >= middle for column in right for macro in column)
    report.item("raw macro halves", sides, "two columns on each side of the core's middle")

    west_gap = columns[0][0].x - core[0]
    east_gap = core[2] - box(columns[3][0], cell)[2]
    report.item("raw macros at edges", max(west_gap, east_gap) <= EDGE_GAP_UM,
                f"outer columns {west_gap:.2f} and {east_gap:.2f} um from the side edges, at most {EDGE_GAP_UM}")

    west_channel = columns[1][0].x - box(columns[0][0], cell)[2]
    east_channel = columns[3][0].x - box(columns[2][0], cell)[2]
    low, high = PIN_CHANNEL_UM
    report.item("pin channels", all(low <= gap <= high for gap in (west_channel, east_channel)),
                f"{west_channel:.2f} and {east_channel:.2f} um between outer and inner columns, target {low} to {high}")

    faults = []
    for column in columns:
        lower, upper = sorted(column, key=lambda macro: macro.y)
        if overlaps(box(lower, cell), box(upper, cell)):
            faults.append(f"{lower.name} overlaps {upper.name}")
        if upper.orient in FLIPPED or MIRROR_ABOUT_X.get(upper.orient) != lower.orient:
            faults.append(f"{lower.name} {lower.orient} under {upper.name} {upper.orient}")
    report.item("raw macro flips", not faults, "; ".join(faults) if faults else "each column's lower macro is the upper one mirrored about x")

    faults = []
    for column, facing in zip(columns, ("right", "right", "left", "left")):
        for macro in column:
            side = signal_pin_side(macro, cell)
            if side != facing:
                faults.append(f"{macro.name} {macro.orient} has its pins {side}")
    report.item("raw macro pins", not faults, "; ".join(faults) if faults else "pins face the middle on both sides")


def check_mesh_macros(design, cells, report, core):
    macros = [component for component in design.components.values() if component.cell == MESH_MACRO]
    report.item("mesh macro count", len(macros) == MESH_MACROS, f"{len(macros)} of {MESH_MACRO}, target {MESH_MACROS}")
    if not macros:
        return
    cell = cells[MESH_MACRO]
    limit = core[1] + SOUTH_BAND * (core[3] - core[1])
    faults = [f"{macro.name} {macro.orient}" for macro in macros if macro.orient not in UPRIGHT]
    faults += [f"{macro.name} above the south band" for macro in macros if (box(macro, cell)[1] + box(macro, cell)[3]) / 2 > limit]
    report.item("mesh macros", not faults, "; ".join(faults) if faults else f"upright, centres below y = {limit:.1f} um")


def keep_out(settings, component):
    if component.halo:
        return component.halo
    if "MACRO_HALO" in settings:
        x = y = float(settings["MACRO_HALO"])
    elif "MACRO_ROWS_HALO_X" in settings and "MACRO_ROWS_HALO_Y" in settings:
        x, y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    elif "MACRO_PLACE_HALO" in settings:
        values = settings["MACRO_PLACE_HALO"].split()
        x, y = float(values[0]), float(values[-1])
    else:
        return None
    return [x, y, x, y]


def check_keep_outs(design, cells, settings, report):
    macros = [component for component in design.components.values() if cells[component.cell].kind.startswith("BLOCK")]
    missing = [macro.name for macro in macros if not keep_out(settings, macro) or min(keep_out(settings, macro)) <= 0]
    report.item("keep-outs present", not missing and bool(macros),
                f"no keep-out: {', '.join(missing)}" if missing else f"{len(macros)} macros with a keep-out")
    if missing:
        return

    # Bins keep the overlap search linear in the number of cells.
    bins = defaultdict(list)
    for component in design.components.values():
        cell = cells[component.cell]
        if cell.kind.startswith("BLOCK") or component.x is None:
            continue
        area = box(component, cell)
        for column in range(int(area[0] // 10), int(area[2] // 10) + 1):
            bins[column].append((component.name, area))
    intruders = set()
    for macro in macros:
        left, bottom, right, top = keep_out(settings, macro)
        low_x, low_y, high_x, high_y = box(macro, cells[macro.cell])
        zone = (low_x - left + 0.001, low_y - bottom + 0.001, high_x + right - 0.001, high_y + top - 0.001)
        for column in range(int(zone[0] // 10), int(zone[2] // 10) + 1):
            intruders.update(name for name, area in bins[column] if overlaps(area, zone))
    report.item("keep-outs clear", not intruders,
                f"{len(intruders)} cells inside keep-outs, such as {', '.join(sorted(intruders)[:3])}" if intruders else "no cell inside a keep-out")


def check_pins(design, report):
    x1, y1, x2, y2 = design.die
    faults = []
    counted = 0
    for name, (use, location) in sorted(design.pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if base in SOUTH_PORTS or base.startswith(SOUTH_PREFIXES):
            wanted = "south"
        elif base.startswith(NORTH_PREFIXES):
            wanted = "north"
        else:
            faults.append(f"{name} has no side")
            continue
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        distances = {"west": location[0] - x1, "east": x2 - location[0], "south": location[1] - y1, "north": y2 - location[1]}
        side = min(distances, key=distances.get)
        counted += 1
        if side != wanted:
            faults.append(f"{name} on the {side} edge")
    report.item("pin sides", not faults and counted > 0,
                f"{len(faults)} misplaced, such as {'; '.join(faults[:4])}" if faults else f"{counted} pins on their edges")


def check_chains(design, cells, report):
    def is_register(cell):
        return bool(re.match(r"(ASYNC_)?S?DFF|SDF", cell.name))

    def outputs(component):
        cell = cells[component.cell]
        return [pin for pin, direction in cell.directions.items() if direction == "OUTPUT" and cell.uses.get(pin, "SIGNAL") == "SIGNAL"]

    def is_buffer(component):
        cell = cells[component.cell]
        inputs = [pin for pin, direction in cell.directions.items() if direction == "INPUT" and cell.uses.get(pin, "SIGNAL") == "SIGNAL"]
        return len(inputs) == 1 and len(outputs(component)) == 1 and not is_register(cell) and "CLK" not in cell.directions

    net_of = {}
    for net, ends in design.nets.items():
        for instance, pin in ends:
            net_of[instance, pin] = net

    scan_flops = {name for name, component in design.components.items()
                  if is_register(cells[component.cell]) and "SI" in cells[component.cell].directions}
    plain_flops = {name for name, component in design.components.items()
                   if is_register(cells[component.cell]) and "SI" not in cells[component.cell].directions}

    lengths, faults, chained = [], [], set()
    for chain in range(SCAN_CHAINS):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in design.pin_nets or end not in design.pin_nets:
            faults.append(f"chain {chain} lacks {start} or {end}")
            continue
        net, length = design.pin_nets[start], 0
        while True:
            hops, frontier, seen = [], [net], set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in design.nets.get(current, []):
                    if instance == "PIN":
                        if pin == end:
                            hops.append(("end", None))
                        continue
                    if instance in scan_flops and pin == "SI":
                        hops.append(("flop", instance))
                    elif instance in design.components and is_buffer(design.components[instance]) \
                            and cells[design.components[instance].cell].directions.get(pin) == "INPUT":
                        frontier.extend(net_of[instance, out] for out in outputs(design.components[instance]) if (instance, out) in net_of)
            if len(hops) != 1:
                faults.append(f"chain {chain} forks or stops after {length} flops at net {net}")
                break
            kind, flop = hops[0]
            if kind == "end":
                lengths.append(length)
                break
            if flop in chained:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            chained.add(flop)
            length += 1
            following = [net_of[flop, pin] for pin in outputs(design.components[flop]) if (flop, pin) in net_of]
            if len(following) != 1:
                faults.append(f"chain {chain}: {flop} drives {len(following)} nets")
                break
            net = following[0]

    report.item("scan chains traced", not faults and len(lengths) == SCAN_CHAINS,
                "; ".join(faults) if faults else f"{SCAN_CHAINS} chains from scan_in to scan_out")
    if len(lengths) == SCAN_CHAINS:
        spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
        report.item("scan balance", spread <= CHAIN_BALANCE and min(lengths) > 0,
                    f"lengths {', '.join(map(str, lengths))}, spread {spread:.1%} of the longest, at most {CHAIN_BALANCE:.0%}")

    # Spare flops are left off the chains on purpose, so they are counted
    # apart and every other flop off a chain still fails.
    spares = {name for name in scan_flops - chained if is_spare_flop(name, cells[design.components[name].cell])}
    outside = sorted(scan_flops - chained - spares) + sorted(plain_flops)
    left_out = f", {len(spares)} spare flops left out"
    report.item("flops on chains", not outside,
                f"{len(outside)} flops on no chain, such as {', '.join(outside[:3])}{left_out}" if outside else
                f"{len(chained)} scan flops, all on chains{left_out}")


def check_layers(settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low is None or high is None:
        raise ParseError("the settings name no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER")

    def level(name):
        match = re.fullmatch(r"M(\d+)", name)
        if not match:
            raise ParseError(f"routing layer {name} is not a metal layer")
        return int(match[1])

    first, last = level(SIGNAL_LAYERS[0]), level(SIGNAL_LAYERS[1])
    report.item("routing layers", first <= level(low) <= level(high) == last,
                f"signals on {low} to {high}, target within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]} with {SIGNAL_LAYERS[1]} on top")


# ---- Spare cells -----------------------------------------------------------

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+|tie)$")
PHYSICAL   = re.compile(r"(FILLER|DECAP|TAPCELL)")


def is_spare_flop(name, cell):
    match = SPARE_NAME.match(name)
    return bool(match) and match[2] != "tie" and "SI" in cell.directions


def spare_settings(settings):
    missing = [name for name in ("SPARE_DISTANCE", "SPARE_CLOCK", "SPARE_TIE", "SPARE_CELLS") if not settings.get(name)]
    if missing:
        raise ParseError(f"the settings name no {', '.join(missing)}")
    planned = settings.get("SPARE_GROUPS")
    if planned is not None and not planned.isdigit():
        raise ParseError(f"SPARE_GROUPS is not a count: {planned}")
    return {
        "groups":   int(planned) if planned is not None else None,
        "distance": float(settings["SPARE_DISTANCE"]),
        "clock":    settings["SPARE_CLOCK"],
        "tie":      settings["SPARE_TIE"],
        "cells":    settings["SPARE_CELLS"].split(),
    }


def signal_pins(cell, direction):
    return sorted(pin for pin, given in cell.directions.items()
                  if given == direction and cell.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK"))


def check_spare_groups(groups, spare, report):
    found = sorted(groups)
    if spare["groups"] is None:
        report.item("spare groups", False, f"{len(found)} groups found, and the settings give no SPARE_GROUPS to hold them to")
    else:
        planned = set(range(spare["groups"]))
        faults = [f"group {group} missing" for group in sorted(planned - set(found))]
        faults += [f"group {group} not planned" for group in sorted(set(found) - planned)]
        report.item("spare groups", not faults,
                    f"{len(found)} groups, SPARE_GROUPS {spare['groups']}" + (f", {'; '.join(faults[:4])}" if faults else ""))

    wanted = {str(index): master for index, master in enumerate(spare["cells"])}
    wanted["tie"] = spare["tie"]
    order = sorted(wanted, key=lambda key: (key == "tie", int(key) if key != "tie" else 0))
    faults = []
    totals = Counter()
    for group in found:
        members = groups[group]
        for key in order:
            if key not in members:
                faults.append(f"spare_{group}_{key} missing")
            elif members[key].cell != wanted[key]:
                faults.append(f"spare_{group}_{key} is {members[key].cell}, not {wanted[key]}")
        faults += [f"spare_{group}_{key} {members[key].cell} is extra" for key in sorted(set(members) - set(wanted))]
        totals.update(component.cell for component in members.values())
    if spare["groups"] is None:
        counts = "totals not compared without SPARE_GROUPS"
    else:
        planned = Counter({master: count * spare["groups"] for master, count in Counter(wanted.values()).items()})
        faults += [f"{master} {totals[master]} of {planned[master]}" for master in sorted(set(planned) | set(totals))
                   if totals[master] != planned[master]]
        counts = f"{sum(planned.values())} cells of {len(planned)} masters as planned"
    report.item("spare mix", not faults,
                f"{len(faults)} faults, such as {'; '.join(faults[:4])}" if faults else
                f"{len(spare['cells'])} spares in order and a {spare['tie']} in each group, {counts}")

    slvt = sorted(component.name for members in groups.values() for component in members.values()
                  if component.cell.endswith(SLVT_SUFFIX))
    report.item("spare Vt", not slvt,
                f"{len(slvt)} of {sum(totals.values())} spares and ties are SLVT, such as {', '.join(slvt[:3])}" if slvt else
                f"no SLVT cell among {sum(totals.values())} spares and ties")


# Walks back through buffers, inverters and clock gates, so that a spare flop
# on a leaf of the clock tree still counts as on the clock.
def reaches_clock(design, cells, net_of, net, clock):
    for _ in range(100):
        ends = design.nets.get(net, [])
        if net == clock or ("PIN", clock) in ends:
            return True
        drivers = [(instance, pin) for instance, pin in ends if instance in design.components
                   and cells[design.components[instance].cell].directions.get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return False
        instance = drivers[0][0]
        cell = cells[design.components[instance].cell]
        inputs = signal_pins(cell, "INPUT")
        if "CLK" in inputs:
            inputs = ["CLK"] if cell.name.startswith("ICG") else []
        if len(inputs) != 1 or len(signal_pins(cell, "OUTPUT")) != 1 or (instance, inputs[0]) not in net_of:
            return False
        net = net_of[instance, inputs[0]]
    return False


def check_spare_ties(design, cells, groups, spare, report, used_allowed):
    net_of = {}
    for net, ends in design.nets.items():
        for instance, pin in ends:
            net_of[instance, pin] = net

    faults, used, clocks = [], [], 0
    for group, members in sorted(groups.items()):
        low = f"spare_{group}_low"
        for key, component in sorted(members.items()):
            name, cell = component.name, cells[component.cell]
            outputs = [(pin, net_of[name, pin]) for pin in signal_pins(cell, "OUTPUT") if (name, pin) in net_of]
            if key == "tie":
                if [net for pin, net in outputs] != [low]:
                    faults.append(f"{name} drives {', '.join(net for pin, net in outputs) or 'nothing'}, not {low}")
                continue
            if outputs and used_allowed:
                used.append(name)
                continue
            faults += [f"{name} {pin} drives {net}" for pin, net in outputs]
            for pin in signal_pins(cell, "INPUT"):
                net = net_of.get((name, pin))
                if cell.uses.get(pin) == "CLOCK":
                    clocks += 1
                    if net is None or not reaches_clock(design, cells, net_of, net, spare["clock"]):
                        faults.append(f"{name} {pin} on {net or 'no net'}, not on {spare['clock']}")
                elif net != low:
                    faults.append(f"{name} {pin} on {net or 'no net'}, not {low}")
        faults += [f"{low} reaches {instance} {pin}" for instance, pin in design.nets.get(low, [])
                   if not instance.startswith(f"spare_{group}_")]

    spares = sum(len(members) - 1 for members in groups.values())
    detail = (f"{spares - len(used)} spares with inputs on their group's tie net and outputs open, "
              f"{clocks} flop clocks on {spare['clock']}")
    if used_allowed:
        detail += f", {len(used)} used (output connected)" + (f", such as {', '.join(used[:3])}" if used else "")
    report.item("spare ties", not faults,
                f"{len(faults)} faults, such as {'; '.join(faults[:4])}" if faults else detail)


def check_spare_distance(design, cells, groups, spare, report, measured=None):
    def centre(component):
        low_x, low_y, high_x, high_y = box(component, cells[component.cell])
        return (low_x + high_x) / 2, (low_y + high_y) / 2

    centres = []
    for group, members in sorted(groups.items()):
        points = [centre(component) for component in members.values()]
        centres.append((group, sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)))

    # Buckets one limit wide hold every centre within the limit of a cell in
    # the cell's bucket or the eight around it.
    limit = spare["distance"]
    buckets = defaultdict(list)
    for group, x, y in centres:
        buckets[int(x // limit), int(y // limit)].append((group, x, y))

    def nearest(x, y, candidates):
        group, centre_x, centre_y = min(candidates, key=lambda entry: (entry[1] - x) ** 2 + (entry[2] - y) ** 2)
        return ((centre_x - x) ** 2 + (centre_y - y) ** 2) ** 0.5, group

    # A routed layout holds clock and repair buffers that came after the
    # groups, so the distance of a later layout is measured from the cells
    # of its placement, which a metal-only change leaves in place.
    measured = design if measured is None else measured
    counted, far, worst = 0, 0, (-1.0, None, None)
    for component in measured.components.values():
        cell = cells[component.cell]
        if not cell.kind.startswith("CORE") or cell.kind.startswith(("CORE WELLTAP", "CORE SPACER")):
            continue
        if PHYSICAL.match(component.cell) or SPARE_NAME.match(component.name):
            continue
        if component.x is None:
            raise ParseError(f"{component.name} is not placed")
        x, y = centre(component)
        column, row = int(x // limit), int(y // limit)
        near = [entry for step_x in (-1, 0, 1) for step_y in (-1, 0, 1) for entry in buckets[column + step_x, row + step_y]]
        distance, group = nearest(x, y, near) if near else (float("inf"), None)
        if distance > limit:
            distance, group = nearest(x, y, centres)
            far += 1
        counted += 1
        if distance > worst[0]:
            worst = (distance, component.name, group)
    if not counted:
        raise ParseError("no standard cells to measure from the spare groups")
    detail = f"worst {worst[0]:.1f} um ({worst[1]} from group {worst[2]}), at most {limit:g}"
    report.item("spare distance", not far, f"{far} of {counted} cells too far, {detail}" if far else f"{counted} cells, {detail}")


def check_spares(design, cells, settings, report, used_allowed, measured=None):
    spare = spare_settings(settings)
    groups = defaultdict(dict)
    for name, component in design.components.items():
        match = SPARE_NAME.match(name)
        if match:
            if component.x is None:
                raise ParseError(f"spare {name} is not placed")
            groups[int(match[1])][match[2]] = component
    if not groups:
        for item in ("spare groups", "spare mix", "spare Vt", "spare ties", "spare distance"):
            report.item(item, False, "not checked, no spare_<G>_<k> instances in the DEF")
        return
    check_spare_groups(groups, spare, report)
    check_spare_ties(design, cells, groups, spare, report, used_allowed)
    check_spare_distance(design, cells, groups, spare, report, measured)


# ---- Main ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed slice to its floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", default="build/wdu_slice/place/wdu_slice.def", metavar="DEF")
    parser.add_argument("--settings", default="flow/wdu_slice/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs; default: the platform's")
    parser.add_argument("--used-spares-ok", action="store_true",
                        help="count spares whose outputs are connected, as after a metal ECO, instead of failing them")
    parser.add_argument("--cells-from", metavar="DEF",
                        help="placed DEF whose cells the spare distance is measured from, such as the placement of a "
                             "routed layout")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + \
            [os.path.join(platform, f"{name}.lef") for name in (RAW_MACRO, MESH_MACRO)]

    try:
        cells = {}
        for path in lefs:
            if not os.path.isfile(path):
                raise ParseError(f"no LEF {path}")
            read_lef(path, cells)
        for path in (arguments.def_file, arguments.settings):
            if not os.path.isfile(path):
                raise ParseError(f"no file {path}")
        design = read_def(arguments.def_file)
        settings = read_settings(arguments.settings)
        unknown = sorted({component.cell for component in design.components.values() if component.cell not in cells})
        if unknown:
            raise ParseError(f"cells in no LEF: {', '.join(unknown[:5])}")
        unplaced = [name for name, component in design.components.items() if component.x is None]
        if unplaced:
            raise ParseError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")

        print(f"Floorplan check of {arguments.def_file} with {arguments.settings}")
        report = Report()
        core = core_box(design, cells)
        check_outline(design, cells, report, core)
        check_settings_utilization(settings, report)
        check_slvt(design, cells, report)
        check_raw_macros(design, cells, report, core)
        check_mesh_macros(design, cells, report, core)
        check_keep_outs(design, cells, settings, report)
        check_pins(design, report)
        check_chains(design, cells, report)
        measured = read_def(arguments.cells_from) if arguments.cells_from else None
        check_spares(design, cells, settings, report, arguments.used_spares_ok, measured)
        check_layers(settings, report)
    except (ParseError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot check: {error}")
        return 2

    failed = report.results.count(False)
    print(f"Floorplan: {len(report.results) - failed} of {len(report.results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
