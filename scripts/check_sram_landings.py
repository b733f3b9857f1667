#!/usr/bin/env python3
# ===========================================================================
# check_sram_landings.py
# M4 width multiples over the slice's SRAMs, pins drawn
# ===========================================================================

# The kit's SRAMs have no layout, so the slice layout holds them as empty
# cells. Their M4 supply pins are drawn in from the kit's LEF, merged with
# the slice's own M4, and every vertical M4 edge over an SRAM whose length
# is an even multiple of the 48 nm minimum width is reported (the rule
# M4.W.3 of the kit's deck), except the ends of the pins themselves, which
# belong to the SRAM's abstract. --no-pins leaves the pins out, as the top
# level's deck run does.

import argparse
import re
import sys

import klayout.db as db

M4_LAYER    = (40, 0)
MIN_WIDTH   = 48
EVEN_WIDTHS = {2 * MIN_WIDTH * k for k in range(1, 6)}


def fail(message):
    sys.stderr.write(f"check_sram_landings: {message}\n")
    sys.exit(1)


def lef_m4_pins(path):
    """M4 rectangles of every supply pin of a macro LEF, in microns."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    if not macro:
        fail(f"{path} holds no MACRO")
    boxes = []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", text, re.M | re.S):
        if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if rect and layer == "M4":
                boxes.append(tuple(float(value) for value in rect.groups()))
    if not boxes:
        fail(f"{path} has no M4 supply pin")
    return macro.group(1), boxes


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--lef", action="append", required=True, help="LEF of an SRAM without layout")
parser.add_argument("--top", default="wdu_slice")
parser.add_argument("--no-pins", action="store_true")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
m4 = layout.find_layer(*M4_LAYER)
if m4 is None:
    fail(f"{args.gds} has no M4 layer")

# ---------------------------------------------------------------------------
# SRAM pins and footprints
# ---------------------------------------------------------------------------

pins = db.Region()
footprints = db.Region()
pin_ends = db.Edges()
instances = 0
for path in args.lef:
    name, boxes = lef_m4_pins(path)
    cell = layout.cell(name)
    if cell is None:
        fail(f"{args.gds} holds no cell {name}")
    if not cell.is_empty():
        fail(f"{name} has a layout, so it is not a black box")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(path).read(), re.M)
    search = top.begin_instances_rec()
    search.targets = name
    for found in search.each():
        trans = found.trans() * found.inst_trans()
        footprints.insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(layout.dbu).transformed(trans))
        for box in boxes:
            shape = db.DBox(*box).to_itype(layout.dbu).transformed(trans)
            pins.insert(shape)
            pin_ends += db.Edges(shape).with_angle(90, False)
        instances += 1
if instances == 0:
    fail("no SRAM instance found in the layout")

# ---------------------------------------------------------------------------
# Vertical M4 edges over the SRAMs
# ---------------------------------------------------------------------------

metal = db.Region(top.begin_shapes_rec(m4)) & footprints.sized(1000)
if not args.no_pins:
    metal += pins
metal.merge()

markers = []
for edge in metal.edges().with_angle(90, False).each():
    if round(edge.length() * layout.dbu * 1000) not in EVEN_WIDTHS:
        continue
    if not args.no_pins and (db.Edges([edge]) - pin_ends).is_empty():
        continue
    markers.append(edge)

print(f"{instances} SRAMs, {len(markers)} vertical M4 edges of an even multiple of {MIN_WIDTH} nm"
      f"{' with their pins left out' if args.no_pins else ''}")
for edge in markers[:10]:
    print(f"  at ({edge.p1.x * layout.dbu:.3f}, {edge.p1.y * layout.dbu:.3f}) um, "
          f"{edge.length() * layout.dbu * 1000:.0f} nm")
sys.exit(1 if markers else 0)
