import sys
import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
fillers = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
site = 480


def row(inst):
    # neighbouring rows share their rails, so a row is its y and its orientation
    return (inst.trans.disp.y, inst.trans.angle, inst.trans.is_mirror())


def outline(inst):
    # the placement boundary (prBoundary.boundary), not the bounding box with the well overhang
    box = db.Region(inst.cell.begin_shapes_rec(layout.layer(189, 4))).bbox().transformed(inst.trans)
    return box.left, box.right


ends = {}
for inst in top.each_inst():
    if inst.cell.name in fillers:
        ends[(row(inst), outline(inst)[1])] = inst
# first sg13g2_fill_1 (lowest row, then leftmost) whose left-hand neighbour in its row is a filler
ones = sorted((inst.trans.disp.y, inst.trans.disp.x, inst) for inst in top.each_inst() if inst.cell.name == "sg13g2_fill_1")
for y, x, chosen in ones:
    neighbour = ends.get((row(chosen), outline(chosen)[0]))
    if neighbour is not None:
        break
print("moving", chosen.cell.name, chosen.dcplx_trans, "onto its left-hand neighbour", neighbour.cell.name,
      neighbour.dcplx_trans)
chosen.transform(db.Trans(-site, 0))
print("now", chosen.cell.name, chosen.dcplx_trans)
layout.write(target)
