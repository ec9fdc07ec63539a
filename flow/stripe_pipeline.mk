# ============================================================================
# stripe_pipeline.mk  Layout targets of the stripe pipeline partition
# ============================================================================

STRIPE_BUILD   := $(BUILD)/stripe_pipeline
STRIPE_NETLIST := $(STRIPE_BUILD)/synth/synth.v
STRIPE_SDC     := constraints/stripe_pipeline.sdc
STRIPE_LEVEL   := $(wildcard flow/stripe_pipeline/*.tcl)
STRIPE_SHARED  := flow/scripts/load.tcl $(BUILD)/rules/rules.tcl $(STRIPE_SDC) $(STRIPE_LEVEL)

# Source of the abstract and timing views: place, or floorplan before the
# first placement
STRIPE_VIEWS_FROM ?= place

STRIPE_ENV = env LEVEL_SETTINGS=flow/stripe_pipeline/settings.tcl DESIGN=stripe_pipeline \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LIBS="$(LIB_SLOW)" SDC=$(STRIPE_SDC) \
    RULES_TCL=$(BUILD)/rules/rules.tcl DONT_USE="$(DONT_USE)" THREADS=$(THREADS) SIGNOFF_MODE=func

.PHONY: floorplan-stripe place-stripe abstract-stripe

# ----------------------------------------------------------------------------
# Floorplan: die, tracks, pins, scan swap and power grid
# ----------------------------------------------------------------------------
floorplan-stripe: rules synth-stripe
	flow/stage.sh $(STRIPE_BUILD)/floorplan/floorplan.stamp \
	    $(STRIPE_NETLIST) $(STRIPE_SHARED) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl -- \
	    $(STRIPE_ENV) NETLIST=$(STRIPE_NETLIST) OUT_DIR=$(STRIPE_BUILD)/floorplan \
	    $(PNR) flow/scripts/floorplan.tcl

# ----------------------------------------------------------------------------
# Placement: global placement and scan chains, repair and detailed placement
# ----------------------------------------------------------------------------
place-stripe: floorplan-stripe
	flow/stage.sh $(STRIPE_BUILD)/place/global.stamp \
	    $(STRIPE_BUILD)/floorplan/stripe_pipeline.odb $(STRIPE_SHARED) \
	    flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl -- \
	    $(STRIPE_ENV) DB_IN=$(STRIPE_BUILD)/floorplan/stripe_pipeline.odb OUT_DIR=$(STRIPE_BUILD)/place \
	    $(PNR) flow/scripts/global_place.tcl
	flow/stage.sh $(STRIPE_BUILD)/place/detail.stamp \
	    $(STRIPE_BUILD)/place/global.odb $(STRIPE_SHARED) flow/scripts/detail_place.tcl -- \
	    $(STRIPE_ENV) DB_IN=$(STRIPE_BUILD)/place/global.odb OUT_DIR=$(STRIPE_BUILD)/place \
	    $(PNR) flow/scripts/detail_place.tcl
	flow/stage.sh $(STRIPE_BUILD)/place/image.stamp \
	    $(STRIPE_BUILD)/place/stripe_pipeline.def flow/scripts/draw.tcl -- \
	    env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    DEF_IN=$(STRIPE_BUILD)/place/stripe_pipeline.def IMAGE=$(STRIPE_BUILD)/place/stripe_pipeline_place.png \
	    $(PNR_DRAW) flow/scripts/draw.tcl

# ----------------------------------------------------------------------------
# Views for the top: abstract LEF, and Liberty at each corner in a session of
# its own, so that one corner's delays never leak into the other's view
# ----------------------------------------------------------------------------
abstract-stripe: $(if $(filter place,$(STRIPE_VIEWS_FROM)),place-stripe,floorplan-stripe)
	flow/stage.sh $(STRIPE_BUILD)/views/lef.stamp \
	    $(STRIPE_BUILD)/$(STRIPE_VIEWS_FROM)/stripe_pipeline.odb $(STRIPE_SHARED) flow/scripts/views.tcl -- \
	    $(STRIPE_ENV) DB_IN=$(STRIPE_BUILD)/$(STRIPE_VIEWS_FROM)/stripe_pipeline.odb \
	    VIEW_LEF=$(STRIPE_BUILD)/views/stripe_pipeline.lef \
	    $(PNR) flow/scripts/views.tcl
	flow/stage.sh $(STRIPE_BUILD)/views/slow.stamp \
	    $(STRIPE_BUILD)/$(STRIPE_VIEWS_FROM)/stripe_pipeline.odb $(STRIPE_SHARED) flow/scripts/views.tcl -- \
	    $(STRIPE_ENV) LIBS="$(LIB_SLOW)" SDC_FOR_VIEWS=1 \
	    DB_IN=$(STRIPE_BUILD)/$(STRIPE_VIEWS_FROM)/stripe_pipeline.odb \
	    VIEW_LIB=$(STRIPE_BUILD)/views/stripe_pipeline_slow.lib \
	    $(PNR) flow/scripts/views.tcl
	flow/stage.sh $(STRIPE_BUILD)/views/fast.stamp \
	    $(STRIPE_BUILD)/$(STRIPE_VIEWS_FROM)/stripe_pipeline.odb $(STRIPE_SHARED) flow/scripts/views.tcl -- \
	    $(STRIPE_ENV) LIBS="$(LIB_FAST)" SDC_FOR_VIEWS=1 \
	    DB_IN=$(STRIPE_BUILD)/$(STRIPE_VIEWS_FROM)/stripe_pipeline.odb \
	    VIEW_LIB=$(STRIPE_BUILD)/views/stripe_pipeline_fast.lib \
	    $(PNR) flow/scripts/views.tcl
