# Bad input of the TopMetal2 spacing check (checks/topmetal2.mk), run as
# klayout -zz -r checks/topmetal2_case.py -rd out=GDS. Pairs of TopMetal2
# lines 80 um long unless said, each pair in its own 100 um column from the
# west, x in um:
#   0    5.5 um lines 2.5 um apart (the top's grid before release 1.8): fails
#   100  a 5.5 um line and a 2.0 um line 3.0 um apart: fails
#   200  5.0 um lines 3.0 um apart (the top's grid now): stands
#   300  5.5 um lines 2.5 um apart over 40 um: stands
#   400  5.5 um lines 5.0 um apart: stands
#   500  5.5 um lines 2.5 um apart over 60 um: fails
import klayout.db as db

COLUMNS = [
    (0.0, [(5.5, 0.0), (5.5, 8.0)], 80.0),
    (100.0, [(5.5, 0.0), (2.0, 8.5)], 80.0),
    (200.0, [(5.0, 0.0), (5.0, 8.0)], 80.0),
    (300.0, [(5.5, 0.0), (5.5, 8.0)], 40.0),
    (400.0, [(5.5, 0.0), (5.5, 10.5)], 80.0),
    (500.0, [(5.5, 0.0), (5.5, 8.0)], 60.0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_case")
topmetal2 = layout.layer(134, 0)
for x, lines, length in COLUMNS:
    for width, y in lines:
        top.shapes(topmetal2).insert(db.DBox(x, y, x + length, y + width))
layout.write(out)
print(f"topmetal2: {out}, {sum(len(lines) for _, lines, _ in COLUMNS)} lines in {len(COLUMNS)} columns")
