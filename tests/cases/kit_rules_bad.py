# ============================================================
# kit_rules_bad.py    Fill, spacing and area faults for check_kit_rules
# ============================================================

# Writes a GDS of four faults, each of a rule that sign-off does not
# report on a large die:
#   M1Fil.a1  Metal1 filler 0.80 um wide (extra deck, whole die)
#   M2Fil.c   Metal2 filler 0.30 um from Metal2 (main deck, filler table)
#   TM2.bR    TopMetal2 lines 10 um wide, 2 um apart over 100 um (main deck,
#             recommended rule)
#   M3.d      Metal3 of 0.09 um2 (extra deck, in the windows)

import sys

import klayout.db as db

TOP = "kit_rules_bad"

METAL1_FILLER = (8, 22)
METAL2        = (10, 0)
METAL2_FILLER = (10, 22)
METAL3        = (30, 0)
TOPMETAL2     = (134, 0)

output = sys.argv[1]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(TOP)


def box(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))


# Metal1 filler under the minimum width
box(METAL1_FILLER, 10.0, 10.0, 10.8, 14.0)

# Metal2 filler too close to a Metal2 line
box(METAL2, 20.0, 10.0, 21.0, 15.0)
box(METAL2_FILLER, 21.3, 11.0, 23.3, 13.0)

# Small Metal3 island
box(METAL3, 30.0, 10.0, 30.3, 10.3)

# TopMetal2 pair with a long parallel run
box(TOPMETAL2, 10.0, 30.0, 20.0, 130.0)
box(TOPMETAL2, 22.0, 30.0, 32.0, 130.0)

layout.write(output)
print(f"{TOP}: written to {output}")
