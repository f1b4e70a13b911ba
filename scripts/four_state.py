#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = os.path.join(ROOT, "scripts", "four_state_tb.sv")
MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"]
TIMEOUT = 600


def run(command, what, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        raise nl.CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise nl.CheckError(f"{what} took longer than {TIMEOUT} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise nl.CheckError(f"{what} stopped with {result.returncode}, see {log}: {(result.stdout + result.stderr)[-600:]}")
    return result.stdout


# Icarus does not take the unpacked array parameters of the plane fit, so
# the RTL is elaborated by Yosys, with its processes and hierarchy kept, and
# written back as Verilog.
def elaborate_rtl(work):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, path) for path in design["files"]]
    library = nl.LIBERTY_DIR
    output = os.path.join(work, "dtc_rtl.v")
    script = [f"read_liberty -lib -ignore_miss_dir {library}/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"]
    script += [f"read_liberty -lib -ignore_miss_dir {library}/{macro}.lib" for macro in MACROS]
    blackboxes = " ".join(f"--blackboxed-module {macro}" for macro in MACROS)
    script += [f"read_slang --top {design['top']} --ignore-assertions {blackboxes} {' '.join(files)}",
               f"hierarchy -check -top {design['top']}", "proc", "opt_clean", f"write_verilog -noattr {output}"]
    command_file = os.path.join(work, "elaborate.ys")
    with open(command_file, "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", command_file], "Yosys elaboration", os.path.join(work, "elaborate.log"))
    return output


def simulate(label, design_files, work, plusargs):
    binary = os.path.join(work, f"{label}.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", BENCH] + design_files,
        f"iverilog on the {label}", os.path.join(work, f"{label}_compile.log"))
    output = run(["vvp", "-n", binary] + plusargs, f"the {label} simulation", os.path.join(work, f"{label}.log"))
    lines = [line for line in output.splitlines() if line.startswith("FOUR-STATE")]
    for line in lines:
        print(line.replace("FOUR-STATE", f"FOUR-STATE {label}", 1))
    verdicts = [line for line in lines if line in ("FOUR-STATE PASS", "FOUR-STATE FAIL")]
    if len(verdicts) != 1:
        raise nl.CheckError(f"the {label} simulation printed no verdict")
    return verdicts[0].endswith("PASS")


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the control outputs")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "dtc", "1_synth.v"),
                        help="netlist to simulate after the RTL, 'none' for the RTL alone")
    parser.add_argument("--unknown-pass-valid", action="store_true", help="leave pt_in_valid unknown")
    parser.add_argument("--work", default=os.path.join(nl.CHECKS, "four_state"))
    arguments = parser.parse_args()
    plusargs = ["+unknown_pass_valid"] if arguments.unknown_pass_valid else []
    os.makedirs(arguments.work, exist_ok=True)
    results = []
    try:
        # RTL
        started = time.time()
        models = os.path.join(arguments.work, "models")
        os.makedirs(models, exist_ok=True)
        gate_model = os.path.join(models, "icg.v")
        nl.write_cell_models({"ICGx2_ASAP7_75t_L"}, {}, gate_model)
        macro_models = nl.write_macro_models(set(MACROS), models)
        rtl = elaborate_rtl(arguments.work)
        print("FOUR-STATE rtl elaborated by Yosys (read_slang, proc), since Icarus does not take the unpacked "
              "array parameters of plane_fit")
        results.append(simulate("rtl", [rtl, gate_model] + macro_models, arguments.work, plusargs))
        print(f"FOUR-STATE rtl took {time.time() - started:.0f} s")

        # NETLIST
        if arguments.netlist != "none":
            started = time.time()
            print(f"FOUR-STATE netlist {arguments.netlist}")
            netlist = nl.read_netlist(arguments.netlist)
            cell_models, _ = nl.build_models(netlist, os.path.join(arguments.work, "netlist_models"))
            results.append(simulate("netlist", [arguments.netlist] + cell_models, arguments.work, plusargs))
            print(f"FOUR-STATE netlist took {time.time() - started:.0f} s")
    except nl.CheckError as error:
        print(f"FAIL {error}")
        return 1

    passed = all(results)
    print("PASS four-state reset" if passed else "FAIL four-state reset")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
