# ============================================================================
# stream_gds.py  Routed DEF merged with the cells' GDS
# ============================================================================
# Environment: DEF_IN, GDS_OUT, TECH_LEF, CELL_LEF, CELL_GDS, LAYER_TECH (the
# platform's .lyt), LAYER_MAP (its .map); optional LEFS and GDS (macros)

import os
import sys

import klayout.db as db


def env(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"stream_gds.py: environment variable {name} is not set")
    return value


# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# The LEF and map paths are given in full, because the .lyt would look for
# them beside the DEF and a missing LEF only warns.
technology = db.Technology()
technology.load(env("LAYER_TECH"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = env("LAYER_MAP")
lefdef.read_lef_with_def = False
lefdef.lef_files = [env("TECH_LEF"), env("CELL_LEF")] + env("LEFS", "").split()

layout = db.Layout()
layout.read(env("DEF_IN"), options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each master's LEF view is replaced by its drawn layout. Vias that the DEF
# defines stay as read.
library = db.Layout()
library.read(env("CELL_GDS"))

masters = set()
for instance in top.each_inst():
    masters.add(instance.cell.name)

missing = []
for name in sorted(masters):
    source = library.cell(name)
    if source is None:
        if not name.startswith("VIA"):
            missing.append(name)
        continue
    target = layout.cell(name)
    target.clear()
    target.copy_tree(source)

# A macro's GDS is read into the design itself, where it replaces the
# macro's LEF view by name. Its own copies of the kit's cells and vias then
# merge with the design's instead of being added a second time.
macro_options = db.LoadLayoutOptions()
macro_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for gds in env("GDS", "").split():
    drawn = db.Layout()
    drawn.read(gds)
    missing = [name for name in missing if drawn.cell(name) is None]
    layout.read(gds, macro_options)

if missing:
    sys.exit(f"stream_gds.py: no layout for {' '.join(missing)}")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
layout.cleanup()
os.makedirs(os.path.dirname(os.path.abspath(env("GDS_OUT"))), exist_ok=True)
# No time stamps, so that the same layout always streams to the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(env("GDS_OUT"), save_options)
print(f"stream_gds.py: {top.name} with {len(masters)} masters from {env('DEF_IN')} to {env('GDS_OUT')}")
