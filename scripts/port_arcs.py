#!/usr/bin/env python3
"""Setup and hold arcs of some ports in two timing models, side by side"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TYPE = re.compile(r'timing_type\s*:\s*"?(\w+)"?')
VALUES = re.compile(r'values\s*\(\s*"([^"]*)"')


def read_arcs(path, patterns):
    """The first table value of each constraint arc of the matching pins, in the model's time unit."""
    arcs = {}
    pin = None
    kind = None
    for line in Path(path).read_text().splitlines():
        match = PIN.match(line)
        if match:
            name = match.group(1)
            pin = name if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) else None
            continue
        if pin is None:
            continue
        match = TYPE.search(line)
        if match:
            kind = match.group(1)
            continue
        match = VALUES.search(line)
        if match and kind in ("setup_rising", "hold_rising") and (pin, kind) not in arcs:
            arcs[(pin, kind)] = float(match.group(1).replace(",", " ").split()[0])
    if not arcs:
        raise ValueError(f"no setup or hold arcs of {patterns} in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="timing model before the change")
    parser.add_argument("--after", required=True, help="timing model after it")
    parser.add_argument("--pins", nargs="+", required=True, help="pin name patterns")
    arguments = parser.parse_args()
    try:
        before = read_arcs(arguments.before, arguments.pins)
        after = read_arcs(arguments.after, arguments.pins)
    except (OSError, ValueError) as error:
        print(f"port_arcs: {error}")
        return 1

    # Print each arc at the smallest input slew of its table
    print(f"{'pin':16} {'arc':14} {'before':>9} {'after':>9} {'moved':>9}")
    for key in sorted(set(before) | set(after)):
        old, new = before.get(key), after.get(key)
        moved = f"{new - old:+9.2f}" if old is not None and new is not None else "      n/a"
        print(f"{key[0]:16} {key[1]:14} {old if old is not None else 'n/a':>9} {new if new is not None else 'n/a':>9} "
              f"{moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
