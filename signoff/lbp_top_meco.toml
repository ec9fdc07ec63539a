# ============================================================================
# lbp_top_meco.toml  Top with the release 1.6 metal-only ECO partition
# ============================================================================
include = "signoff/lbp_top.limits.toml"
design  = "designs/lbp_top_meco.json"
patience = 3

[files]
synth = "build/lbp_top_spare/synth/synth.v"
def   = "build/lbp_top_spare/final/lbp_top.def"
gds   = "build/lbp_top_meco/final/lbp_top.gds"

# ----------------------------------------------------------------------------
# The top's routed database is the spare base's, unchanged
# ----------------------------------------------------------------------------
# The frozen check refuses a start DEF equal to the final one, which the
# unchanged top is, so its start is the spare base's routed netlist. The
# routed DEF itself is the spare base's file, and make top-meco-unchanged
# shows that both sign-off runs read the same DEF.
[frozen]
start  = "build/lbp_top_spare/route/lbp_top.v"
keep   = ["ports", "netlist", "clock_tree"]
reason = "the ECO changes only the partition's wiring; its abstract equals the base's, so the top keeps its database and takes the partition's new GDS and timing views"

# The ECO's own goals at the top, from the spare-cell plan, section 4.8
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lbp_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lbp_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "stripe_pipeline"
lef  = "build/stripe_pipeline_meco/views/stripe_pipeline.lef"
gds  = "build/stripe_pipeline_meco/final/stripe_pipeline.gds"
lib  = { slow = "build/stripe_pipeline_meco/views/stripe_pipeline_slow.lib", typical = "build/stripe_pipeline_meco/views/stripe_pipeline_typ.lib", fast = "build/stripe_pipeline_meco/views/stripe_pipeline_fast.lib" }

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "an outside pin, released through lbp_reset_sync"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Technology views
# ----------------------------------------------------------------------------
# The kit's own LEFs, which the flow uses: the grid's TopVia1 arrays come from
# the kit's via rule viaTop1Array.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ----------------------------------------------------------------------------
# Committed hand-off views of release 1.6 against those that
# release-views-top writes before each run
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "release/lbp_top/*.lef"
built     = "build/release/lbp_top/*.lef"

[[rebuilt]]
committed = "release/lbp_top/*.lib"
built     = "build/release/lbp_top/*.lib"

[[rebuilt]]
committed = "release/lbp_top/*.sdc"
built     = "build/release/lbp_top/*.sdc"
