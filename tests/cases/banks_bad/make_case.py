#!/usr/bin/env python3
"""Write placed.def of the bank-place case: eight SRAMs, each with three bank cells, bank 3's too far away.

Generated file: placed.def is written by this script (python3 make_case.py, in this folder).
"""

from pathlib import Path

DBU = 1000
SRAM = (6080, 16800)
# SRAM pairs back to back as in the floorplan, pins of bank 2g to the west (R0), of 2g+1 to the east (MY)
PAIRS = [(12000, 30000), (42000, 30000), (72000, 30000), (102000, 30000)]
# Offset of each bank's cells from its SRAM's pin edge; bank 3's cells sit 24 um east of the edge and 12 um up,
# about 28 um from its SRAM's centre, the others 5 um off it
OFFSETS = {bank: (5000, 0) for bank in range(8)}
OFFSETS[3] = (24000, 12000)


def main():
    components = []
    nets = []
    for pair, (x, y) in enumerate(PAIRS):
        for side in (0, 1):
            bank = 2 * pair + side
            sram = f"u_bank{bank}\\.u_sram\\.u_macro"
            left = x + side * SRAM[0]
            components.append(f"- {sram} fakeregfile_32x46 + FIXED ( {left} {y} ) {'MY' if side else 'N'} ;")
            edge = x if side == 0 else x + 2 * SRAM[0]
            dx, dy = OFFSETS[bank]
            dx = -dx if side == 0 else dx
            for cell in range(3):
                name = f"u_bank{bank}\\.entry_q\\[{cell}\\]"
                cx = edge + dx - (1000 if side == 0 else 0)
                cy = y + 6000 + dy + cell * 1080
                components.append(f"- {name} DFFHQNx1_ASAP7_75t_R + PLACED ( {cx} {cy} ) N ;")
                nets.append(f"- b{bank}_a{cell} ( {name} QN ) ( {sram} raddr_in\\[{cell}\\] ) ;")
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
