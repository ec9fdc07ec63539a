# ============================================================================
# stripe_pipeline_spare.toml  Partition base of release 1.6, with spare cells
# ============================================================================
include = "signoff/stripe_pipeline.limits.toml"
design  = "designs/stripe_pipeline_eco.json"
patience = 2

[files]
synth = "build/stripe_pipeline_eco/synth/synth.v"
def   = "build/stripe_pipeline_spare/final/stripe_pipeline.def"
gds   = "build/stripe_pipeline_spare/final/stripe_pipeline.gds"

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
# Hand-off views
# ----------------------------------------------------------------------------
# Release 1.6 hands off the metal-only ECO's layouts, so the committed
# views in release/ are checked by its configurations.
