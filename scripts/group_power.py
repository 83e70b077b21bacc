#!/usr/bin/env python3
"""Power of each stagger group's flops and SRAMs, from a sign-off power run and the scan chain file."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--chains", required=True, help="the hand-off scan chain file")
    parser.add_argument("--macro-mw", type=float, required=True, help="figure added to each SRAM")
    parser.add_argument("--workload", required=True)
    arguments = parser.parse_args()

    print(f"group_power: reading {arguments.power} and {arguments.chains}")
    try:
        chains = json.loads(Path(arguments.chains).read_text())["chains"]
        lines = Path(arguments.power).read_text().splitlines()
    except (OSError, KeyError, ValueError) as error:
        print(f"group_power: cannot read the inputs: {error}")
        return 1
    group_of = {flop: chain["group"] for chain in chains for flop in chain["flops"]}

    # Add each instance's power to its group, SRAMs by their bank
    flops = [0.0] * 4
    srams = [0.0] * 4
    total = 0.0
    found = 0
    for line in lines[1:]:
        name, cell, _, _, _, watts = line.split("\t")
        milliwatts = float(watts) * 1000
        if cell == "fakeregfile_32x46":
            milliwatts += arguments.macro_mw
            srams[int(name.split(".")[0].removeprefix("u_bank")) // 2] += milliwatts
        elif name.replace("\\", "") in group_of:
            flops[group_of[name.replace("\\", "")]] += milliwatts
            found += 1
        total += milliwatts
    if found != len(group_of):
        print(f"group_power: {len(group_of) - found} chain flops have no power in {arguments.power}")
        return 1

    print(f"group_power: {arguments.workload}, {total:.2f} mW in all")
    print("group  flops_mw  srams_mw")
    for group in range(4):
        print(f"{group}      {flops[group]:8.2f}  {srams[group]:8.2f}")
    rest = total - sum(flops) - sum(srams)
    print(f"rest   {rest:8.2f}  (logic, clock trees and ports, not split by group)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
