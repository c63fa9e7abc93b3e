# ------------------------------------------------------------------------------
# merge_gds.py     layout DEF and cell GDS into the block's GDS
# ------------------------------------------------------------------------------
#
# klayout -zz -r scripts/merge_gds.py -rd kit=KIT -rd def=FINAL.def -rd out=FINAL.gds
#
# The SRAM macros have no drawn view in the kit and stay empty cells; any other
# cell without a layout stops the merge.

import glob
import os
import sys

import pya

kit_dir = globals().get("kit")
kit_dir = os.path.abspath(kit_dir) if kit_dir else None
def_file = globals().get("def")
out_file = globals().get("out")
if not (kit_dir and def_file and out_file):
    print("merge_gds: give kit, def and out with -rd")
    sys.exit(2)
for path in (kit_dir, def_file):
    if not os.path.exists(path):
        print(f"merge_gds: {path} does not exist")
        sys.exit(2)

# LEF and DEF by the kit's technology. LEF paths are given in full, since the
# reader takes relative ones from the DEF's folder and then drops the vias
# with only a warning.
technology = pya.Technology()
technology.load(os.path.join(kit_dir, "klayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = sorted(glob.glob(os.path.join(kit_dir, "lef", "*.lef")))
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    print(f"merge_gds: {len(top_cells)} top cells in {def_file}")
    sys.exit(1)
top = top_cells[0]

# Cell layouts replace the abstracts
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in sorted(glob.glob(os.path.join(kit_dir, "gds", "*.gds"))):
    layout.read(gds, gds_options)

# Cells the design uses that still have no shapes
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    print(f"merge_gds: {len(missing)} cells without a layout, such as {missing[:5]}")
    sys.exit(1)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)
merged.write(out_file)
print(f"merge_gds: wrote {out_file}, top {top.name}, {len(top.called_cells())} cells, "
      f"{len(empty)} empty SRAM cells")
