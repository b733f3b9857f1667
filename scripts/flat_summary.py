#!/usr/bin/env python3
# ===========================================================================
# flat_summary.py
# Figures and verdict of the flat timing run
# ===========================================================================

import argparse
import os
import re
import sys

CORNERS = ("SS", "FF")
TEXT_FIGURES = ("corner", "design", "top_netlist", "top_parasitics", "slice_netlist", "slice_parasitics")
REPORTS = ("setup.rpt", "hold.rpt", "annotation.rpt", "constraints.rpt", "arrivals.rpt", "hold_cells.rpt")
ARRIVAL_MATCH_PS = 30.0

# ---- Bars -------------------------------------------------------------------

# Hold is judged at SS as well, since the specification's SS corner checks
# setup and hold.
BARS = {
    "unannotated_drivers":         (CORNERS,  "== 0",  lambda value: value == 0),
    "partially_annotated_drivers": (CORNERS,  "== 0",  lambda value: value == 0),
    "constraint_warnings":         (CORNERS,  "== 0",  lambda value: value == 0),
    "registers_without_arrival":   (CORNERS,  "== 0",  lambda value: value == 0),
    "setup_wns_ps":                (("SS",),  ">= 0",  lambda value: value >= 0),
    "hold_wns_ps":                 (CORNERS,  ">= 0",  lambda value: value >= 0),
    "arrival_mean_difference_ps":  (CORNERS,  "|x| <= %.0f" % ARRIVAL_MATCH_PS,
                                    lambda value: abs(value) <= ARRIVAL_MATCH_PS),
}


def expected_figures(slices):
    names = ["slice_instances", "unannotated_drivers", "partially_annotated_drivers",
             "unloaded_drivers", "constraint_warnings"]
    for check in ("setup", "hold"):
        names += [check + "_wns_ps", check + "_tns_ps"]
        for kind in ("top", "boundary", "slice"):
            names += ["%s_%s_endpoints" % (check, kind), "%s_%s_wns_ps" % (check, kind),
                      "%s_%s_tns_ps" % (check, kind)]
    names.append("registers_without_arrival")
    for group in ["top"] + slices + ["slices"]:
        names += ["arrival_%s_%s" % (group, item) for item in ("registers", "mean_ps", "min_ps", "max_ps")]
    names += ["arrival_mean_difference_ps", "hold_cells_top", "hold_cells_boundary"]
    return names


def read_figures(path, problems):
    figures = {}
    if not os.path.isfile(path):
        problems.append("missing %s" % path)
        return figures
    with open(path) as text:
        for line in text:
            if not line.strip():
                continue
            match = re.match(r"^(\w+)\s+(\S.*?)\s*$", line)
            if not match:
                problems.append("%s: line not understood: %s" % (path, line.rstrip()))
                continue
            name, value = match.groups()
            if name in TEXT_FIGURES:
                figures[name] = value
                continue
            try:
                figures[name] = float(value)
            except ValueError:
                problems.append("%s: %s is no number: %s" % (path, name, value))
    return figures


def check_reports(folder, corner, problems):
    for name in REPORTS:
        path = os.path.join(folder, corner, name)
        if not os.path.isfile(path):
            problems.append("missing report %s" % path)
            continue
        if name in ("setup.rpt", "hold.rpt"):
            with open(path) as text:
                if not re.search(r"slack \((MET|VIOLATED)\)", text.read()):
                    problems.append("report %s holds no path" % path)


def session_errors(folder, corner):
    path = os.path.join(folder, corner + ".log")
    if not os.path.isfile(path):
        return ["missing log %s" % path]
    with open(path, errors="replace") as text:
        return [line.rstrip() for line in text if re.match(r"^(FLAT-ERROR|\[ERROR|Error)", line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--slices", default="")
    args = parser.parse_args()
    slices = args.slices.split()

    rows = []
    problems = []
    inputs = {}
    for corner in CORNERS:
        problems += ["%s: %s" % (corner, line) for line in session_errors(args.folder, corner)]
        figures = read_figures(os.path.join(args.folder, corner, "figures.txt"), problems)
        check_reports(args.folder, corner, problems)
        if not figures:
            continue
        for name in TEXT_FIGURES[1:]:
            if name in figures and figures[name] not in inputs.setdefault(name, []):
                inputs[name].append(figures[name])

        for name in expected_figures(slices):
            corners, bar, test = BARS.get(name, (CORNERS, "", None))
            if name == "slice_instances":
                bar, test = "== %d" % len(slices), lambda value: value == len(slices)
            value = figures.get(name)
            # A kind of path with no endpoint has no slack figures.
            kind_endpoints = re.sub(r"_(wns|tns)_ps$", "_endpoints", name)
            if value is None and kind_endpoints != name and figures.get(kind_endpoints) == 0:
                continue
            if value is None:
                rows.append((name, corner, "missing", bar or "present", "FAIL"))
                continue
            text = "%.2f" % value if name.endswith("_ps") else "%d" % value
            if test is None or corner not in corners:
                rows.append((name, corner, text, "", "-"))
                continue
            rows.append((name, corner, text, bar, "PASS" if test(value) else "FAIL"))

    verdict = "FAIL" if problems or any(row[4] == "FAIL" for row in rows) else "PASS"

    lines = ["# Flat timing figures and verdict, written by scripts/flat_summary.py",
             "# The macros are timed by their typical view, so the slack figures are estimates."]
    for name in TEXT_FIGURES[1:]:
        lines.append("# %-16s %s" % (name, " ".join(inputs.get(name, ["unknown"]))))
    lines.append("%-34s %-6s %12s  %-10s %s" % ("figure", "corner", "value", "bar", "result"))
    for row in rows:
        lines.append("%-34s %-6s %12s  %-10s %s" % row)
    for problem in problems:
        lines.append("%-34s %s" % ("problem", problem))
    lines.append("%-34s %s" % ("verdict", verdict))

    with open(os.path.join(args.folder, "summary.rpt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
