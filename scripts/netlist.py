import glob
import gzip
import os
import re
import subprocess

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIBERTY_DIR = os.path.join(PLATFORM, "lib", "NLDM")
BUILD = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build")
CHECKS = os.path.normpath(os.path.join(BUILD, "checks"))
STAGES = ["6_final", "5_3_fill", "5_2_eco", "5_2_detail_route", "5_1_global_route", "4_2_repair", "4_1_cts",
          "3_4_detail_place", "3_3_scan_stitch"]


class CheckError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = {}
        self.outputs = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, ports):
        bits = []
        for name, width in ports.items():
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        return bits


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


def parse_expression(tokens, position):
    """Returns the bits of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return [name], position


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/")]
    netlist = Netlist()
    position = 0
    count = len(tokens)
    while position < count and tokens[position] != "module":
        position += 1
    if position == count:
        raise CheckError(f"{path} holds no module")
    netlist.module = tokens[position + 1]
    while tokens[position] != ";":
        position += 1
    position += 1

    while position < count:
        token = tokens[position]
        if token == "endmodule":
            if "module" in tokens[position:]:
                raise CheckError(f"{path} holds more than one module")
            return netlist
        statement_end = position
        while tokens[statement_end] != ";":
            statement_end += 1
        if token in ("input", "output", "inout", "wire"):
            width = None
            cursor = position + 1
            if tokens[cursor] == "[":
                width = (int(tokens[cursor + 1]), int(tokens[cursor + 3]))
                cursor += 5
            for name in tokens[cursor:statement_end]:
                if name == ",":
                    continue
                if token == "input":
                    netlist.inputs[name] = width
                elif token == "output":
                    netlist.outputs[name] = width
        elif token == "assign":
            equals = tokens.index("=", position)
            left, _ = parse_expression(tokens, position + 1)
            right, _ = parse_expression(tokens, equals + 1)
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths near {' '.join(tokens[position:statement_end])}")
            netlist.assigns += list(zip(left, right))
        else:
            master = token
            name = tokens[position + 1]
            if name.startswith("\\"):
                name = name[1:]
            if tokens[position + 2] != "(":
                raise CheckError(f"unparsed statement: {' '.join(tokens[position:statement_end + 1])[:200]}")
            pins = {}
            cursor = position + 3
            while tokens[cursor] != ")":
                if tokens[cursor] == ",":
                    cursor += 1
                    continue
                if tokens[cursor] != "." or tokens[cursor + 2] != "(":
                    raise CheckError(f"unparsed connection in {name}: {' '.join(tokens[cursor:cursor + 6])}")
                pin = tokens[cursor + 1]
                if tokens[cursor + 3] == ")":
                    pins[pin] = []
                    cursor += 4
                    continue
                bits, cursor = parse_expression(tokens, cursor + 3)
                if tokens[cursor] != ")":
                    raise CheckError(f"unparsed connection {name}/{pin}")
                pins[pin] = bits
                cursor += 1
            netlist.instances.append(Instance(name, master, pins))
        position = statement_end + 1
    raise CheckError(f"{path} has no endmodule")


def driver_map(netlist, outputs):
    """Net to its driver: an (instance, pin) pair, or the name of an input port."""
    drivers = {}
    for bit in netlist.port_bits(netlist.inputs):
        drivers[bit] = bit
    for instance in netlist.instances:
        for pin in outputs.get(instance.master, ()):
            for bit in instance.pins.get(pin, []):
                if bit in drivers:
                    raise CheckError(f"net {bit} has two drivers")
                drivers[bit] = (instance, pin)
    for left, right in netlist.assigns:
        drivers[left] = ("assign", right)
    return drivers


# LIBERTY
def liberty_files(flavors):
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    files = []
    for flavor in sorted(flavors):
        if flavor not in names:
            raise CheckError(f"no Liberty flavor for cells ending _{flavor}")
        for group in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ"):
            found = sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_{names[flavor]}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no {group} {names[flavor]} TT Liberty in {LIBERTY_DIR}")
            files.append(found[-1])
    return files


def read_liberty_cells(paths):
    """Cell name to its pins (name, direction, function), and whether it holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
                if group and depth == 1 and group.group(1) == "cell":
                    cell = [[], False]
                    cells[group.group(2)] = cell
                elif group and depth == 2 and cell is not None:
                    if group.group(1) == "pin":
                        pin = [group.group(2), None, None]
                        cell[0].append(pin)
                    elif group.group(1) in ("ff", "latch", "statetable"):
                        cell[1] = True
                elif depth == 3 and pin is not None:
                    attribute = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if attribute:
                        pin[1 if attribute.group(1) == "direction" else 2] = attribute.group(2).strip()
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
    return {name: ([tuple(pin) for pin in pins], stateful) for name, (pins, stateful) in cells.items()}


# SEQUENTIAL CELL MODELS
# The Liberty functions cover only combinational cells, so the few sequential
# families in use get behavioural models here.
# A rise from 0 to X is a posedge in Verilog, so a flop behind a clock gate
# with an unknown enable would load as if the gate were open. The flop
# models load X on such an edge instead.
SEQUENTIAL = [
    (r"SDFHx\d", ["CLK", "D", "SE", "SI"], ["QN"], """
  always @(posedge CLK) QN <= CLK === 1'b1 ? ~(SE ? SI : D) : 1'bx;"""),
    (r"DFFHQNx\d", ["CLK", "D"], ["QN"], """
  always @(posedge CLK) QN <= CLK === 1'b1 ? ~D : 1'bx;"""),
    (r"DFFHQx\d", ["CLK", "D"], ["Q"], """
  always @(posedge CLK) Q <= CLK === 1'b1 ? D : 1'bx;"""),
    # The Liberty names are swapped on this cell: a low RESETN sets QN, and a
    # low SETN clears it, which wins when both are low.
    (r"DFFASRHQNx\d", ["CLK", "D", "RESETN", "SETN"], ["QN"], """
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= CLK === 1'b1 ? ~D : 1'bx;"""),
    (r"ICGx\d+\w*", ["CLK", "ENA", "SE"], ["GCLK"], """
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;"""),
]


def sequential_model(master):
    family = master.rsplit("_ASAP7", 1)[0]
    for pattern, inputs, outputs, body in SEQUENTIAL:
        if re.fullmatch(pattern, family):
            return inputs, outputs, body
    return None


def cell_directions(masters, liberty):
    """Output pins of every master, for tracing drivers."""
    outputs = {}
    for master in masters:
        model = sequential_model(master)
        if model:
            outputs[master] = set(model[1])
        elif master in liberty:
            outputs[master] = {pin for pin, direction, _ in liberty[master][0] if direction == "output"}
        elif master.startswith("fakeram"):
            outputs[master] = {"rd_out"}
        else:
            outputs[master] = set()
    return outputs


def liberty_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return expression.replace('"', "")


def write_cell_models(masters, liberty, path, physical=()):
    lines = []
    for master in sorted(masters):
        if master.startswith("fakeram"):
            continue
        # Taps and fill have no signal pins and no Liberty cell.
        if master in physical and master not in liberty:
            lines.append(f"module {master} ();\nendmodule\n")
            continue
        model = sequential_model(master)
        if model:
            inputs, outputs, body = model
            lines.append(f"module {master} ({', '.join(inputs + outputs)});")
            lines.append(f"  input {', '.join(inputs)};")
            kind = "output" if "assign" in body else "output reg"
            lines.append(f"  {kind} {', '.join(outputs)};{body}")
            lines.append("endmodule\n")
            continue
        if master not in liberty:
            raise CheckError(f"no Liberty cell and no model for {master}")
        pins, stateful = liberty[master]
        if stateful:
            raise CheckError(f"{master} holds state and has no behavioural model")
        inputs = [pin for pin, direction, _ in pins if direction == "input"]
        outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
        names = inputs + [pin for pin, _ in outputs]
        lines.append(f"module {master} ({', '.join(names)});")
        if inputs:
            lines.append(f"  input {', '.join(inputs)};")
        for pin, function in outputs:
            if function is None:
                raise CheckError(f"{master}/{pin} has no function")
            lines.append(f"  output {pin};")
            value = {"0": "1'b0", "1": "1'b1"}.get(function.strip(), liberty_expression(function))
            lines.append(f"  assign {pin} = {value};")
        lines.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Every write of the kit's fakeram models ORs the new word into the old one.
# The copy for simulation stores the word as written. With hold_output the
# read port keeps its last word while the macro is disabled, where the kit
# model drives unknowns, which a two-state simulator turns into toggles.
def write_macro_models(masters, directory, hold_output=False):
    paths = []
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    for master in sorted(masters):
        own = os.path.join(root, "macros", f"{master}.sv")
        if os.path.isfile(own):
            paths.append(os.path.normpath(own))
            continue
        kit = os.path.join(PLATFORM, "verilog", f"{master}.v")
        if not os.path.isfile(kit):
            raise CheckError(f"no model for macro {master}")
        with open(kit) as handle:
            text = handle.read()
        fixed, replaced = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
        if replaced != 1:
            raise CheckError(f"the write in {kit} is not the expected OR")
        fixed = re.sub(r"\$display\([^;]*\);", "", fixed)
        fixed = re.sub(r"\n\s*specify.*?endspecify", "", fixed, flags=re.S)
        if hold_output:
            fixed, replaced = re.subn(r"rd_out\s*<=\s*'x;", "rd_out <= rd_out;", fixed)
            if replaced != 1:
                raise CheckError(f"the disabled read in {kit} is not the expected unknown")
        path = os.path.join(directory, f"{master}.v")
        with open(path, "w") as handle:
            handle.write(fixed)
        paths.append(path)
    return paths


def build_models(netlist, directory, hold_output=False):
    """Writes the cell and macro models that a netlist needs, and returns their files."""
    os.makedirs(directory, exist_ok=True)
    masters = {instance.master for instance in netlist.instances}
    flavors = {master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master}
    liberty = read_liberty_cells(liberty_files(flavors))
    connected = {instance.master for instance in netlist.instances if instance.pins}
    cells = os.path.join(directory, "cells.v")
    write_cell_models({master for master in masters if not master.startswith("fakeram")}, liberty, cells,
                      masters - connected)
    macros = write_macro_models({master for master in masters if master.startswith("fakeram")}, directory, hold_output)
    return [cells] + macros, liberty


# DEFAULT INPUTS
def newest_database():
    for stage in STAGES:
        path = os.path.join(BUILD, "dtc", f"{stage}.odb")
        if os.path.isfile(path):
            return os.path.normpath(path)
    raise CheckError("no stitched database in build/dtc")


def netlist_from_database(database):
    """Writes the netlist of a database with OpenROAD, unless a newer copy exists."""
    os.makedirs(CHECKS, exist_ok=True)
    name = os.path.basename(database).replace(".odb", "")
    path = os.path.join(CHECKS, f"{name}.v")
    if os.path.isfile(path) and os.path.getmtime(path) > os.path.getmtime(database):
        return path
    script = os.path.join(CHECKS, f"write_{name}_{os.getpid()}.tcl")
    temporary = f"{path}.{os.getpid()}"
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {temporary}\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "3", script],
                                capture_output=True, text=True, timeout=300)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad could not write the netlist of {database}: {error}")
    os.remove(script)
    if result.returncode != 0 or not os.path.isfile(temporary):
        raise CheckError(f"openroad could not write the netlist of {database}: {result.stdout[-500:]}{result.stderr[-500:]}")
    os.replace(temporary, path)
    return path


def default_netlist():
    final = os.path.normpath(os.path.join(BUILD, "dtc", "views", "dtc.v"))
    if os.path.isfile(final):
        return final
    return netlist_from_database(newest_database())
