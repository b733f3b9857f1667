#!/usr/bin/env python3
# ===========================================================================
# via_landings.py
# Table of the metal landings of every via that a DEF defines
# ===========================================================================
#
# Usage: via_landings.py DESIGN.def
#
# Prints, for each via of the DEF's VIAS section, its metal landings (width
# across x and height across y, in nm), its cut count and how many times the
# wiring uses it. The table is read by hand against the deck's width rules
# in a run record; this script judges nothing. It stops on a VIAS entry that
# it cannot read.

import re
import sys


def fail(message):
    sys.stderr.write(f"via_landings: {message}\n")
    sys.exit(1)


def read_vias(text, dbu):
    section = re.search(r"^VIAS\s+(\d+)\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        fail("no VIAS section")
    count = int(section.group(1))
    entries = [e.strip() for e in section.group(2).split(";") if e.strip()]
    if len(entries) != count:
        fail(f"VIAS says {count} vias, {len(entries)} read")
    scale = 1000.0 / dbu
    vias = {}
    for entry in entries:
        name_match = re.match(r"-\s+(\S+)", entry)
        if not name_match:
            fail(f"unread via entry: {entry[:60]}")
        name = name_match.group(1)
        landings = {}
        cuts = 0
        if "+ VIARULE" in entry:
            fields = {}
            for key, arity in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2),
                               ("ENCLOSURE", 4), ("ROWCOL", 2)):
                found = re.search(r"\+\s*%s((?:\s+\S+){%d})" % (key, arity), entry)
                if found:
                    fields[key] = found.group(1).split()
            for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
                if key not in fields:
                    fail(f"{name}: no {key}")
            cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            bx, by, tx, ty = (int(v) for v in fields["ENCLOSURE"])
            rows, cols = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            if "ORIGIN" in entry or "OFFSET" in entry or "PATTERN" in entry:
                fail(f"{name}: ORIGIN, OFFSET or PATTERN is not read")
            array_x = cols * cut_x + (cols - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            bottom, _, top = fields["LAYERS"]
            landings[bottom] = ((array_x + 2 * bx) * scale, (array_y + 2 * by) * scale)
            landings[top] = ((array_x + 2 * tx) * scale, (array_y + 2 * ty) * scale)
            cuts = rows * cols
        else:
            rects = re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               entry)
            if not rects or "POLYGON" in entry:
                fail(f"{name}: no RECT or a POLYGON")
            for layer, x0, y0, x1, y1 in rects:
                w = (int(x1) - int(x0)) * scale
                h = (int(y1) - int(y0)) * scale
                if layer.startswith("M"):
                    if layer in landings:
                        fail(f"{name}: two shapes on {layer}")
                    landings[layer] = (w, h)
                else:
                    cuts += 1
        vias[name] = (landings, cuts)
    return vias


def main():
    if len(sys.argv) != 2:
        fail("usage: via_landings.py DESIGN.def")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail("no UNITS line")
    vias = read_vias(text, int(units.group(1)))
    body = text[text.index("END VIAS"):]
    print(f"{'via':<36} {'cuts':>5} {'uses':>7}  landings (layer width x height, nm)")
    for name, (landings, cuts) in vias.items():
        uses = len(re.findall(r"\s%s(?=\s)" % re.escape(name), body))
        shapes = "  ".join(f"{layer} {w:g} x {h:g}" for layer, (w, h) in sorted(landings.items()))
        print(f"{name:<36} {cuts:>5} {uses:>7}  {shapes}")


if __name__ == "__main__":
    main()
