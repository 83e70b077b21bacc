#!/usr/bin/env python3
"""Make a speed grade's copy of a patched source copy: its design description and bench runs at the grade's period

The copy is the patched copy's files as they are; only design.json changes. Every path that named the patched
copy names the grade's copy, the core clock's period and target become the grade's, and each bench run gets
+period_ns, which the bench reads as its clock period.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--copy", required=True, help="the grade's copy, made from it, relative to the project's root")
    parser.add_argument("--clock", default="clk", help="the port of the core clock")
    parser.add_argument("--period-ns", required=True, type=float, help="the grade's core clock period")
    arguments = parser.parse_args()
    source = Path(arguments.source)
    copy = Path(arguments.copy)
    path = copy / "design.json"
    design = json.loads(path.read_text())

    # Point every path of the patched copy at the grade's copy
    prefix = str(source) + "/"

    def moved(name):
        if not name.startswith(prefix):
            sys.exit(f"grade_source: {name} in {path} is not under {source}")
        target = copy / name[len(prefix):]
        if not target.exists():
            sys.exit(f"grade_source: {target} is missing from the copy")
        return str(target)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]

    # The core clock at the grade's period
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_source: {path} has {len(clocks)} clocks on port {arguments.clock}, expected one")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns

    # Each bench run at that period
    runs = design["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        sys.exit(f"grade_source: {path} already gives a bench run +period_ns")
    design["bench"]["plusargs"] = [f"{run} +period_ns={arguments.period_ns:g}" for run in runs]

    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_source: {path} names {len(design['files'])} sources under {copy}, {arguments.clock} at "
          f"{arguments.period_ns:g} ns in {len(runs)} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
