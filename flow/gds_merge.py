# GDS merge

import os
import re
import sys

import klayout.db as db

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Read the DEF with the platform's layer map
# The LEF files are named here with full paths, because the technology file names them relative to the DEF's
# folder and a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Replace the cells' LEF views by their layouts
# Only cells that a LEF defines as a macro are cleared. The DEF's vias are cells too and keep their shapes.
macros = set()
for lef_file in lef_files:
    with open(lef_file) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), flags=re.M))
masters = {layout.cell(index).name for index in top.called_cells()} & macros
for name in masters:
    layout.cell(name).clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for cell_gds in cell_gds_files:
    layout.read(cell_gds, merge)
    print(f"gds: merged {cell_gds}")

# Stop on a cell with no layout
# The register files are black boxes with no layout in the kit, so they stay empty cells.
empty = sorted(name for name in masters if layout.cell(name).is_empty() and not layout.cell(name).child_cells())
missing = [name for name in empty if not allow_empty.match(name)]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
print(f"gds: {len(masters)} cells, left empty: {' '.join(empty) or 'none'}")

# Write the slice and the cells below it
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds: wrote {gds_file} with {sum(1 for _ in top.each_inst())} instances")
