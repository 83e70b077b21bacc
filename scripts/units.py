#!/usr/bin/env python3
"""Top-level unit of each cell of the flat netlist, and the file of it that placement reads.

Synthesis flattens the units, so only the flops, the SRAMs and the clock gates keep the hierarchy in their names.
Each of those is named by the first component of its name. Every other cell takes the unit of the named cells
nearest to it through the netlist: at each step, each unnamed cell on a net of at most NET_LIMIT pins with a
named cell takes the unit that most of those neighbours have. Nets above the limit (clocks, resets, scan enable,
the widest broadcasts) give no votes. The layout picture and the placement regions use this one assignment.
"""

import argparse
import collections
import sys
from pathlib import Path

NET_LIMIT = 40


def assign_units(instances, nets, limit=NET_LIMIT):
    """Unit of each instance; instances in netlist order, nets as lists of instance names."""
    units = {}
    for name in instances:
        if "." in name:
            units[name] = name.split(".", 1)[0]
    members = collections.defaultdict(list)
    for index, net in enumerate(nets):
        if len(net) <= limit:
            for instance in net:
                members[instance].append(index)
    frontier = list(units)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for instance in frontier:
            for index in members[instance]:
                for other in nets[index]:
                    if other not in units:
                        votes[other][units[instance]] += 1
        for instance, count in votes.items():
            units[instance] = count.most_common(1)[0][0]
        frontier = list(votes)
    return units


def design_units(design):
    """Units of a design read by check_floorplan.read_def."""
    nets = [[instance for instance, _pin in members if instance != "PIN"] for members in design["nets"].values()]
    return assign_units(list(design["components"]), nets)


def main():
    from check_floorplan import read_def

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the netlist")
    parser.add_argument("--out", required=True, help="file of instance and unit, one pair a line")
    arguments = parser.parse_args()
    design = read_def(arguments.layout)
    units = design_units(design)
    if not units:
        print("units: no cell keeps a unit's name", file=sys.stderr)
        return 1
    named = sum("." in name for name in units)
    lines = [f"{name} {unit}" for name, unit in units.items()]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    counts = collections.Counter(units.values())
    print(f"units: {named} cells named by unit, {len(units) - named} assigned through the netlist, "
          f"{len(design['components']) - len(units)} without a unit")
    for unit, count in sorted(counts.items()):
        print(f"units: {unit} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
