# ============================================================================
# flat_timing.mk  Flat timing of the top with its partitions expanded
# ============================================================================

FLAT_STA            ?= sta -no_init -no_splash -exit
FLAT_PENDING        ?= signoff/pending
FLAT_OUT            ?= $(BUILD)/lbp_top/checks/flat_timing
FLAT_REPORT         ?= $(BUILD)/lbp_top/checks/flat_timing.txt
FLAT_MODES          := func shift
FLAT_CORNERS        := slow fast
FLAT_INSTANCES      := u_stripe0 u_stripe1 u_stripe2 u_stripe3

# Routed top by default. Before the top routes, flat-timing-placed reads its
# placed netlist without parasitics, and the figures are estimates.
FLAT_TOP_NETLIST    ?= $(BUILD)/lbp_top/final/lbp_top.v
FLAT_TOP_STAGE      ?= routed
FLAT_TOP_SPEF       ?= $(BUILD)/lbp_top/final/lbp_top.spef
FLAT_TOP_SPEF_slow  ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_fast  ?= $(FLAT_TOP_SPEF)

FLAT_STRIPE_NETLIST ?= $(BUILD)/stripe_pipeline/final/stripe_pipeline.v
FLAT_STRIPE_SPEF    ?= $(BUILD)/stripe_pipeline/final/stripe_pipeline.spef
FLAT_STRIPE_SPEF_slow ?= $(FLAT_STRIPE_SPEF)
FLAT_STRIPE_SPEF_fast ?= $(FLAT_STRIPE_SPEF)

FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_STAGE=$(FLAT_TOP_STAGE) \
    TOP_SPEF_slow=$(FLAT_TOP_SPEF_slow) TOP_SPEF_fast=$(FLAT_TOP_SPEF_fast) \
    STRIPE_NETLIST=$(FLAT_STRIPE_NETLIST) \
    STRIPE_SPEF_slow=$(FLAT_STRIPE_SPEF_slow) STRIPE_SPEF_fast=$(FLAT_STRIPE_SPEF_fast) \
    STRIPE_VIEW_slow=$(BUILD)/stripe_pipeline/views/stripe_pipeline_slow.lib \
    STRIPE_VIEW_fast=$(BUILD)/stripe_pipeline/views/stripe_pipeline_fast.lib \
    LIBS_slow="$(LIB_SLOW) $(SRAM_SLOW)" LIBS_fast="$(LIB_FAST) $(SRAM_FAST)" \
    SDC=constraints/lbp_top.sdc INSTANCES="$(FLAT_INSTANCES)" OUT_DIR=$(FLAT_OUT)

# One session for each analysis, mode and corner: flat, and the top with the
# partition's timing views for comparison
FLAT_SESSIONS = $(foreach analysis,flat views,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(analysis):$(mode):$(corner))))

.PHONY: flat-timing flat-timing-placed flat-timing-bad

# Sessions run side by side, one thread each. A session that fails leaves
# its items failed in the summary, which sets the exit status.
flat-timing:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	printf '%s\n' $(FLAT_SESSIONS) | tr : ' ' | xargs -P $(THREADS) -L 1 sh -c \
	    'env $(FLAT_ENV) ROLE=session ANALYSIS=$$0 MODE=$$1 CORNER=$$2 \
	    $(FLAT_STA) -threads 1 flow/checks/flat_timing.tcl > $(FLAT_OUT)/$$0_$$1_$$2.log 2>&1' || true
	set -o pipefail; env ROLE=summary MODES="$(FLAT_MODES)" CORNERS="$(FLAT_CORNERS)" \
	    OUT_DIR=$(FLAT_OUT) REPORT=$(FLAT_REPORT) PENDING=$(FLAT_PENDING) \
	    tclsh flow/checks/flat_timing.tcl 2>&1 | tee $(FLAT_REPORT:.txt=.log)

# The placed top, while it has no routed netlist
flat-timing-placed:
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(BUILD)/lbp_top/place/lbp_top.v FLAT_TOP_STAGE=placed \
	    FLAT_TOP_SPEF=none FLAT_OUT=$(BUILD)/lbp_top/checks/flat_timing_placed \
	    FLAT_REPORT=$(BUILD)/lbp_top/checks/flat_timing_placed.txt

# Bad inputs, each of which must fail
flat-timing-bad:
	env BUILD=$(BUILD) FLAT_STA="$(FLAT_STA)" tests/flat_timing_bad.sh
