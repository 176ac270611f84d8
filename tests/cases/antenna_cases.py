"""Small layouts for the strict antenna check, from the kit's standard cells.

Run with the klayout module's Python: python antenna_cases.py --case NAME --out FILE.gds

Every case is one sg13g2_inv_1 whose input carries a Metal1 wire to the west:
  gate_wire       ratio about 260, no diode: fails
  within_limit    ratio about 210, no diode: over the limit, within 220, stands
  diode_above     ratio about 260, a diode that only Metal2 joins: the kit's
                  deck counts the diode and passes, the strict check fails
  diode_beside    ratio about 260, a diode on the same Metal1 wire: passes
The top cell is named antenna_case.
"""
import argparse
import os

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
# the wire's length for each ratio, at 1.5 um width, with the inverter's
# gate area of about 0.25 um2
LENGTH = {"gate_wire": 42.0, "within_limit": 33.5, "diode_above": 42.0, "diode_beside": 42.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(LENGTH))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(kit)
    top = layout.create_cell("antenna_case")
    metal1 = layout.layer(*METAL1)
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)

    # the inverter's input pin is Metal1 at x 0.31 to 0.625, y 1.52 to 1.85;
    # the wire leaves it to the west, clear of the output pin
    top.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans(0, 0)))
    top.shapes(metal1).insert(db.DBox(-2.0, 1.52, 0.625, 1.85))
    west = -2.0 - LENGTH[args.case]
    top.shapes(metal1).insert(db.DBox(west, 1.0, -2.0, 2.5))

    if args.case.startswith("diode"):
        # the diode's pin is Metal1 at x 0.38 to 0.63, y 1.13 to 2.68 of the cell
        diode_x = west - 20.0
        top.insert(db.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.DTrans(diode_x, 0)))
        if args.case == "diode_beside":
            top.shapes(metal1).insert(db.DBox(diode_x + 0.38, 1.5, west + 0.5, 2.0))
        else:
            for x in (diode_x + 0.41, west + 0.2):
                top.shapes(via1).insert(db.DBox(x, 1.655, x + 0.19, 1.845))
            top.shapes(metal2).insert(db.DBox(diode_x + 0.31, 1.55, west + 0.49, 1.95))
    layout.write(args.out)


if __name__ == "__main__":
    main()
