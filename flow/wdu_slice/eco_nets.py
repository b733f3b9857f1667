# ===========================================================================
# eco_nets.py
# Nets of the write address in the signed-off slice
# ===========================================================================

import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

# Synthesis merged head_word into the write address mux, so the nets that
# carry the head's slot, bank and word have generated names. They are found
# here by simulating the start DEF from random register values and comparing
# every net with the write packer's own equations (section 17.2).

PATTERNS     = 512
MASK         = (1 << PATTERNS) - 1
ENTRY_BITS   = 126
BUFFER_WORDS = 4
FIRST_WORD   = 6
PACKER       = "u_raw_ring.u_write_packer."
BUFFER       = PACKER + "u_write_buffer."
MACRO        = "u_raw_ring.u_bank_scheduler.u_ring_bank0_even.u_macro"
PARITY_BITS  = 8
DATA_BITS    = 120
OUTPUTS      = {"Y", "QN", "CON", "SN", "H", "L"}


def fail(message):
    sys.stderr.write(f"FLOW-ERROR: {message}\n")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Kit functions
# ---------------------------------------------------------------------------

def cell_functions(lib_folder):
    files = glob.glob(os.path.join(lib_folder, "asap7sc7p5t_*_SS_nldm_2*.lib*"))
    if not files:
        fail(f"no libraries in {lib_folder}")
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', body))
            outputs = {}
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                found = re.search(r'function\s*:\s*"([^"]*)"', body[pin.end():stop])
                if found and pin.group(1) in OUTPUTS:
                    outputs[pin.group(1)] = found.group(1)
            functions[cell.group(1)] = outputs
    return functions


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def read_def(path):
    components, nets = {}, {}
    section, statement = None, []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if section == "components":
                found = re.match(r"- (\S+) (\S+)", joined)
                components[found.group(1)] = found.group(2)
            else:
                found = re.match(r"- (\S+)(.*)", joined)
                head = found.group(2).split(" + ")[0]
                nets[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def simulate(components, nets, functions):
    pins = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins[instance][pin] = net

    rng = random.Random(1)
    value = {}
    for net, connections in nets.items():
        if any(instance == "PIN" for instance, _ in connections):
            value[net] = 0 if net == "scan_en" else rng.getrandbits(PATTERNS)

    gates, driver = {}, {}
    for instance, cell in components.items():
        if instance not in pins:
            continue
        if cell.startswith("SDFH"):
            # A spare flop drives no net.
            if "QN" in pins[instance]:
                value[pins[instance]["QN"]] = rng.getrandbits(PATTERNS)
            continue
        if cell.startswith("fakeram"):
            for pin, net in pins[instance].items():
                if pin.startswith("rd_out"):
                    value[net] = rng.getrandbits(PATTERNS)
            continue
        outputs = {pin: function for pin, function in functions.get(cell, {}).items()
                   if pin in pins[instance]}
        if not outputs:
            continue
        gates[instance] = outputs
        for pin in outputs:
            driver[pins[instance][pin]] = instance

    order, done = [], set()
    for start in gates:
        stack = [(start, False)]
        while stack:
            instance, finished = stack.pop()
            if instance in done:
                continue
            if finished:
                done.add(instance)
                order.append(instance)
                continue
            stack.append((instance, True))
            for pin, net in pins[instance].items():
                source = driver.get(net)
                if pin not in gates[instance] and source and source not in done:
                    stack.append((source, False))

    for instance in order:
        inputs = {pin: value.get(net, 0) for pin, net in pins[instance].items()}
        for pin, function in gates[instance].items():
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
            if expression in ("0", "1"):
                result = MASK if expression == "1" else 0
            else:
                result = eval(expression, {}, inputs) & MASK
            value[pins[instance][pin]] = result
    return pins, value


# ---------------------------------------------------------------------------
# Write address
# ---------------------------------------------------------------------------

def reference(pins, value):
    def register(name):
        if name not in pins:
            fail(f"no register {name} in the start DEF")
        return MASK ^ value[pins[name]["QN"]]

    pointer = [register(f"{BUFFER}read_pointer\\[{bit}\\]$_SDFFE_PP0P_") for bit in range(2)]

    def head(bit):
        result = 0
        for depth in range(BUFFER_WORDS):
            select = MASK
            for pointer_bit in range(2):
                level = pointer[pointer_bit] if depth >> pointer_bit & 1 else MASK ^ pointer[pointer_bit]
                select &= level
            result |= select & register(f"{BUFFER}entry\\[{depth * ENTRY_BITS + bit}\\]$_DFFE_PP_")
        return result

    strip = [register(f"strip\\[{bit}\\]$_DFF_P_") for bit in range(2)]
    first_strip = MASK ^ (strip[0] | strip[1])
    next_word = [register(f"{PACKER}next_word\\[{bit}\\]$_DFFE_PP_") for bit in range(7)]
    row_start = head(ENTRY_BITS - 1)

    signals = {"bank0": head(DATA_BITS), "bank1": head(DATA_BITS + 1),
               "slot0": head(DATA_BITS + 2), "slot1": head(DATA_BITS + 3)}
    for bit in range(7):
        first = first_strip if FIRST_WORD >> bit & 1 else 0
        signals[f"word{bit}"] = (row_start & first) | ((MASK ^ row_start) & next_word[bit])
    return signals


def parity_roots(components, nets, pins):
    driver = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and pin in OUTPUTS:
                driver[net] = instance
    roots = []
    for bit in range(PARITY_BITS):
        net = pins[MACRO].get(f"wd_in[{DATA_BITS + bit}]")
        if net is None:
            fail(f"{MACRO} has no wd_in[{DATA_BITS + bit}]")
        while re.match(r"(BUF|INV)", components[driver[net]]):
            net = pins[driver[net]]["A"]
        roots.append(net)
    return roots


def main():
    parser = argparse.ArgumentParser(description="Nets of the write address and parity in a routed slice")
    parser.add_argument("start_def")
    parser.add_argument("--out", required=True, help="Tcl file of the nets")
    arguments = parser.parse_args()

    components, nets = read_def(arguments.start_def)
    functions = cell_functions(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM"))
    pins, value = simulate(components, nets, functions)

    by_value = defaultdict(list)
    for net, bits in value.items():
        by_value[bits].append(net)

    # The net with the fewest loads is taken, in either polarity.
    lines = []
    for signal, bits in reference(pins, value).items():
        found = [(len(nets[net]), net, "true") for net in by_value.get(bits, [])]
        found += [(len(nets[net]), net, "inverted") for net in by_value.get(MASK ^ bits, [])]
        if not found:
            fail(f"no net carries {signal}")
        _, net, polarity = min(found)
        lines.append(f"  {signal:<6} {{{net} {polarity}}}")

    roots = parity_roots(components, nets, pins)
    with open(arguments.out, "w") as handle:
        handle.write(f"# Written by flow/wdu_slice/eco_nets.py from {arguments.start_def}\n\n")
        handle.write("set head_address {\n" + "\n".join(lines) + "\n}\n\n")
        handle.write("set parity_roots {" + " ".join(roots) + "}\n")
    print("\n".join(lines))
    print("parity roots:", " ".join(roots))


if __name__ == "__main__":
    main()
