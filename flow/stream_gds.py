# -----------------------------------------------------------------------------
# stream_gds.py: DEF to GDS with the kit's cell layouts
# -----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/stream_gds.py -rd design=... -rd tech_file=...
#   -rd def_file=... -rd lef_files=A,B -rd gds_files=A,B -rd empty_cells=P,Q
#   -rd out_file=...

import fnmatch
import sys

import pya

# Layer map and reader options from the platform's technology file
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells keep only the DEF's vias; the rest come from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(design)
streamed_top.copy_tree(top)

errors = 0
allowed = empty_cells.split(",")
for cell in streamed.each_cell():
    if cell.is_empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout in the kit's GDS")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1

streamed.write(out_file)
print(f"stream_gds: wrote {out_file} with {streamed.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
