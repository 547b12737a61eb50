"""Writes a small GDS for the TopMetal2 space check with one breach of TM2.bR and three near cases.

  python3 tests/cases/checks/tm2_close_lines.py OUT.gds

In the top cell pma_chip, on TopMetal2 (134/0):
- two lines 6 um wide and 100 um long, 2 um apart: the one breach;
- two lines 6 um wide and 100 um long, 5 um apart: allowed;
- two lines 4 um wide and 100 um long, 2 um apart: allowed, as neither is wider than 5 um;
- two lines 6 um wide and 50 um long, 2 um apart: allowed, as the run is not more than 50 um.
"""
import sys

import klayout.db as db


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pma_chip")
    metal = layout.layer(134, 0)
    cases = [(6.0, 100.0, 2.0), (6.0, 100.0, 5.0), (4.0, 100.0, 2.0), (6.0, 50.0, 2.0)]
    for number, (width, length, space) in enumerate(cases):
        x = 200.0 * number
        top.shapes(metal).insert(db.DBox(x, 0.0, x + length, width))
        top.shapes(metal).insert(db.DBox(x, width + space, x + length, 2 * width + space))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
