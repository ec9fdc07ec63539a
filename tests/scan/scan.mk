# ============================================================================
# scan.mk  Scan shift simulation of both levels
# ============================================================================

# Both levels are simulated from their routed netlists, the top with the
# partition netlist in each of its four instances. The chain lists are those
# of the placement, where the chains are stitched.
SCAN_STRIPE_NETLIST ?= $(BUILD)/stripe_pipeline/final/stripe_pipeline.v
SCAN_STRIPE_CHAINS  ?= $(BUILD)/stripe_pipeline/place/scan_chains.txt
SCAN_TOP_NETLIST    ?= $(BUILD)/lbp_top/final/lbp_top.v
SCAN_TOP_CHAINS     ?= $(BUILD)/lbp_top/place/scan_chains.txt

SCAN_ENV = env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT) \
    STRIPE_NETLIST=$(SCAN_STRIPE_NETLIST) STRIPE_CHAINS=$(SCAN_STRIPE_CHAINS) \
    TOP_NETLIST=$(SCAN_TOP_NETLIST) TOP_CHAINS=$(SCAN_TOP_CHAINS) \
    SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SIM_GATES="$(SIM_GATES)"

.PHONY: scan-shift scan-shift-stripe scan-shift-top scan-shift-bad

scan-shift: scan-shift-stripe scan-shift-top

scan-shift-stripe:
	$(SCAN_ENV) tests/scan/run_scan_shift.sh stripe_pipeline

scan-shift-top:
	$(SCAN_ENV) tests/scan/run_scan_shift.sh lbp_top

# One scan input moved in a copy of the partition netlist
scan-shift-bad:
	$(SCAN_ENV) tests/scan/scan_shift_bad.sh
