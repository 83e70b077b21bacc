#!/usr/bin/env python3
"""Utilization, stagger groups, threshold mix and size of a placed or final layout"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import BANK, LEFS, area, core_box, is_block, is_tap, plain, read_def, read_lef
from simulation import Report, say
from units import design_units

START_UTILIZATION = 0.48
MAX_UTILIZATION = 0.60
GROUP_SHARE = (0.22, 0.27)
MAX_SLVT_SHARE = 0.35
FLOP = re.compile(r"^S?DFF|^SDF")
PHASE_COUNTER = re.compile(r"^u_clock_ctrl\.scan_phase_q")
BANK_DISTANCE = 20.0
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+?)(?:_\d+)?$")
SPARE_DISTANCE = 25.0
SRAM_SIGNALS = re.compile(r"^(raddr_in|ren_in|rdata_out|waddr_in|wdata_in|wen_in|wmask_in)(\[\d+\])?$")


def is_fill(masters, component):
    name = component["master"]
    return "SPACER" in masters[name]["class"] or name.startswith(("FILLER", "DECAP"))


def clock_groups(masters, design, roots):
    """The stagger group of each flop, found by tracing its clock back to a root gate."""
    pin_nets = {}
    drivers = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            pin_nets[(instance, pin)] = net
            if instance != "PIN" and masters[design["components"][instance]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append((instance, pin))
    found = {}

    # Follow buffers, inverters and the clock mux through every input, a lower clock gate only through its clock
    def trace(net, depth):
        if net in found:
            return found[net]
        found[net] = set()
        groups = set()
        for instance, pin in drivers.get(net, []):
            if (instance, pin) in roots:
                groups.add(roots[(instance, pin)])
                continue
            master = design["components"][instance]["master"]
            if FLOP.match(master) or is_block(masters, design["components"][instance]) or depth > 64:
                continue
            inputs = ["CLK"] if master.startswith("ICG") else [
                name for name, direction in masters[master]["pins"].items() if direction == "INPUT"]
            for other in inputs:
                if (instance, other) in pin_nets:
                    groups |= trace(pin_nets[(instance, other)], depth + 1)
        found[net] = groups
        return groups

    return {name: trace(pin_nets.get((name, "CLK")), 0) for name, item in design["components"].items()
            if FLOP.match(item["master"])}


def sram_pins(path):
    """Centre of each SRAM pin's first rectangle, from the SRAM's LEF."""
    pins = {}
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            pin = None
    return pins


def bank_places(masters, design, pins):
    """Each bank's distance from the centre of its cells to its SRAM's centre, and its SRAM's mean signal net."""
    units = design_units(design)
    centre = {}
    for name, item in design["components"].items():
        if item["place"] is not None:
            width, height = masters[item["master"]]["size"]
            centre[name] = (item["place"][0] + width / 2, item["place"][1] + height / 2)
    for name, pin in design["pins"].items():
        if pin["place"] is not None:
            centre[("PIN", name)] = pin["place"]
    places = {}
    for sram, item in design["components"].items():
        match = BANK.match(sram)
        if not match or not is_block(masters, item) or item["place"] is None:
            continue
        bank = f"u_bank{match.group(1)}"
        cells = [centre[name] for name, unit in units.items() if unit == bank and name in centre and
                 not is_block(masters, design["components"][name])]
        if not cells:
            raise ValueError(f"no placed cells of {bank}")
        x = sum(point[0] for point in cells) / len(cells)
        y = sum(point[1] for point in cells) / len(cells)
        distance = ((x - centre[sram][0]) ** 2 + (y - centre[sram][1]) ** 2) ** 0.5

        # Pin places of the SRAM, which stands at R0 or mirrored about its vertical axis (MY)
        left, bottom, orientation = item["place"]
        width, _height = masters[item["master"]]["size"]
        lengths = []
        for net, members in design["nets"].items():
            ends = [plain(pin) for instance, pin in members if instance == sram and SRAM_SIGNALS.match(plain(pin))]
            if not ends:
                continue
            pin_x, pin_y = pins[ends[0]]
            points = [(left + (width - pin_x if orientation == "MY" else pin_x), bottom + pin_y)]
            points += [centre[("PIN", pin) if instance == "PIN" else instance] for instance, pin in members
                       if instance != sram]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            lengths.append(max(xs) - min(xs) + max(ys) - min(ys))
        places[bank] = (distance, len(cells), len(lengths), sum(lengths) / max(len(lengths), 1), (x, y))
    return places


def spare_islands(masters, design):
    """Centre and cells by type of each spare island, and every other standard cell's centre."""
    islands = {}
    others = []
    for name, item in design["components"].items():
        if item["place"] is None or is_block(masters, item) or is_fill(masters, item):
            continue
        width, height = masters[item["master"]]["size"]
        centre = (item["place"][0] + width / 2, item["place"][1] + height / 2)
        match = SPARE.match(name)
        if match:
            island = islands.setdefault((int(match.group(1)), int(match.group(2))), {"points": [], "kinds": {}})
            island["points"].append(centre)
            island["kinds"][match.group(3)] = island["kinds"].get(match.group(3), 0) + 1
        else:
            others.append(centre)
    for island in islands.values():
        xs = [point[0] for point in island["points"]]
        ys = [point[1] for point in island["points"]]
        island["centre"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return islands, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--chains", required=True, help="chain and stagger-group definitions, for the root gates")
    parser.add_argument("--limits", required=True, help="the locked limits, for the cell ceiling")
    parser.add_argument("--cells-without-bar", action="store_true",
                        help="report the placed cells against the planned figure without judging them (a speed grade)")
    arguments = parser.parse_args()

    report = Report()
    try:
        masters = read_lef([Path(arguments.platform) / lef for lef in LEFS])
        say(f"reading {arguments.layout}")
        design = read_def(arguments.layout)
        groups = json.loads(Path(arguments.chains).read_text())["groups"]
        roots = {tuple(plain(group["clock"]).rsplit("/", 1)): group["group"] for group in groups}
        ceiling = tomllib.loads(Path(arguments.limits).read_text())["cells"]
        for name, item in design["components"].items():
            if item["master"] not in masters:
                raise KeyError(f"{name} is a {item['master']}, which no LEF defines")
    except (OSError, ValueError, KeyError, AttributeError, tomllib.TOMLDecodeError) as error:
        report.item("inputs", [str(error)])
        return report.close()
    components = [item for item in design["components"].values() if not is_fill(masters, item)]

    # Each bank's logic around its own SRAM
    try:
        places = bank_places(masters, design, sram_pins(Path(arguments.platform) / LEFS[-1]))
    except (KeyError, ValueError) as error:
        report.item("bank places", [str(error)])
        places = None
    if places is not None and len(places) != 8:
        report.item("bank places", [f"{len(places)} SRAMs named u_bankN.u_sram.u_macro, wanted 8"])
    for bank, (distance, cells, nets, mean, (x, y)) in sorted((places or {}).items()):
        faults = [] if distance <= BANK_DISTANCE else [
            f"centre of its {cells:,} cells at ({x:.1f}, {y:.1f}) is {distance:.1f} um from its SRAM's, "
            f"at most {BANK_DISTANCE:.0f} um; SRAM signal nets {mean:.1f} um on average"]
        report.item(f"{bank} place", faults, f"{distance:.1f} um from its SRAM's centre ({cells:,} cells at "
                    f"({x:.1f}, {y:.1f})), SRAM signal nets {mean:.1f} um on average ({nets} nets, half-perimeter)")

    # Spare islands within reach of every standard cell
    islands, others = spare_islands(masters, design)
    kinds = {}
    for island in islands.values():
        for kind, count in island["kinds"].items():
            kinds[kind] = kinds.get(kind, 0) + count
    spares = sum(kinds.values())
    faults = [] if islands else ["no spare cells named spare_COLUMN_ROW_TYPE"]
    report.item("spare islands", faults, f"{len(islands)} islands, {spares} spare cells: "
                + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    centres = [island["centre"] for island in islands.values()]
    farthest, where = 0.0, None
    for x, y in others:
        nearest = min(((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres), default=float("inf")) ** 0.5
        if nearest > farthest:
            farthest, where = nearest, (x, y)
    if not centres:
        faults = [f"no island within reach of the {len(others):,} standard cells"]
        report.item("spare reach", faults, "no islands")
    else:
        faults = [] if farthest <= SPARE_DISTANCE else [
            f"cell at ({where[0]:.1f}, {where[1]:.1f}) is {farthest:.1f} um from the nearest island centre, "
            f"at most {SPARE_DISTANCE:.0f} um"]
        report.item("spare reach", faults, f"every one of {len(others):,} standard cells within {farthest:.1f} um "
                    f"of an island centre, at most {SPARE_DISTANCE:.0f} um")

    # Utilization of the core by cells, taps and SRAMs
    left, bottom, right, top = core_box(design)
    core = (right - left) * (top - bottom)
    share = sum(area(masters, item) for item in components) / core
    faults = [] if share <= MAX_UTILIZATION else [
        f"utilization {share:.1%} is above {MAX_UTILIZATION:.0%}"]
    report.item("utilization", faults, f"{share:.1%} of the {core:,.0f} um2 core, "
                f"{START_UTILIZATION:.0%} at the start, at most {MAX_UTILIZATION:.0%}")

    # Stagger groups by the root gate that clocks each flop
    found = clock_groups(masters, design, roots)
    faults = [f"{name} is clocked from groups {sorted(groups)}" for name, groups in sorted(found.items())
              if len(groups) > 1]
    ungated = sorted(name for name, groups in found.items() if not groups)
    faults += [f"{name} is on no group clock" for name in ungated if not PHASE_COUNTER.match(name)]
    missing = [instance for instance, _ in roots if instance not in design["components"]]
    if len(roots) != 4 or missing:
        faults.append(f"{len(roots)} root gates in the chain file, {len(missing)} of them missing in the layout")
    report.item("group clocks", faults, f"{len(found):,} flops, {len(ungated)} on the ungated clock")
    total = len(found)
    for group in sorted(roots.values()):
        count = sum(groups == {group} for groups in found.values())
        share = count / total if total else 0.0
        low, high = GROUP_SHARE
        faults = [] if low <= share <= high else [
            f"{count:,} flops, {share:.1%} of {total:,}, wanted {low:.0%} to {high:.0%}"]
        report.item(f"group {group} share", faults, f"{count:,} flops, {share:.1%} of {total:,}")

    # Threshold mix and size, leaving out taps and fill
    cells = [item for item in components if not is_tap(masters, item) and not is_block(masters, item)]
    share = sum(item["master"].endswith("_SL") for item in cells) / max(len(cells), 1)
    faults = [] if share <= MAX_SLVT_SHARE else [f"SLVT is {share:.1%} of cells, at most {MAX_SLVT_SHARE:.0%}"]
    report.item("SLVT share", faults, f"{share:.1%} of {len(cells):,} cells")
    macros = sum(is_block(masters, item) for item in components)
    taps = sum(is_tap(masters, item) for item in components)
    placed = len(cells) + macros
    counted = f"{placed:,} ({len(cells):,} cells and {macros} SRAMs) besides {taps:,} taps"
    if arguments.cells_without_bar:
        # A speed grade synthesizes at a shorter period and repairs more setup and hold than the planned figure
        # foresaw; the specification's rule on cells is the sign-off command's, with buffers and ties aside.
        say(f"FIGURE placed cells: {counted}, {placed / ceiling:.1%} of the planned {ceiling:,}; not judged here "
            f"(--cells-without-bar), the sign-off command's cells check judges the specification's rule")
    else:
        faults = [] if placed <= ceiling else [f"{placed:,} cells, above the ceiling of {ceiling:,}"]
        report.item("placed cells", faults, f"{counted}, ceiling {ceiling:,}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
