#!/usr/bin/env python3
"""Placement check against the floorplan and scan targets"""

import argparse
import json
import re
import sys
from pathlib import Path

# Targets
# The core was sized at RTL freeze for 48% utilization of that RTL (run 003) and is frozen since, so the check
# judges the frozen outline and reports the current netlist's starting utilization in it.
FROZEN_CORE_UM = (200.07, 133.38)
CORE_TOLERANCE_UM = 0.01
ASPECT = 1.5
KEEP_OUT_X = 2.0
KEEP_OUT_Y = 1.0
MIN_CHANNEL = 14.0
MIDDLE_BAND = (0.30, 0.75)
GROUPS = 4
CHAINS_PER_GROUP = 4
TOP_SIGNAL_LAYER = 7
MAX_SLVT_SHARE = 0.35
SRAM = "fakeregfile_32x46"
ROOT_GATE = re.compile(r"^u_clock_ctrl\.u_gate(\d)\.u_icg$")
BANK = re.compile(r"^u_bank(\d)\.u_sram\.u_macro$")
SIDES = [
    ("ren_", "north"),
    ("iss_", "south"),
    ("wb_", "south"),
    ("lsu_", "east"),
    ("flush_", "west"),
    ("reg_", "west"),
    ("scan_", "west"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("test_mode", "west"),
]
LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_32x46.lef",
]


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size, class and pin directions of each master."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(text, section):
    """The statements of one DEF section, each without its closing semicolon."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    components = {}
    for words in statements(text, "COMPONENTS"):
        status = next((word for word in words if word in ("PLACED", "FIXED", "UNPLACED", "COVER")), "UNPLACED")
        place = None
        if status != "UNPLACED":
            at = words.index(status)
            place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])
        components[plain(words[1])] = {"master": words[2], "status": status, "place": place}
    pins = {}
    for words in statements(text, "PINS"):
        layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
        place = None
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        special = "SPECIAL" in words
        pins[plain(words[1])] = {"layers": layers, "place": place, "special": special}
    nets = {}
    routed = []
    for words in statements(text, "NETS"):
        name = plain(words[1])
        members = []
        for at, word in enumerate(words):
            # Connections end where the net's options and routing begin
            if word == "+":
                break
            if word == "(" and at + 3 < len(words) and words[at + 3] == ")":
                members.append((plain(words[at + 1]), words[at + 2]))
        nets[name] = members
        if "ROUTED" in words:
            routed.append((name, [words[at + 1] for at, word in enumerate(words) if word in ("ROUTED", "NEW")]))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "routed": routed}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL  {name}: {'; '.join(faults[:8])}" + (f" and {len(faults) - 8} more" if len(faults) > 8 else ""))
        else:
            self.passed += 1
            print(f"PASS  {name}" + (f": {detail}" if detail else ""))
        sys.stdout.flush()


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows) + 0.27)


def area(masters, component):
    width, height = masters[component["master"]]["size"]
    return width * height


def is_tap(masters, component):
    return "WELLTAP" in masters[component["master"]]["class"] or component["master"].startswith("TAPCELL")


def is_block(masters, component):
    return masters[component["master"]]["class"].startswith("BLOCK")


def macro_box(masters, component):
    x, y, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    return (x, y, x + width, y + height)


def check_utilization(report, masters, floorplan):
    left, bottom, right, top = core_box(floorplan)
    cells = sum(area(masters, item) for item in floorplan["components"].values() if not is_tap(masters, item))
    share = cells / ((right - left) * (top - bottom))
    aspect = (right - left) / (top - bottom)
    faults = []
    width, height = FROZEN_CORE_UM
    if abs(right - left - width) > CORE_TOLERANCE_UM or abs(top - bottom - height) > CORE_TOLERANCE_UM:
        faults.append(f"core {right - left:.2f} x {top - bottom:.2f} um, frozen at {width:.2f} x {height:.2f} um")
    if abs(aspect - ASPECT) > 0.01:
        faults.append(f"core aspect {aspect:.3f}, target {ASPECT}")
    report.item("outline", faults, f"{100 * share:.1f}% starting utilization of a {right - left:.2f} x "
                f"{top - bottom:.2f} um core")


def check_placed(report, masters, placed):
    faults = [f"{name} is not placed" for name, item in placed["components"].items() if item["place"] is None]
    left, bottom, right, top = core_box(placed)
    cells = sum(area(masters, item) for item in placed["components"].values() if not is_tap(masters, item))
    share = cells / ((right - left) * (top - bottom))
    report.item("placed", faults, f"{len(placed['components'])} instances, {100 * share:.1f}% utilization")


def check_keep_outs(report, masters, placed):
    boxes = [macro_box(masters, item) for item in placed["components"].values() if is_block(masters, item)]
    faults = []
    for name, item in placed["components"].items():
        if is_block(masters, item) or item["place"] is None:
            continue
        x, y, _ = item["place"]
        width, height = masters[item["master"]]["size"]
        for left, bottom, right, top in boxes:
            if (x < right + KEEP_OUT_X and x + width > left - KEEP_OUT_X
                    and y < top + KEEP_OUT_Y and y + height > bottom - KEEP_OUT_Y):
                faults.append(f"{name} inside the keep-out of the SRAM at ({left:.2f}, {bottom:.2f})")
    report.item("keep-outs", faults, f"{KEEP_OUT_X} um beside and {KEEP_OUT_Y} um above and below each SRAM")


def check_pins(report, placed):
    left, bottom, right, top = placed["die"]
    core_left, _, core_right, _ = core_box(placed)
    column = (core_right - core_left) / 4
    faults = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["place"]
        side = {x <= left + 0.5: "west", x >= right - 0.5: "east", y <= bottom + 0.5: "south", y >= top - 0.5: "north"}
        side = side.get(True, "inside")
        wanted = next((edge for prefix, edge in SIDES if name.startswith(prefix)), None)
        if wanted is None:
            faults.append(f"{name} has no side")
        elif side != wanted:
            faults.append(f"{name} on the {side} side, wanted {wanted}")
        lane = None
        if name.startswith("ren_uop["):
            lane = int(name[8:-1]) // 55
        elif name.startswith("ren_valid["):
            lane = int(name[10:-1])
        if lane is not None and not lane * column <= x - core_left <= (lane + 1) * column:
            faults.append(f"{name} outside the column of lane {lane}")
    report.item("pin sides", faults, f"{sum(not pin['special'] for pin in placed['pins'].values())} pins")


def check_macros(report, masters, placed):
    left, bottom, right, top = core_box(placed)
    banks = {}
    faults = []
    for name, item in placed["components"].items():
        if item["master"] == SRAM:
            match = BANK.match(name)
            if not match:
                faults.append(f"{name} is not named as a bank SRAM")
                continue
            banks[int(match.group(1))] = (name, item)
    if sorted(banks) != list(range(8)):
        faults.append(f"SRAMs of banks {sorted(banks)} found, wanted 0 to 7")
        report.item("macros", faults)
        return
    for name, item in banks.values():
        box = macro_box(masters, item)
        if box[0] < left or box[1] < bottom or box[2] > right or box[3] > top:
            faults.append(f"{name} leaves the core")
        low, high = (bottom + share * (top - bottom) for share in MIDDLE_BAND)
        if box[1] < low or box[3] > high:
            faults.append(f"{name} outside the middle band")
    lane_width = (right - left) / 4
    for pair in range(4):
        west_name, west = banks[2 * pair]
        east_name, east = banks[2 * pair + 1]
        if west["place"][2] != "N":
            faults.append(f"{west_name} is {west['place'][2]}, wanted N (pins west)")
        if east["place"][2] != "FN":
            faults.append(f"{east_name} is {east['place'][2]}, wanted FN (pins east)")
        west_box = macro_box(masters, west)
        east_box = macro_box(masters, east)
        if abs(west_box[2] - east_box[0]) > 0.01 or abs(west_box[1] - east_box[1]) > 0.01:
            faults.append(f"banks {2 * pair} and {2 * pair + 1} are not back to back")
        middle = (west_box[0] + east_box[2]) / 2
        if not pair * lane_width <= middle - left <= (pair + 1) * lane_width:
            faults.append(f"pair {pair} is not under rename lane {pair}")
        if pair < 3:
            channel = macro_box(masters, banks[2 * pair + 2][1])[0] - east_box[2]
            if channel < MIN_CHANNEL:
                faults.append(f"channel east of pair {pair} is {channel:.2f} um, least {MIN_CHANNEL}")
    report.item("macros", faults, "four back-to-back pairs in the middle band")


def clock_group(masters, placed, drivers, net, seen):
    """The root gate groups that reach a clock net."""
    if net in seen:
        return seen[net]
    seen[net] = set()
    found = set()
    for instance, pin in drivers.get(net, []):
        match = ROOT_GATE.match(instance)
        if match:
            found.add(int(match.group(1)))
            continue
        component = placed["components"][instance]
        pins = masters[component["master"]]["pins"]
        inputs = ["CLK"] if component["master"].startswith("ICG") else [
            name for name, direction in pins.items() if direction == "INPUT"]
        for other in inputs:
            source = placed["pin_nets"].get((instance, other))
            if source is not None:
                found |= clock_group(masters, placed, drivers, source, seen)
    seen[net] = found
    return found


def check_chains(report, masters, placed, chains):
    pin_nets = {}
    drivers = {}
    for net, members in placed["nets"].items():
        for instance, pin in members:
            pin_nets[(instance, pin)] = net
            if instance != "PIN" and masters[placed["components"][instance]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append((instance, pin))
    placed["pin_nets"] = pin_nets
    def source(net, depth=0, inverted=False):
        """The pin that drives a net, looking back through buffers and inverter pairs that repair inserted."""
        for instance, pin in drivers.get(net, []):
            master = placed["components"][instance]["master"]
            if master.startswith(("BUF", "INV")) and depth < 64:
                return source(pin_nets.get((instance, "A")), depth + 1, inverted ^ master.startswith("INV"))
            return None if inverted else (instance, pin)
        ports = [("PIN", pin) for instance, pin in placed["nets"].get(net, []) if instance == "PIN"]
        return ports[0] if ports and not inverted else None

    faults = []
    indexes = sorted(chain["chain"] for chain in chains["chains"])
    if indexes != list(range(GROUPS * CHAINS_PER_GROUP)):
        faults.append(f"chains {indexes}, wanted 0 to {GROUPS * CHAINS_PER_GROUP - 1}")
    per_group = {}
    in_chains = set()
    seen = {}
    for chain in chains["chains"]:
        index = chain["chain"]
        per_group[chain["group"]] = per_group.get(chain["group"], 0) + 1
        flops = [plain(name) for name in chain["flops"]]
        in_chains.update(flops)
        previous = ("PIN", chain["scan_in"])
        for flop in flops:
            if flop not in placed["components"]:
                faults.append(f"chain {index}: {flop} is not in the design")
                break
            if source(pin_nets.get((flop, "SI"))) != previous:
                faults.append(f"chain {index}: {flop} is not stitched to the one before it")
                break
            previous = (flop, "QN")
            groups = clock_group(masters, placed, drivers, pin_nets.get((flop, "CLK")), seen)
            if groups != {chain["group"]}:
                faults.append(f"chain {index} of group {chain['group']} holds {flop}, clocked from groups {sorted(groups)}")
        if source(pin_nets.get(("PIN", chain["scan_out"]))) != previous:
            faults.append(f"chain {index} does not reach {chain['scan_out']}")
    for group in range(GROUPS):
        if per_group.get(group, 0) != CHAINS_PER_GROUP:
            faults.append(f"group {group} has {per_group.get(group, 0)} chains, wanted {CHAINS_PER_GROUP}")
    scan_flops = {name for name, item in placed["components"].items() if item["master"].startswith("SDF")}
    for name in sorted(scan_flops - in_chains):
        faults.append(f"{name} is in no chain")
    report.item("scan chains", faults, f"{len(chains['chains'])} chains over {len(in_chains)} scan flops")


def check_layers(report, placed, flow):
    faults = []
    for name, pin in placed["pins"].items():
        for layer in pin["layers"]:
            if not pin["special"] and int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
                faults.append(f"pin {name} on {layer}")
    for name, layers in placed["routed"]:
        for layer in layers:
            if layer.startswith("M") and int(layer[1:]) > TOP_SIGNAL_LAYER:
                faults.append(f"net {name} routed on {layer}")
    settings = []
    for script in sorted(Path(flow).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\b.*", script.read_text()):
            settings.append((script.name, match.group(0)))
            for layer in re.findall(r"-(?:signal|clock) M\d+-M(\d+)", match.group(0)):
                if int(layer) > TOP_SIGNAL_LAYER:
                    faults.append(f"{script.name} routes signals up to M{layer}")
    if not settings:
        faults.append(f"no set_routing_layers in {flow}")
    report.item("routing layers", faults, f"signals on M1 to M{TOP_SIGNAL_LAYER}, {len(settings)} settings")


def check_threshold_mix(report, masters, placed):
    cells = [item["master"] for item in placed["components"].values()
             if not is_tap(masters, item) and not is_block(masters, item)]
    share = sum(master.endswith("_SL") for master in cells) / max(len(cells), 1)
    faults = [] if share <= MAX_SLVT_SHARE else [f"SLVT is {100 * share:.1f}% of cells, at most {100 * MAX_SLVT_SHARE:.0f}%"]
    report.item("threshold mix", faults, f"SLVT {100 * share:.1f}% of {len(cells)} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and scan swap")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--chains", required=True, help="chain and stagger-group definitions")
    parser.add_argument("--flow", required=True, help="folder of the layout scripts")
    arguments = parser.parse_args()

    report = Report()
    try:
        masters = read_lef([Path(arguments.platform) / lef for lef in LEFS])
        print(f"reading {arguments.floorplan}")
        floorplan = read_def(arguments.floorplan)
        print(f"reading {arguments.placed}")
        placed = read_def(arguments.placed)
        chains = json.loads(Path(arguments.chains).read_text())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL  inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    check_utilization(report, masters, floorplan)
    check_placed(report, masters, placed)
    check_keep_outs(report, masters, placed)
    check_pins(report, placed)
    check_macros(report, masters, placed)
    check_chains(report, masters, placed, chains)
    check_layers(report, placed, arguments.flow)
    check_threshold_mix(report, masters, placed)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
