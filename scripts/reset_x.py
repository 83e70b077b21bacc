#!/usr/bin/env python3
"""Reset from unknown state, in the RTL and in a netlist"""

import argparse
import os
import sys
from pathlib import Path

import simulation
from simulation import Report, say

HARNESS = simulation.ROOT / "tests" / "reset_x_tb.sv"
OUTPUTS = ["ren_stall", "iss_valid", "lsu_std_valid", "reg_ack"]

# Check from this clk cycle on, by which both synchronizers have passed the reset on. The register one needs
# three reg_clk edges, about 13 clk cycles.
SETTLED_CYCLE = 20


def parse_run(lines):
    cycles = []
    done = False
    for line in lines:
        words = line.split()
        if words[:1] == ["cycle"]:
            values = dict(zip(words[2::2], words[3::2]))
            values["cycle"] = int(words[1])
            cycles.append(values)
        elif words[:1] == ["done"]:
            done = True
    return cycles, done


def known(value):
    return set(value) <= {"0", "1"}


def check_run(report, kind, cycles):
    released = max(item["cycle"] for item in cycles if item["reset"] == "1")

    # The phase counter after the first edge with scan_en low
    faults = [f"scan_phase is {item['scan_phase']} in cycle {item['cycle']}" for item in cycles
              if not known(item["scan_phase"])]
    report.item(f"{kind} scan_phase", faults, "known from the first edge")

    # Every control output from the time the reset has acted
    for name in OUTPUTS:
        unknown = [item for item in cycles if item["cycle"] >= SETTLED_CYCLE and not known(item[name])]
        faults = []
        if unknown:
            first_unknown = unknown[0]
            faults.append(f"{name} is {first_unknown[name]} in cycle {first_unknown['cycle']} "
                          + ("during reset" if first_unknown["reset"] == "1" else "after reset")
                          + f", unknown in {len(unknown)} of {len(cycles) - SETTLED_CYCLE + 1} cycles checked")
        first = next((item["cycle"] for item in cycles if all(known(later[name]) for later in cycles
                                                             if later["cycle"] >= item["cycle"])), None)
        detail = f"known from cycle {first}, reset released after cycle {released}"
        if name == "ren_stall":
            low = next((item["cycle"] for item in cycles if item["reset"] == "0" and item[name] == "0"), None)
            detail += f", low from cycle {low}" if low else ", still high at the end"
        report.item(f"{kind} {name}", faults, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    parser.add_argument("--design", help="another design description, such as a patched copy's")
    parser.add_argument("--replace", action="append", default=[],
                        help="a source that stands in for the RTL file of the same name")
    parser.add_argument("--netlist", help="simulate this netlist with the kit's cell models")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7"))
    parser.add_argument("--work", required=True, help="folder for the file lists and logs")
    parser.add_argument("--simulate", default=simulation.HOOK, help="command of the simulation hook")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each run")
    arguments = parser.parse_args()

    report = Report()
    work = Path(arguments.work)
    runs = []

    # Gather the sources of each run
    try:
        if arguments.rtl:
            files = simulation.rtl_files(arguments.design)
            for path in map(Path, arguments.replace):
                matches = [index for index, source in enumerate(files) if source.name == path.name]
                if len(matches) != 1 or not path.is_file():
                    raise FileNotFoundError(f"{path} stands in for no single RTL file")
                files[matches[0]] = path
                say(f"{path} stands in for {path.name}")
            runs.append(("rtl", files, False))
        if arguments.netlist:
            if not Path(arguments.netlist).is_file():
                raise FileNotFoundError(f"no netlist {arguments.netlist}")
            models = simulation.cell_models(arguments.platform, work)
            runs.append(("netlist", models + [Path(arguments.netlist)], True))
    except (OSError, ValueError, KeyError) as error:
        report.item("inputs", [str(error)])
        return report.close()
    if not runs:
        report.item("inputs", ["neither --rtl nor --netlist given"])
        return report.close()

    for kind, files, gates in runs:
        status, lines = simulation.run(arguments.simulate, "reset_x_tb", files + [HARNESS], work, f"reset_{kind}",
                                       gates=gates, timeout=arguments.timeout)
        cycles, done = parse_run(lines)
        if status != 0 or not done or not cycles:
            log = work / f"reset_{kind}.log"
            report.item(f"{kind} simulation", [f"status {status}, {len(cycles)} cycles, see {log}"])
            continue
        check_run(report, kind, cycles)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
