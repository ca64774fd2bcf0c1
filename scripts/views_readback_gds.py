# ============================================================================
# views_readback_gds.py : one level's GDS read back in KLayout
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("level")
parser.add_argument("--size", nargs=2, type=float, required=True, help="LEF width and height in um")
parser.add_argument("--block", action="append", default=[], help="hardened block that must hold shapes")
parser.add_argument("--allow-empty", action="append", default=[], help="macro without a layout")
args = parser.parse_args()


def fail(text):
    print(f"FAIL  views readback {args.level}: {text}")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    fail(f"{args.gds} could not be read: {str(error).splitlines()[0]}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.level]:
    fail(f"top cells {tops}, want exactly {args.level}")
top = layout.cell(args.level)

# The outline is that of the abstract, to within one grid step.
box = top.dbbox()
width, height = args.size
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    fail(f"layout is {box.width():.3f} x {box.height():.3f} um, the LEF {width:.3f} x {height:.3f} um")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in args.allow_empty]
if empty:
    fail(f"{len(empty)} empty cells, first {empty[0]}")
for name in args.block:
    block = layout.cell(name)
    if block is None or block.is_empty() or block.child_cells() == 0:
        fail(f"block {name} is missing or holds no layout")

shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
print(f"READBACK gds {args.level}: {layout.cells()} cells, {shapes} shapes, "
      f"{box.width():.3f} x {box.height():.3f} um")
