#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ===========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

# ---- Design ----------------------------------------------------------------

DESIGN        = "wdu_slice"
CHAINS        = 4
CLOCK         = "clk"
RESET         = "rst_n"
SCAN_ENABLE   = "scan_en"
SCAN_IN       = "scan_in"
SCAN_OUT      = "scan_out"
SCAN_FLOP     = re.compile(r"^SDFH")
CLOCK_GATE    = "ICGx1_ASAP7_75t_R"
GATE_MODEL    = "tb/models/ICGx1_ASAP7_75t_R.sv"
MACROS        = ("fakeram_256x128", "fakeram_32x46")
BUFFERS       = re.compile(r"^(BUF|HB)")
INVERTERS     = re.compile(r"^INV")
THREADS       = 4

# The flops start at random values, twice, so that a scan output that
# depends on them reads as unknown.
START_STATES  = (1, 2)

# ---- Kit -------------------------------------------------------------------

VTS       = ("RVT", "LVT", "SLVT")
LIBERTIES = ("asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")

HELP_EPILOG = """\
Unknown values: Verilator has two states, so the flush runs from two random
start states, and a scan output that differs between them counts as unknown.

To see the check fail, copy a netlist and exchange the nets on the .SI pins
of one flop of chain 0 and one of chain 2, about halfway along each (a
passing run prints each chain's first and last flop; follow the QN net of a
flop to the next one's SI pin):

  cp build/wdu_slice/place/wdu_slice.v /tmp/swapped.v
  (edit the two .SI pins in /tmp/swapped.v)
  python3 scripts/scan_shift.py /tmp/swapped.v --out /tmp/swapped_scan

The run must print FAIL lines that name both chains and their first wrong
bits, and exit 1. Tying one flop's .SE pin to 1'b0 instead must fail too,
though the trace still passes.
"""


class CheckError(Exception):
    pass


# ---- Netlist ---------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.DOTALL)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.instances = []
        self.loads = defaultdict(list)
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == "endmodule" and not statement:
            yield ["endmodule"]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CheckError(f"netlist ends inside a statement: {' '.join(statement[:8])}")


def identifier(token):
    return token[1:] if token.startswith("\\") else token


# Net of a one-bit expression, or None, and the index after it
def expression(words, start):
    depth = 0
    index = start
    while index < len(words):
        word = words[index]
        if word in ("(", "{", "["):
            depth += 1
        elif word in (")", "}", "]"):
            if depth == 0:
                break
            depth -= 1
        elif word == "," and depth == 0:
            break
        index += 1
    part = words[start:index]
    if len(part) == 1 and not part[0].startswith("{") and "'" not in part[0]:
        return identifier(part[0]), index
    if len(part) == 4 and part[1] == "[" and part[3] == "]":
        return f"{identifier(part[0])}[{part[2]}]", index
    return None, index


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()

    netlist = Netlist()
    ended = False
    for words in statements(text):
        keyword = words[0]
        if keyword == "module":
            if netlist.module is not None:
                raise CheckError(f"second module {words[1]}: the check takes a flat netlist")
            netlist.module = identifier(words[1])
        elif netlist.module is None or ended:
            raise CheckError(f"statement outside the module: {' '.join(words[:8])}")
        elif keyword == "endmodule":
            ended = True
        elif keyword in ("input", "output", "inout", "wire"):
            width = (0, 0)
            rest = words[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            if keyword != "wire":
                for name in rest:
                    if name != ",":
                        netlist.ports.append((keyword, identifier(name), width))
        elif keyword == "assign":
            equals = words.index("=")
            target, _ = expression(words, 1)
            source, _ = expression(words, equals + 1)
            constant = len(words) == equals + 2 and "'" in words[equals + 1]
            if target is None or (source is None and not constant):
                raise CheckError(f"assign of more than one bit: {' '.join(words[:12])}")
            if source is not None:
                netlist.aliases[target] = source
        elif len(words) >= 4 and words[2] == "(":
            cell, name = identifier(words[0]), identifier(words[1])
            pins = {}
            index = 3
            while words[index] != ")":
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != "." or words[index + 2] != "(":
                    raise CheckError(f"instance {name}: no named pin at '{' '.join(words[index:index + 4])}'")
                pin = words[index + 1]
                net, index = expression(words, index + 3)
                if words[index] != ")":
                    raise CheckError(f"instance {name}: pin {pin} is not closed")
                pins[pin] = net
                index += 1
            netlist.instances.append((cell, name, pins))
        else:
            raise CheckError(f"unparsed statement: {' '.join(words[:8])}")
    if netlist.module is None or not ended:
        raise CheckError(f"no whole module in {path}")

    for number, (cell, name, pins) in enumerate(netlist.instances):
        for pin, net in pins.items():
            if net is not None:
                netlist.loads[netlist.net(net)].append((number, pin))
    return netlist


# ---- Chain trace -----------------------------------------------------------

# Flops and scan outputs behind a net, through buffers and inverters
def stage(netlist, net):
    flops, ports = [], []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        match = re.fullmatch(rf"{SCAN_OUT}\[(\d+)\]", net)
        if match:
            ports.append((int(match.group(1)), inverters))
        for number, pin in netlist.loads[net]:
            cell, _, pins = netlist.instances[number]
            output = pins.get("Y")
            if SCAN_FLOP.match(cell) and pin == "SI":
                flops.append((number, inverters))
            elif BUFFERS.match(cell) and pin == "A" and output:
                pending.append((netlist.net(output), inverters))
            elif INVERTERS.match(cell) and pin == "A" and output:
                pending.append((netlist.net(output), inverters + 1))
    return flops, ports


def trace(netlist, chain):
    net = netlist.net(f"{SCAN_IN}[{chain}]")
    names, inverters, visited = [], 0, set()
    while True:
        flops, ports = stage(netlist, net)
        if len(flops) > 1:
            return names, inverters, f"forks after {len(names)} flops"
        if flops and ports:
            return names, inverters, f"reaches {SCAN_OUT}[{ports[0][0]}] and a flop after {len(names)} flops"
        if not flops:
            if len(ports) != 1:
                return names, inverters, f"stops after {len(names)} flops at net {net}"
            if ports[0][0] != chain:
                return names, inverters, f"ends at {SCAN_OUT}[{ports[0][0]}] after {len(names)} flops"
            return names, inverters + ports[0][1], None
        number, path = flops[0]
        if number in visited:
            return names, inverters, f"loops back after {len(names)} flops"
        visited.add(number)
        _, name, pins = netlist.instances[number]
        names.append(name)
        inverters += path
        if pins.get("QN") is None:
            return names, inverters, f"flop {name} drives nothing"
        net = netlist.net(pins["QN"])


# ---- Models ----------------------------------------------------------------

def read_macro_pins(path, macro):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    pins, name, direction, use = {}, None, None, None
    with open(path, errors="replace") as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name, direction, use = words[1], None, "SIGNAL"
            elif name and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif name and words[0] == "USE":
                use = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if use == "SIGNAL":
                    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
                    base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
                    top, _ = pins.get(base, (0, direction))
                    pins[base] = (max(top, bit), direction)
                name = None
    if not pins:
        raise CheckError(f"no signal pins for {macro} in {path}")
    return pins


def macro_stub(macro, pins):
    lines = [f"module {macro} ("]
    declarations = []
    for base, (top, direction) in sorted(pins.items()):
        if direction not in ("input", "output"):
            raise CheckError(f"{macro} pin {base} has direction {direction}")
        declarations.append(f"  {direction} wire [{top}:0] {base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for base, (top, direction) in sorted(pins.items()):
        if direction == "output":
            lines.append(f"  assign {base} = 'x;")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_models(netlist, platform, out, log):
    libraries = [os.path.join(platform, "lib", "NLDM", name.format(vt=vt)) for vt in VTS for name in LIBERTIES]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"no Liberty file {missing[0]}")

    cells = os.path.join(out, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {cells}"
    run(["yosys", "-q", "-l", os.path.join(out, "cells.log"), "-p", script], log, "cell models")
    with open(cells) as handle:
        modelled = set(re.findall(r"^module (\S+)\(", handle.read(), re.MULTILINE))

    # Physical cells have no function and no pins, and get empty modules.
    used = defaultdict(int)
    connected = set()
    for cell, _, pins in netlist.instances:
        used[cell] += 1
        if pins:
            connected.add(cell)
    stubs = [f"// {'=' * 75}\n// stubs.sv\n// Macro stubs and empty physical cells\n// {'=' * 75}\n"]
    for cell in sorted(used):
        if cell in modelled or cell == CLOCK_GATE:
            continue
        if cell in MACROS:
            pins = read_macro_pins(os.path.join(platform, "lef", f"{cell}.lef"), cell)
            stubs.append(macro_stub(cell, pins))
        elif cell not in connected:
            stubs.append(f"module {cell};\nendmodule\n")
        else:
            raise CheckError(f"no model for cell {cell} ({used[cell]} instances)")
    with open(os.path.join(out, "stubs.sv"), "w") as handle:
        handle.write("\n".join(stubs))
    return [cells, os.path.join(out, "stubs.sv")], used


# ---- Bench -----------------------------------------------------------------

BENCH = """\
// ===========================================================================
// scan_shift_bench.sv
// Scan shift through every chain of {module}
// ===========================================================================

module scan_shift_bench;
  timeunit      1ns;
  timeprecision 1ps;

  localparam int CHAINS  = {chains};
  localparam int LIMIT   = {limit};
  localparam int HISTORY = 4 * LIMIT + 8;

  logic              clk = 0;
  logic              reset_n = {reset_level};
  logic              scan_enable = 1;
  logic [CHAINS-1:0] scan_input = '0;
  wire  [CHAINS-1:0] scan_output;

  {module} dut (
{connections}
  );

  logic sent [CHAINS][HISTORY];
  logic seen [CHAINS][HISTORY];
  int   cycle_count = 0;
  int   seed = 1;
  int   length [CHAINS];
  logic inverted [CHAINS];
  int   step_start;
  int   pattern_start;
  int   longest;
  int   mismatches;
  int   waiting;
  int   bit_index;
  string part;
  bit   stopped;
  logic [CHAINS-1:0] bits;

  // The outputs are sampled before the rising edge, so that a bit sent in
  // one cycle comes out a chain's length of cycles later.
  task automatic shift(input logic [CHAINS-1:0] bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycle_count] = scan_output[chain];
      sent[chain][cycle_count] = bits[chain];
    end
    scan_input = bits;
    #5 clk = 1;
    #5 clk = 0;
    cycle_count++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));

    // Flush
    repeat (LIMIT) shift('0);
    step_start = cycle_count;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted[chain] = scan_output[chain];
      length[chain] = 0;
    end

    // Step
    while (cycle_count - step_start <= LIMIT) begin
      shift('1);
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] == 0 && seen[chain][cycle_count - 1] !== inverted[chain])
          length[chain] = cycle_count - 1 - step_start;
      waiting = 0;
      for (int chain = 0; chain < CHAINS; chain++) if (length[chain] == 0) waiting++;
      if (waiting == 0) break;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("FAIL chain %0d: scan_out[%0d] did not follow a step at scan_in[%0d] within %0d cycles",
                 chain, chain, chain, LIMIT);
        stopped = 1;
      end
      $display("chain %0d length %0d inverted %0d", chain, length[chain], inverted[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
    if (stopped) begin
      $display("done cycles %0d", cycle_count);
      $finish;
    end

    // Random pattern
    pattern_start = cycle_count;
    repeat (2 * longest + 1) begin
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = $random(seed);
      shift(bits);
    end

    // Comparison
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int cycle = step_start + length[chain]; cycle < cycle_count; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
          if (mismatches < {shown}) begin
            bit_index = cycle - length[chain] - step_start;
            part = "step";
            if (cycle - length[chain] >= pattern_start) begin
              bit_index = cycle - length[chain] - pattern_start;
              part = "pattern";
            end
            $display("FAIL chain %0d %s bit %0d: scan_out[%0d] read %b in cycle %0d, expected %b",
                     chain, part, bit_index, chain, seen[chain][cycle], cycle,
                     sent[chain][cycle - length[chain]] ^ inverted[chain]);
          end
          mismatches++;
        end
      end
      $display("chain %0d mismatches %0d of %0d", chain, mismatches, cycle_count - step_start - length[chain]);
    end
    $display("done cycles %0d", cycle_count);
    $finish;
  end
endmodule
"""


def write_bench(netlist, out, limit):
    named = {CLOCK: "clk", RESET: "reset_n", SCAN_ENABLE: "scan_enable", SCAN_IN: "scan_input",
             SCAN_OUT: "scan_output"}
    ports = {name: (direction, width) for direction, name, width in netlist.ports}
    for port in named:
        if port not in ports:
            raise CheckError(f"{netlist.module} has no port {port}")
    for port in (SCAN_IN, SCAN_OUT):
        if ports[port][1] != (CHAINS - 1, 0):
            raise CheckError(f"{port} is [{ports[port][1][0]}:{ports[port][1][1]}], not [{CHAINS - 1}:0]")

    connections = []
    for direction, name, width in netlist.ports:
        if name in named:
            value = named[name]
        elif direction == "input":
            value = "'0"
        elif direction == "output":
            value = ""
        else:
            raise CheckError(f"port {name} is {direction}")
        connections.append(f"    .{name:<18} ({value})")

    # Reset stays released, so that the clock gates open on their test
    # enable alone.
    text = BENCH.format(module=netlist.module, chains=CHAINS, limit=limit, reset_level=1,
                        connections=",\n".join(connections), shown=5)
    path = os.path.join(out, "scan_shift_bench.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ---- Runs ------------------------------------------------------------------

def run(command, log, what, timeout=600):
    log.write(f"$ {' '.join(command[:6])}{' ...' if len(command) > 6 else ''}\n")
    log.flush()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{what}: no program {command[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what}: no end within {timeout} s")
    log.write(result.stdout)
    log.flush()
    if result.returncode != 0:
        tail = result.stdout.strip().splitlines()[-5:]
        raise CheckError(f"{what}: exit code {result.returncode}: {' | '.join(tail)}")
    return result.stdout


def flush_text(result):
    if result is None:
        return "nothing"
    return f"length {result[0]} and value {result[1]}"


def read_results(output):
    lengths, mismatches, failures, done = {}, {}, [], None
    for line in output.splitlines():
        if not line.strip() or re.match(r"^- \S+:\d+: Verilog \$finish$", line):
            continue
        match = re.fullmatch(r"chain (\d+) length (\d+) inverted ([01x])", line)
        if match:
            lengths[int(match.group(1))] = (int(match.group(2)), match.group(3))
            continue
        match = re.fullmatch(r"chain (\d+) mismatches (\d+) of (\d+)", line)
        if match:
            mismatches[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.fullmatch(r"FAIL (.*)", line)
        if match:
            failures.append(match.group(1))
            continue
        match = re.fullmatch(r"done cycles (\d+)", line)
        if match:
            done = int(match.group(1))
            continue
        failures.append(f"unparsed simulator line: {line}")
    return lengths, mismatches, failures, done


# ---- Main ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Shifts a flush and a random pattern through every scan chain of a netlist "
                    "in Verilator, with cell models read from the ASAP7 Liberty files.",
        epilog=HELP_EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", nargs="?", default=f"build/{DESIGN}/place/{DESIGN}.v")
    parser.add_argument("--out", default=f"build/{DESIGN}/scan_shift", help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="simulation limit in seconds")
    arguments = parser.parse_args()

    started = time.time()
    failures = []
    try:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        if not os.environ.get("FLOW_HOME") or not os.path.isdir(platform):
            raise CheckError(f"no ASAP7 platform under FLOW_HOME ({platform})")
        for program in ("yosys", "verilator"):
            if shutil.which(program) is None:
                raise CheckError(f"no program {program}")
        if not os.path.isfile(GATE_MODEL):
            raise CheckError(f"no clock gate model {GATE_MODEL}")
        os.makedirs(arguments.out, exist_ok=True)
        log = open(os.path.join(arguments.out, "scan_shift.log"), "w")

        # Netlist and trace
        netlist = read_netlist(arguments.netlist)
        flops = sum(1 for cell, _, _ in netlist.instances if SCAN_FLOP.match(cell))
        print(f"Scan shift of {arguments.netlist}: module {netlist.module}, "
              f"{len(netlist.instances)} instances, {flops} scan flops")
        if flops == 0:
            raise CheckError("no scan flops")
        traces = {}
        for chain in range(CHAINS):
            names, inverters, reason = trace(netlist, chain)
            traces[chain] = (len(names), inverters, reason)
            if reason:
                failures.append(f"chain {chain} trace {reason}")
            else:
                print(f"trace chain {chain}: {len(names)} QN stages and {inverters} inverters, "
                      f"first {names[0] if names else 'none'}, last {names[-1] if names else 'none'}")
        traced = sum(length for length, _, reason in traces.values() if not reason)
        if not failures and traced != flops:
            failures.append(f"the chains pass {traced} of {flops} scan flops")

        # Models and bench
        sources, used = write_models(netlist, platform, arguments.out, log)
        if CLOCK_GATE in used:
            sources.append(GATE_MODEL)
        bench = write_bench(netlist, arguments.out, flops + 2)
        objects = os.path.join(arguments.out, "objects")
        shutil.rmtree(objects, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_bench",
             "--Mdir", objects, "-o", "scan_shift", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", bench] + sources + [arguments.netlist],
            log, "build", arguments.timeout)
        built = time.time()

        # Two start states
        results = []
        for start in START_STATES:
            output = run([os.path.join(objects, "scan_shift"), f"+seed={arguments.seed}",
                          "+verilator+rand+reset+2", f"+verilator+seed+{start}", "+verilator+quiet"],
                         log, "simulation", arguments.timeout)
            results.append(read_results(output))
        simulated = time.time()

        # Results
        lengths, mismatches, bench_failures, done = results[0]
        for start, (other_lengths, other_mismatches, other_failures, other_done) in \
                zip(START_STATES[1:], results[1:]):
            for failure in other_failures:
                bench_failures.append(f"start state {start}: {failure}")
            for chain in range(CHAINS):
                if lengths.get(chain) != other_lengths.get(chain):
                    bench_failures.append(f"chain {chain}: scan_out[{chain}] is unknown after the flush, "
                                          f"which reads {flush_text(lengths.get(chain))} from one start "
                                          f"state and {flush_text(other_lengths.get(chain))} from another")
            done = None if other_done is None else done
        failures.extend(bench_failures)
        if done is None:
            failures.append("the simulation stopped before its end")
        for chain in range(CHAINS):
            if chain not in lengths:
                failures.append(f"chain {chain}: no length from the flush")
                continue
            length, inverted = lengths[chain]
            stages, inverters, reason = traces[chain]
            expected = (stages + inverters) % 2
            line = f"chain {chain}: {length} flops, output {'inverted' if inverted == '1' else 'true'}"
            if chain in mismatches:
                line += f", {mismatches[chain][1] - mismatches[chain][0]} of {mismatches[chain][1]} bits right"
            print(line)
            if reason:
                continue
            if length != stages:
                failures.append(f"chain {chain}: shifts {length} cycles, and its trace passes {stages} flops")
            elif inverted != str(expected):
                failures.append(f"chain {chain}: output {'inverted' if inverted == '1' else 'true'} after "
                                f"{stages} QN stages and {inverters} inverters")
            if chain not in mismatches and not bench_failures:
                failures.append(f"chain {chain}: no comparison from the simulation")
        print(f"Seed {arguments.seed}, {done} cycles from each of {len(START_STATES)} start states; "
              f"build {built - started:.0f} s, simulation {simulated - built:.0f} s")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot check: {error}")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"Scan shift: {'FAIL' if failures else 'PASS'}, {CHAINS} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
