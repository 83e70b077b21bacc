#!/usr/bin/env python3
"""Draw the placed block coloured by unit."""

import argparse
import collections
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from units import assign_units as units_of

UNIT_COLOURS = {
    "u_dispatch": 0xD62728,
    "u_ready_table": 0xF2C200,
    "u_bank0": 0x1F4FA8,
    "u_bank1": 0x7EB6F2,
    "u_bank2": 0x1E7B34,
    "u_bank3": 0x8FD98A,
    "u_bank4": 0xC85A00,
    "u_bank5": 0xFFB266,
    "u_bank6": 0x6A2C9E,
    "u_bank7": 0xC9A2EE,
    "u_scoreboard": 0x13B5C4,
    "u_promote": 0xF06CC8,
    "u_window": 0x8C564B,
    "u_calendar0": 0x4D4D00,
    "u_calendar1": 0x808000,
    "u_calendar2": 0xB3B300,
    "u_calendar3": 0xDADA50,
    "u_recovery": 0x00205F,
    "u_regport": 0x5C6F7A,
    "u_counters": 0xA89F91,
    "u_clock_ctrl": 0x000000,
}
SPARE_COLOURS = [0x3B3B3B, 0x7F7F7F, 0x9467BD, 0x2CA02C]
UNNAMED_COLOUR = 0xD0D0D0
CORE_COLOUR = 0xF4F4F4
INK = 0x202020
GRID_COLOUR = 0x303030
SRAM_MASTER = re.compile(r"fakeregfile_")
FILLER_MASTER = re.compile(r"FILLER|DECAP")


# Read cell sizes from LEF
SPARE_CELL = re.compile(r"^(spare_\d+_\d+)_")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Read placement, pins, the upper power straps and the connections from DEF
def read_def(path):
    design = {"components": [], "pins": [], "straps": [], "nets": [], "rows": []}
    section = None
    pin = None
    net = None
    connection = re.compile(r"\(\s*([^\s()]+)\s+[^\s()]+\s*\)")
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    strap = re.compile(r"M[89]\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4])))
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = placed.match(line)
                if match:
                    name, master, x, y = match.groups()
                    design["components"].append((name, master, int(x), int(y)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "special": "SPECIAL" in words}
                    design["pins"].append(pin)
                elif "PLACED" in words or "FIXED" in words:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    pin["at"] = numbers[-2:]
            elif section == "SPECIALNETS":
                match = strap.search(line)
                if match:
                    x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["straps"].append((int(x1), int(y1), int(x2), int(y2)))
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    design["nets"].append(net)
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                for instance in connection.findall(line):
                    if instance not in ("PIN", "*") and not instance.lstrip("-").isdigit():
                        net.append(instance)
    return design


# Name each cell's unit as units.py does, through the netlist for the cells that synthesis left unnamed
def assign_units(design):
    names = [name for name, _master, _x, _y in design["components"]]
    units = units_of(names, design["nets"])
    named = sum("." in name for name in units)
    print(f"unit_picture: {named} cells named by unit, {len(units) - named} assigned through the netlist")
    return units


class Picture:
    def __init__(self, world, width, font):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.view = klay.LayoutView()
        self.view.show_layout(self.layout, False)
        self.view.clear_layers()
        self.world = world
        self.width = width
        self.scale = world.width() / width
        self.font = font
        self.layers = {}

    # Add a layer, drawn over the ones before it
    def layer(self, key, fill, frame=None, dither=0, width=1):
        number = len(self.layers) + 1
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = dither
        properties.width = width
        self.view.insert_layer(self.view.end_layers(), properties)
        self.layers[key] = self.layout.layer(number, 0)

    def box(self, key, x1, y1, x2, y2):
        self.top.shapes(self.layers[key]).insert(kdb.DBox(x1, y1, x2, y2))

    def polygon(self, key, points):
        self.top.shapes(self.layers[key]).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in points]))

    # Write one line of text, on a white box if asked
    # The view draws text at a fixed pixel size, so the box is sized from the font's character cell.
    def text(self, string, x, y, align="left", halo=False):
        text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
        text.halign = {"left": 0, "centre": 1, "right": 2}[align]
        text.valign = 1
        self.top.shapes(self.layers["text"]).insert(text)
        if halo:
            width = (0.62 * len(string) + 0.6) * self.font * self.scale
            height = 1.25 * self.font * self.scale
            pad = 0.3 * self.font * self.scale
            left = {"left": x - pad, "centre": x - width / 2, "right": x - width + pad}[align]
            self.box("halo", left, y - height / 2, left + width, y + height / 2)

    # Draw an arrow with its shaft width in pixels
    def arrow(self, x1, y1, x2, y2, pixels):
        shaft = pixels * self.scale / 2
        head = 2.2 * shaft
        length = ((x2 - x1) ** 2 + (y2 - y1) ** 2) ** 0.5
        ux, uy = (x2 - x1) / length, (y2 - y1) / length
        nx, ny = -uy, ux
        bx, by = x2 - ux * 2.5 * head, y2 - uy * 2.5 * head
        self.polygon("arrow", [
            (x1 + nx * shaft, y1 + ny * shaft), (bx + nx * shaft, by + ny * shaft), (bx + nx * head, by + ny * head),
            (x2, y2), (bx - nx * head, by - ny * head), (bx - nx * shaft, by - ny * shaft),
            (x1 - nx * shaft, y1 - ny * shaft),
        ])

    def save(self, path):
        height = round(self.width * self.world.height() / self.world.width())
        self.view.max_hier()
        for name, value in [
            ("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
            ("text-visible", "true"), ("text-color", f"#{INK:06x}"), ("text-font", "0"),
            ("default-font-size", str(self.font)), ("cell-box-visible", "false"),
        ]:
            self.view.set_config(name, value)
        self.view.save_image_with_options(path, self.width, height, 1, 3, 1, self.world, False)
        return height


# Find the area-weighted centre of each unit's cells
def unit_centres(cells):
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for unit, x1, y1, x2, y2 in cells:
        area = (x2 - x1) * (y2 - y1)
        total = sums[unit]
        total[0] += area * (x1 + x2) / 2
        total[1] += area * (y1 + y2) / 2
        total[2] += area
    return {unit: (total[0] / total[2], total[1] / total[2]) for unit, total in sums.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--flow", action="store_true", help="draw the data flow over the units")
    arguments = parser.parse_args()

    # Read the layout
    sizes = read_lef_sizes(arguments.lef)
    print(f"unit_picture: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = kdb.DBox(*[value / dbu for value in design["die"]])
    units = assign_units(design)

    # Size the canvas around the die and the legend, margins in pixels
    font = 16 if arguments.flow else 11
    left, right, bottom, top, legend = (150, 150, 60, 60, 230) if arguments.flow else (64, 58, 26, 26, 140)
    scale = die.width() / (arguments.width - left - right - legend)
    world = kdb.DBox(die.left - left * scale, die.bottom - bottom * scale, die.right + (right + legend) * scale,
                     die.top + top * scale)
    picture = Picture(world, arguments.width, font)

    # Give each unit its colour, in the order of the table
    order = list(UNIT_COLOURS)
    found = sorted(set(units.values()), key=lambda unit: (order.index(unit) if unit in order else len(order), unit))
    spare = iter(SPARE_COLOURS * 8)
    picture.layer("core", CORE_COLOUR)
    picture.layer("unnamed", UNNAMED_COLOUR)
    for unit in found:
        colour = UNIT_COLOURS.get(unit)
        if colour is None:
            colour = next(spare)
            print(f"unit_picture: {unit} has no colour of its own, drawn in #{colour:06x}")
        picture.layer(unit, colour)
    picture.layer("sram", 0xFFFFFF, frame=INK, width=2)
    picture.layer("spare", INK)
    picture.layer("grid", GRID_COLOUR, dither=2, width=0)
    picture.layer("pin", INK)
    picture.layer("die", 0xFFFFFF, frame=INK, dither=1)
    picture.layer("arrow", 0xFFFFFF, frame=INK, dither=2, width=2)
    picture.layer("halo", 0xFFFFFF, frame=0x909090)
    picture.layer("text", INK, dither=1)

    # Draw the die and the core, inset alike on every side
    picture.box("die", die.left, die.bottom, die.right, die.top)
    row_x = min(x for x, _y in design["rows"]) / dbu
    row_y = min(y for _x, y in design["rows"]) / dbu
    inset = min(row_x - die.left, row_y - die.bottom)
    core = die.enlarged(-inset, -inset)
    picture.box("core", core.left, core.bottom, core.right, core.top)

    # Draw every cell in its unit's colour
    srams = []
    cells = []
    islands = {}
    for name, master, x, y in design["components"]:
        if FILLER_MASTER.search(master) or master not in sizes:
            continue
        width, height = sizes[master]
        x, y = x / dbu, y / dbu
        if SRAM_MASTER.search(master):
            srams.append((name.split(".", 1)[0], x, y, x + width, y + height))
            continue
        island = SPARE_CELL.match(name)
        if island:
            x1, y1, x2, y2 = islands.get(island.group(1), (x, y, x + width, y + height))
            islands[island.group(1)] = (min(x1, x), min(y1, y), max(x2, x + width), max(y2, y + height))
            continue
        unit = units.get(name, "unnamed")
        picture.box(unit, x, y, x + width, y + height)
        cells.append((unit, x, y, x + width, y + height))
    if len(srams) != 8:
        print(f"unit_picture: expected eight SRAMs, found {len(srams)}")
        return 1

    # Outline and number the SRAMs
    for unit, x1, y1, x2, y2 in srams:
        picture.box("sram", x1, y1, x2, y2)
        picture.text(unit.replace("u_bank", ""), (x1 + x2) / 2, (y1 + y2) / 2, align="centre")

    # Mark each spare island, two pixels taller than its row so that it shows
    for x1, y1, x2, y2 in islands.values():
        picture.box("spare", x1, y1 - 2 * scale, x2, y2 + 2 * scale)

    # Draw the M8 and M9 straps as thin lines
    half = 0.75 * scale
    for x1, y1, x2, y2 in design["straps"]:
        x1, y1, x2, y2 = x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu
        if x1 == x2:
            picture.box("grid", x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            picture.box("grid", min(x1, x2), y1 - half, max(x1, x2), y1 + half)

    # Mark the signal pins outside the die edge
    tick = 5 * scale
    pins = {}
    for pin in design["pins"]:
        if pin["special"] or "at" not in pin:
            continue
        x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
        pins[pin["name"]] = (x, y)
        if x <= die.left + 1:
            picture.box("pin", die.left - tick, y - scale / 2, die.left, y + scale / 2)
        elif x >= die.right - 1:
            picture.box("pin", die.right, y - scale / 2, die.right + tick, y + scale / 2)
        elif y <= die.bottom + 1:
            picture.box("pin", x - scale / 2, die.bottom - tick, x + scale / 2, die.bottom)
        else:
            picture.box("pin", x - scale / 2, die.top, x + scale / 2, die.top + tick)

    # Name the port groups on each edge
    line = 1.3 * font * scale
    middle_x, middle_y = die.center().x, die.center().y
    if not arguments.flow:
        picture.text("North: rename (ren_), lane 0 west to lane 3 east", middle_x, die.top + top * scale / 2, "centre")
        picture.text("South: FP execution (iss_, wb_)", middle_x, die.bottom - bottom * scale / 2, "centre")
        for index, string in enumerate(["East:", "LSU", "(lsu_)"]):
            picture.text(string, die.right + 8 * scale, middle_y + (1 - index) * line)
        for index, string in enumerate(["West:", "flush_", "reg_", "clk", "scan_"]):
            picture.text(string, die.left - 8 * scale, middle_y + (2 - index) * line, "right")

    # Draw the flow of ops over the units
    else:
        centres = unit_centres(cells)
        column = core.width() / 4
        sram_top = max(y2 for _unit, _x1, _y1, _x2, y2 in srams)
        sram_bottom = min(y1 for _unit, _x1, y1, _x2, _y2 in srams)
        dispatch_x, dispatch_y = centres["u_dispatch"]
        window_x, window_y = centres["u_window"]
        for lane in range(4):
            x = core.left + (lane + 0.5) * column
            picture.arrow(x, die.top + 0.75 * top * scale, x, die.top - 14 * scale, 12)
            picture.text(f"lane {lane}", x - 14 * scale, die.top + 0.55 * top * scale, "right")
            picture.arrow(dispatch_x, dispatch_y - line, x, sram_top + 3 * scale, 8)
            picture.arrow(x, sram_bottom - 3 * scale, window_x + (lane - 1.5) * 0.1 * column, window_y + line, 8)
        picture.text("rename (ren_)", core.right, die.top + 0.55 * top * scale, "right")
        picture.text("dispatch", dispatch_x, dispatch_y, "centre", halo=True)
        picture.text("NRB, eight banks in four SRAM pairs", middle_x, sram_top + 3 * line, "centre", halo=True)
        picture.text("promotion", (middle_x + window_x) / 2, (sram_bottom + window_y) / 2, "centre", halo=True)
        picture.text("window, select, issue", window_x, window_y, "centre", halo=True)
        below = die.bottom - 0.8 * bottom * scale
        picture.arrow(window_x - 20 * scale, window_y - line, window_x - 20 * scale, below, 12)
        picture.arrow(window_x + 20 * scale, below, window_x + 20 * scale, window_y - line, 8)
        picture.text("issue to FP execution (iss_)", window_x - 34 * scale, die.bottom - 0.45 * bottom * scale, "right")
        picture.text("writeback tags (wb_)", window_x + 34 * scale, die.bottom - 0.45 * bottom * scale)

        # Join the east and west pins to the units that use them
        def mean_y(prefixes):
            values = [y for name, (_x, y) in pins.items() if name.startswith(prefixes)]
            return sum(values) / len(values)

        for prefixes, strings, inward in [
            (("lsu_wake", "lsu_cancel"), ["LSU wakeup", "and cancel"], True),
            (("lsu_std",), ["store data", "(lsu_std_)"], False),
        ]:
            y = mean_y(prefixes)
            outside, inside = die.right + 0.8 * right * scale, die.right - 16 * scale
            picture.arrow(*((outside, y, inside, y) if inward else (inside, y, outside, y)), 8)
            picture.text(strings[0], die.right + 0.5 * right * scale, y + 2.2 * line, "centre")
            picture.text(strings[1], die.right + 0.5 * right * scale, y + 1.2 * line, "centre")
        y = mean_y(("flush_", "reg_"))
        picture.arrow(die.left - 0.8 * left * scale, y, die.left + 16 * scale, y, 8)
        picture.text("flush and", die.left - 0.5 * left * scale, y + 3.2 * line, "centre")
        picture.text("register port", die.left - 0.5 * left * scale, y + 2.2 * line, "centre")
        picture.text("(flush_, reg_)", die.left - 0.5 * left * scale, y + 1.2 * line, "centre")

    # Write the legend
    x = die.right + right * scale
    step = min(die.height() / (len(found) + 3), 1.45 * font * scale)
    swatch = 0.75 * step
    y = die.top - step / 2
    for unit in found:
        picture.box(unit, x, y - swatch / 2, x + swatch, y + swatch / 2)
        picture.text(unit, x + swatch + 0.6 * font * scale, y)
        y -= step
    picture.box("sram", x, y - swatch / 2, x + swatch, y + swatch / 2)
    picture.text("SRAM, bank", x + swatch + 0.6 * font * scale, y)
    y -= step
    if islands:
        picture.box("spare", x, y - 2 * scale, x + swatch, y + 2 * scale)
        picture.text("Spare island", x + swatch + 0.6 * font * scale, y)
        y -= step
    picture.box("grid", x, y - scale, x + swatch, y + scale)
    picture.box("grid", x + swatch / 2 - scale, y - swatch / 2, x + swatch / 2 + scale, y + swatch / 2)
    picture.text("M8, M9 straps", x + swatch + 0.6 * font * scale, y)

    height = picture.save(arguments.out)
    print(f"unit_picture: wrote {arguments.out}, {arguments.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
