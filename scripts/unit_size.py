#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
UNITS = ["u_evict_intake", "u_evict_staging", "u_plane_fit", "u_sector_writer", "u_meta_cache", "u_fill_request",
         "u_fill_staging", "u_fill_decoder", "u_pass_through"]
GLUE = "reset and top-level glue"
SYNTHESIZED_NAME = re.compile(r"_\d+_")


# LIBERTY
class Cell:
    __slots__ = ("area", "flop", "memory", "inputs", "outputs", "functions")

    def __init__(self):
        self.area = None
        self.flop = False
        self.memory = False
        self.inputs = set()
        self.outputs = set()
        self.functions = {}


GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$")
STRING = re.compile(r"\"[^\"]*\"")


def read_liberty(path, cells):
    if not os.path.isfile(path):
        raise nl.CheckError(f"no Liberty file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = None
    pin = None
    pin_depth = 0
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            braces = STRING.sub("", text) if '"' in text else text
            group = GROUP.match(text)
            if group and group.group(1) == "cell" and cell is None:
                cell = Cell()
                if group.group(2) in cells:
                    raise nl.CheckError(f"cell {group.group(2)} is defined twice, again in {path}")
                cells[group.group(2)] = cell
            elif group and cell is not None and depth == 2:
                if group.group(1) in ("pin", "bus"):
                    pin = group.group(2)
                    pin_depth = depth + 1
                elif group.group(1) == "ff":
                    cell.flop = True
                elif group.group(1) == "memory":
                    cell.memory = True
            elif cell is not None and not group:
                attribute = ATTRIBUTE.match(text)
                if attribute and depth == 2 and attribute.group(1) == "area":
                    try:
                        cell.area = float(attribute.group(2))
                    except ValueError:
                        raise nl.CheckError(f"unreadable area '{attribute.group(2)}' in {path}")
                elif attribute and pin is not None and depth == pin_depth:
                    if attribute.group(1) == "direction":
                        direction = attribute.group(2).strip()
                        (cell.outputs if direction == "output" else cell.inputs).add(pin)
                    elif attribute.group(1) == "function":
                        cell.functions[pin] = attribute.group(2).strip()
            depth += braces.count("{") - braces.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < 2:
                cell = None
    if depth != 0:
        raise nl.CheckError(f"unbalanced braces in {path}")


def kind_of(cell):
    if cell.memory:
        return "macro"
    if len(cell.outputs) == 1:
        function = cell.functions.get(next(iter(cell.outputs)), "")
        if function in ("0", "1"):
            return "tie"
        if len(cell.inputs) == 1 and function == next(iter(cell.inputs)):
            return "buffer"
    return "logic"


# UNITS
def group_of_name(name):
    name = name.lstrip("\\")
    prefix = name.split(".", 1)[0] if "." in name else None
    if prefix in UNITS:
        return prefix
    if prefix == "u_reset_sync":
        return GLUE
    return None


def attribute_units(netlist, cells):
    """Unit of every instance, by name where it has one and by connection where synthesis named it afresh."""
    groups = {}
    unnamed = []
    for index, instance in enumerate(netlist.instances):
        if SYNTHESIZED_NAME.fullmatch(instance.name):
            unnamed.append(index)
        else:
            groups[index] = group_of_name(instance.name) or GLUE

    drivers = {}
    loads = collections.defaultdict(list)
    for index, instance in enumerate(netlist.instances):
        outputs = cells[instance.master].outputs
        for pin, bits in instance.pins.items():
            for bit in bits:
                if pin in outputs:
                    drivers[bit] = index
                else:
                    loads[bit].append(index)

    # A net that carries a unit prefix, or a named instance, ends the search.
    def reached(index, forward):
        found = set()
        following = []
        outputs = cells[netlist.instances[index].master].outputs
        for pin, bits in netlist.instances[index].pins.items():
            if (pin in outputs) != forward:
                continue
            for bit in bits:
                group = group_of_name(bit)
                if group:
                    found.add(group)
                    continue
                neighbours = loads.get(bit, []) if forward else [drivers[bit]] if bit in drivers else []
                for other in neighbours:
                    if other in groups:
                        found.add(groups[other])
                    else:
                        following.append(other)
        return found, following

    def cones(forward):
        result = {}
        for start in unnamed:
            if start in result:
                continue
            stack = [(start, False)]
            on_stack = set()
            while stack:
                index, expanded = stack.pop()
                if index in result:
                    continue
                found, following = reached(index, forward)
                if expanded:
                    for other in following:
                        found |= result[other]
                    result[index] = frozenset(found)
                    on_stack.discard(index)
                    continue
                on_stack.add(index)
                stack.append((index, True))
                for other in following:
                    if other in on_stack:
                        raise nl.CheckError(f"combinational loop through {netlist.instances[other].name}")
                    if other not in result:
                        stack.append((other, False))
        return result

    # A gate goes to the unit that its output reaches, else to the unit that
    # drives it. Gates shared both ways are counted with the glue.
    sinks = cones(True)
    sources = cones(False)
    for index in unnamed:
        if len(sinks[index]) == 1:
            groups[index] = next(iter(sinks[index]))
        elif len(sources[index]) == 1:
            groups[index] = next(iter(sources[index]))
        else:
            groups[index] = GLUE
    return groups


# TABLE
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="cells, flops and area of each unit in the synthesized netlist")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "dtc", "1_synth.v"))
    parser.add_argument("--liberty", nargs="*", help="Liberty files, default those in SS_LIBS")
    arguments = parser.parse_args()

    try:
        libraries = arguments.liberty if arguments.liberty is not None else os.environ.get("SS_LIBS", "").split()
        if not libraries:
            raise nl.CheckError("no Liberty files: SS_LIBS is empty and none were named")
        if not os.path.isfile(arguments.netlist):
            raise nl.CheckError(f"no netlist {arguments.netlist}")
        cells = {}
        for path in libraries:
            read_liberty(path, cells)
        netlist = nl.read_netlist(arguments.netlist)
        if not netlist.instances:
            raise nl.CheckError(f"{arguments.netlist} holds no instance")
        for instance in netlist.instances:
            cell = cells.get(instance.master)
            if cell is None:
                raise nl.CheckError(f"{instance.master} ({instance.name}) is in no Liberty file")
            if cell.area is None:
                raise nl.CheckError(f"{instance.master} has no area")
        groups = attribute_units(netlist, cells)
    except nl.CheckError as error:
        print(f"FAIL {error}")
        return 1

    # COUNTS BY UNIT
    names = UNITS + [GLUE, "macros"]
    counts = {name: collections.Counter() for name in names}
    areas = collections.Counter()
    for index, instance in enumerate(netlist.instances):
        cell = cells[instance.master]
        kind = kind_of(cell)
        name = "macros" if kind == "macro" else groups[index]
        counts[name]["cells"] += 1
        counts[name]["core"] += kind not in ("buffer", "tie")
        counts[name]["flops"] += cell.flop
        areas[name] += cell.area

    rows = []
    for name in UNITS + [GLUE]:
        rows.append([f"``{name}``" if name in UNITS else name, f"{counts[name]['cells']:,}", f"{counts[name]['core']:,}",
                     f"{counts[name]['flops']:,}", f"{areas[name]:,.1f}"])
    standard = sum((counts[name] for name in UNITS + [GLUE]), collections.Counter())
    standard_area = sum(areas[name] for name in UNITS + [GLUE])
    rows.append(["standard cells", f"{standard['cells']:,}", f"{standard['core']:,}", f"{standard['flops']:,}",
                 f"{standard_area:,.1f}"])
    rows.append([f"SRAM macros ({counts['macros']['cells']})", "", "", "", f"{areas['macros']:,.1f}"])
    rows.append(["total", "", "", "", f"{standard_area + areas['macros']:,.1f}"])
    print(rst_table(["unit", "cells", "without buffers and ties", "flops", "area um2"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
