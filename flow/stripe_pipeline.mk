# ============================================================================
# stripe_pipeline.mk  Layout targets of the stripe pipeline partition
# ============================================================================

STRIPE_BUILD   := $(BUILD)/stripe_pipeline
STRIPE_NETLIST := $(STRIPE_BUILD)/synth/synth.v
STRIPE_SYNTH   := synth-stripe
STRIPE_SDC     := constraints/stripe_pipeline.sdc
STRIPE_LEVEL   := $(wildcard flow/stripe_pipeline/*.tcl)
STRIPE_SHARED  := flow/scripts/load.tcl $(BUILD)/rules/rules.tcl $(STRIPE_SDC) $(STRIPE_LEVEL)

# Source of the abstract and timing views: place, or floorplan before the
# first placement
STRIPE_VIEWS_FROM ?= place

# Options of the router that OpenROAD's commands lack
STRIPE_HOOKS   := tools/layout_hooks.tcl

STRIPE_ENV = env LEVEL_SETTINGS=flow/stripe_pipeline/settings.tcl DESIGN=stripe_pipeline \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LIBS="$(LIB_SLOW)" SDC=$(STRIPE_SDC) \
    RULES_TCL=$(BUILD)/rules/rules.tcl DONT_USE="$(DONT_USE)" THREADS=$(THREADS) SIGNOFF_MODE=func \
    LAYOUT_HOOKS=$(STRIPE_HOOKS)

# Both corners in one session for the tree, repair and routing: setup at the
# slow corner and hold at the fast one
STRIPE_CORNERS = CORNERS="slow fast" LIBS_SLOW="$(LIB_SLOW)" LIBS_FAST="$(LIB_FAST)"

.PHONY: floorplan-stripe place-stripe abstract-stripe cts-stripe route-stripe final-stripe views-stripe

# ----------------------------------------------------------------------------
# Floorplan: die, tracks, pins, scan swap and power grid
# ----------------------------------------------------------------------------
floorplan-stripe: rules $(STRIPE_SYNTH)
	flow/stage.sh $(STRIPE_BUILD)/floorplan/floorplan.stamp \
	    $(STRIPE_NETLIST) $(STRIPE_SHARED) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl -- \
	    $(STRIPE_ENV) NETLIST=$(STRIPE_NETLIST) OUT_DIR=$(STRIPE_BUILD)/floorplan \
	    $(PNR) flow/scripts/floorplan.tcl

# ----------------------------------------------------------------------------
# Placement: global placement, spare cells by the level's plan, and
# scan chains, then repair and detailed placement
# ----------------------------------------------------------------------------
STRIPE_SPARES := flow/spares/stripe_pipeline.tcl

place-stripe: floorplan-stripe
	flow/stage.sh $(STRIPE_BUILD)/place/global.stamp \
	    $(STRIPE_BUILD)/floorplan/stripe_pipeline.odb $(STRIPE_SHARED) \
	    flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl \
	    $(if $(STRIPE_SPARES),$(STRIPE_SPARES) flow/scripts/spares.tcl) -- \
	    $(STRIPE_ENV) DB_IN=$(STRIPE_BUILD)/floorplan/stripe_pipeline.odb OUT_DIR=$(STRIPE_BUILD)/place \
	    $(if $(STRIPE_SPARES),SPARE_PLAN=$(STRIPE_SPARES)) $(PNR) flow/scripts/global_place.tcl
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

# ----------------------------------------------------------------------------
# Clock tree: tree, trunk rule, scan enable tree, setup and hold repair
# ----------------------------------------------------------------------------
cts-stripe: place-stripe
	flow/stage.sh $(STRIPE_BUILD)/cts/cts.stamp \
	    $(STRIPE_BUILD)/place/stripe_pipeline.odb $(STRIPE_SHARED) \
	    flow/scripts/cts.tcl flow/scripts/reports.tcl $(STRIPE_HOOKS) -- \
	    $(STRIPE_ENV) $(STRIPE_CORNERS) DB_IN=$(STRIPE_BUILD)/place/stripe_pipeline.odb \
	    OUT_DIR=$(STRIPE_BUILD)/cts \
	    $(PNR) flow/scripts/cts.tcl

# ----------------------------------------------------------------------------
# Routing: global route and repair, antennas, fill, detailed route, extraction
# ----------------------------------------------------------------------------
route-stripe: cts-stripe
	flow/stage.sh $(STRIPE_BUILD)/route/route.stamp \
	    $(STRIPE_BUILD)/cts/stripe_pipeline.odb $(STRIPE_SHARED) \
	    flow/scripts/route.tcl flow/scripts/trunk_access.tcl flow/scripts/reports.tcl $(STRIPE_HOOKS) -- \
	    $(STRIPE_ENV) $(STRIPE_CORNERS) DB_IN=$(STRIPE_BUILD)/cts/stripe_pipeline.odb \
	    OUT_DIR=$(STRIPE_BUILD)/route \
	    $(PNR) flow/scripts/route.tcl

# ----------------------------------------------------------------------------
# Final layout: DEF, netlist and parasitics, GDS and picture
# ----------------------------------------------------------------------------
STRIPE_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
STRIPE_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
STRIPE_FINAL    = $(STRIPE_BUILD)/final
STRIPE_ROUTED   = $(addprefix $(STRIPE_BUILD)/route/stripe_pipeline.,def v spef)

final-stripe: route-stripe
	flow/stage.sh $(STRIPE_FINAL)/copy.stamp $(STRIPE_ROUTED) -- \
	    install -D -m 644 -t $(STRIPE_FINAL) $(STRIPE_ROUTED)
	flow/stage.sh $(STRIPE_FINAL)/gds.stamp \
	    $(STRIPE_FINAL)/stripe_pipeline.def flow/scripts/stream_gds.py -- \
	    env DEF_IN=$(STRIPE_FINAL)/stripe_pipeline.def GDS_OUT=$(STRIPE_FINAL)/stripe_pipeline.gds \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_GDS=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    LAYER_TECH=$(STRIPE_PLATFORM)/sg13g2.lyt LAYER_MAP=$(STRIPE_PLATFORM)/sg13g2.map \
	    $(STRIPE_PYTHON) flow/scripts/stream_gds.py
	flow/stage.sh $(STRIPE_FINAL)/image.stamp \
	    $(STRIPE_FINAL)/stripe_pipeline.def flow/scripts/draw.tcl -- \
	    env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    DEF_IN=$(STRIPE_FINAL)/stripe_pipeline.def IMAGE=$(STRIPE_FINAL)/stripe_pipeline_route.png \
	    $(PNR_DRAW) flow/scripts/draw.tcl

# ----------------------------------------------------------------------------
# Views of the routed level: abstract, and Liberty at each corner from the
# routed parasitics, a session a corner. They replace those of abstract-stripe.
# ----------------------------------------------------------------------------
# The routed level may be read from another build folder (the release does).
STRIPE_ROUTED_DIR  ?= $(STRIPE_BUILD)/route
STRIPE_ROUTED_VIEWS = $(STRIPE_ENV) SDC_FOR_VIEWS=1 DB_IN=$(STRIPE_ROUTED_DIR)/stripe_pipeline.odb \
    SPEF=$(STRIPE_ROUTED_DIR)/stripe_pipeline.spef
STRIPE_VIEW_INPUTS  = $(STRIPE_ROUTED_DIR)/stripe_pipeline.odb $(STRIPE_ROUTED_DIR)/stripe_pipeline.spef \
    $(STRIPE_SHARED) flow/scripts/views.tcl

.PHONY: write-views-stripe

views-stripe: route-stripe
	$(MAKE) write-views-stripe

write-views-stripe:
	flow/stage.sh $(STRIPE_BUILD)/views/lef.stamp $(STRIPE_VIEW_INPUTS) -- \
	    $(STRIPE_ROUTED_VIEWS) VIEW_LEF=$(STRIPE_BUILD)/views/stripe_pipeline.lef \
	    $(PNR) flow/scripts/views.tcl
	flow/stage.sh $(STRIPE_BUILD)/views/slow.stamp $(STRIPE_VIEW_INPUTS) -- \
	    $(STRIPE_ROUTED_VIEWS) LIBS="$(LIB_SLOW)" VIEW_LIB=$(STRIPE_BUILD)/views/stripe_pipeline_slow.lib \
	    $(PNR) flow/scripts/views.tcl
	flow/stage.sh $(STRIPE_BUILD)/views/fast.stamp $(STRIPE_VIEW_INPUTS) -- \
	    $(STRIPE_ROUTED_VIEWS) LIBS="$(LIB_FAST)" VIEW_LIB=$(STRIPE_BUILD)/views/stripe_pipeline_fast.lib \
	    $(PNR) flow/scripts/views.tcl
	flow/stage.sh $(STRIPE_BUILD)/views/typ.stamp $(STRIPE_VIEW_INPUTS) -- \
	    $(STRIPE_ROUTED_VIEWS) LIBS="$(LIB_TYP)" VIEW_LIB=$(STRIPE_BUILD)/views/stripe_pipeline_typ.lib \
	    $(PNR) flow/scripts/views.tcl
