#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def sdc_files(directory):
    """The mode SDCs and every file that they source."""
    pending = sorted(glob.glob(os.path.join(directory, "*.sdc")))
    if not pending:
        raise FileNotFoundError(f"no SDC in {directory}")
    found = []
    while pending:
        path = os.path.normpath(pending.pop(0))
        if path in found:
            continue
        if not os.path.isfile(path):
            raise FileNotFoundError(f"sourced file {path} is missing")
        found.append(path)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*source\s+(.+)$", text, re.M):
            target = match.group(1).strip()
            relative = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", target)
            if relative:
                pending.append(os.path.join(os.path.dirname(path), relative.group(1)))
            elif re.fullmatch(r"[\w./-]+", target):
                pending.append(target if os.path.isabs(target) else os.path.join(os.path.dirname(path), target))
            else:
                raise ValueError(f"{path}: cannot follow '{match.group(0).strip()}'")
    return found


def main():
    parser = argparse.ArgumentParser(description="clock-path slew limit of the SDC")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    arguments = parser.parse_args()

    try:
        files = sdc_files(arguments.constraints)
    except (FileNotFoundError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    limits = []
    for path in files:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if re.search(r"\bset_max_transition\b", line) and "-clock_path" in line:
                    limits.append(f"{path}:{number}: {line.strip()}")
    names = ", ".join(os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path for path in files)

    # A clock-path limit must be measured on the final layout at every corner
    # and mode, which this script does not do, so a limit found here fails.
    if limits:
        for limit in limits:
            print(f"SLEW limit {limit}")
        print("FAIL clock slew: the SDC sets a clock-path max transition, and no measurement of it is in place")
        return 1
    print(f"SLEW read {names}")
    print("PASS clock slew: no SDC sets a clock-path max transition (set_max_transition -clock_path), "
          "so there is no clock slew limit to measure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
