#!/usr/bin/env python3
# ===========================================================================
# bump_sources.py
# Bump-pad supply sources of the top from its DEF
# ===========================================================================

import argparse
import re
import sys


def fail(message):
    sys.stderr.write(f"bump_sources: {message}\n")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--out", required=True)
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

text = open(args.def_file).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"{args.def_file} has no UNITS line")
dbu = int(units.group(1))

# ---------------------------------------------------------------------------
# Die outline
# ---------------------------------------------------------------------------

die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
if not die:
    fail(f"{args.def_file} has no DIEAREA")
points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
if len(points) == 2:
    (x0, y0), (x1, y1) = points
    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def inside(x, y):
    crossings = 0
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
            crossings += 1
    return crossings % 2 == 1


# ---------------------------------------------------------------------------
# Straps
# ---------------------------------------------------------------------------

if "\nSPECIALNETS" not in text:
    fail(f"{args.def_file} has no SPECIALNETS section")
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in ("VDD", "VSS"):
        continue
    found = re.findall(
        rf"{args.layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block
    )
    straps[net] = []
    for width, xa, ya, xb, yb in found:
        if xa != xb:
            fail(f"{net} has a {args.layer} strap that is not vertical at {xa} {ya}")
        straps[net].append((int(xa) / dbu, int(width) / dbu, min(int(ya), int(yb)) / dbu, max(int(ya), int(yb)) / dbu))
for net in ("VDD", "VSS"):
    if not straps.get(net):
        fail(f"{net} has no {args.layer} straps")

# ---------------------------------------------------------------------------
# Pads and sources
# ---------------------------------------------------------------------------

# Each rail has a pad every pitch in both directions, and the two rails'
# grids are offset by half a pitch. A pad feeds every strap of its net that
# runs under it, at the pad's centre row.
xs = [x for x, _ in points]
ys = [y for _, y in points]
half = args.pad / 2
offsets = {"VDD": args.pitch / 2, "VSS": args.pitch}
sources = {}
pads = {}
for net, offset in offsets.items():
    sources[net] = []
    pads[net] = 0
    y = min(ys) + offset
    while y + half <= max(ys):
        x = min(xs) + offset
        while x + half <= max(xs):
            corners = [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)]
            if all(inside(cx, cy) for cx, cy in corners):
                under = [
                    strap_x
                    for strap_x, width, low, high in straps[net]
                    if abs(strap_x - x) + width / 2 <= half and low <= y <= high
                ]
                if under:
                    pads[net] += 1
                    sources[net] += [(strap_x, y) for strap_x in sorted(under)]
            x += args.pitch
        y += args.pitch
    if not sources[net]:
        fail(f"no pad of {net} lies over a {args.layer} strap")

# ---------------------------------------------------------------------------
# Sign-off settings
# ---------------------------------------------------------------------------

with open(args.out, "w") as out:
    out.write("# " + "-" * 76 + "\n")
    out.write(f"# {args.out.split('/')[-1]}\n")
    out.write("# Bump-pad supply sources of the top, generated\n")
    out.write("# " + "-" * 76 + "\n\n")
    out.write(f"# Written by scripts/bump_sources.py from the top's grid: {args.pad:g} um\n")
    out.write(f"# pads every {args.pitch:g} um for each rail, one source on every {args.layer} strap\n")
    out.write("# under a pad. Do not edit; run make bump-sources.\n\n")
    out.write("[power]\n")
    for net in ("VDD", "VSS"):
        items = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        out.write(f"sources.{net} = [{items}]\n")

for net in ("VDD", "VSS"):
    print(f"{net}: {pads[net]} pads, {len(sources[net])} sources on {args.layer}")
