#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl


def cut_chain(source, target):
    """Ties the scan input of one flop in the middle of the netlist low."""
    with open(source) as handle:
        text = handle.read()
    links = [match for match in re.finditer(r"\.SI\(([^()]+)\)", text)]
    if not links:
        raise SystemExit(f"no scan input in {source}")
    link = links[len(links) // 2]
    with open(target, "w") as handle:
        handle.write(text[:link.start()] + ".SI(1'b0)" + text[link.end():])
    print(f"BREAK {target}: scan input {link.group(1).strip()} tied low")


def close_gate(source, target):
    """Ties the test enable of one clock gate low, so that its flops stop in shift."""
    with open(source) as handle:
        text = handle.read()
    gates = [match for match in re.finditer(r"ICGx\w+\s+(\S+)\s*\(([^;]*?)\.SE\(([^()]+)\)", text)]
    if not gates:
        raise SystemExit(f"no clock gate in {source}")
    gate = gates[len(gates) // 2]
    start, end = gate.span(3)
    with open(target, "w") as handle:
        handle.write(text[:start] + "1'b0" + text[end:])
    print(f"BREAK {target}: test enable of {gate.group(1)} tied low")


def move_core(source, target):
    """Widens the planned core by 1 um."""
    lines = []
    with open(source) as handle:
        for line in handle:
            if line.startswith("core_width_um "):
                line = f"core_width_um {float(line.split()[1]) + 1.0:.3f}\n"
            lines.append(line)
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"BREAK {target}: core 1 um wider than planned")


def limit_clock_slew(source, target):
    """Copies the constraints and limits the clock-path slew in functional mode."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    with open(os.path.join(target, "dtc_func.sdc"), "a") as handle:
        handle.write("set_max_transition -clock_path 60 [get_clocks clk]\n")
    print(f"BREAK {target}: clock-path max transition added to dtc_func.sdc")


def main():
    parser = argparse.ArgumentParser(description="broken copies of check inputs")
    parser.add_argument("kind", choices=["cut-chain", "close-gate", "move-core", "limit-clock-slew"])
    parser.add_argument("source", nargs="?")
    parser.add_argument("target")
    arguments = parser.parse_args()
    source = arguments.source
    if arguments.kind == "cut-chain":
        cut_chain(source or nl.default_netlist(), arguments.target)
    elif arguments.kind == "close-gate":
        close_gate(source or nl.default_netlist(), arguments.target)
    elif arguments.kind == "move-core":
        move_core(source, arguments.target)
    else:
        limit_clock_slew(source, arguments.target)


if __name__ == "__main__":
    main()
