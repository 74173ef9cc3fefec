# ----------------------------------------------------------------------------
# tile_gds.py
# Tile layout prepared for the top's GDS merge
# ----------------------------------------------------------------------------

import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True)
parser.add_argument("--top-cell", default="banff_tile")
parser.add_argument("--kit", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit_cells = set()
for path in args.kit:
    kit = kdb.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())

layout = kdb.Layout()
layout.read(args.tile)
if layout.cell(args.top_cell) is None:
    raise SystemExit(f"tile_gds: no cell {args.top_cell} in {args.tile}")

# The merge adds the shapes of a cell read twice, so the kit's cells are
# left empty here and take their shapes from the kit's own files. The tile's
# vias get its prefix, because the top's DEF makes vias of the same names.
emptied = 0
renamed = 0
for cell in layout.each_cell():
    if cell.name == args.top_cell:
        continue
    if cell.name in kit_cells:
        cell.clear()
        emptied += 1
    else:
        cell.name = f"{args.top_cell}_{cell.name}"
        renamed += 1

layout.write(args.out)
print(f"tile_gds: {emptied} kit cells emptied, {renamed} own cells renamed")
