#!/usr/bin/env python3
"""Bump feed points on the M9 straps, for the IR-drop check."""

import argparse
import re
import sys
from pathlib import Path

PITCH_UM = 50.0
PAD_UM = 16.0
STEP_UM = 2.0
POINT_UM = 1.6
LAYER = "M9"


def read_straps(text):
    """Return the die size and, for each supply net, its vertical M9 straps as (x, y_low, y_high) in um."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        net = block.split()[0]
        found = re.findall(rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block)
        for _, x1, y1, x2, y2 in found:
            x2 = x1 if x2 == "*" else x2
            if x1 != x2:
                continue
            low, high = sorted((int(y1), int(y2)))
            straps.setdefault(net, []).append((int(x1) / units, low / units, high / units))
    return width, height, straps


def bump_sites(width, height, offset=(0.0, 0.0)):
    """Bump centres on the pitch, the die's centre in the middle of four bumps when the offset is zero.

    Only pads wholly over the die are kept. The indices count from the first site at zero offset, so a bump keeps
    its net as the array moves.
    """
    def axis(length, shift):
        first = length / 2 - PITCH_UM / 2
        while first - PITCH_UM >= PAD_UM / 2:
            first -= PITCH_UM
        sites = []
        index = -1
        position = first + shift - PITCH_UM
        while position + PAD_UM / 2 <= length:
            if position - PAD_UM / 2 >= 0:
                sites.append((index, position))
            index += 1
            position += PITCH_UM
        return sites
    return [(column, row, x, y) for column, x in axis(width, offset[0]) for row, y in axis(height, offset[1])]


def least_favourable(width, height):
    """Offset with the fewest bumps on one net, and then the farthest point from that net's bumps."""
    worst = None
    for step_x in range(25):
        for step_y in range(25):
            offset = (2.0 * step_x, 2.0 * step_y)
            bumps = bump_sites(width, height, offset)
            score = []
            for parity in (0, 1):
                own = [(x, y) for column, row, x, y in bumps if (column + row) % 2 == parity]
                if not own:
                    return offset
                farthest = max(min(((px - x) ** 2 + (py - y) ** 2) ** 0.5 for x, y in own)
                               for px in range(0, int(width) + 1, 4) for py in range(0, int(height) + 1, 4))
                score.append((-len(own), farthest))
            key = max(score)
            if worst is None or key > worst[0]:
                worst = (key, offset)
    return worst[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--offset", type=float, nargs=2, default=(0.0, 0.0), metavar=("DX", "DY"),
                        help="move the bump array by this much, in um, for an analysis of the integration")
    parser.add_argument("--least-favourable", action="store_true",
                        help="move the bump array to the offset with the fewest bumps on one net")
    arguments = parser.parse_args()

    print(f"power_sources: reading {arguments.def_file}")
    try:
        width, height, straps = read_straps(Path(arguments.def_file).read_text())
    except (OSError, AttributeError) as error:
        print(f"power_sources: cannot read the die and straps: {error}")
        return 1
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            print(f"power_sources: no {LAYER} straps on {net}")
            return 1

    # Put points on each of the net's straps under the pad, one every STEP_UM along the strap, all within the pad
    points = {"VDD": [], "VSS": []}
    shift = tuple(arguments.offset)
    if arguments.least_favourable:
        shift = least_favourable(width, height)
    if shift != (0.0, 0.0):
        print(f"power_sources: bump array moved by ({shift[0]:g}, {shift[1]:g}) um")
    bumps = bump_sites(width, height, shift)
    for column, row, x, y in bumps:
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        under = [strap for strap in straps[net] if abs(strap[0] - x) <= (PAD_UM - POINT_UM) / 2]
        if not under:
            print(f"power_sources: no {net} strap under the bump at ({x:.2f}, {y:.2f})")
            return 1
        for strap_x, low, high in under:
            count = int((PAD_UM - POINT_UM) // STEP_UM) + 1
            first = -(count - 1) * STEP_UM / 2
            for index in range(count):
                offset = first + index * STEP_UM
                if low <= y + offset <= high:
                    points[net].append((strap_x, y + offset))
        print(f"power_sources: {net} bump at ({x:.2f}, {y:.2f}) feeds {len(under)} straps")

    lines = [
        "# Generated by scripts/power_sources.py from the routed DEF (make power-sources); do not edit.",
        f"# Bumps on a {PITCH_UM:g} um pitch, VDD and VSS in a checkerboard, {len(bumps)} over the {width:.2f} x {height:.2f} um die,",
        f"# the array moved by ({shift[0]:g}, {shift[1]:g}) um from the die's centre between four bumps.",
        f"# Each bump feeds every {LAYER} strap of its net under its {PAD_UM:g} um pad, a point every {STEP_UM:g} um.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"power_sources: wrote {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
