#!/usr/bin/env python3
"""Timing models of the block against its flat timing"""

import argparse
import os
import sys
from pathlib import Path

import views
from views import Report, say

# Largest difference of a port's slack between the model and the flat timing, in ps
TOLERANCE = 3.0


def write_top(path):
    """A top that holds the block and nothing else, with the ports of the interface."""
    buses = views.specified_buses()
    ports = [f"  {'input' if direction == 'INPUT' else 'output'} {f'[{width - 1}:0] ' if width > 1 else ''}{name}"
             for name, width, direction, _ in buses]
    connections = ",\n".join(f"    .{name}({name})" for name, _, _, _ in buses)
    Path(path).write_text("// Top of the model check\n\nmodule fps_top (\n" + ",\n".join(ports) + "\n);\n\n"
                          f"  fps u_block (\n{connections}\n  );\n\nendmodule\n")


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        name, direction, setup, hold = line.split()
        slacks[name] = (direction, float(setup), float(hold))
    return slacks


def compare(flat, model):
    """Faults, the number of compared slacks and the largest difference with its place."""
    faults = []
    compared = 0
    largest = (0.0, "")
    for name in sorted(set(flat) | set(model)):
        if name not in model or name not in flat:
            faults.append(f"{name} is only in the {'flat timing' if name in flat else 'model top'}")
            continue
        for index, side in ((1, "setup"), (2, "hold")):
            got, wanted = model[name][index], flat[name][index]
            if got == float("inf") and wanted == float("inf"):
                continue
            if float("inf") in (got, wanted):
                faults.append(f"{name} has a {side} arc only in the {'model' if got != float('inf') else 'flat timing'}")
                continue
            compared += 1
            difference = abs(got - wanted)
            if difference > largest[0]:
                largest = (difference, f"{name} {side}")
            if difference > TOLERANCE:
                faults.append(f"{name} {side} slack {got:.1f} ps through the model, {wanted:.1f} ps flat")
    return faults, compared, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--model", help="model to check in place of the hand-off one, for one corner")
    parser.add_argument("--work", required=True, help="folder for the generated files and logs")
    parser.add_argument("--layout", required=True, help="command of the layout tool")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each timing session")
    arguments = parser.parse_args()

    report = Report()
    handoff = Path(arguments.handoff)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    top = work / "fps_top.v"
    write_top(top)

    for corner in arguments.corners:
        model = Path(arguments.model) if arguments.model else handoff / f"fps_{corner}.lib"
        say(f"{corner}: timing the flat netlist on fps_{corner}.spef and {model.name} under a top")
        slacks = {}
        for kind in ("flat", "model"):
            out = work / f"{kind}_{corner}.txt"
            out.unlink(missing_ok=True)
            environment = dict(os.environ, CORNERS=corner, TIMING_KIND=kind, TIMING_OUT=str(out),
                               TIMING_NETLIST=str(handoff / "fps.v"), TIMING_SPEF=str(handoff / f"fps_{corner}.spef"),
                               TIMING_LEF=str(handoff / "fps.lef"), TIMING_MODEL=str(model), TIMING_TOP=str(top))
            status, _ = views.run_layout(arguments.layout, "scripts/port_timing.tcl", environment,
                                         work / f"{kind}_{corner}.log", arguments.timeout)
            if status != 0 or not out.is_file():
                report.item(f"{corner} {kind} timing", [f"status {status}, see {work / f'{kind}_{corner}.log'}"])
                break
            slacks[kind] = read_slacks(out)
        else:
            faults, compared, (largest, place) = compare(slacks["flat"], slacks["model"])
            report.item(f"{corner} port arcs", faults,
                        f"{compared} setup and hold slacks of {len(slacks['flat'])} ports agree within {TOLERANCE:.0f} ps, "
                        f"at most {largest:.1f} ps apart ({place})")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
