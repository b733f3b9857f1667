#!/usr/bin/env python3
# ===========================================================================
# handoff_compare.py
# Slack with the hand-off SDC against the project's constraints
# ===========================================================================

import argparse
import math
import sys

TOLERANCE_PS = 1.0
UNCONSTRAINED = 1e29
CHECKS = ("setup", "hold")


class CompareError(Exception):
    pass


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        raise CompareError(f"{path}: '{text}' is no slack")
    if math.isnan(value):
        raise CompareError(f"{path}: a slack is not a number")
    return math.inf if abs(value) >= UNCONSTRAINED else value


def read_slacks(path):
    """Worst slack with the pessimism removal on and off, between registers
    alone, and through each port."""
    worst, ports = {}, {"on": {}, "off": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("worst", "internal") and len(fields) == 4 and fields[1] in ("on", "off"):
                worst[(fields[0], fields[1])] = (number(fields[2], path), number(fields[3], path))
            elif fields[0] == "port" and len(fields) == 5 and fields[1] in ("on", "off"):
                ports[fields[1]][fields[2]] = (number(fields[3], path), number(fields[4], path))
            else:
                raise CompareError(f"{path}: line not understood: {line.rstrip()}")
    for key in (("worst", "on"), ("worst", "off"), ("internal", "on")):
        if key not in worst or any(math.isinf(value) for value in worst[key]):
            raise CompareError(f"{path} gives no {' '.join(key)} setup and hold slack")
    if not ports["on"] or set(ports["on"]) != set(ports["off"]):
        raise CompareError(f"{path} lists no ports, or not the same with the removal on and off")
    return worst, ports


def differs(first, second, tolerance):
    if math.isinf(first) or math.isinf(second):
        return first != second
    return abs(first - second) > tolerance


def text(value):
    return "unconstrained" if math.isinf(value) else f"{value:+.3f} ps"


def main():
    parser = argparse.ArgumentParser(description="Compares the slack of a hand-off SDC with that of the project's constraints.")
    parser.add_argument("project", help="slack with the project's constraints")
    parser.add_argument("handoff", help="slack with the hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="in ps")
    parser.add_argument("--out", help="report file, written when the check passes")
    arguments = parser.parse_args()
    tolerance = arguments.tolerance

    try:
        project_worst, project_ports = read_slacks(arguments.project)
        handoff_worst, handoff_ports = read_slacks(arguments.handoff)
    except (OSError, CompareError) as error:
        sys.stderr.write(f"HANDOFF-ERROR: {error}\n")
        return 1

    lines, faults, notes = [], [], []
    figures = ((("internal", "on"), "between registers"), (("worst", "off"), "without removal"),
               (("worst", "on"), "with removal"))
    lines.append(f"{'Figure':<36} {'Project':>14} {'Hand-off':>14} {'Difference':>12}")
    for key, label in figures:
        for index, check in enumerate(CHECKS):
            first, second = project_worst[key][index], handoff_worst[key][index]
            lines.append(f"{check + ' WNS, ' + label:<36} {text(first):>14} {text(second):>14} {second - first:>+9.3f} ps")

    # Paths between registers, and every port without the removal
    for key, label in figures[:2]:
        for index, check in enumerate(CHECKS):
            first, second = project_worst[key][index], handoff_worst[key][index]
            if differs(first, second, tolerance):
                faults.append(f"worst {check} slack {label} {text(second)} against {text(first)}")

    missing = sorted(set(project_ports["off"]) ^ set(handoff_ports["off"]))
    faults += [f"port {name} is listed in one run only" for name in missing]
    shared = sorted(set(project_ports["off"]) & set(handoff_ports["off"]))

    largest = 0.0
    for name in shared:
        for check, first, second in zip(CHECKS, project_ports["off"][name], handoff_ports["off"][name]):
            if differs(first, second, tolerance):
                faults.append(f"port {name} {check} slack without removal {text(second)} against {text(first)}")
            elif not math.isinf(first):
                largest = max(largest, abs(second - first))

    # With the removal, a port is never better with the hand-off SDC. The
    # project's constraints credit the clock path that the port's register
    # shares with their reference register, which the outside logic does not
    # share, so a port may be worse by that credit.
    credit, credited = 0.0, None
    for name in shared:
        for check, first, second in zip(CHECKS, project_ports["on"][name], handoff_ports["on"][name]):
            if math.isinf(first) != math.isinf(second) or (not math.isinf(first) and second > first + tolerance):
                faults.append(f"port {name} {check} slack with removal {text(second)} against {text(first)}")
            elif not math.isinf(first) and first - second > credit:
                credit, credited = first - second, f"{name} {check}"

    for index, check in enumerate(CHECKS):
        first, second = project_worst[("worst", "on")][index], handoff_worst[("worst", "on")][index]
        if not differs(first, second, tolerance):
            continue
        # The difference is the removal credit only where the ports that
        # give the worst slack have the same slack without removal.
        worst_ports = [name for name in shared if not differs(handoff_ports["on"][name][index], second, tolerance)]
        explained = second < first and worst_ports and all(
            not differs(project_ports["off"][name][index], handoff_ports["off"][name][index], tolerance)
            and project_ports["on"][name][index] > handoff_ports["on"][name][index] + tolerance
            for name in worst_ports)
        if explained:
            notes.append(f"worst {check} slack with removal {text(second)} against {text(first)}, on a port path "
                         f"that the project's constraints credit with {first - second:.3f} ps of removal")
        else:
            faults.append(f"worst {check} slack with removal {text(second)} against {text(first)}")

    lines.append(f"{len(shared)} ports, largest difference without removal {largest:.3f} ps, "
                 f"tolerance {tolerance:g} ps")
    if credited:
        lines.append(f"largest removal credit of the project's constraints {credit:.3f} ps, at {credited}")
    lines += [f"NOTE  {note}" for note in notes]
    lines += [f"FAIL  {fault}" for fault in faults]
    lines.append(f"verdict {'FAIL' if faults else 'PASS'}")

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.out and not faults:
        with open(arguments.out, "w") as handle:
            handle.write(f"# {arguments.handoff} against {arguments.project}\n" + report)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
