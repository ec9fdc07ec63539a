# ============================================================================
# compliance.mk  Product rule compliance and unmeasured targets per level
# ============================================================================

CHECK_TOOL          ?= openroad -exit -no_init
CHECK_PENDING       ?= signoff/pending
STRIPE_ROUTED_DEF   ?= $(BUILD)/stripe_pipeline/final/stripe_pipeline.def
TOP_ROUTED_DEF      ?= $(BUILD)/lbp_top/final/lbp_top.def
STRIPE_VIEW_LEF     ?= $(BUILD)/stripe_pipeline/views/stripe_pipeline.lef
STRIPE_CHECK_DIR    ?= $(BUILD)/stripe_pipeline/checks
TOP_CHECK_DIR       ?= $(BUILD)/lbp_top/checks
TOP_CHECK_STRIPE_VIEWS ?= $(BUILD)/stripe_pipeline/views
CHECK_RCX_RULES     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/rcx_patterns.rules

# Wire below Metal4 that a trunk net may use to reach one pin, the same
# length that the route stage allows for its longest such wire (um)
TRUNK_STUB          := 2.5

# Instance estimates of the plan, section 5.1
STRIPE_PLAN_INSTANCES := 26000
TOP_PLAN_INSTANCES    := 28000

CHECK_MODES         := func shift
CHECK_CORNERS       := slow typ fast
CHECK_SPEF_NAMES    := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: compliance compliance-stripe compliance-top compliance-bad targets targets-stripe targets-top

compliance: compliance-stripe compliance-top

targets: targets-stripe targets-top

# ----------------------------------------------------------------------------
# Compliance report of the routed database
# ----------------------------------------------------------------------------
COMPLIANCE_ENV = env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
    STRIPE_LEF=$(STRIPE_VIEW_LEF) RULES_TCL=$(BUILD)/rules/rules.tcl \
    TRUNK_STUB=$(TRUNK_STUB) PENDING=$(CHECK_PENDING)

compliance-stripe:
	mkdir -p $(STRIPE_CHECK_DIR)
	set -o pipefail; $(COMPLIANCE_ENV) LEVEL=stripe_pipeline DEF=$(STRIPE_ROUTED_DEF) \
	    REPORT=$(STRIPE_CHECK_DIR)/compliance.txt \
	    $(CHECK_TOOL) flow/checks/compliance.tcl 2>&1 \
	    | tee $(STRIPE_CHECK_DIR)/compliance.log | grep -v '^\[INFO'

compliance-top:
	mkdir -p $(TOP_CHECK_DIR)
	set -o pipefail; $(COMPLIANCE_ENV) LEVEL=lbp_top DEF=$(TOP_ROUTED_DEF) \
	    REPORT=$(TOP_CHECK_DIR)/compliance.txt \
	    $(CHECK_TOOL) flow/checks/compliance.tcl 2>&1 \
	    | tee $(TOP_CHECK_DIR)/compliance.log | grep -v '^\[INFO'

# Edited copies of the routed partition, each of which must fail
compliance-bad:
	env BUILD=$(BUILD) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	    LIB_SLOW=$(LIB_SLOW) LIB_TYP=$(LIB_TYP) LIB_FAST=$(LIB_FAST) \
	    RULES_TCL=$(BUILD)/rules/rules.tcl TRUNK_STUB=$(TRUNK_STUB) CHECK_TOOL="$(CHECK_TOOL)" \
	    RCX_RULES=$(CHECK_RCX_RULES) tests/compliance_bad.sh $(STRIPE_ROUTED_DEF)

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------
# Clock slew reads sign-off's parasitics of each corner when its last run
# read this DEF, and extracts with the flow's rules otherwise.
STRIPE_SIGNOFF_DIR ?= $(BUILD)/signoff/stripe_pipeline
TOP_SIGNOFF_DIR    ?= $(BUILD)/signoff/lbp_top
targets_spef = $(foreach pair,$(CHECK_SPEF_NAMES),SPEF_$(word 1,$(subst :, ,$(pair)))=$(2)/parasitics/$(word 2,$(subst :, ,$(pair))).spef)

TARGETS_ENV = env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
    STRIPE_LEF=$(STRIPE_VIEW_LEF) MODES="$(CHECK_MODES)" CORNERS="$(CHECK_CORNERS)" \
    RCX_RULES=$(CHECK_RCX_RULES) STA_COMMAND="$(CHECK_TOOL)" PENDING=$(CHECK_PENDING)

targets-stripe:
	mkdir -p $(STRIPE_CHECK_DIR)
	set -o pipefail; $(TARGETS_ENV) LEVEL=stripe_pipeline DEF=$(STRIPE_ROUTED_DEF) \
	    LIMITS=signoff/stripe_pipeline.limits.toml PLAN_INSTANCES=$(STRIPE_PLAN_INSTANCES) \
	    SIGNOFF_DIR=$(STRIPE_SIGNOFF_DIR) SDC=constraints/stripe_pipeline.sdc \
	    LIBS_slow="$(LIB_SLOW)" LIBS_typ="$(LIB_TYP)" LIBS_fast="$(LIB_FAST)" \
	    $(call targets_spef,stripe_pipeline,$(STRIPE_SIGNOFF_DIR)) \
	    REPORT=$(STRIPE_CHECK_DIR)/targets.txt \
	    $(CHECK_TOOL) flow/checks/targets.tcl 2>&1 \
	    | tee $(STRIPE_CHECK_DIR)/targets.log | grep -v '^\[INFO'

targets-top:
	mkdir -p $(TOP_CHECK_DIR)
	set -o pipefail; $(TARGETS_ENV) LEVEL=lbp_top DEF=$(TOP_ROUTED_DEF) \
	    LIMITS=signoff/lbp_top.limits.toml PLAN_INSTANCES=$(TOP_PLAN_INSTANCES) \
	    SIGNOFF_DIR=$(TOP_SIGNOFF_DIR) SDC=constraints/lbp_top.sdc \
	    LIBS_slow="$(LIB_SLOW) $(SRAM_SLOW) $(TOP_CHECK_STRIPE_VIEWS)/stripe_pipeline_slow.lib" \
	    LIBS_typ="$(LIB_TYP) $(SRAM_TYP) $(TOP_CHECK_STRIPE_VIEWS)/stripe_pipeline_typ.lib" \
	    LIBS_fast="$(LIB_FAST) $(SRAM_FAST) $(TOP_CHECK_STRIPE_VIEWS)/stripe_pipeline_fast.lib" \
	    $(call targets_spef,lbp_top,$(TOP_SIGNOFF_DIR)) \
	    REPORT=$(TOP_CHECK_DIR)/targets.txt \
	    $(CHECK_TOOL) flow/checks/targets.tcl 2>&1 \
	    | tee $(TOP_CHECK_DIR)/targets.log | grep -v '^\[INFO'
