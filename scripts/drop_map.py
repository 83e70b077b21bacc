#!/usr/bin/env python3
"""Drop map of one supply net, from the layer maps of scripts/ir_layers.tcl."""

import argparse
import csv
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCALE_PX = 5.0
MARGIN_PX = 40
LEGEND_PX = 240


def colour(fraction):
    """Blue through green and yellow to red over 0 to 1, dark red above."""
    if fraction > 1.0:
        return "#5a0000"
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb)]
            return "#%02x%02x%02x" % tuple(rgb)
    return "#dc281e"


def read_def(path):
    """Return the die size in um and the SRAM outlines."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    srams = []
    for name, x, y in re.findall(r"- (\S+) fakeregfile_32x46 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        srams.append((name.split(".")[0], int(x) / units, int(y) / units))
    return width, height, srams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--maps", required=True, help="folder with NET.LAYER.csv maps")
    parser.add_argument("--net", required=True)
    parser.add_argument("--layer", default="all", help="one layer, or all for the worst node of each bin")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True, help="bump points, as given to sign-off")
    parser.add_argument("--limit-mv", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="PNG to write; the SVG is written beside it")
    arguments = parser.parse_args()

    layers = ["M1", "M2", "M4", "M5", "M6", "M7", "M8", "M9"] if arguments.layer == "all" else [arguments.layer]
    try:
        worst_of = {}
        for layer in layers:
            map_file = Path(arguments.maps) / f"{arguments.net}.{layer}.csv"
            print(f"drop_map: reading {map_file}")
            with open(map_file) as handle:
                for row in list(csv.reader(handle))[1:]:
                    x0, y0, x1, y1, drop = (float(value) for value in row)
                    key = (x0, y0, x1, y1)
                    worst_of[key] = max(drop, worst_of.get(key, 0.0))
        rows = [list(key) + [drop] for key, drop in worst_of.items()]
        width, height, srams = read_def(arguments.def_file)
        source_text = Path(arguments.sources).read_text()
    except (OSError, ValueError, AttributeError) as error:
        print(f"drop_map: cannot read the inputs: {error}")
        return 1
    if not rows:
        print(f"drop_map: the maps of {arguments.net} have no bins")
        return 1
    match = re.search(rf"^sources\.{arguments.net} = (.*)$", source_text, re.M)
    if not match:
        print(f"drop_map: no sources for {arguments.net} in {arguments.sources}")
        return 1
    points = [(float(x), float(y)) for x, y in re.findall(r'\["M\d", ([\d.]+), ([\d.]+)\]', match.group(1))]

    # Draw the bins, the SRAMs and the feed points
    worst = max(row[4] for row in rows)
    plot_w = width * SCALE_PX
    plot_h = height * SCALE_PX
    total_w = plot_w + 2 * MARGIN_PX + LEGEND_PX
    total_h = plot_h + 2 * MARGIN_PX + 75

    def px(x, y):
        return MARGIN_PX + x * SCALE_PX, MARGIN_PX + 30 + (height - y) * SCALE_PX

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{total_w:.0f}" height="{total_h:.0f}">',
             f'<rect width="{total_w:.0f}" height="{total_h:.0f}" fill="white"/>',
             f'<text x="{MARGIN_PX}" y="28" font-family="DejaVu Sans" font-size="16">{arguments.title}</text>']
    for x0, y0, x1, y1, drop in rows:
        left, top = px(x0, y1)
        parts.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{(x1 - x0) * SCALE_PX:.1f}" '
                     f'height="{(y1 - y0) * SCALE_PX:.1f}" fill="{colour(drop / arguments.limit_mv)}"/>')
    left, top = px(0, height)
    parts.append(f'<rect x="{left}" y="{top}" width="{plot_w:.1f}" height="{plot_h:.1f}" fill="none" stroke="black"/>')
    for name, x, y in srams:
        left, top = px(x, y + 16.8)
        parts.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{6.08 * SCALE_PX:.1f}" height="{16.8 * SCALE_PX:.1f}" '
                     'fill="white" fill-opacity="0.45" stroke="black"/>')
    for x, y in points:
        cx, cy = px(x, y)
        parts.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="2" fill="black"/>')

    # Draw the colour scale
    bar_x = MARGIN_PX + plot_w + 40
    bar_top = MARGIN_PX + 30
    steps = 50
    for step in range(steps):
        fraction = 1.0 - step / steps
        y = bar_top + step * plot_h / steps
        parts.append(f'<rect x="{bar_x}" y="{y:.1f}" width="24" height="{plot_h / steps + 0.5:.1f}" fill="{colour(fraction)}"/>')
    parts.append(f'<text x="{bar_x + 30}" y="{bar_top + 10}" font-family="DejaVu Sans" font-size="13">{arguments.limit_mv:.1f} mV</text>')
    parts.append(f'<text x="{bar_x + 30}" y="{bar_top + plot_h}" font-family="DejaVu Sans" font-size="13">0 mV</text>')
    parts.append(f'<text x="{bar_x}" y="{bar_top + plot_h + 25}" font-family="DejaVu Sans" font-size="13">worst {worst:.1f} mV</text>')
    parts.append(f'<text x="{bar_x}" y="{bar_top + plot_h + 42}" font-family="DejaVu Sans" font-size="11">dots: feed points, white: SRAMs</text>')
    parts.append(f'<text x="{bar_x}" y="{bar_top + plot_h + 58}" font-family="DejaVu Sans" font-size="11">dark red: above the scale</text>')
    parts.append("</svg>")

    out = Path(arguments.out)
    svg = out.with_suffix(".svg")
    svg.write_text("\n".join(parts) + "\n")
    converter = shutil.which("convert")
    if converter is None:
        print("drop_map: no converter from SVG to PNG (ImageMagick's convert) on the path")
        return 1
    subprocess.run([converter, str(svg), str(out)], check=True)
    print(f"drop_map: {arguments.net} worst {worst:.1f} mV at {arguments.layer}; wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
