#!/usr/bin/env python3
"""Writes dense_core.def: a small core filled to 74% with flops, the rest with filler cells."""

from pathlib import Path

SITE = 460
ROW_HEIGHT = 2720
ROWS = 14
SITES = 152
FLOPS_PER_ROW = 7
FLOP = ("sky130_fd_sc_hd__dfxtp_1", 16)
FILLER = ("sky130_fd_sc_hd__fill_8", 8)
ORIGIN = (10120, 10880)
DIE = (90000, 60000)


def main():
    rows = []
    components = []
    for row in range(ROWS):
        y = ORIGIN[1] + row * ROW_HEIGHT
        orient = "FS" if row % 2 else "N"
        rows.append("ROW ROW_%d unithd %d %d %s DO %d BY 1 STEP %d 0 ;" % (row, ORIGIN[0], y, orient, SITES, SITE))
        site = 0
        for flop in range(FLOPS_PER_ROW):
            components.append((FLOP[0], site, y, orient))
            site += FLOP[1]
        while site + FILLER[1] <= SITES:
            components.append((FILLER[0], site, y, orient))
            site += FILLER[1]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dense ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % DIE]
    lines += rows
    lines.append("COMPONENTS %d ;" % len(components))
    for index, (master, site, y, orient) in enumerate(components):
        lines.append("    - cell_%d %s + PLACED ( %d %d ) %s ;" % (index, master, ORIGIN[0] + site * SITE, y, orient))
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", "END DESIGN"]
    (Path(__file__).parent / "dense_core.def").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
