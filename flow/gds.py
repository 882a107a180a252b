# ============================================================================
# gds.py : stream a routed DEF with its cells' layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db


def words(name):
    return os.environ.get(name, "").split()


lyt = os.environ["GDS_LYT"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = words("GDS_LEFS")
cell_gds = words("GDS_CELLS")
may_be_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
if not lef_files or not cell_gds:
    sys.exit("gds: no LEF or no cell layout given")

# ----------------------------------------------------------------------------
# Design from the DEF
# ----------------------------------------------------------------------------
# Every master becomes an empty cell named as in the LEF, so that the layouts
# read below take their place.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.lef_files = [os.path.abspath(name) for name in lef_files]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
masters = {layout.cell(index).name for index in top.called_cells()}

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in cell_gds:
    layout.read(name, merge)

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
missing = sorted(name for name in masters
                 if layout.cell(name).is_empty() and not may_be_empty.search(name))
if missing:
    sys.exit("gds: no layout for %s" % ", ".join(missing))

empty = sorted(name for name in masters if layout.cell(name).is_empty())
print("gds: %d masters, %d left empty (%s)" % (len(masters), len(empty), " ".join(empty)))

layout.write(out_file)
print("gds: wrote %s" % out_file)
