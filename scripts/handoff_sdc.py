#!/usr/bin/env python3
# ===========================================================================
# handoff_sdc.py
# Stand-alone hand-off SDC against virtual clocks
# ===========================================================================

import argparse
import re
import sys

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
PORT_DELAYS = ("set_input_delay", "set_output_delay")
CLOCK_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
UNHANDLED = ("set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_sense",
             "create_generated_clock")
FORBIDDEN = ("source", "-reference_pin", "at_mean_arrival", "mean_clock_arrival")
VIRTUAL_SUFFIX = "_virtual"
LINE_LENGTH = 96


class SdcError(Exception):
    pass


# ---- Reading ---------------------------------------------------------------

def words(command):
    """Splits a command at blanks outside braces and brackets."""
    found, depth, current = [], 0, ""
    for char in command:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
            if depth < 0:
                raise SdcError(f"unbalanced command: {command}")
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise SdcError(f"unbalanced command: {command}")
    if current:
        found.append(current)
    return found


def read_clock(path):
    references, insertions = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "reference" and len(fields) == 5:
                clock = fields[2]
                if clock in references:
                    raise SdcError(f"{path}: clock {clock} has two reference registers")
                references[clock] = (fields[1], float(fields[3]), float(fields[4]))
            elif fields[0] == "insertion" and len(fields) == 6:
                insertions[fields[1]] = (int(fields[2]), *map(float, fields[3:]))
            else:
                raise SdcError(f"{path}: line not understood: {line.rstrip()}")
    return references, insertions


def read_objects(path):
    ports, registers = {}, set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] == "register" and len(fields) == 2:
                registers.add(fields[1])
            else:
                raise SdcError(f"{path}: line not understood: {line.rstrip()}")
    if not ports or not registers:
        raise SdcError(f"{path} lists no ports or no registers")
    return ports, registers


# ---- Words -----------------------------------------------------------------

def tidy(word):
    if re.fullmatch(r"-?\d+\.\d+", word):
        text = f"{float(word):.3f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text
    return word


def single_name(word, command):
    match = re.fullmatch(r"\[" + command + r" \{([^{}\s]+)\}\]", word)
    return match[1] if match else None


def lib_cell_pattern(word):
    match = re.fullmatch(r"\[get_lib_cells \{[^{}/\s]+/([^{}/\s]+)\}\]", word)
    return f"[get_lib_cells {{*/{match[1]}}}]" if match else word


def all_registers(command, registers):
    for index, word in enumerate(command):
        if not word.startswith("[list "):
            continue
        names = re.findall(r"\[get_cells \{([^{}]+)\}\]", word)
        rest = re.sub(r"\[get_cells \{[^{}]+\}\]", "", word[len("[list "):-1]).strip()
        if names and not rest and set(names) == registers:
            command = command[:index] + ["[all_registers]"] + command[index + 1:]
    return command


def with_virtual(word, virtual):
    """A get_clocks word with the virtual copy of each of its clocks added."""
    match = re.fullmatch(r"\[get_clocks \{([^{}]+)\}\]", word)
    if not match:
        return word
    names = match[1].split()
    names += [virtual[name] for name in names if name in virtual]
    return f"[get_clocks {{{' '.join(names)}}}]"


# ---- Clocks ----------------------------------------------------------------

def clock_name(fields):
    if fields[0] == "create_clock":
        return fields[fields.index("-name") + 1]
    if fields[0] == "set_clock_uncertainty":
        if "-from" in fields or "-to" in fields:
            raise SdcError(f"inter-clock uncertainty is not handled: {' '.join(fields)}")
        name = fields[-1]
        return single_name(name, "get_clocks") or name
    return single_name(fields[-1], "get_clocks")


def virtual_clocks(definitions, references, virtual):
    """Each virtual clock is its clock without a source, with the reference
    register's arrival as its latency and the clock's uncertainty."""
    made = []
    for clock, name in virtual.items():
        if clock not in definitions or "create_clock" not in definitions[clock]:
            raise SdcError(f"the port delays name clock {clock}, which is not created")
        pin, early, late = references[clock]
        create = definitions[clock]["create_clock"]
        if create[-1].startswith("[get_"):
            create = create[:-1]
        create = [name if word == clock else word for word in create]
        made.append(" ".join(create))
        made.append(f"set_clock_latency -min {early:.3f} [get_clocks {{{name}}}]")
        made.append(f"set_clock_latency -max {late:.3f} [get_clocks {{{name}}}]")
        for fields in definitions[clock].get("set_clock_uncertainty", []):
            made.append(" ".join(fields[:-1] + [f"[get_clocks {{{name}}}]"]))
    return made


def port_delay(fields, references, virtual):
    """A written port delay against its reference register becomes the same
    delay against the virtual clock."""
    if "-add_delay" not in fields:
        raise SdcError(f"port delay without -add_delay: {' '.join(fields)}")
    if "-reference_pin" not in fields:
        return fields
    at = fields.index("-reference_pin")
    pin = single_name(fields[at + 1], "get_pins")
    clock_at = fields.index("-clock")
    clock = single_name(fields[clock_at + 1], "get_clocks")
    if clock not in references or references[clock][0] != pin or "-clock_fall" in fields:
        raise SdcError(f"port delay against another reference than the measured one: {' '.join(fields)}")
    fields = fields[:at] + fields[at + 2:]
    fields[clock_at + 1] = f"[get_clocks {{{virtual[clock]}}}]"
    return fields


# ---- Port lists ------------------------------------------------------------

def natural(name):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", name)]


def port_patterns(names, ports):
    """Names of a port list, whole buses as base[*] and whole sides as
    all_inputs or all_outputs."""
    chosen = set(names)
    for direction, word in (("input", "[all_inputs]"), ("output", "[all_outputs]")):
        if chosen == {name for name, kind in ports.items() if kind == direction}:
            return word
    buses = {}
    for name in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match[1], set()).add(name)
    patterns, covered = [], set()
    for name in sorted(chosen, key=natural):
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and buses[match[1]] <= chosen:
            if match[1] not in covered:
                patterns.append(f"{match[1]}[*]")
                covered.add(match[1])
        else:
            patterns.append(name)
    return patterns


def wrapped(fields):
    """A long command broken before its options."""
    chunks = [fields[0]]
    for word in fields[1:]:
        if word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
            chunks.append(word)
        else:
            chunks[-1] += " " + word
    lines, line = [], chunks[0]
    for chunk in chunks[1:]:
        if len(line) + 1 + len(chunk) > LINE_LENGTH - 2:
            lines.append(line + " \\")
            line = "   "
        line += " " + chunk
    return "\n".join(lines + [line])


def port_list(head, patterns):
    if isinstance(patterns, str):
        return wrapped(words(f"{head} {patterns}"))
    single = f"{head} [get_ports {{{' '.join(patterns)}}}]"
    if len(single) <= LINE_LENGTH:
        return single
    lines, line = [f"{head} [get_ports {{"], "   "
    for pattern in patterns:
        if len(line) + 1 + len(pattern) > LINE_LENGTH:
            lines.append(line)
            line = "   "
        line += " " + pattern
    return "\n".join(lines + [line + "}]"])


# ---- Clean-up --------------------------------------------------------------

def clean(written, references, ports, registers):
    """Commands of the hand-off SDC in their written order. Commands that
    differ only in their one port are joined at the first one's place."""
    virtual = {clock: clock + VIRTUAL_SUFFIX for clock in references}
    with open(written) as handle:
        text = handle.read().replace("\\\n", " ")

    sections, groups, definitions = [], {}, {}
    current, clocks_placed = None, False
    for line in text.split("\n"):
        stripped = line.strip()
        title = re.fullmatch(r"# (Timing Constraints|Environment|Design Rules)", stripped)
        if title:
            current = (title[1], [])
            sections.append(current)
            continue
        if not stripped or stripped.startswith("#"):
            continue
        if current is None:
            current = ("", [])
            sections.append(current)

        fields = [tidy(word) for word in words(stripped)]
        if fields[0] in UNHANDLED:
            raise SdcError(f"{fields[0]} is not handled: {stripped}")
        if fields[0] in CLOCK_COMMANDS:
            name = clock_name(fields)
            definitions.setdefault(name, {}).setdefault(fields[0], [])
            if fields[0] == "create_clock":
                definitions[name][fields[0]] = fields
            else:
                definitions[name][fields[0]].append(fields)
        elif fields[0] != "current_design" and not clocks_placed:
            current[1].extend(virtual_clocks(definitions, references, virtual))
            clocks_placed = True

        if fields[0] in PORT_DELAYS:
            fields = port_delay(fields, references, virtual)
        if fields[0] in EXCEPTIONS:
            fields = [with_virtual(word, virtual) for word in fields]
        fields = [lib_cell_pattern(word) for word in fields]
        fields = all_registers(fields, registers)

        port = single_name(fields[-1], "get_ports")
        if port is None or fields[0] in CLOCK_COMMANDS:
            current[1].append(wrapped(fields))
            continue
        key = " ".join(fields[:-1])
        if key not in groups:
            groups[key] = []
            current[1].append(("group", key))
        groups[key].append(port)

    if not clocks_placed:
        raise SdcError(f"{written} holds nothing after its clocks")
    return virtual, [(title, [port_list(item[1], port_patterns(groups[item[1]], ports))
                              if isinstance(item, tuple) else item for item in items])
                     for title, items in sections]


# ---- Writing ---------------------------------------------------------------

def write(path, sections, arguments, references, insertions, virtual):
    name = path.rsplit("/", 1)[-1]
    corner = CORNER_NAMES[arguments.corner]
    rule = "# " + "=" * 75
    out = [rule, f"# {name}", f"# {arguments.design} constraints, {arguments.mode} mode at {corner}", rule, "#"]
    out += [f"# Written by scripts/handoff_sdc.py from the constraints that flow/handoff.tcl",
            f"# read ({arguments.constraints}) on {arguments.database}",
            f"# at {corner}.",
            "#",
            "# The port budgets count from the clock arrival at one register inside the",
            "# design. Each port is timed here against a virtual copy of its clock whose",
            "# latency is that arrival, early and late, so the logic outside must see",
            "# its clock with the same latency. The clock exceptions name each virtual",
            "# clock beside its clock, so that port paths keep the exceptions they had.",
            "#"]
    width = max([len("Reference register clock pin")] + [len(pin) for pin, early, late in references.values()])
    out.append(f"# {'Virtual clock':<17} {'Reference register clock pin':<{width}} {'Early ps':>9} {'Late ps':>9}")
    for clock, (pin, early, late) in sorted(references.items()):
        out.append(f"# {virtual[clock]:<17} {pin:<{width}} {early:>9.3f} {late:>9.3f}")
    out += ["#", "# Register clock arrivals, midway between early and late:", "#"]
    out.append(f"# {'Clock':<17} {'Registers':>9} {'Mean ps':>9} {'Least ps':>9} {'Most ps':>9}")
    for clock, (count, mean, least, most) in sorted(insertions.items()):
        out.append(f"# {clock:<17} {count:>9} {mean:>9.3f} {least:>9.3f} {most:>9.3f}")

    for title, lines in sections:
        if not lines:
            continue
        out.append("")
        if title:
            out += ["# " + "-" * 75, f"# {title}", "# " + "-" * 75, ""]
        out += lines
    text = "\n".join(out) + "\n"

    body = "\n".join(line for line in text.split("\n") if not line.startswith("#"))
    for word in FORBIDDEN:
        if re.search(r"(^|\s)" + re.escape(word) + r"\b", body, re.M):
            raise SdcError(f"the hand-off SDC still holds {word}")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Writes a hand-off SDC whose ports are timed against virtual clocks.")
    parser.add_argument("written", help="SDC written by the timer with the project's constraints")
    parser.add_argument("--clock", required=True, help="reference arrivals and register insertion")
    parser.add_argument("--objects", required=True, help="ports and registers of the design")
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--constraints", required=True, help="the project's constraints, for the header")
    parser.add_argument("--database", required=True, help="the database, for the header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        references, insertions = read_clock(arguments.clock)
        ports, registers = read_objects(arguments.objects)
        virtual, sections = clean(arguments.written, references, ports, registers)
        write(arguments.out, sections, arguments, references, insertions, virtual)
    except (OSError, SdcError, ValueError, KeyError, IndexError) as error:
        sys.stderr.write(f"HANDOFF-ERROR: {error}\n")
        return 1
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
