#!/usr/bin/env python3
# ===========================================================================
# eco_count.py
# Changed instances between a start DEF and an ECO DEF
# ===========================================================================

import argparse
import re
import sys

# Fill and taps are placed anew around every change, so they are left out.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")

HELP_EPILOG = """\
The basis is the placed instances of the start DEF, fill and taps left out.
An instance counts as added when only the ECO DEF has it, removed when only
the start DEF has it, resized when its cell differs and moved when its
location or orientation differs. Each instance counts once, so a resized
cell that also moved counts as resized.

To see the check fail, move a tenth of the cells of a copy of the ECO DEF:

  python3 scripts/eco_count.py build/wdu_slice/final/wdu_slice.def \\
    build/wdu_slice_eco/final/wdu_slice.def --limit 3 --shift 10

It must report about 10% moved and exit 1.
"""


def fail(message):
    print(f"ECO COUNT FAIL: {message}")
    sys.exit(1)


def read_components(path):
    components = {}
    inside = False
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            found = re.match(r"- (\S+) (\S+)\s*(.*);$", statement)
            if not found:
                fail(f"{path}: unread component line: {statement}")
            name, cell, rest = found.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if not place and "UNPLACED" not in rest:
                fail(f"{path}: {name} has no placement")
            components[name] = (cell, place.groups()[1:] if place else None)
            statement = ""
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    if statement:
        fail(f"{path}: the COMPONENTS section ends inside a statement")
    return {name: value for name, value in components.items()
            if value[1] is not None and not PHYSICAL.match(value[0])}


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO changed",
                                     epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("--limit", type=float, required=True, help="largest changed share in percent")
    parser.add_argument("--shift", type=float, default=0.0,
                        help="move this percentage of the ECO's cells by one site first, to see the check fail")
    arguments = parser.parse_args()

    start = read_components(arguments.start_def)
    eco = read_components(arguments.eco_def)
    if not start:
        fail(f"{arguments.start_def} has no placed instances")

    if arguments.shift:
        names = sorted(eco)
        step = max(1, round(100.0 / arguments.shift))
        for name in names[::step]:
            cell, (x, y, orient) = eco[name]
            eco[name] = (cell, (str(int(x) + 54), y, orient))

    added   = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    resized, moved = [], []
    for name in sorted(set(start) & set(eco)):
        if start[name][0] != eco[name][0]:
            resized.append(name)
        elif start[name][1] != eco[name][1]:
            moved.append(name)

    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(start)
    print(f"{'start instances':<18} {len(start):>8}")
    print(f"{'eco instances':<18} {len(eco):>8}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{label:<18} {len(names):>8}")
    print(f"{'changed':<18} {changed:>8}  {share:.2f}% of the start instances, limit {arguments.limit:.2f}%")
    for label, names in (("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:20]:
            print(f"  {label} {name}")

    if share > arguments.limit:
        fail(f"{share:.2f}% of the instances changed, over {arguments.limit:.2f}%")
    print("ECO COUNT PASS")


if __name__ == "__main__":
    main()
