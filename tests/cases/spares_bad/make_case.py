#!/usr/bin/env python3
"""Write placed.def of the spare-reach case: two spare islands and one cell out of their reach.

Generated file: placed.def is written by this script (python3 make_case.py, in this folder).
"""

from pathlib import Path

DBU = 1000
# Island centres at (20, 20) and (100, 20) um; cells 10 um from them, and one at (60, 55) um, 53 um from both
ISLANDS = {(0, 0): (20000, 20000), (1, 0): (100000, 20000)}
ISLAND_CELLS = [("tielo", "TIELOx1_ASAP7_75t_R", 216), ("inv_0", "INVx1_ASAP7_75t_L", 162),
                ("nand2_0", "NAND2x1_ASAP7_75t_L", 324), ("nor2_0", "NOR2x1_ASAP7_75t_L", 324)]
CELLS = [(30000, 20000), (100000, 30000), (60000, 55000)]


def main():
    components = []
    nets = []
    for (column, row), (x, y) in ISLANDS.items():
        width = sum(size for _kind, _master, size in ISLAND_CELLS)
        left = x - width // 2
        pins = []
        for kind, master, size in ISLAND_CELLS:
            name = f"spare_{column}_{row}_{kind}"
            components.append(f"- {name} {master} + FIXED ( {left} {y} ) N ;")
            left += size
            pins += [] if kind == "tielo" else [f"( {name} A )"]
        nets.append(f"- spare_{column}_{row}_low ( spare_{column}_{row}_tielo L ) {' '.join(pins)} ;")
    for index, (x, y) in enumerate(CELLS):
        components.append(f"- logic_{index} INVx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
    rows = [f"ROW ROW_{row} asap7sc7p5t 2160 {2160 + 270 * row} {'N' if row % 2 == 0 else 'FS'} "
            f"DO 2222 BY 1 STEP 54 0 ;" for row in range(230)]
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN fps ;",
        f"UNITS DISTANCE MICRONS {DBU} ;", "DIEAREA ( 0 0 ) ( 124320 66420 ) ;", *rows,
        f"COMPONENTS {len(components)} ;", *("    " + line for line in components), "END COMPONENTS",
        "PINS 0 ;", "END PINS", f"NETS {len(nets)} ;", *("    " + line for line in nets), "END NETS",
        "END DESIGN", ""])
    Path(__file__).with_name("placed.def").write_text(text)


if __name__ == "__main__":
    main()
