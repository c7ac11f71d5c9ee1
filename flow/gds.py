import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# LAYER MAP
# The reader takes the platform's layer map and options. The LEF paths are given here in full, because those
# in the technology file count from the folder of the DEF.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False

# Cells are taken from the kit's GDS and never drawn from their LEF. The SRAMs have no layout in the kit and stay
# empty cells, as black boxes for the checks.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = arguments.cells
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(arguments.def_file, options)

top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"the DEF has no cell {arguments.top}")

# CELL CHECK
# Every standard cell must have come from the kit's GDS. Only the SRAM macros may stay empty.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell():
        cell.ghost_cell = False
    if cell.is_empty():
        empty.append(cell.name)
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    raise SystemExit(f"cells without layout: {' '.join(sorted(missing)[:20])}")

layout.write(arguments.out)
print(f"{arguments.out}: {layout.cells()} cells, {len(empty)} empty macro cells: {' '.join(sorted(empty))}")
