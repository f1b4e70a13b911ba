#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

CHAINS = 16
PATTERN_BITS = 160
SIMULATION_SECONDS = 900


def trace_chain(chain, drivers, liberty):
    """Walks from scan_out back to scan_in and returns the flops in shift order and the inversions."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise nl.CheckError(f"chain {chain} loops at net {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise nl.CheckError(f"chain {chain} is cut: net {net} has no driver")
        if driver == f"scan_in[{chain}]":
            break
        if isinstance(driver, str):
            raise nl.CheckError(f"chain {chain} starts at port {driver}, not at scan_in[{chain}]")
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        if re.match(r"SDFHx\d", instance.master) and pin == "QN":
            flops.append(instance.name)
            inversions += 1
            net = instance.pins["SI"][0] if instance.pins.get("SI") else None
            if net is None or net.startswith("1'b"):
                raise nl.CheckError(f"chain {chain} is cut at {instance.name}/SI")
            continue
        pins, stateful = liberty.get(instance.master, ([], True))
        inputs = [name for name, direction, _ in pins if direction == "input"]
        function = next((function for name, direction, function in pins if name == pin), None)
        if stateful or len(inputs) != 1 or function not in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
            raise nl.CheckError(f"chain {chain} passes through {instance.master} {instance.name}/{pin}")
        if function.replace("(", "").startswith("!"):
            inversions += 1
        net = instance.pins[inputs[0]][0]
    flops.reverse()
    return flops, inversions


def make_patterns(cycles):
    """One bit a cycle for each chain: alternating, walking one, walking zero, then random bits."""
    patterns = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        bits = [index % 2 for index in range(32)]
        bits += [1 if index == chain + 4 else 0 for index in range(32)]
        bits += [0 if index == chain + 4 else 1 for index in range(32)]
        bits += [generator.randint(0, 1) for _ in range(PATTERN_BITS - len(bits))]
        bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
        patterns.append(bits)
    return patterns


def write_bench(netlist, path, pattern_file, trace_file, cycles):
    held = {"clk", "rst_n", "scan_en", "scan_in"}
    connections = [".clk(clk)", ".rst_n(1'b1)", ".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for name, width in sorted(netlist.inputs.items()):
        if name not in held:
            connections.append(f".{name}({1 if width is None else abs(width[0] - width[1]) + 1}'d0)")
    ports = ",\n    ".join(connections)
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  reg [15:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

  {netlist.module} dut (
    {ports}
  );

  initial begin
    $readmemh("{pattern_file}", pattern);
    trace = $fopen("{trace_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #2.5 clk = 1'b1;
      #2.5 clk = 1'b0;
      $fdisplay(trace, "%b", scan_out);
    end
    $fclose(trace);
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a stitched netlist")
    parser.add_argument("netlist", nargs="?", help="netlist file, default the newest stitched netlist")
    parser.add_argument("--work", default=os.path.join(nl.CHECKS, "scan_shift"))
    arguments = parser.parse_args()
    started = time.time()

    try:
        path = arguments.netlist or nl.default_netlist()
        print(f"SCAN netlist {path}")
        netlist = nl.read_netlist(path)
        os.makedirs(arguments.work, exist_ok=True)
        models, liberty = nl.build_models(netlist, os.path.join(arguments.work, "models"))
        outputs = nl.cell_directions({instance.master for instance in netlist.instances}, liberty)
        drivers = nl.driver_map(netlist, outputs)

        # CHAINS FROM THE NETLIST
        chains = [trace_chain(chain, drivers, liberty) for chain in range(CHAINS)]
        scan_flops = {instance.name for instance in netlist.instances if re.match(r"SDFHx\d", instance.master)}
        on_chains = [flop for flops, _ in chains for flop in flops]
        if len(on_chains) != len(set(on_chains)):
            raise nl.CheckError("a scan flop sits on two chains")
        missing = scan_flops - set(on_chains)
        if missing:
            raise nl.CheckError(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[:3]}")
    except nl.CheckError as error:
        print(f"FAIL {error}")
        return 1

    # SIMULATION
    longest = max(len(flops) for flops, _ in chains)
    cycles = longest + PATTERN_BITS + 8
    patterns = make_patterns(cycles)
    pattern_file = os.path.join(arguments.work, "pattern.hex")
    trace_file = os.path.join(arguments.work, "scan_out.txt")
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")
    write_bench(netlist, bench, pattern_file, trace_file, cycles)
    if os.path.exists(trace_file):
        os.remove(trace_file)

    binary = os.path.join(arguments.work, "scan_shift.vvp")
    try:
        subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, path] + models,
                       check=True, timeout=SIMULATION_SECONDS, capture_output=True, text=True)
        subprocess.run(["vvp", "-n", binary], check=True, timeout=SIMULATION_SECONDS, capture_output=True, text=True)
    except FileNotFoundError as error:
        print(f"FAIL simulator missing: {error}")
        return 1
    except subprocess.CalledProcessError as error:
        print(f"FAIL {' '.join(error.cmd[:2])} stopped with {error.returncode}: {(error.stdout + error.stderr)[-800:]}")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL the simulation took longer than {SIMULATION_SECONDS} s")
        return 1

    with open(trace_file) as handle:
        trace = [line.strip() for line in handle if line.strip()]
    if len(trace) != cycles or any(not re.fullmatch(r"[01xz]{16}", line) for line in trace):
        print(f"FAIL the trace holds {len(trace)} readable lines for {cycles} cycles")
        return 1

    # CHECK EVERY CHAIN
    # After edge c the output shows the input of edge c - length + 1,
    # inverted once for every QN link and inverter on the way.
    failures = 0
    print(f"SCAN {'chain':>5} {'flops':>6} {'inversions':>10}  result")
    for chain, (flops, inversions) in enumerate(chains):
        length = len(flops)
        bits = [line[CHAINS - 1 - chain] for line in trace]
        wrong = 0
        for cycle in range(length - 1, length - 1 + PATTERN_BITS):
            expected = patterns[chain][cycle - length + 1] ^ (inversions & 1)
            if bits[cycle] != str(expected):
                wrong += 1
        verdict = "PASS" if wrong == 0 else f"FAIL {wrong} of {PATTERN_BITS} bits wrong"
        failures += wrong != 0
        print(f"SCAN {chain:>5} {length:>6} {inversions:>10}  {verdict}")

    total = sum(len(flops) for flops, _ in chains)
    print(f"SCAN {total} flops in {CHAINS} chains of {min(len(f) for f, _ in chains)} to {longest}, "
          f"{cycles} shift cycles, {time.time() - started:.0f} s")
    print("PASS scan shift" if failures == 0 else f"FAIL scan shift on {failures} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
