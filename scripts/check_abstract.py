#!/usr/bin/env python3
"""Abstract of the block, read back with the technology LEF"""

import argparse
import os
import sys
from collections import Counter
from pathlib import Path

import views
from views import Report, say

# Layers of the pins on each edge, and of the supply pins and obstructions, as the floorplan gives them
EDGE_LAYERS = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
SUPPLY_LAYERS = {"M8", "M9"}
OBSTRUCTED = {f"M{level}" for level in range(1, 8)}
TOLERANCE = 0.001


def read_listing(lines):
    size = None
    pins = {}
    obstructions = []
    for line in lines:
        words = line.split()
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            name, direction, use, layer = words[1:5]
            pins.setdefault(name, []).append((direction, use, layer, tuple(map(float, words[5:9]))))
        elif words[0] == "obstruction":
            obstructions.append((words[1], tuple(map(float, words[2:6]))))
    return size, pins, obstructions


def edge(size, box):
    """The edge of the outline that a pin shape touches, or None."""
    width, height = size
    touches = []
    if box[0] <= TOLERANCE:
        touches.append("west")
    if box[2] >= width - TOLERANCE:
        touches.append("east")
    if box[1] <= TOLERANCE:
        touches.append("south")
    if box[3] >= height - TOLERANCE:
        touches.append("north")
    return touches[0] if len(touches) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell", default="fps")
    parser.add_argument("--work", required=True, help="folder for the listing and the log")
    parser.add_argument("--layout", required=True, help="command of the layout tool")
    arguments = parser.parse_args()

    report = Report()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "abstract_pins.txt"
    listing.unlink(missing_ok=True)

    # Read the abstract into a new database and list its pins
    environment = dict(os.environ, TECH_LEF=arguments.tech_lef, ABSTRACT_LEF=arguments.lef,
                       ABSTRACT_CELL=arguments.cell, PINS_OUT=str(listing))
    status, _ = views.run_layout(arguments.layout, "scripts/abstract_pins.tcl", environment, work / "abstract_pins.log")
    if status != 0 or not listing.is_file():
        report.item("abstract read", [f"status {status}, see {work / 'abstract_pins.log'}"])
        return report.close()
    size, pins, obstructions = read_listing(listing.read_text().splitlines())
    report.item("abstract read", [] if size else ["no outline"], f"{arguments.cell} of {size[0]} x {size[1]} um, "
                f"{len(pins)} pins" if size else "")
    if not size:
        return report.close()

    # Each port of the interface on its edge and layer, with its direction
    specified = views.specified_ports()
    faults = []
    sides = Counter()
    for name, (direction, side) in sorted(specified.items()):
        shapes = pins.get(name)
        if not shapes:
            faults.append(f"{name} has no pin")
            continue
        for shape_direction, use, layer, box in shapes:
            found = edge(size, box)
            if shape_direction != direction or use != "SIGNAL":
                faults.append(f"{name} is {shape_direction} {use}, wanted {direction} SIGNAL")
            if found != side or layer != EDGE_LAYERS[side]:
                faults.append(f"{name} lies on {layer} at the {found or 'no single'} edge, wanted {EDGE_LAYERS[side]} "
                              f"at the {side} edge")
            sides[(found, layer)] += 1
    extra = sorted(set(pins) - set(specified) - {"VDD", "VSS"})
    faults += [f"{name} is a pin that the interface does not list" for name in extra]
    shown = ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(sides.items(), key=str))
    report.item("signal pins", faults, f"{len(specified)} ports of the interface: {shown}")

    # Supply pins on M8 and M9
    faults = []
    counts = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(name, [])
        layers = Counter(layer for _, _, layer, _ in shapes)
        if set(layers) != SUPPLY_LAYERS:
            faults.append(f"{name} has pins on {sorted(layers) or 'no layer'}, wanted {sorted(SUPPLY_LAYERS)}")
        if any(shape_use != use for _, shape_use, _, _ in shapes):
            faults.append(f"{name} is not marked {use}")
        counts.append(f"{name} {', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))}")
    report.item("supply pins", faults, "; ".join(counts))

    # Obstructions over the whole outline on M1 to M7 and nowhere else
    faults = []
    covered = set()
    for layer, box in obstructions:
        if layer not in OBSTRUCTED:
            faults.append(f"obstruction on {layer}")
        elif box[0] <= TOLERANCE and box[1] <= TOLERANCE and box[2] >= size[0] - TOLERANCE and \
                box[3] >= size[1] - TOLERANCE:
            covered.add(layer)
    faults += [f"{layer} is not obstructed over the whole outline" for layer in sorted(OBSTRUCTED - covered)]
    report.item("obstructions", faults, f"whole outline on {', '.join(sorted(covered, key=lambda l: int(l[1:])))}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
