#!/usr/bin/env python3
# ===========================================================================
# check_chains.py
# Scan chain trace through a netlist and its blocks
# ===========================================================================

import argparse
import bisect
import os
import re
import sys
from collections import Counter, defaultdict

# ---- Design ----------------------------------------------------------------

SCAN_IN      = "scan_in"
SCAN_OUT     = "scan_out"
SCAN_ENABLE  = "scan_en"
SCAN_FLOP    = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
OTHER_FLOPS  = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_(R|L|SL)$")
BUFFERS      = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTERS    = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATES  = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
KIT_CELLS    = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
MACROS       = re.compile(r"^fakeram_\w+$")
SPARE_FLOPS  = re.compile(r"(^|/)spare_\d+_\d+$")
OUTPUT_PINS  = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
BALANCE      = 0.10

# The configuration chain is outside the balance rule, and every other chain
# of the top must run as the interface document's scan chain table gives.
DESIGN       = "wdu_top"
APART        = {"wdu_top": {17}}
CORE_CLOCK   = "clk"
CONFIG_CLOCK = "cfg_clk"


def expected_route(design, chain):
    if design != "wdu_top":
        return None
    if chain < 16:
        return [f"u_slice{chain // 4}", f"u_slice{chain // 4 + 4}"], CORE_CLOCK
    return [], CORE_CLOCK if chain == 16 else CONFIG_CLOCK


class CheckError(Exception):
    pass


# ---- Netlist ---------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*|[A-Za-z_][A-Za-z0-9_$]*"
                   r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.DOTALL)
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Module:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.port_nets = {}

    def net(self, name):
        seen = 0
        while name in self.aliases and seen < 1000:
            name = self.aliases[name]
            seen += 1
        return name

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def identifier(token):
    name = token[1:] if token.startswith("\\") else token
    return name if IDENTIFIER.fullmatch(name) else token


def name_list(words, where):
    names, commas = words[0::2], words[1::2]
    if not names or any(comma != "," for comma in commas) \
            or not all(IDENTIFIER.fullmatch(name) or name.startswith("\\") for name in names):
        raise CheckError(f"{where}: list of names not understood")
    return [identifier(name) for name in names]


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in text]


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path, errors="replace") as handle:
            self.text = handle.read()
        self.newlines = [match.start() for match in re.finditer("\n", self.text)]

    def line(self, offset):
        return bisect.bisect_left(self.newlines, offset) + 1

    def statements(self):
        statement, start = [], None
        for match in TOKEN.finditer(self.text):
            token = match.group(0)
            if token.startswith("//") or token.startswith("/*"):
                continue
            if token == "(*":
                raise CheckError(f"{self.path}:{self.line(match.start())}: attribute not understood")
            if start is None:
                start = match.start()
            if token == "endmodule" and len(statement) == 0:
                yield ["endmodule"], self.line(start)
                start = None
            elif token == ";":
                yield statement, self.line(start)
                statement, start = [], None
            else:
                statement.append(token)
        if statement:
            raise CheckError(f"{self.path}:{self.line(start)}: file ends inside a statement")


# Bits of an expression, most significant first, and the index after it
def expression(module, words, start, where):
    if words[start] in (",", ")"):
        return [], start
    if words[start] == "{":
        bits, index = [], start + 1
        while True:
            part, index = expression(module, words, index, where)
            bits.extend(part)
            if words[index] == ",":
                index += 1
            elif words[index] == "}":
                return bits, index + 1
            else:
                raise CheckError(f"{where}: concatenation not understood at '{words[index]}'")
    token = words[start]
    if "'" in token:
        return constant_bits(token), start + 1
    if not (IDENTIFIER.fullmatch(token) or token.startswith("\\")):
        raise CheckError(f"{where}: expression not understood at '{token}'")
    name = identifier(token)
    if start + 1 < len(words) and words[start + 1] == "[":
        if words[start + 3] == "]" and words[start + 2].isdigit():
            return [f"{name}[{words[start + 2]}]"], start + 4
        if words[start + 3] == ":" and words[start + 5] == "]":
            msb, lsb = int(words[start + 2]), int(words[start + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], start + 6
        raise CheckError(f"{where}: select not understood on {name}")
    return module.bits(name), start + 1


def read_netlist(path, modules):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    reader = Reader(path)
    module = None
    for words, line in reader.statements():
        where = f"{path}:{line}"
        keyword = words[0]
        if keyword == "module":
            if module is not None:
                raise CheckError(f"{where}: module {words[1]} begins inside module {module.name}")
            module = Module(identifier(words[1]))
            if module.name in modules:
                raise CheckError(f"{where}: module {module.name} is defined twice")
            rest = words[2:]
            if rest and (rest[0] != "(" or rest[-1] != ")"):
                raise CheckError(f"{where}: module header not understood")
            if any(word in ("input", "output", "inout") for word in rest):
                raise CheckError(f"{where}: port declarations in the header are not understood")
            module.header = name_list(rest[1:-1], where) if len(rest) > 2 else []
        elif module is None:
            raise CheckError(f"{where}: statement outside a module: {' '.join(words[:6])}")
        elif keyword == "endmodule":
            missing = [port for port in module.header if port not in module.ports]
            if missing:
                raise CheckError(f"{where}: port {missing[0]} of {module.name} has no direction")
            modules[module.name] = module
            module = None
        elif keyword in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    raise CheckError(f"{where}: range not understood")
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in name_list(rest, where):
                if width:
                    module.widths[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
        elif keyword == "assign":
            if "=" not in words:
                raise CheckError(f"{where}: assign not understood")
            equals = words.index("=")
            targets, after = expression(module, words, 1, where)
            sources, end = expression(module, words, equals + 1, where)
            if after != equals or end != len(words) or len(targets) != len(sources):
                raise CheckError(f"{where}: assign not understood")
            for target, source in zip(targets, sources):
                module.aliases[target] = source
        elif len(words) >= 4 and words[2] == "(" and words[-1] == ")" \
                and IDENTIFIER.fullmatch(words[0]) and (IDENTIFIER.fullmatch(words[1]) or words[1].startswith("\\")):
            cell, name = identifier(words[0]), identifier(words[1])
            pins, index = {}, 3
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != "." or words[index + 2] != "(":
                    raise CheckError(f"{where}: instance {name}: connection not understood "
                                     f"at '{' '.join(words[index:index + 4])}'")
                pin = words[index + 1]
                bits, index = expression(module, words, index + 3, where)
                if words[index] != ")":
                    raise CheckError(f"{where}: instance {name}: pin {pin} not understood")
                pins[pin] = bits
                index += 1
            module.instances.append(Instance(cell, name, pins))
        else:
            raise CheckError(f"{where}: statement not understood: {' '.join(words[:6])}")
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")


# Pin bits of an instance by name, with the module's port widths for a block
def link(modules):
    for module in modules.values():
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                module.port_nets[module.net(bit)] = (bit, direction)
        for number, instance in enumerate(module.instances):
            block = modules.get(instance.cell)
            if block is None and not (KIT_CELLS.match(instance.cell) or MACROS.match(instance.cell)):
                raise CheckError(f"{module.name}: no netlist for {instance.cell} of instance {instance.name}")
            named = {}
            for pin, bits in instance.pins.items():
                if block is not None:
                    if pin not in block.ports:
                        raise CheckError(f"{module.name}: instance {instance.name} has pin {pin}, "
                                         f"which {block.name} does not have")
                    port_bits = block.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise CheckError(f"{module.name}: instance {instance.name} pin {pin} has "
                                         f"{len(bits)} bits, the port {len(port_bits)}")
                    pairs = zip(port_bits, bits)
                elif len(bits) == 1:
                    pairs = [(pin, bits[0])]
                else:
                    pairs = ((f"{pin}[{len(bits) - 1 - position}]", bit) for position, bit in enumerate(bits))
                for port_bit, bit in pairs:
                    net = module.net(bit)
                    named[port_bit] = net
                    module.loads[net].append((number, port_bit))
                    output = (block.ports.get(port_bit.split("[")[0]) == "output") if block is not None \
                        else port_bit in OUTPUT_PINS
                    if output:
                        if net in module.drivers:
                            raise CheckError(f"{module.name}: net {net} has two drivers")
                        module.drivers[net] = (number, port_bit)
            instance.pins = named


# ---- Chain trace -----------------------------------------------------------

class Design:
    def __init__(self, modules):
        self.modules = modules
        self.entries = {}
        self.segments = {}
        self.roots = {}

    # Chain loads behind a net, through buffers and inverters: scan flops by
    # their SI pin, block inputs that start a chain, and scan outputs.
    def stage(self, module, net):
        flops, blocks, ports = [], [], []
        pending, seen = [(net, 0)], set()
        while pending:
            net, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = module.port_nets.get(net)
            if port and port[1] == "output" and port[0].startswith(f"{SCAN_OUT}["):
                ports.append((port[0], inverters))
            for number, pin in module.loads[net]:
                instance = module.instances[number]
                output = instance.pins.get("Y")
                if SCAN_FLOP.match(instance.cell):
                    if pin == "SI":
                        flops.append((number, inverters))
                elif BUFFERS.match(instance.cell) and pin == "A" and output:
                    pending.append((output, inverters))
                elif INVERTERS.match(instance.cell) and pin == "A" and output:
                    pending.append((output, inverters + 1))
                elif instance.cell in self.modules and self.entry(self.modules[instance.cell], pin):
                    blocks.append((number, pin, inverters))
        return flops, blocks, ports

    def entry(self, module, port):
        key = (module.name, port)
        if key not in self.entries:
            self.entries[key] = False
            if module.port_nets.get(module.net(port), ("", ""))[1] == "input":
                self.entries[key] = any(self.stage(module, module.net(port)))
        return self.entries[key]

    # Source of a net through buffers, inverters and clock gates, as a port
    # of the module or the cell that drives it, with the inversions on the way
    def root(self, module, net):
        key = (module.name, net)
        if key in self.roots:
            return self.roots[key]
        inverters, steps = 0, 0
        result = None
        while result is None:
            port = module.port_nets.get(net)
            if port and port[1] == "input":
                result = ("port", port[0], inverters)
            elif net not in module.drivers:
                result = ("none", net, inverters)
            else:
                number, pin = module.drivers[net]
                instance = module.instances[number]
                if BUFFERS.match(instance.cell) or INVERTERS.match(instance.cell):
                    inverters += 1 if INVERTERS.match(instance.cell) else 0
                    net = instance.pins.get("A")
                elif CLOCK_GATES.match(instance.cell):
                    net = instance.pins.get("CLK")
                else:
                    result = ("cell", instance.name, inverters)
                steps += 1
                if net is None or steps > 10000:
                    result = ("none", instance.name, inverters)
        self.roots[key] = result
        return result

    # Walk from a net to a scan output of the module. The result holds the
    # flops passed as (name with its instance path, clock root, enable root),
    # the blocks entered as (instance, entry port, flops), the inverters on
    # the links, and the port reached, or a reason where the walk stops.
    def walk(self, module, net):
        flops, blocks, inverters = [], [], 0
        visited = set()
        while True:
            stage_flops, stage_blocks, ports = self.stage(module, net)
            loads = len(stage_flops) + len(stage_blocks)
            if loads > 1:
                return flops, blocks, inverters, None, f"forks after {len(flops)} flops at net {net}"
            if loads and ports:
                return flops, blocks, inverters, None, \
                    f"reaches {ports[0][0]} and goes on after {len(flops)} flops"
            if not loads:
                if len(ports) != 1:
                    return flops, blocks, inverters, None, f"breaks after {len(flops)} flops at net {net}"
                return flops, blocks, inverters + ports[0][1], ports[0][0], None
            if stage_flops:
                number, path = stage_flops[0]
                if number in visited:
                    return flops, blocks, inverters, None, f"loops back after {len(flops)} flops"
                visited.add(number)
                instance = module.instances[number]
                flops.append((instance.name,
                              self.root(module, instance.pins.get("CLK", "")),
                              self.root(module, instance.pins.get("SE", ""))))
                inverters += path
                net = instance.pins.get("QN")
                if net is None:
                    return flops, blocks, inverters, None, f"flop {instance.name} has no QN net"
                continue
            number, pin, path = stage_blocks[0]
            if (number, pin) in visited:
                return flops, blocks, inverters, None, f"loops back into {module.instances[number].name}"
            visited.add((number, pin))
            instance = module.instances[number]
            block = self.modules[instance.cell]
            inner_flops, inner_blocks, inner_inverters, exit_port, reason = self.segment(block, pin)
            name = instance.name
            for inner_name, clock, enable in inner_flops:
                flops.append((f"{name}/{inner_name}", self.lift(module, instance, clock),
                              self.lift(module, instance, enable)))
            blocks.append((name, pin, len(inner_flops)))
            blocks.extend((f"{name}/{inner}", inner_pin, count) for inner, inner_pin, count in inner_blocks)
            inverters += path + inner_inverters
            if reason:
                return flops, blocks, inverters, None, f"in {name} from {pin}: {reason}"
            net = instance.pins.get(exit_port)
            if net is None:
                return flops, blocks, inverters, None, f"leaves {name} at {exit_port}, which is not connected"

    def segment(self, block, port):
        key = (block.name, port)
        if key not in self.segments:
            flops, blocks, inverters, exit_port, reason = self.walk(block, block.net(port))
            if not reason and exit_port != port.replace(SCAN_IN, SCAN_OUT, 1):
                reason = f"ends at {exit_port} after {len(flops)} flops"
            self.segments[key] = (flops, blocks, inverters, exit_port, reason)
        return self.segments[key]

    # A root at a block's port continues at the net on the instance's pin.
    def lift(self, module, instance, root):
        kind, name, inverters = root
        if kind != "port":
            return (kind, f"{instance.name}/{name}", inverters)
        net = instance.pins.get(name)
        if net is None:
            return ("none", f"{instance.name}/{name}", inverters)
        outer = self.root(module, net)
        return (outer[0], outer[1], outer[2] + inverters)


def scan_flops(modules, module, prefix=""):
    names = []
    for instance in module.instances:
        if SCAN_FLOP.match(instance.cell):
            names.append(prefix + instance.name)
        elif instance.cell in modules:
            names.extend(scan_flops(modules, modules[instance.cell], f"{prefix}{instance.name}/"))
    return names


# Spare flops are left off the chains by design, so those on no chain are
# counted apart from the flops that a chain misses.
def spare_flops(names, chained):
    return [name for name in names if name not in chained and SPARE_FLOPS.search(name)]


def cell_counts(modules, module, counts=None):
    counts = Counter() if counts is None else counts
    for instance in module.instances:
        if instance.cell in modules:
            cell_counts(modules, modules[instance.cell], counts)
        else:
            counts[instance.cell] += 1
    return counts


def read_design(paths, design=None):
    modules = {}
    for path in paths:
        read_netlist(path, modules)
    design = design or next(iter(modules), None)
    if design not in modules:
        raise CheckError(f"no module {design} in {', '.join(paths)}")
    link(modules)
    return modules, modules[design]


# Each chain's trace as (flops, blocks, link inverters, reason or None)
def trace_chains(modules, top):
    design = Design(modules)
    for port in (SCAN_IN, SCAN_OUT):
        if top.ports.get(port) != ("input" if port == SCAN_IN else "output"):
            raise CheckError(f"{top.name} has no {port} port of that direction")
    chains = len(top.bits(SCAN_IN))
    if len(top.bits(SCAN_OUT)) != chains:
        raise CheckError(f"{top.name} has {chains} scan inputs and {len(top.bits(SCAN_OUT))} scan outputs")
    traces = []
    for chain in range(chains):
        flops, blocks, inverters, exit_port, reason = design.walk(top, top.net(f"{SCAN_IN}[{chain}]"))
        if not reason and exit_port != f"{SCAN_OUT}[{chain}]":
            reason = f"ends at {exit_port} after {len(flops)} flops"
        traces.append((flops, blocks, inverters, reason))
    return traces


# ---- Main ------------------------------------------------------------------

def root_text(root):
    kind, name, inverters = root
    if kind == "port":
        return name if inverters % 2 == 0 else f"{name} inverted"
    return f"{kind} {name}"


def main():
    parser = argparse.ArgumentParser(
        description="Traces every scan chain of a design from its scan input to its scan output, through "
                    "the chains of the blocks that it instantiates, and checks their lengths.")
    parser.add_argument("netlists", nargs="+", help="the design's netlist and those of its blocks")
    parser.add_argument("--design", default=DESIGN, help="module at the top of the trace")
    arguments = parser.parse_args()

    failures = []
    try:
        modules, top = read_design(arguments.netlists, arguments.design)
        traces = trace_chains(modules, top)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot check: {error}")
        print("Scan chains: FAIL")
        return 1

    counts = cell_counts(modules, top)
    every_flop = scan_flops(modules, top)
    others = {cell: count for cell, count in counts.items() if OTHER_FLOPS.match(cell) and not SCAN_FLOP.match(cell)}
    blocks = sum(1 for instance in top.instances if instance.cell in modules)
    print(f"Scan chains of {top.name}: {len(traces)} chains, {len(every_flop)} scan flops, "
          f"{sum(counts.values())} cells" + (f" in it and its {blocks} blocks" if blocks else ""))
    if others:
        print("Flops outside the scan set: " + ", ".join(f"{count} {cell}" for cell, count in sorted(others.items())))
    if not every_flop:
        failures.append("no scan flops")

    # ---- Chains ------------------------------------------------------------
    print(f"{'Chain':<6} {'Flops':>6} {top.name:>8} {'Inverters':>10}  {'Output':<9} {'Clock':<8} Blocks")
    lengths = {}
    on_chain = Counter()
    for chain, (flops, chain_blocks, inverters, reason) in enumerate(traces):
        for name, _, _ in flops:
            on_chain[name] += 1
        entered = [(name, pin, count) for name, pin, count in chain_blocks if "/" not in name]
        own = len(flops) - sum(count for _, _, count in entered)
        clocks = sorted({root_text(clock) for _, clock, _ in flops})
        enables = Counter(root_text(enable) for _, _, enable in flops)
        output = "inverted" if (len(flops) + inverters) % 2 else "true"
        listed = ", ".join(f"{name} chain {pin[len(SCAN_IN) + 1:-1]} ({count})"
                           for name, pin, count in entered) or "none"
        print(f"{chain:<6} {len(flops):>6} {own:>8} {inverters:>10}  {output if not reason else '-':<9} "
              f"{', '.join(clocks) or '-':<8} {listed}")
        if reason:
            failures.append(f"chain {chain} {reason}")
            continue
        lengths[chain] = len(flops)
        if len(clocks) != 1 or not clocks[0] in top.ports:
            failures.append(f"chain {chain} has flops on {', '.join(clocks) or 'no clock'}")
        for enable, count in enables.items():
            if enable != SCAN_ENABLE:
                failures.append(f"chain {chain} has {count} flops whose SE pin is on {enable}")
        route = expected_route(top.name, chain)
        if route:
            instances, clock = route
            if instances and ([name for name, _, _ in entered] != instances
                              or any(pin != f"{SCAN_IN}[{chain % 4}]" for _, pin, _ in entered)):
                failures.append(f"chain {chain} passes {listed} and {own} flops of {top.name}, "
                                f"not chain {chain % 4} of {' then '.join(instances)}")
            if not instances and entered:
                failures.append(f"chain {chain} passes {listed}, not the flops of {top.name} alone")
            if clock and clocks != [clock]:
                failures.append(f"chain {chain} is clocked by {', '.join(clocks)}, not {clock}")

    # ---- Flops on no chain or on two ---------------------------------------
    spares = set(spare_flops(every_flop, {name for name in on_chain if on_chain[name]}))
    every_flop = [name for name in every_flop if name not in spares]
    missing = [name for name in every_flop if on_chain[name] == 0]
    doubled = [name for name in every_flop if on_chain[name] > 1]
    print(f"{len(spares)} spare flops left out")
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    if doubled:
        failures.append(f"{len(doubled)} scan flops are on two chains or more, first {doubled[0]}")

    # ---- Balance -----------------------------------------------------------
    balanced = {chain: length for chain, length in lengths.items() if chain not in APART.get(top.name, set())}
    if balanced and len(balanced) == len(traces) - len(APART.get(top.name, set())):
        longest = max(balanced, key=balanced.get)
        shortest = min(balanced, key=balanced.get)
        spread = balanced[longest] / balanced[shortest] - 1 if balanced[shortest] else float("inf")
        print(f"Balance: chain {longest} has {balanced[longest]} flops and chain {shortest} {balanced[shortest]}, "
              f"{100 * spread:.1f}% longer (limit {100 * BALANCE:.0f}%)"
              + (f", chain {', '.join(str(chain) for chain in sorted(APART[top.name]))} apart"
                 if top.name in APART else ""))
        if spread > BALANCE:
            failures.append(f"chain {longest} is {100 * spread:.1f}% longer than chain {shortest}")
    else:
        failures.append("the balance is not measured, since a chain did not trace")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"Scan chains: {'FAIL' if failures else 'PASS'}, {len(traces)} chains, "
          f"{sum(on_chain[name] > 0 for name in every_flop)} of {len(every_flop)} scan flops on them")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
