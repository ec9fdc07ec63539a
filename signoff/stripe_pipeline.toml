# ============================================================================
# stripe_pipeline.toml  Sign-off configuration of the partition
# ============================================================================
include = "signoff/stripe_pipeline.limits.toml"
design  = "designs/stripe_pipeline.json"
patience = 2

[files]
synth = "build/stripe_pipeline/synth/synth.v"
def   = "build/stripe_pipeline/final/stripe_pipeline.def"
gds   = "build/stripe_pipeline/final/stripe_pipeline.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition holds no bank, but its testbench is the top's, whose banks
# need the kit's model. Without it the bench, and with it power and static
# drop, cannot run.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stripe_pipeline.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/stripe_pipeline.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived from the top in the constraints note
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.1, 2.0]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.5, 30.0]
output_pct = [0.0, 54.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Listed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "both levels carry the test ports; the partition's reset comes synchronized from the top, so only the top's lbp_reset_sync reads test_mode"

# ----------------------------------------------------------------------------
# Committed hand-off views against those that release-views-stripe writes
# before each run
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "release/stripe_pipeline/*.lef"
built     = "build/release/stripe_pipeline/*.lef"

[[rebuilt]]
committed = "release/stripe_pipeline/*.lib"
built     = "build/release/stripe_pipeline/*.lib"

[[rebuilt]]
committed = "release/stripe_pipeline/*.sdc"
built     = "build/release/stripe_pipeline/*.sdc"
