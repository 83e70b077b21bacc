#!/usr/bin/env python3
"""Size and place of each unit, and the nets and wire between units, in a placed or final layout.

Cells take their unit as units.py assigns it; an SRAM counts apart from its bank's logic, as "SRAM".
A net joins two units when cells of both are on it, ports count as the unit "ports". Its length is the
half-perimeter of its pins' cell centres. The pull of a unit on another is the sum over their shared nets of
the x or y distance from the first unit's centre to the other's: the force with which a quadratic wire model
draws the first unit toward the second, positive toward east or north. Scan-in and scan-enable pins are left out,
since the chains are stitched by location after the first placement and can't have drawn it.
"""

import argparse
import collections
import sys
from pathlib import Path

from check_floorplan import LEFS, is_block, read_def, read_lef
from units import design_units

SCAN_PINS = ("SI", "SE")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--rows", nargs="+", default=[f"u_bank{bank}" for bank in range(8)] + ["u_ready_table"],
                        help="units whose connections are listed")
    arguments = parser.parse_args()
    masters = read_lef([Path(arguments.platform) / lef for lef in LEFS])
    design = read_def(arguments.layout)
    units = design_units(design)
    components = design["components"]

    centre = {}
    for name, item in components.items():
        if item["place"] is None:
            continue
        width, height = masters[item["master"]]["size"]
        centre[name] = (item["place"][0] + width / 2, item["place"][1] + height / 2)
        if is_block(masters, item):
            units[name] = units[name] + " SRAM"
    for name, pin in design["pins"].items():
        if pin["place"] is not None:
            centre[("PIN", name)] = pin["place"]

    # Size and centre of each unit
    area = collections.Counter()
    count = collections.Counter()
    sums = collections.defaultdict(lambda: [0.0, 0.0])
    for name, unit in units.items():
        if name not in centre:
            continue
        width, height = masters[components[name]["master"]]["size"]
        area[unit] += width * height
        count[unit] += 1
        sums[unit][0] += centre[name][0]
        sums[unit][1] += centre[name][1]
    middle = {unit: (x / count[unit], y / count[unit]) for unit, (x, y) in sums.items()}
    print(f"{'unit':<22} {'cells':>7} {'area um2':>9} {'x um':>7} {'y um':>7}")
    for unit in sorted(count):
        print(f"{unit:<22} {count[unit]:>7,} {area[unit]:>9,.1f} {middle[unit][0]:>7.1f} {middle[unit][1]:>7.1f}")
    print(f"{'all with a unit':<22} {sum(count.values()):>7,} {sum(area.values()):>9,.1f}")

    # Nets and wire between units
    nets = collections.Counter()
    length = collections.Counter()
    for members in design["nets"].values():
        points = []
        present = set()
        for instance, pin in members:
            if pin in SCAN_PINS:
                continue
            key = ("PIN", pin) if instance == "PIN" else instance
            if key in centre:
                points.append(centre[key])
            present.add("ports" if instance == "PIN" else units.get(instance))
        present.discard(None)
        if len(present) < 2 or len(points) < 2:
            continue
        xs = [x for x, _y in points]
        ys = [y for _x, y in points]
        wire = max(xs) - min(xs) + max(ys) - min(ys)
        for one in present:
            for other in present:
                if one != other:
                    nets[one, other] += 1
                    length[one, other] += wire

    for row in arguments.rows:
        if row not in middle:
            print(f"unit_nets: no cells of {row}", file=sys.stderr)
            return 1
        partners = sorted((other for one, other in nets if one == row), key=lambda other: -nets[row, other])
        print(f"\n{row} at ({middle[row][0]:.1f}, {middle[row][1]:.1f}): nets, wire and pull to each unit")
        print(f"  {'unit':<22} {'nets':>6} {'wire um':>9} {'mean um':>8} {'pull x':>9} {'pull y':>9}")
        total = [0.0, 0.0]
        for other in partners:
            if other == "ports":
                place = None
            else:
                place = middle[other]
            pull_x = nets[row, other] * (place[0] - middle[row][0]) if place else 0.0
            pull_y = nets[row, other] * (place[1] - middle[row][1]) if place else 0.0
            total[0] += pull_x
            total[1] += pull_y
            print(f"  {other:<22} {nets[row, other]:>6,} {length[row, other]:>9,.0f} "
                  f"{length[row, other] / nets[row, other]:>8.1f} {pull_x:>9,.0f} {pull_y:>9,.0f}")
        print(f"  {'sum (ports not pulled)':<22} {'':>6} {'':>9} {'':>8} {total[0]:>9,.0f} {total[1]:>9,.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
