# ============================================================================
# lbp_top.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/lbp_top.limits.toml"
design  = "designs/lbp_top.json"
patience = 3

[files]
synth = "build/lbp_top/synth/synth.v"
def   = "build/lbp_top/final/lbp_top.def"
gds   = "build/lbp_top/final/lbp_top.gds"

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
lef  = "build/stripe_pipeline/views/stripe_pipeline.lef"
gds  = "build/stripe_pipeline/final/stripe_pipeline.gds"
lib  = { slow = "build/stripe_pipeline/views/stripe_pipeline_slow.lib", typical = "build/stripe_pipeline/views/stripe_pipeline_typ.lib", fast = "build/stripe_pipeline/views/stripe_pipeline_fast.lib" }

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "an outside pin, released through lbp_reset_sync"

# In shift, test_mode bypasses lbp_reset_sync and scan_en is free, so rst_n
# reaches the reset pins and, through the capture path, the synchronous logic
# that the reset feeds, as the partitions' rst_n pins, without a synchronizer.
# The tester holds rst_n high through shift and capture (timing constraints
# datasheet, section 4), and the constraints bound rst_n to one period.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "shift bypasses the reset synchronizer; the tester holds rst_n high through shift and capture, and its paths are bounded to one period by set_max_delay"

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
# Committed hand-off views against those that release-views-top writes
# before each run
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
