#!/usr/bin/env python3
# ===========================================================================
# spare_marks.py
# Copy of a DEF with its spare groups boxed
# ===========================================================================

import argparse
import re
import sys

SPARE = re.compile(r"- (spare_(\d+)_(?:\d+|tie)) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF whose spare groups are drawn as "
                                                 "regions in place of its own, for a picture only.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=3.0, help="box margin around a group, um")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nCOMPONENTS "), text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        sys.exit(f"{arguments.def_file}: no units or no components")
    margin = round(arguments.margin * int(units.group(1)))

    groups = {}
    for found in SPARE.finditer(text[start:end]):
        x, y = int(found.group(3)), int(found.group(4))
        box = groups.get(found.group(2), [x, y, x, y])
        groups[found.group(2)] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    if not groups:
        sys.exit(f"{arguments.def_file}: no spare group")

    lines = [f"REGIONS {len(groups)} ;"]
    for group, box in sorted(groups.items(), key=lambda item: int(item[0])):
        lines.append(f"    - spare_{group} ( {box[0] - margin} {box[1] - margin} ) "
                     f"( {box[2] + margin} {box[3] + margin} ) + TYPE GUIDE ;")
    lines.append("END REGIONS")
    # The layout's own regions and groups are left out, so that the boxes
    # are the only regions in the picture.
    marked = re.sub(r"\nREGIONS \d+ ;.*?\nEND REGIONS", "", text, flags=re.S)
    marked = re.sub(r"\nGROUPS \d+ ;.*?\nEND GROUPS", "", marked, flags=re.S)
    marked = marked.replace("\nCOMPONENTS ", "\n" + "\n".join(lines) + "\nCOMPONENTS ", 1)
    with open(arguments.out, "w") as handle:
        handle.write(marked)
    print(f"{len(groups)} spare groups boxed")


if __name__ == "__main__":
    main()
