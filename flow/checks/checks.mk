# ============================================================================
# checks.mk  Floorplan and scan target checks of the placed levels
# ============================================================================

FLOORPLAN_CHECK    ?= openroad -exit -no_init
FLOORPLAN_PENDING  ?= signoff/pending
STRIPE_PLACED_DEF  ?= $(BUILD)/stripe_pipeline/place/stripe_pipeline.def
TOP_PLACED_DEF     ?= $(BUILD)/lbp_top/place/lbp_top.def
STRIPE_VIEW_LEF    ?= $(BUILD)/stripe_pipeline/views/stripe_pipeline.lef

.PHONY: check-floorplan check-floorplan-stripe check-floorplan-top check-floorplan-bad

check-floorplan: check-floorplan-stripe check-floorplan-top

# The report holds one line per item and the counts. The log adds the
# figures behind each item.
check-floorplan-stripe:
	mkdir -p $(STRIPE_CHECK_DIR)
	set -o pipefail; env LEVEL=stripe_pipeline DEF=$(STRIPE_PLACED_DEF) \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	    RULES_TCL=$(BUILD)/rules/rules.tcl PENDING=$(FLOORPLAN_PENDING) \
	    REPORT=$(STRIPE_CHECK_DIR)/floorplan.txt \
	    $(FLOORPLAN_CHECK) flow/checks/floorplan_check.tcl 2>&1 \
	    | tee $(STRIPE_CHECK_DIR)/floorplan.log | grep -v '^\[INFO'

check-floorplan-top:
	mkdir -p $(TOP_CHECK_DIR)
	set -o pipefail; env LEVEL=lbp_top DEF=$(TOP_PLACED_DEF) \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) STRIPE_LEF=$(STRIPE_VIEW_LEF) \
	    RULES_TCL=$(BUILD)/rules/rules.tcl PENDING=$(FLOORPLAN_PENDING) \
	    REPORT=$(TOP_CHECK_DIR)/floorplan.txt \
	    $(FLOORPLAN_CHECK) flow/checks/floorplan_check.tcl 2>&1 \
	    | tee $(TOP_CHECK_DIR)/floorplan.log | grep -v '^\[INFO'

# Edited copies of both placed DEFs, each of which the check must fail
check-floorplan-bad:
	env BUILD=$(BUILD) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	    STRIPE_LEF=$(STRIPE_VIEW_LEF) RULES_TCL=$(BUILD)/rules/rules.tcl \
	    PENDING=$(FLOORPLAN_PENDING) FLOORPLAN_CHECK="$(FLOORPLAN_CHECK)" \
	    tests/floorplan_check_bad.sh $(STRIPE_PLACED_DEF) $(TOP_PLACED_DEF)

-include flow/checks/flat_timing.mk
-include flow/checks/buffers.mk
