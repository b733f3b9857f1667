#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ===========================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

from check_chains import CheckError, cell_counts, read_design, scan_flops, spare_flops, trace_chains

# ---- Design ----------------------------------------------------------------

DESIGN        = "wdu_slice"
CLOCKS        = ("clk", "cfg_clk")
RESETS        = ("rst_n", "cfg_rst_n")
SCAN_ENABLE   = "scan_en"
SCAN_IN       = "scan_in"
SCAN_OUT      = "scan_out"
CLOCK_GATE    = "ICGx1_ASAP7_75t_R"
GATE_MODEL    = "tb/models/ICGx1_ASAP7_75t_R.sv"
MACROS        = ("fakeram_256x128", "fakeram_32x46")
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

The top is shifted with the netlist of its slices after its own, and every
chain then runs through two slices:

  python3 scripts/scan_shift.py build/wdu_top/place/wdu_top.v \
    build/wdu_slice/place/wdu_slice.v --out build/scan_top
"""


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


def write_models(modules, top, platform, out, log):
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
    used = cell_counts(modules, top)
    connected = {instance.cell for module in modules.values() for instance in module.instances if instance.pins}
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


def write_bench(top, chains, out, limit):
    named = {SCAN_ENABLE: "scan_enable", SCAN_IN: "scan_input", SCAN_OUT: "scan_output"}
    for port in named:
        if port not in top.ports:
            raise CheckError(f"{top.name} has no port {port}")
    for port in (SCAN_IN, SCAN_OUT):
        if top.widths.get(port) != (chains - 1, 0):
            raise CheckError(f"{port} of {top.name} is not [{chains - 1}:0]")
    named.update({clock: "clk" for clock in CLOCKS if clock in top.ports})
    named.update({reset: "reset_n" for reset in RESETS if reset in top.ports})
    if CLOCKS[0] not in top.ports:
        raise CheckError(f"{top.name} has no port {CLOCKS[0]}")

    # Both clocks shift together, as in the shift mode.
    connections = []
    for name in top.header:
        direction = top.ports[name]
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
    text = BENCH.format(module=top.name, chains=chains, limit=limit, reset_level=1,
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
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except FileNotFoundError:
        raise CheckError(f"{what}: no program {command[0]}")

    # The whole process group is stopped at the time limit, since Verilator
    # leaves its compiler jobs running when only its driver is stopped.
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise CheckError(f"{what}: no end within {timeout} s")
    log.write(output)
    log.flush()
    if process.returncode != 0:
        tail = output.strip().splitlines()[-5:]
        raise CheckError(f"{what}: exit code {process.returncode}: {' | '.join(tail)}")
    return output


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
    parser.add_argument("netlists", nargs="*", default=[f"build/{DESIGN}/place/{DESIGN}.v"],
                        help="the design's netlist, then those of its blocks")
    parser.add_argument("--design", help="module to shift, by default the first of the first netlist")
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
        modules, top = read_design(arguments.netlists, arguments.design)
        every_flop = scan_flops(modules, top)
        flops = len(every_flop)
        instances = sum(cell_counts(modules, top).values())
        print(f"Scan shift of {' '.join(arguments.netlists)}: module {top.name}, "
              f"{instances} instances, {flops} scan flops")
        if flops == 0:
            raise CheckError("no scan flops")
        chains = len(top.bits(SCAN_IN))
        traces = {}
        chained = set()
        for chain, (chain_flops, _, inverters, reason) in enumerate(trace_chains(modules, top)):
            names = [name for name, _, _ in chain_flops]
            chained.update(names)
            traces[chain] = (len(names), inverters, reason)
            if reason:
                failures.append(f"chain {chain} trace {reason}")
            else:
                print(f"trace chain {chain}: {len(names)} QN stages and {inverters} inverters, "
                      f"first {names[0] if names else 'none'}, last {names[-1] if names else 'none'}")
        traced = sum(length for length, _, reason in traces.values() if not reason)
        spares = spare_flops(every_flop, chained)
        print(f"{len(spares)} spare flops left out")
        if not failures and traced != flops - len(spares):
            failures.append(f"the chains pass {traced} of {flops - len(spares)} scan flops")

        # Models and bench
        sources, used = write_models(modules, top, platform, arguments.out, log)
        if CLOCK_GATE in used:
            sources.append(GATE_MODEL)
        bench = write_bench(top, chains, arguments.out, flops + 2)

        # Verilator would otherwise copy each block into every instance, which
        # multiplies its time and memory by the number of slices.
        blocks = sorted({instance.cell for module in modules.values() for instance in module.instances
                         if instance.cell in modules})
        if blocks:
            settings = os.path.join(arguments.out, "blocks.vlt")
            with open(settings, "w") as handle:
                handle.write("`verilator_config\n")
                handle.writelines(f'no_inline -module "{block}"\n' for block in blocks)
            sources.append(settings)

        objects = os.path.join(arguments.out, "objects")
        shutil.rmtree(objects, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_bench",
             "--Mdir", objects, "-o", "scan_shift", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", bench] + sources + arguments.netlists,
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
            for chain in range(chains):
                if lengths.get(chain) != other_lengths.get(chain):
                    bench_failures.append(f"chain {chain}: scan_out[{chain}] is unknown after the flush, "
                                          f"which reads {flush_text(lengths.get(chain))} from one start "
                                          f"state and {flush_text(other_lengths.get(chain))} from another")
            done = None if other_done is None else done
        failures.extend(bench_failures)
        if done is None:
            failures.append("the simulation stopped before its end")
        for chain in range(chains):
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
    print(f"Scan shift: {'FAIL' if failures else 'PASS'}, {chains} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
