#!/usr/bin/env python3
"""Failing setup endpoints of a timing report, by register group and by cause

Reads the worst path of each failing endpoint, as the flow's mode timing writes it (mode_failing_SCENE.rpt,
with the fanout and input-pin fields), and gives each path one cause, the first that holds:

  port budget   it starts at an input port or ends at an output port, whose delay is a share of the period
  SRAM access   it starts at an SRAM's output or ends at an SRAM's input
  clock skew    its launch clock arrives later than its capture clock by more than it misses
  fanout        stages that drive 12 loads or more take a quarter of its delay or more
  wire          wires take a quarter of its delay or more
  logic depth   none of these: its cells take the time
"""

import argparse
import collections
import re
import sys

FANOUT_BAR = 12
SHARE_BAR = 0.25
LSU_PORTS = ("lsu_wake_valid", "lsu_wake_tag", "lsu_cancel")


def paths_of(text):
    """Each path as a dict: start, end, slack, levels, delays and clock arrivals."""
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        start_port = "(input port" in lines[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        slack_line = next((line for line in lines if line.strip().endswith("(VIOLATED)")), None)
        if end_line is None or slack_line is None:
            raise ValueError(f"unreadable path from {start}")
        end = end_line.split()[1]
        end_port = "(output port" in block.split("Path Group:")[0]
        slack = float(slack_line.split()[0])
        latencies = [float(line.split()[0]) for line in lines if "clock network delay" in line]
        if len(latencies) != 2:
            raise ValueError(f"path from {start} to {end} has {len(latencies)} clock arrivals")
        cells = []
        wire = 0.0
        sram = False
        for line in lines:
            found = re.match(r"^\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)", line)
            if found:
                fanout, delay, _time, pin, cell = found.groups()
                if cell in ("in", "out"):
                    continue
                cells.append((int(fanout), float(delay), pin, cell))
                sram |= cell.startswith("fakeregfile")
                continue
            found = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)", line)
            if found and "/" in found.group(3):
                wire += float(found.group(1))
                sram |= found.group(4).startswith("fakeregfile")
        paths.append({
            "start": start, "end": end, "slack": slack, "start_port": start_port, "end_port": end_port,
            "launch": latencies[0], "capture": latencies[1], "cells": cells, "wire": wire, "sram": sram,
        })
    return paths


def cause_of(path):
    delay = sum(cell[1] for cell in path["cells"]) + path["wire"]
    if path["start_port"] or path["end_port"]:
        return "port budget"
    if path["sram"]:
        return "SRAM access"
    skew = path["launch"] - path["capture"]
    if skew > 0 and skew >= -path["slack"]:
        return "clock skew"
    if delay > 0 and sum(cell[1] for cell in path["cells"] if cell[0] >= FANOUT_BAR) >= SHARE_BAR * delay:
        return "fanout"
    if delay > 0 and path["wire"] >= SHARE_BAR * delay:
        return "wire"
    return "logic depth"


def group_of(name):
    """Register group of an endpoint: its name without bit index and the synthesis suffix."""
    name = re.sub(r"\$_\w+_?$", "", name.split("/")[0])
    return re.sub(r"\\?\[\d+\\?\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="mode_failing_SCENE.rpt")
    parser.add_argument("--groups", type=int, default=30, help="register groups to list")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as file:
            paths = paths_of(file.read())
    except (OSError, ValueError) as error:
        print(f"endpoint classes: {error}", file=sys.stderr)
        return 2
    print(f"{len(paths)} failing endpoints, worst {min((p['slack'] for p in paths), default=0):.1f} ps, "
          f"total {sum(p['slack'] for p in paths) / 1000:.2f} ns")
    if not paths:
        return 0

    # LSU wakeup paths first
    lsu = [p for p in paths if p["start"].split("[")[0] in LSU_PORTS]
    print(f"\nLSU wakeup inputs: {len(lsu)} endpoints, worst {min((p['slack'] for p in lsu), default=0):.1f} ps")
    for path in sorted(lsu, key=lambda p: p["slack"])[:5]:
        print(f"  {path['slack']:8.1f}  {path['start']} -> {path['end']}: {len(path['cells'])} levels, "
              f"{sum(c[1] for c in path['cells']):.0f} ps in cells, {path['wire']:.0f} ps in wires")

    # By cause
    print("\nby cause: endpoints, worst slack, total")
    causes = collections.defaultdict(list)
    for path in paths:
        causes[cause_of(path)].append(path)
    for cause, members in sorted(causes.items(), key=lambda item: -len(item[1])):
        print(f"  {cause:12s} {len(members):6d} {min(p['slack'] for p in members):9.1f} "
              f"{sum(p['slack'] for p in members) / 1000:9.2f} ns")

    # By unit and register group, with each group's causes
    print("\nby unit: endpoints, worst slack")
    units = collections.Counter()
    worst = {}
    for path in paths:
        unit = path["end"].split(".")[0] if "." in path["end"] else "(ports)"
        units[unit] += 1
        worst[unit] = min(worst.get(unit, 0.0), path["slack"])
    for unit, count in units.most_common():
        print(f"  {unit:16s} {count:6d} {worst[unit]:9.1f}")
    print("\nby register group: endpoints, worst slack, levels of the worst, causes")
    groups = collections.defaultdict(list)
    for path in paths:
        groups[group_of(path["end"])].append(path)
    for group, members in sorted(groups.items(), key=lambda item: -len(item[1]))[:arguments.groups]:
        worst_path = min(members, key=lambda p: p["slack"])
        mix = collections.Counter(cause_of(p) for p in members)
        print(f"  {group:36s} {len(members):6d} {worst_path['slack']:9.1f} {len(worst_path['cells']):4d}  "
              + ", ".join(f"{cause} {count}" for cause, count in mix.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
