#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl


def clock_source(net, drivers, liberty):
    """Follows a clock net back through buffers and inverters to a clock gate or a port."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise nl.CheckError(f"clock net {net} has no driver")
        if isinstance(driver, str):
            return "port", driver
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        if instance.master.startswith("ICG"):
            return "gate", instance.name
        pins, stateful = liberty.get(instance.master, ([], True))
        inputs = [name for name, direction, _ in pins if direction == "input"]
        if stateful or len(inputs) != 1:
            raise nl.CheckError(f"clock net {net} is driven by {instance.master} {instance.name}/{pin}")
        net = instance.pins[inputs[0]][0]
    raise nl.CheckError(f"clock net {net} lies on a loop")


def main():
    parser = argparse.ArgumentParser(description="clock gating share of the flops and SLVT share of the cells")
    parser.add_argument("netlist", nargs="?", help="netlist file, default the newest stitched netlist")
    parser.add_argument("--min-gated", type=float, default=92.0, help="percent of flops behind a clock gate")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of standard cells that are SLVT")
    arguments = parser.parse_args()

    try:
        path = arguments.netlist or nl.default_netlist()
        print(f"GATING netlist {path}")
        netlist = nl.read_netlist(path)
        masters = {instance.master for instance in netlist.instances}
        flavors = {master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master}
        liberty = nl.read_liberty_cells(nl.liberty_files(flavors))
        outputs = nl.cell_directions(masters, liberty)
        drivers = nl.driver_map(netlist, outputs)

        # FLOPS BY CLOCK SOURCE
        flops = 0
        gated = 0
        free = {}
        for instance in netlist.instances:
            if instance.master.startswith("ICG") or instance.master not in liberty or not liberty[instance.master][1]:
                continue
            clock = instance.pins.get("CLK")
            if not clock:
                raise nl.CheckError(f"flop {instance.name} ({instance.master}) has no CLK connection")
            kind, source = clock_source(clock[0], drivers, liberty)
            flops += 1
            if kind == "gate":
                gated += 1
            else:
                free[source] = free.get(source, 0) + 1
        if flops == 0:
            raise nl.CheckError("no flops found")

        # CELLS BY THRESHOLD VOLTAGE
        # Taps and fill have no signal pins and are left out, as are the macros.
        cells = [instance for instance in netlist.instances
                 if "_ASAP7_75t_" in instance.master and instance.pins]
        slvt = sum(1 for instance in cells if instance.master.endswith("_SL"))
        if not cells:
            raise nl.CheckError("no standard cells found")
    except nl.CheckError as error:
        print(f"FAIL {error}")
        return 1

    gated_share = 100.0 * gated / flops
    slvt_share = 100.0 * slvt / len(cells)
    failures = 0
    for label, ok, text in (
            ("gated_flops", gated_share >= arguments.min_gated,
             f"{gated} of {flops} flops behind a clock gate, {gated_share:.2f}% (at least {arguments.min_gated:g}%)"),
            ("slvt_cells", slvt_share <= arguments.max_slvt,
             f"{slvt} of {len(cells)} standard cells are SLVT, {slvt_share:.2f}% (at most {arguments.max_slvt:g}%)")):
        print(f"{'PASS' if ok else 'FAIL'} {label}: {text}")
        failures += not ok
    for source, count in sorted(free.items()):
        print(f"GATING {count} flops clocked straight from {source}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
