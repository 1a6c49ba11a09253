import fnmatch
import os
import sys

import klayout.db as kdb

# INPUTS
def_file = os.environ["LAYOUT_DEF"]
gds_out = os.environ["LAYOUT_GDS"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
platform = os.environ["PLATFORM_DIR"]
cell_gds = sorted(
    os.path.join(platform, "gds", name)
    for name in os.listdir(os.path.join(platform, "gds"))
    if name.endswith(".gds") or name.endswith(".gds.gz")
)
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()
macro_gds = os.environ.get("MACRO_GDS", "").split()

# DEF WITH THE KIT'S LAYER MAP
# The technology file names its LEF relative to the flow's folder, so the
# list is replaced by absolute paths.
technology = kdb.Technology()
technology.load(os.environ["LAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
options.lefdef_config = config

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF places is filled from the kit's GDS. The memories
# have no GDS in the kit and stay empty, as in a stock block.
library = kdb.Layout()
for path in cell_gds:
    library.read(path)

macros = set()
for path in lef_files[1:]:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
for name in placed:
    layout.cell(name).clear()

# HARDENED BLOCKS
# A block's own GDS is read into the layout first, so that its cell and the
# kit's cells inside it take its layout. A cell of the same name is replaced
# rather than added to, so no shape is drawn twice, and cells that the block
# fills are not filled again from the kit.
block_options = kdb.LoadLayoutOptions()
block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
for path in macro_gds:
    layout.read(path, block_options)
filled = {name for name in placed if not layout.cell(name).is_empty()}

missing = []
for name in sorted(placed - filled):
    cell = layout.cell(name)
    source = library.cell(name)
    if source is None:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in allow_empty):
            continue
        missing.append(name)
        continue
    cell.copy_tree(source)

if missing:
    sys.exit("merge_gds: no layout for " + " ".join(missing))

layout.write(gds_out)
print(f"merge_gds: {len(placed)} cells, {len(filled)} from {len(macro_gds)} block layouts, {len(cell_gds)} libraries, written to {gds_out}")
