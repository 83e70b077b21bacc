#!/usr/bin/env python3
"""Parasitics and constraints of the hand-off, loaded on the hand-off netlist"""

import argparse
import os
import re
import sys
from pathlib import Path

import views
from views import Report, say

# SPEF of each corner, with the libraries it is loaded with and the modes whose SDC is read beside it
SESSIONS = [("slow", "slow", True), ("typical", "slow", False), ("fast", "fast", True)]
MODES = ["func", "shift", "capture"]
COMPLAINT = re.compile(r"^\[?(WARNING|ERROR)|^Error|^Warning")


def between(lines, start, end):
    """The lines after the first that starts with start, up to the next that starts with end."""
    inside = False
    found = []
    for line in lines:
        if line.startswith(start):
            inside = True
        elif inside and line.startswith(end):
            return found
        elif inside:
            found.append(line)
    return None


def leaf_pin_faults(sdc):
    """Names of get_pins that are no instance pin of the flat netlist, such as module pins."""
    faults = []
    for name in sorted(set(re.findall(r"get_pins \{([^}]*)\}", Path(sdc).read_text()))):
        for item in name.split():
            if item.count("/") != 1:
                faults.append(f"{item} is no leaf pin")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--spef", help="SPEF to load in place of the hand-off ones, at the slow corner alone")
    parser.add_argument("--work", required=True, help="folder for the logs")
    parser.add_argument("--layout", required=True, help="command of the layout tool")
    arguments = parser.parse_args()

    report = Report()
    handoff = Path(arguments.handoff)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    sessions = [("slow", "slow", False)] if arguments.spef else SESSIONS

    for corner, libraries, with_modes in sessions:
        spef = Path(arguments.spef) if arguments.spef else handoff / f"fps_{corner}.spef"
        modes = MODES if with_modes else []
        say(f"{corner}: loading {spef.name} on fps.v with the {libraries} libraries"
            + (f", and the SDC of {', '.join(modes)}" if modes else ""))
        environment = dict(os.environ, CORNERS=libraries, VIEWS_NETLIST=str(handoff / "fps.v"), VIEWS_SPEF=str(spef),
                           VIEWS_MODES=" ".join(modes), VIEWS_SDC_DIR=str(handoff))
        log = work / f"netlist_views_{corner}.log"
        status, lines = views.run_layout(arguments.layout, "scripts/netlist_views.tcl", environment, log)
        if status != 0 or "views: done" not in lines:
            report.item(f"{corner} session", [f"status {status}, see {log}"])
            continue

        # No complaint while the file is read, and parasitics on every net that drives a load
        complaints = [line for line in between(lines, "views: reading", "views: parasitics read") or []
                      if COMPLAINT.match(line)]
        summary = next((line for line in lines if line.startswith("views: ") and " nets, " in line), "")
        counts = re.search(r"(\d+) nets, (\d+) driven nets without parasitics, (\d+) drivers without loads", summary)
        faults = [f"{len(complaints)} warning(s) while {spef.name} was read, see {log}"] if complaints else []
        faults += [line[7:] for line in lines if line.startswith("views: no parasitics")]
        if counts is None:
            faults.append("no count of annotated nets")
        report.item(f"{corner} parasitics", faults,
                    f"{spef.name} on {int(counts.group(1)):,} nets, none unmatched, every driven net annotated "
                    f"({counts.group(3)} outputs without loads need none)" if counts else "")

        # Each mode's constraints name only ports and leaf pins that exist
        for mode in modes:
            complaints = [line for line in between(lines, f"views: reading mode {mode}", f"views: mode {mode} read")
                          or ["not read"] if COMPLAINT.match(line) or line == "not read"]
            sdc = handoff / f"fps_{mode}.sdc"
            faults = [f"{len(complaints)} warning(s) while fps_{mode}.sdc was read, see {log}"] if complaints else []
            faults += leaf_pin_faults(sdc)
            pins = len(set(re.findall(r"get_pins \{([^}]*)\}", sdc.read_text())))
            report.item(f"{corner} {mode} constraints", faults,
                        f"fps_{mode}.sdc read on fps.v without a warning, {pins} distinct leaf pins named")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
