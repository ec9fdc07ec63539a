# ============================================================================
# flat_timing.mk  Flat timing of the top with its partitions expanded
# ============================================================================

FLAT_STA            ?= sta -no_init -no_splash -exit
FLAT_PYTHON         ?= python3
FLAT_PENDING        ?= signoff/pending
FLAT_OUT            ?= $(BUILD)/lbp_top/checks/flat_timing
FLAT_REPORT         ?= $(BUILD)/lbp_top/checks/flat_timing.txt
FLAT_MODES          := func shift
FLAT_CORNERS        := slow fast
FLAT_INSTANCES      := u_stripe0 u_stripe1 u_stripe2 u_stripe3

# Routed netlists and partition views of one build folder
FLAT_BUILD          ?= $(BUILD)
FLAT_TOP_NETLIST    ?= $(FLAT_BUILD)/lbp_top/final/lbp_top.v
FLAT_STRIPE_NETLIST ?= $(FLAT_BUILD)/stripe_pipeline/final/stripe_pipeline.v
FLAT_STRIPE_VIEWS   ?= $(FLAT_BUILD)/stripe_pipeline/views

# Parasitics of each corner, as the sign-off run of each level extracts them
TOP_SIGNOFF_DIR     ?= $(BUILD)/signoff/lbp_top
STRIPE_SIGNOFF_DIR  ?= $(BUILD)/signoff/stripe_pipeline
FLAT_SPEF_NAME_slow := slow_1p08V_125C
FLAT_SPEF_NAME_fast := fast_1p32V_m40C
flat_top_spef        = $(TOP_SIGNOFF_DIR)/parasitics/$(FLAT_SPEF_NAME_$(1)).spef
flat_stripe_spef     = $(STRIPE_SIGNOFF_DIR)/parasitics/$(FLAT_SPEF_NAME_$(1)).spef
flat_joined_spef     = $(FLAT_OUT)/lbp_top_flat_$(1).spef

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_STRIPE_NETLIST) \
    $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) $(call flat_stripe_spef,$(corner)) \
    $(FLAT_STRIPE_VIEWS)/stripe_pipeline_$(corner).lib)

FLAT_JOIN = $(FLAT_PYTHON) flow/checks/spef_join.py \
    --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_STRIPE_NETLIST) \
    $(foreach instance,$(FLAT_INSTANCES),--instance $(instance))

FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) STRIPE_NETLIST=$(FLAT_STRIPE_NETLIST) \
    $(foreach corner,$(FLAT_CORNERS),FLAT_SPEF_$(corner)=$(call flat_joined_spef,$(corner)) \
    TOP_SPEF_$(corner)=$(call flat_top_spef,$(corner)) \
    STRIPE_SPEF_$(corner)=$(call flat_stripe_spef,$(corner)) \
    STRIPE_VIEW_$(corner)=$(FLAT_STRIPE_VIEWS)/stripe_pipeline_$(corner).lib) \
    LIBS_slow="$(LIB_SLOW) $(SRAM_SLOW)" LIBS_fast="$(LIB_FAST) $(SRAM_FAST)" \
    SDC=constraints/lbp_top.sdc INSTANCES="$(FLAT_INSTANCES)" OUT_DIR=$(FLAT_OUT)

# One session for each analysis, mode and corner: flat, and the top with the
# partition's timing views for comparison
FLAT_SESSIONS = $(foreach analysis,flat views,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(analysis):$(mode):$(corner))))

.PHONY: flat-timing flat-timing-bad spef-join-bad

# A missing input or a failed join stops the target. Sessions run side by
# side, one thread each, and a session that fails leaves its items failed in
# the summary, which sets the exit status.
flat-timing:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	@missing=0; for file in $(FLAT_INPUTS); do \
	    if [ ! -r $$file ]; then echo "flat-timing: $$file is missing"; missing=1; fi; \
	done; test $$missing -eq 0
	printf '%s\n' $(foreach corner,$(FLAT_CORNERS),"$(corner) $(call flat_top_spef,$(corner)) $(call flat_stripe_spef,$(corner))") \
	    | xargs -P $(THREADS) -L 1 sh -c '$(FLAT_JOIN) --top-spef $$1 --partition-spef $$2 \
	    --out $(FLAT_OUT)/lbp_top_flat_$$0.spef > $(FLAT_OUT)/join_$$0.log 2>&1; \
	    status=$$?; cat $(FLAT_OUT)/join_$$0.log; exit $$status'
	printf '%s\n' $(FLAT_SESSIONS) | tr : ' ' | xargs -P $(THREADS) -L 1 sh -c \
	    'env $(FLAT_ENV) ROLE=session ANALYSIS=$$0 MODE=$$1 CORNER=$$2 \
	    $(FLAT_STA) -threads 1 flow/checks/flat_timing.tcl > $(FLAT_OUT)/$$0_$$1_$$2.log 2>&1' || true
	set -o pipefail; env ROLE=summary MODES="$(FLAT_MODES)" CORNERS="$(FLAT_CORNERS)" \
	    OUT_DIR=$(FLAT_OUT) REPORT=$(FLAT_REPORT) PENDING=$(FLAT_PENDING) \
	    tclsh flow/checks/flat_timing.tcl 2>&1 | tee $(FLAT_REPORT:.txt=.log)

# Bad inputs, each of which must fail
flat-timing-bad:
	env BUILD=$(BUILD) FLAT_BUILD=$(FLAT_BUILD) TOP_SIGNOFF_DIR=$(TOP_SIGNOFF_DIR) \
	    STRIPE_SIGNOFF_DIR=$(STRIPE_SIGNOFF_DIR) FLAT_STA="$(FLAT_STA)" FLAT_PYTHON="$(FLAT_PYTHON)" \
	    tests/flat_timing_bad.sh

spef-join-bad:
	env FLAT_PYTHON="$(FLAT_PYTHON)" tests/spef_join_bad.sh
