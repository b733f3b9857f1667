#!/usr/bin/env python3
# ===========================================================================
# metal_plan.py
# Spare cells and nets of the top's metal ECO
# ===========================================================================

import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "wdu_slice"))
from eco_nets import cell_functions  # noqa: E402

OUTPUTS    = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC", "fakeram", "wdu_slice")
ADDRESS    = r"u_register_port\.access_address\[{bit}\]\$"
SPARE      = re.compile(r"^spare_(\d+)_(\d+)$")
PATTERNS   = 1024
MASK       = (1 << PATTERNS) - 1
REPEAT_UM   = 60
STAGE_PS    = 25.0
WIRE_PS_UM2 = 0.0019
BUFFER      = "BUFx4f_ASAP7_75t_R"
# Delay of a driver into each micron of M4 or M5 wire at SS, from the
# Liberty tables at 0.19 fF per micron
DRIVE_PS_UM = {"AND2x2_ASAP7_75t_R": 0.6, BUFFER: 0.3}


def fail(message):
    sys.stderr.write(f"FLOW-ERROR: {message}\n")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def read_def(path):
    components, nets, places = {}, {}, {}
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
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", joined)
                if place:
                    places[found.group(1)] = (int(place.group(1)), int(place.group(2)))
            else:
                found = re.match(r"- (\S+)(.*)", joined)
                head = found.group(2).split(" + ")[0]
                nets[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets, places


class Netlist:
    def __init__(self, components, nets, places):
        self.components = components
        self.places = places
        self.nets = nets
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        self.pins = {}
        for net, ends in nets.items():
            for inst, pin in ends:
                self.pin_net[inst, pin] = net
                self.pins.setdefault(inst, []).append((pin, net))
                if inst == "PIN":
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def sequential(self, inst):
        return self.components[inst].startswith(SEQUENTIAL)

    def find(self, pattern):
        found = [name for name in self.components if re.match(pattern, plain(name))]
        if len(found) != 1:
            fail(f"{len(found)} instances match {pattern}")
        return found[0]

    def net(self, inst, pin):
        if (inst, pin) not in self.pin_net:
            fail(f"{plain(inst)}/{pin} is on no net")
        return self.pin_net[inst, pin]

    # Combinational fan-in of a net, up to registers, macros and ports
    def cone(self, net, seen=None):
        seen = set() if seen is None else seen
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in self.driver:
                continue
            inst, _ = self.driver[current]
            if self.sequential(inst):
                continue
            seen.add(current)
            stack.extend(other for _, other in self.inputs(inst))
        return seen

    def inputs(self, inst):
        return [(pin, net) for pin, net in self.pins.get(inst, []) if pin not in OUTPUTS]

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        if net not in self.driver:
            memo[net] = frozenset([net])
            return memo[net]
        inst, _ = self.driver[net]
        if self.sequential(inst):
            memo[net] = frozenset([inst])
            return memo[net]
        result = set()
        for _, other in self.inputs(inst):
            result |= self.support(other, memo)
        memo[net] = frozenset(result)
        return memo[net]

    # Registers that a net reaches through combinational cells
    def reach(self, net):
        ends, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if self.sequential(inst):
                    ends.add((inst, pin))
                    continue
                stack.extend(net for pin, net in self.pins.get(inst, []) if pin in OUTPUTS)
        return ends


# ---------------------------------------------------------------------------
# Change
# ---------------------------------------------------------------------------

def write_enable(netlist, rows, command):
    """The FRAME_ROWS write enable: the first net, in every row flop's cone,
    that holds the whole command decode."""
    cones = [netlist.cone(netlist.net(flop, "D")) for flop in rows]
    common = set.intersection(*cones)
    memo = {}
    decodes = [net for net in common if command <= netlist.support(net, memo)]
    first = [net for net in decodes
             if not any(other in netlist.cone(net) for other in decodes if other != net)]
    if len(first) != 1:
        fail(f"{len(first)} candidate FRAME_ROWS write enables: {sorted(map(plain, first))}")
    enable = first[0]
    ends = netlist.reach(enable)
    strays = sorted(plain(inst) for inst, pin in ends if inst not in rows or pin != "D")
    if strays or len(ends) != len(rows):
        fail(f"the write enable {plain(enable)} also reaches {strays[:4]}")
    return enable


def read_terms(netlist, functions, address, valid, write, reads):
    """Nets of the read path that carry the decode of address 0x0000 and the
    read enable. They are found by simulating the read multiplexer from
    register values in which address 0 and the listed registers are common;
    the equivalence check proves the result."""
    cone = set()
    for flop in reads:
        netlist.cone(netlist.net(flop, "D"), cone)
    gates = {netlist.driver[net][0] for net in cone}

    rng = random.Random(1)
    addresses = []
    for _ in range(PATTERNS):
        draw = rng.random()
        if draw < 0.4:
            addresses.append(0)
        elif draw < 0.7:
            addresses.append(rng.choice([0x4, 0x8, 0xC, 0x10, 0x14, 0x20, 0x24, 0x3C]))
        else:
            addresses.append(rng.getrandbits(16))
    value = {}
    for bit, flop in enumerate(address):
        value[netlist.net(flop, "QN")] = sum(1 << index for index, word in enumerate(addresses)
                                             if not word >> bit & 1)

    order, done = [], set()
    for start in gates:
        stack = [(start, False)]
        while stack:
            inst, finished = stack.pop()
            if inst in done:
                continue
            if finished:
                done.add(inst)
                order.append(inst)
                continue
            stack.append((inst, True))
            for _, net in netlist.inputs(inst):
                source = netlist.driver.get(net, (None,))[0]
                if source in gates and source not in done:
                    stack.append((source, False))
    for inst in order:
        inputs = {}
        for pin, net in netlist.inputs(inst):
            if net not in value:
                value[net] = rng.getrandbits(PATTERNS)
            inputs[pin] = value[net]
        cell = netlist.components[inst]
        if cell not in functions:
            fail(f"no function for {cell}")
        for pin, function in functions[cell].items():
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
            value[netlist.pin_net[inst, pin]] = eval(expression, {}, inputs) & MASK

    zero = sum(1 << index for index, word in enumerate(addresses) if word == 0)
    enable = ~value[netlist.net(valid, "QN")] & value[netlist.net(write, "QN")] & MASK
    found = {}
    for name, target in (("zero", zero), ("enable", enable)):
        matches = [net for net in cone if value.get(net) == target]
        if not matches:
            fail(f"no net of the read path carries the {name} term")
        found[name] = matches
    return found


def main():
    parser = argparse.ArgumentParser(description="Plans the top's metal ECO on spare cells.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM"))
    arguments = parser.parse_args()

    netlist = Netlist(*read_def(arguments.def_file))

    # ---- Registers --------------------------------------------------------
    address = [netlist.find(ADDRESS.format(bit=bit)) for bit in range(16)]
    valid = netlist.find(r"u_register_port\.access_valid\$")
    write = netlist.find(r"u_register_port\.access_write\$")
    read_bit = netlist.find(r"u_register_file\.read_data\[0\]\$")
    aligned = [netlist.find(rf"u_raw_distributor{eye}\.aligned\$") for eye in (0, 1)]
    rows = [name for name in netlist.components if re.match(r"u_register_file\.frame_rows\[\d+\]\$", plain(name))]
    if len(rows) != 12:
        fail(f"{len(rows)} FRAME_ROWS flops, 12 expected")

    command = set(address) | {valid, write}
    enable = write_enable(netlist, set(rows), command)

    # ---- Gates ------------------------------------------------------------
    # The read path of release 1.1 already decodes address 0x0000 and the
    # read enable, so the ID bit takes one AO21 into read_data[0]. The lock
    # ANDs the aligned flops' inverted outputs, which are high while no frame
    # has started, beside the flops in the channel, and carries the result
    # 312 um to the FRAME_ROWS write enable by the register file.
    reads = [name for name in netlist.components if re.match(r"u_register_file\.read_data\[\d+\]\$", plain(name))]
    terms = read_terms(netlist, cell_functions(arguments.libs), address, valid, write, reads)
    near = lambda net: math.dist(netlist.places[netlist.driver[net][0]], netlist.places[read_bit])
    zero = min(terms["zero"], key=near)
    read_enable = min(terms["enable"], key=near)
    register_file = [netlist.places[inst] for inst, _ in netlist.loads.get(enable, [])] + \
                    [netlist.places[netlist.driver[enable][0]]]
    qn = lambda inst: netlist.net(inst, "QN")
    # Each gate: master, inputs by pin, output pin, output net, and the places
    # that it is drawn to
    gates = [
        ("AO21x1_ASAP7_75t_R", {"A1": zero, "A2": read_enable, "B": netlist.net(read_bit, "D")},
         "Y", "eco_read_data_0", [netlist.places[read_bit]]),
        ("AND2x2_ASAP7_75t_R", {"A": qn(aligned[0]), "B": qn(aligned[1])},
         "Y", "eco_rows_unlocked", [netlist.places[flop] for flop in aligned]),
        ("AND2x2_ASAP7_75t_R", {"A": enable, "B": "eco_rows_unlocked"}, "Y", "eco_rows_write", register_file),
    ]

    # ---- Spares -----------------------------------------------------------
    # Each gate takes the nearest free spare of its master to the mean place
    # of the cells that it is drawn to.
    spares = {}
    for name, master in netlist.components.items():
        if SPARE.match(name):
            spares.setdefault(master, []).append(name)
    taken, chosen = set(), {}

    for master, pins, _, output, points in gates:
        if not points:
            points = [netlist.places[inst] for net in pins.values() for inst, _ in netlist.nets.get(net, [])
                      if inst in netlist.places]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        free = [name for name in spares.get(master, []) if name not in taken]
        if not free:
            fail(f"no free spare {master} is left")
        spare = min(free, key=lambda name: math.dist(netlist.places[name], (x, y)))
        taken.add(spare)
        chosen[output] = spare

    # ---- Repeaters --------------------------------------------------------
    # A net that reaches a spare from more than REPEAT_UM away is carried
    # through the chain of free spare buffers that gives the least delay by
    # a simple model of each stage: its intrinsic delay, its drive into the
    # wire's capacitance and the wire's own RC, with M4 and M5 at about 20
    # ohm and 0.19 fF per micron.
    def place(node):
        return netlist.places[node]

    def stage_delay(first, second):
        length = (abs(place(first)[0] - place(second)[0]) + abs(place(first)[1] - place(second)[1])) / 1000
        drive = DRIVE_PS_UM.get(netlist.components[first], max(DRIVE_PS_UM.values()))
        return STAGE_PS + drive * length + WIRE_PS_UM2 * length * length

    for master, pins, _, output, _ in list(gates):
        for pin, net in pins.items():
            source = chosen[net] if net in chosen else netlist.driver.get(net, (None,))[0]
            target = chosen[output]
            if source is None or math.dist(place(source), place(target)) / 1000 < REPEAT_UM:
                continue
            free = [name for name in spares.get(BUFFER, []) if name not in taken]
            best, before, pending = {source: 0.0}, {}, set([source, target] + free)
            while pending:
                node = min(pending, key=lambda name: best.get(name, math.inf))
                pending.remove(node)
                if node == target or node not in best:
                    break
                for other in pending:
                    cost = best[node] + stage_delay(node, other)
                    if cost < best.get(other, math.inf):
                        best[other] = cost
                        before[other] = node
            chain, node = [], before.get(target)
            while node is not None and node != source:
                chain.insert(0, node)
                node = before.get(node)
            carried = net
            for step, spare in enumerate(chain, 1):
                taken.add(spare)
                repeated = f"eco_{plain(net).strip('_')}_{step}" if not net.startswith("eco_") else f"{net}_{step}"
                chosen[repeated] = spare
                gates.append((BUFFER, {"A": carried}, "Y", repeated, []))
                carried = repeated
            pins[pin] = carried

    # ---- Plan -------------------------------------------------------------
    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by flow/wdu_top/metal_plan.py from {arguments.def_file}\n")
        for master, pins, pin_out, output, _ in gates:
            connections = " ".join(f"{pin} {{{plain(net)}}}" for pin, net in pins.items())
            handle.write(f"spare_gate {chosen[output]} {{{connections}}} {pin_out} {{{output}}}\n")
        handle.write(f"move_pin {{{plain(read_bit)}}} D eco_read_data_0\n")
        handle.write(f"move_loads {{{plain(enable)}}} eco_rows_write {chosen['eco_rows_write']}\n")
    for master, pins, _, output, _ in gates:
        x, y = netlist.places[chosen[output]]
        print(f"{chosen[output]:<14} {master:<22} {output:<24} at ({x / 1000:.1f}, {y / 1000:.1f}) um")
    print(f"FRAME_ROWS write enable: {plain(enable)}")


if __name__ == "__main__":
    main()
