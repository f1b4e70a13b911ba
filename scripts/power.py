#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = [os.path.join(ROOT, path) for path in ("rtl/dtc_pkg.sv", "tb/dtc_tb_pkg.sv", "tb/crossbar_model.sv", "tb/dtc_tb.sv")]
TIMEOUT = 1200

# Each workload starts its window after the warmup, counted from the end of
# the reset sweep (idle) or of the preparation tiles. Sustained eviction
# needs the 64 staging slots full before the rate settles.
WORKLOADS = [
    ("sustained", 1200, 512),
    ("idle", 64, 512),
    ("fill", 64, 512),
]

# The bench's own signals stay out of the VCD.
TRACE_CONFIG = """`verilator_config
tracing_off -scope "dtc_tb" -levels 1
tracing_off -scope "dtc_tb.crossbar"
"""


def run(command, what, log, environment=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, env=environment)
    except FileNotFoundError:
        raise nl.CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise nl.CheckError(f"{what} took longer than {TIMEOUT} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise nl.CheckError(f"{what} stopped with {result.returncode}, see {log}: {(result.stdout + result.stderr)[-600:]}")
    return result.stdout


def build_simulation(netlist_path, work):
    binary = os.path.join(work, "obj", "Vdtc_tb")
    config = os.path.join(work, "trace.vlt")
    written = open(config).read() if os.path.isfile(config) else None
    if written != TRACE_CONFIG:
        with open(config, "w") as handle:
            handle.write(TRACE_CONFIG)
    inputs = [netlist_path, config, os.path.join(ROOT, "scripts", "netlist.py")] + BENCH
    if os.path.isfile(binary) and all(os.path.getmtime(binary) > os.path.getmtime(path) for path in inputs):
        return binary
    netlist = nl.read_netlist(netlist_path)
    models, _ = nl.build_models(netlist, os.path.join(work, "models"), hold_output=True)
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace", "--trace-underscore", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "-j", "3", "+define+DTC_POWER_DUMP", "--top-module", "dtc_tb",
         "-Mdir", os.path.join(work, "obj"), config, netlist_path] + models + BENCH,
        "the Verilator build", os.path.join(work, "build.log"))
    return binary


# Verilator ignores $dumpoff and keeps writing through the drain, so the VCD
# is cut after the last change at or before the window's end.
def cut_vcd(path, end):
    with open(path, "rb") as source, open(f"{path}.cut", "wb") as target:
        for line in source:
            if line.startswith(b"#") and int(line[1:]) > end:
                break
            target.write(line)
    os.replace(f"{path}.cut", path)


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of three workloads")
    parser.add_argument("--database", default=os.path.join(ROOT, "build", "dtc", "6_final.odb"))
    parser.add_argument("--spef", help="extracted parasitics, default the SPEF beside a final database")
    parser.add_argument("--idle-max", type=float, default=15.0, help="idle power in percent of sustained")
    parser.add_argument("--fill-max", type=float, default=40.0, help="fill-only power in percent of sustained")
    parser.add_argument("--work", default=os.path.join(nl.CHECKS, "power"))
    arguments = parser.parse_args()
    started = time.time()

    database = os.path.abspath(arguments.database)
    spef = arguments.spef
    if spef is None and os.path.basename(database) == "6_final.odb":
        spef = os.path.join(os.path.dirname(database), "6_final.spef")
    try:
        if not os.path.isfile(database):
            raise nl.CheckError(f"no database {database}")
        if spef and not os.path.isfile(spef):
            raise nl.CheckError(f"no parasitics {spef}")
        work = os.path.join(arguments.work, os.path.basename(database).replace(".odb", ""))
        os.makedirs(work, exist_ok=True)
        print(f"POWER database {database}")
        # The netlist is written into the work folder, so that a copy of a
        # database elsewhere does not replace the shared one in build/checks.
        nl.CHECKS = work
        netlist_path = nl.netlist_from_database(database)
        binary = build_simulation(netlist_path, work)
        print(f"POWER netlist {netlist_path}, simulation built after {time.time() - started:.0f} s")

        # ACTIVITY AND POWER OF EACH WORKLOAD
        results = {}
        for workload, warmup, window in WORKLOADS:
            vcd = os.path.join(work, f"{workload}.vcd")
            log = os.path.join(work, f"{workload}_sim.log")
            if os.path.isfile(vcd):
                os.remove(vcd)
            output = run([binary, f"+test=power_{workload}", f"+vcd={vcd}", f"+warmup={warmup}", f"+window={window}"],
                         f"the {workload} simulation", log)
            verdicts = re.findall(r"^BENCH (PASS|FAIL)", output, re.M)
            if "FAIL" in verdicts or verdicts[-1:] != ["PASS"]:
                failure = re.search(r"^BENCH FAIL.*$", output, re.M)
                raise nl.CheckError(f"the bench failed power_{workload}, see {log}: "
                                    f"{failure.group(0) if failure else 'no BENCH PASS'}")
            opened = re.search(r"^POWER window \S+ from (\d+) ps", output, re.M)
            closed = re.search(r"^POWER done \S+ at (\d+) ps, (\d+) fill beats and (\d+) write beats", output, re.M)
            if not opened or not closed or not os.path.isfile(vcd):
                raise nl.CheckError(f"the {workload} simulation did not report its window or write {vcd}")
            cut_vcd(vcd, int(closed.group(1)))
            fill_beats, write_beats = int(closed.group(2)), int(closed.group(3))
            expected = {"sustained": fill_beats > 0 and write_beats > 0, "idle": fill_beats == 0 and write_beats == 0,
                        "fill": fill_beats > 0 and write_beats == 0}
            if not expected[workload]:
                raise nl.CheckError(f"the {workload} window has {fill_beats} fill beats and {write_beats} write beats")
            environment = dict(os.environ, POWER_DB=database, POWER_VCD=vcd, POWER_SCOPE="dtc_tb/dut",
                               POWER_SPEF=spef or "", THREADS="3", PLATFORM_DIR=nl.PLATFORM,
                               BUILD_DIR=os.path.dirname(database))
            report = run(["openroad", "-no_init", "-exit", "-threads", "3", os.path.join(ROOT, "scripts", "power.tcl")],
                         f"report_power on {workload}", os.path.join(work, f"{workload}_power.log"), environment)
            figure = re.search(r"^POWER_RESULT standard_cells_mw (\S+)", report, re.M)
            if not figure:
                raise nl.CheckError(f"report_power on {workload} gave no result, see {work}/{workload}_power.log")
            annotated = re.search(r"^vcd\s+(\d+)\s*$", report, re.M)
            unannotated = re.search(r"^unannotated\s+(\d+)\s*$", report, re.M)
            if not annotated or not unannotated:
                raise nl.CheckError(f"read_vcd on {workload} reported no annotation counts")
            pins = int(annotated.group(1)) + int(unannotated.group(1))
            coverage = 100.0 * int(annotated.group(1)) / pins
            if coverage < 95.0:
                raise nl.CheckError(f"the {workload} VCD annotates {coverage:.1f}% of {pins} pins, below 95%")
            results[workload] = (float(figure.group(1)), int(opened.group(1)) / 1000, int(closed.group(1)) / 1000,
                                 fill_beats, write_beats, coverage)
            os.remove(vcd)
            source = re.search(r"^POWER parasitics .*$", report, re.M).group(0)
    except nl.CheckError as error:
        print(f"FAIL {error}")
        return 1

    # FIGURES
    print(source)
    print("POWER typical corner, standard cells only (sequential, combinational and clock groups)")
    sustained = results["sustained"][0]
    if sustained <= 0:
        print("FAIL sustained power is not positive")
        return 1
    limits = {"sustained": None, "idle": arguments.idle_max, "fill": arguments.fill_max}
    failures = 0
    print(f"POWER {'workload':<10} {'window ns':>15} {'pins':>6} {'fill beats':>10} {'write beats':>11} {'mW':>9} "
          f"{'share':>7}  limit")
    for workload, (power, start, end, fill_beats, write_beats, coverage) in results.items():
        share = 100.0 * power / sustained
        limit = limits[workload]
        verdict = "" if limit is None else ("PASS" if share <= limit else "FAIL") + f" at most {limit:g}%"
        failures += limit is not None and share > limit
        print(f"POWER {workload:<10} {start:>7.0f}-{end:<7.0f} {coverage:>5.1f}% {fill_beats:>10} {write_beats:>11} {power:>9.3f} "
              f"{share:>6.1f}%  {verdict}")
    if not spef:
        print("POWER note: parasitics are estimated from placement, so the figures are estimates")
    print(f"POWER took {time.time() - started:.0f} s")
    print("PASS power ratios" if not failures else "FAIL power ratios")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
